# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan enable is 1, and the four groups are clocked through the
# stagger delay lines
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Every flop has an asynchronous reset, so the tester holds rst_n high for
# the whole shift, or the chains would be cleared
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints_dir tester.sdc]
source [file join $constraints_dir board.sdc]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# No D pin is captured while every scan enable is 1, so paths to the D pins
# of scan flops are not timed in shift. Their hold would miss by up to 16 ns
# from one group to a later group at the slow corner, and their setup would
# make functional flops on the pixel and output pins count as port registers
# of the shift clock. scripts/check_shift_enable.tcl proves on the netlist
# that each scan flop's enable is 1 here. Scan paths, lockup latches and
# clock gate enables stay timed.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == D"]
if {[llength $scan_data_pins]} {
    set_false_path -to $scan_data_pins
}

# Leaf clock gates take their enables from the shifting flops of their own
# unit and of others, so a path from an earlier group to a later group's gate
# misses hold by up to three stagger steps, as the scan flops' D pins do. The
# gates are held open by SCE in shift, which scripts/check_shift_enable.tcl
# proves on the netlist, so hold is cut from registers to their GATE pins.
# Paths from input ports keep their hold check. Setup stays timed.
set leaf_gate_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *u_bank_gate*] -filter "lib_pin_name == GATE"]
if {[llength $leaf_gate_pins]} {
    set_false_path -hold -from [all_registers -clock_pins] -to $leaf_gate_pins
}

# out_ready reaches the output FIFO's leaf gates through its decode, and the
# tester moves it 5 ns after the clk edge, long before a later group's gate
# closes its latch (hold -10 ns at the slow corner in run 013). The same
# proof makes the GATE value irrelevant in shift, but a clocked port keeps
# a hold check, so that check moves to the previous edge instead.
if {[llength $leaf_gate_pins]} {
    set_multicycle_path -hold 1 -from [all_inputs] -to $leaf_gate_pins
}

# ----------------------------------------------------------------------------
# Outputs other than the scan outputs
# ----------------------------------------------------------------------------
# In shift only out_data[7:0] carry data. out_valid, pix_ready and irq follow
# the shifting flops and are not strobed by the tester, as the specification
# states for the test modes.
set_false_path -to [get_ports {out_valid pix_ready irq}]

# ----------------------------------------------------------------------------
# Falling-edge chain head
# ----------------------------------------------------------------------------
# The pixel port's falling-edge flops head their chain right behind its
# lockup latch. The latch opens at the falling edge of clk, and the head
# takes the bit it passes at the same falling edge of its group clock, one to
# three stagger steps later, so setup is checked on that edge and hold on the
# edge before. scripts/scan_shift_sim checks every flop's value in every
# shift cycle at the fast and slow corners.
set_multicycle_path -setup 0 -from [get_cells u_core.u_scan_control.gen_chain*.u_lockup.u_cell] -fall_to [get_clocks clk]

