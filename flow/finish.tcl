# ============================================================================
# finish.tcl  Fill check, supply connections, final database and DEF
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $flow_dir/eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# The route and ECO stages placed the fill cells ahead of detailed routing. A gap left
# here would be filled over finished wires, so it stops the stage instead.
set fill_before [llength [instances_of sg13g2_fill_*]]
filler_placement $fill_cells
set fill_added [expr {[llength [instances_of sg13g2_fill_*]] - $fill_before}]
if {$fill_added > 0} {
    error "$fill_added row gaps were still open after routing"
}
check_placement

connect_supplies
check_power_grid -net VDD -dont_require_terminals -error_file $flow_dir/finish_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $flow_dir/finish_vss.rpt

check_antennas -report_file $flow_dir/finish_antenna.rpt
set antenna_count [ant::antenna_violation_count]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set report [open $flow_dir/finish.rpt w]
puts $report [format "%-28s %12.1f um" "die side" [expr {[$die dx] / double($dbu)}]]
puts $report [format "%-28s %12.0f um2" "core area" $core_area]
puts $report [format "%-28s %12d" "cells, fill excluded" $cells]
puts $report [format "%-28s %12.0f um2" "cell area" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.0f um2" "fill cell area" $fill_area]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12d" "antenna violations" $antenna_count]
close $report

write_db  $flow_dir/final.odb
write_def $flow_dir/final.def

save_image -width $image_width $flow_dir/final.png
