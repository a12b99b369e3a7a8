# ============================================================================
# sta_mq.tcl  Pre-layout timing of the MQ coder netlist
# ============================================================================

set out  $::env(OUT)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out/mq_coder.v
link_design mq_coder

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Ideal clock: no tree yet, so the SRAM clock is not taken early either.
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Unit boundary
# ----------------------------------------------------------------------------
# The neighbours launch and capture at flip-flops; a third of the cycle is
# given to them on either side.
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay  2.8 -clock clk $inputs
set_output_delay 2.8 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.006 [all_outputs]
set_false_path -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set flops    [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]
set macro    [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set interval [get_cells interval*]
set code     [get_cells -filter "ref_name =~ sg13g2_dfrbp*" {u_code_register.code* count* pending*}]

report_checks -path_delay max -from $flops -to $flops -fields {fanout net} -digits 3 \
  > $out/register_path.txt
report_checks -path_delay max -from $flops -to $flops -group_path_count 30 \
  -endpoint_path_count 1 -format end > $out/register_endpoints.txt
report_checks -path_delay max -from $interval -to $interval -fields {fanout net} -digits 3 \
  > $out/interval_loop.txt
report_checks -path_delay max -from $code -to $code -fields {fanout net} -digits 3 \
  > $out/code_loop.txt
report_checks -path_delay max -from $macro -fields {fanout net} -digits 3 > $out/sram_read_path.txt
report_checks -path_delay max -to $macro -fields {fanout net} -digits 3 > $out/sram_input_path.txt
report_checks -path_delay max -from $inputs -digits 3 > $out/input_path.txt
report_checks -path_delay max -to [all_outputs] -digits 3 > $out/output_path.txt
check_setup -verbose -unconstrained_endpoints > $out/check_setup.txt

proc worst_slack {args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    return [format %.3f [get_property $path slack]]
}

puts "register_to_register [worst_slack -from $flops -to $flops]"
puts "interval_loop        [worst_slack -from $interval -to $interval]"
puts "code_loop            [worst_slack -from $code -to $code]"
puts "sram_read            [worst_slack -from $macro]"
puts "sram_inputs          [worst_slack -to $macro]"
puts "unit_inputs          [worst_slack -from $inputs]"
puts "unit_outputs         [worst_slack -to [all_outputs]]"
