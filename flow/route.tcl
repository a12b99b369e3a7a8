# ============================================================================
# route.tcl  Global route, antenna repair, fill cells, detailed route
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Metal1 serves pin access only; nothing is routed above Metal5
set route_layers          Metal2-Metal5

# Crowding Metal2 slows the detailed router most, so global routing keeps
# two thirds of its tracks free and half of Metal3
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

set antenna_cell          sg13g2_antennanp
set antenna_iterations    5
set antenna_margin        15

# Plain fill cells only: the decap cells break the M1.b spacing rule. They
# go in before detailed routing, which then routes around them cleanly.
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_end_iteration   64

read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use [get_lib_cells [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dlygate*]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pad input diodes
# ----------------------------------------------------------------------------
# The pad LEF gives its core-side inputs no gate area, so no antenna check
# sees the long nets into the output pads. Each gets a diode at the core edge
# nearest its pad pin.
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set pad_diodes 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set input [$inst findITerm c2p]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set box [$input getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master [string map {\\ {} [ _ ] _} [$inst getName]]_diode]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$input getNet]
    incr pad_diodes
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $flow_dir/route_congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/route_congestion.rpt

# The congestion report lists one marker for each overflowing gcell
proc overflow_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set stream [open $file]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
set overflow [overflow_count $flow_dir/route_congestion.rpt]
if {$overflow > 0} {
    write_db $flow_dir/route_congested.odb
    error "global routing overflows in $overflow gcells: see $flow_dir/route_congestion.rpt and route_congested.odb"
}

estimate_parasitics -global_routing

# Slew and capacitance again on the routes' own parasitics, since long nets
# that placement estimated short break the limits at sign-off
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt
set overflow [overflow_count $flow_dir/route_congestion.rpt]
if {$overflow > 0} {
    write_db $flow_dir/route_congested.odb
    error "global routing after electrical repair overflows in $overflow gcells"
}
estimate_parasitics -global_routing
set global_setup [sta::worst_slack_cmd max]
set global_hold  [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
# The halos and the diode rows have kept logic away from the macros. They go
# now, so that the fill takes the diode rows and the antenna ECO finds room
# there beside the SRAM inputs.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set diodes_before [llength [instances_of $antenna_cell]]
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
set repair_diodes [expr {[llength [instances_of $antenna_cell]] - $diodes_before}]

filler_placement $fill_cells
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc              $flow_dir/route_drc.rpt \
    -droute_end_iter         $route_end_iteration \
    -verbose                 1

set drc_count [drt::detailed_route_num_drvs]

# Long routes can break the antenna rules again; each round of diodes needs
# room in the rows and another detailed route
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas -report_file $flow_dir/route_antenna.rpt] > 0} {
    remove_fillers
    set repaired [repair_antennas]
    filler_placement $fill_cells
    connect_supplies
    if {!$repaired} {
        break
    }
    detailed_route \
        -output_drc              $flow_dir/route_drc.rpt \
        -droute_end_iter         $route_end_iteration \
        -verbose                 1
    set drc_count [drt::detailed_route_num_drvs]
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/route_antenna.rpt
set antenna_count [ant::antenna_violation_count]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $flow_dir/route.rpt w]
puts $report [format "%-36s %12d" "overflowing gcells" $overflow]
puts $report [format "%-36s %12.3f ns" "setup WNS at global route, slow" [expr {$global_setup * 1e9}]]
puts $report [format "%-36s %12.3f ns" "hold WNS at global route, slow" [expr {$global_hold * 1e9}]]
puts $report [format "%-36s %12d" "pad input diodes" $pad_diodes]
puts $report [format "%-36s %12d" "antenna repair diodes" $repair_diodes]
puts $report [format "%-36s %12d" "antenna rounds after routing" $antenna_rounds]
puts $report [format "%-36s %12d" "router DRC violations" $drc_count]
puts $report [format "%-36s %12d" "antenna violations" $antenna_count]
close $report

write_db $flow_dir/route.odb

if {$drc_count > 0 || $antenna_count > 0} {
    puts "route: $drc_count DRC and $antenna_count antenna violations remain, see route.rpt"
}
