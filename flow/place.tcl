# ============================================================================
# place.tcl  Global placement, electrical repair, detailed placement
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_db $flow_dir/pdn.odb
read_sdc $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# The resizer would otherwise take pads and delay cells as buffers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$block getTech]

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
# Each top port lies on its pad's bond-side pin, on Metal5, the highest
# signal layer
set metal5 [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad $iterm
        }
    }
    if {$pad eq ""} {
        error "port [$bterm getName] reaches no pad"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach geometry [$pad getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "Metal5"} {
            odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Not timing driven: the scan flops are not stitched yet, and their open scan
# inputs would steer the placer
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------------
# Each leaf gate goes to its bank's centroid before repair, so that repair
# sees the enable wire that stays and the gated subtree is short. Where the
# enable, with ideal clocks, has less slack than the subtree's insertion
# delay, the gate moves toward the enable's driver by at most a leaf
# cluster's diameter, because the gate is clocked that much earlier than its
# flops once the tree is in. Moved halfway instead, one gate ended 330 um
# from its bank and drove its subtree with a 1.33 ns slew (run 013).
set leaf_gate_insertion 0.6
set leaf_gate_pull      60.0
estimate_parasitics -placement
set leaf_gates_centred 0
set leaf_gates_pulled  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_bank_gate* [$inst getName]]} {
        continue
    }
    set bank_x 0.0
    set bank_y 0.0
    set bank_flops 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set bank_x [expr {$bank_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set bank_y [expr {$bank_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr bank_flops
        }
    }
    if {!$bank_flops} {
        continue
    }
    set x [expr {$bank_x / $bank_flops}]
    set y [expr {$bank_y / $bank_flops}]
    set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    set enable_driver {}
    foreach iterm [[[$inst findITerm GATE] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set enable_driver [$iterm getInst]
        }
    }
    if {[string is double -strict $slack] && $slack < $leaf_gate_insertion && $enable_driver ne ""} {
        set box [$enable_driver getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $y}]
        set distance [expr {abs($dx) + abs($dy)}]
        set step [expr {min(0.5, $distance > 0 ? $leaf_gate_pull * $dbu / $distance : 0.0)}]
        set x [expr {$x + $dx * $step}]
        set y [expr {$y + $dy * $step}]
        incr leaf_gates_pulled
    } else {
        incr leaf_gates_centred
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
puts "place: leaf gates at their bank centroid $leaf_gates_centred, pulled toward the enable $leaf_gates_pulled"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# One tie cell for each tied pin, beside that pin
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Sizing and a few buffers only; design repair leaves fanout trees of the
# smallest buffer on the wide control nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin \
    -sequence "unbuffer,sizeup,swap,buffer,clone"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_power_grid -net VDD -dont_require_terminals -error_file $flow_dir/place_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $flow_dir/place_vss.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sg13g2_*df* [$master getName]]} {
            incr flops
            if {[string match sg13g2_sdf* [$master getName]]} {
                incr scan_flops
            }
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set report [open $flow_dir/place.rpt w]
puts $report [format "%-24s %12d" "cells" $cells]
puts $report [format "%-24s %12d" "flip-flops" $flops]
puts $report [format "%-24s %12d" "scan flip-flops" $scan_flops]
puts $report [format "%-24s %12.0f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-24s %12.0f um2" "core area" $core_area]
puts $report [format "%-24s %12d" "leaf gates at centroid" $leaf_gates_centred]
puts $report [format "%-24s %12d" "leaf gates pulled" $leaf_gates_pulled]
puts $report [format "%-24s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db  $flow_dir/place.odb
write_def $flow_dir/place.def
