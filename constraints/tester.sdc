# ============================================================================
# tester.sdc  Tester clock and port timing of the test modes
# ============================================================================

# ----------------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]

# The forwarded clock follows the half-rate domain's group clock
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
# Inputs change 5 to 15 ns after the clk pin edge, while clk is high: clear
# of the rising edge, which reaches the pixel and half-rate domains late
# through their test muxes, and of the falling edge at 20 ns, which opens the
# lockup latches and clocks the pixel port's upper half in capture. Outputs
# are strobed 10 ns before the next edge. pix_clk is a plain input here.
set tester_inputs  [get_ports {pix_clk pix_data* pix_tag pix_valid out_ready rst_n}]
set tester_outputs [get_ports {out_data* out_valid pix_ready irq}]

set_input_delay -clock clk -max 15.0 $tester_inputs
set_input_delay -clock clk -min 5.0  $tester_inputs

set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs
