# ============================================================================
# place_timing.tcl  Slow-corner setup timing of the placed design
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_db $flow_dir/place.odb
read_sdc $::env(SDC_FILE)
set_parasitics
estimate_parasitics -placement

# Clocks are ideal until the tree is built
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set report [open $flow_dir/place_timing.rpt w]
puts $report "constraints  $::env(SDC_FILE)"
puts $report [format "setup WNS    %8.3f ns" $wns]
puts $report [format "setup TNS    %8.3f ns" $tns]
close $report
puts [format "place timing: setup WNS %.3f ns, TNS %.3f ns" $wns $tns]

report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $flow_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $flow_dir/place_paths.rpt
check_setup -verbose > $flow_dir/place_check_setup.rpt
