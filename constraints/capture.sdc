# ============================================================================
# capture.sdc  Scan capture mode constraints
# ============================================================================
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture: every domain runs on clk through the test clock muxes, and the
# shift stagger is off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir tester.sdc]
source [file join $constraints_dir board.sdc]
