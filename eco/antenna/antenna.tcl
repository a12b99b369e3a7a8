# ============================================================================
# antenna.tcl  Antenna diodes on the released layout
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set start_db  [file normalize $::env(ANTENNA_START)]
set eco_dir   [file normalize $::env(FLOW_DIR)]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# The kit's deck judges a gate against the metal that is joined to it while
# each layer is etched. A driver joined only through a higher metal protects
# nothing below that metal, and the LEF gate areas and OpenROAD's checker give
# that same figure within a few units. A gate gets a diode when its figure
# reaches three quarters of the limit, which leaves room for the Metal1 area
# that OpenROAD does not count and for nets that the router moves.
set ratio_limit      200.0
set ratio_select     150.0

# Nets shorter than this cannot reach the selection figure on the kit's
# smallest input gate (0.0975 um2) with minimum-width wires (0.2 um), so the
# checker is spared them. Every net into an SRAM input is checked whatever
# its length.
set length_select    60.0

set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_reach      40.0
set rounds_max       4

set route_layers     Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_end_iteration 64

proc note {message} {
    puts "antenna: $message ([clock format [clock seconds] -format %T])"
}

# ----------------------------------------------------------------------------
# Released database
# ----------------------------------------------------------------------------
read_db $start_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# The SRAM LEFs give each input the cumulative ratio that the macro's own
# wires already make (ANTENNAMAXAREACAR). The deck adds the top's wires to it.
set macro_ratio [dict create]
foreach lef $sram_lefs {
    set macro [file rootname [file tail $lef]]
    set stream [open $lef]
    set pin ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> value]} {
            set key $macro/$pin
            if {![dict exists $macro_ratio $key] || [dict get $macro_ratio $key] < $value} {
                dict set macro_ratio $key $value
            }
        }
    }
    close $stream
}
if {[dict size $macro_ratio] == 0} {
    error "no ANTENNAMAXAREACAR in the SRAM LEFs $sram_lefs"
}

# ----------------------------------------------------------------------------
# Selection rule
# ----------------------------------------------------------------------------
proc is_macro_input {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]}]
}

# Routed length of a net's wires, summed along each path
set decoder [odb::new_dbWireDecoder]
proc wire_length {net} {
    set decoder $::decoder
    $decoder begin [$net getWire]
    set total 0
    set points [dict create]
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT
            || $op == $::odb::dbWireDecoder_VWIRE} {
            set previous ""
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict set points [$decoder getJunctionId] [list $x $y]
            if {$previous ne ""} {
                lassign $previous x0 y0
                set total [expr {$total + abs($x - $x0) + abs($y - $y0)}]
            }
            set previous [list $x $y]
        }
    }
    return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets to check: every net into an SRAM input, and every other routed net
# long enough to matter
proc candidate_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set macro_input 0
        foreach iterm [$net getITerms] {
            if {[is_macro_input $iterm]} {
                set macro_input 1
                break
            }
        }
        if {$macro_input || [wire_length $net] >= $::length_select} {
            lappend nets $net
        }
    }
    return $nets
}

# The worst cumulative ratio of each gate pin of a net, taken over the metals
# that no diffusion has joined yet (the checker's required ratio then stays at
# the bare limit), plus a macro input's own ratio. Returns pin, ratio, layer.
proc net_ratios {net} {
    tee -quiet -variable text [list check_antennas -verbose -net [$net getName]]
    set result {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            set worst($pin) 0.0
            set worst_layer($pin) none
            set cumulative ""
            set term [lindex [split $pin /] end]
            if {[dict exists $::macro_ratio $master/$term]} {
                set own($pin) [dict get $::macro_ratio $master/$term]
            } else {
                set own($pin) 0.0
            }
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set cumulative ""
            continue
        }
        if {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
            set cumulative $value
            continue
        }
        if {[regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
            if {$pin eq "" || $cumulative eq ""} {
                error "unparsed antenna report of [$net getName]: $line"
            }
            if {[string match *Metal* $layer] && $required <= $::ratio_limit
                && $cumulative > $worst($pin)} {
                set worst($pin) $cumulative
                set worst_layer($pin) $layer
            }
        }
    }
    foreach name [array names worst] {
        lappend result [list $name [expr {$worst($name) + $own($name)}] $worst_layer($name)]
    }
    return $result
}

# Gates at or over the selection figure
proc select_gates {nets} {
    set block [ord::get_db_block]
    set selected {}
    set checked 0
    foreach net $nets {
        incr checked
        foreach entry [net_ratios $net] {
            lassign $entry pin ratio layer
            if {$ratio < $::ratio_select} {
                continue
            }
            set parts [split $pin /]
            set inst [$block findInst [join [lrange $parts 0 end-1] /]]
            if {$inst eq "NULL"} {
                error "antenna report names an unknown instance in $pin"
            }
            lappend selected [list [$inst findITerm [lindex $parts end]] $ratio $layer]
        }
    }
    note "checked [llength $nets] nets, [llength $selected] gates selected"
    return $selected
}

# ----------------------------------------------------------------------------
# Diode placement
# ----------------------------------------------------------------------------
# The diode takes the place of fill cells beside the pin, so no placed cell
# moves and the rows stay filled. A run of adjacent fill cells at least as
# wide as the diode is replaced by the diode and fill for the rest of it.
proc fill_runs {} {
    set rows [dict create]
    foreach inst [instances_of sg13g2_fill_*] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        set run_end -1
        foreach cell $cells {
            lassign $cell x0 x1 inst
            if {$x0 != $run_end && [llength $run]} {
                lappend runs [list $y {*}$run]
                set run {}
            }
            lappend run $inst
            set run_end $x1
        }
        if {[llength $run]} {
            lappend runs [list $y {*}$run]
        }
    }
    return $runs
}

proc run_box {run} {
    set first [[lindex $run 1] getBBox]
    set last  [[lindex $run end] getBBox]
    return [list [$first xMin] [lindex $run 0] [$last xMax]]
}

proc place_diode {iterm index} {
    global block dbu diode_master fill_cells diode_reach runs
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]

    # Nearest room for the diode in any fill run
    set best -1
    set best_distance 0
    set best_x 0
    set position 0
    foreach run $runs {
        lassign [run_box $run] x0 row_y x1
        if {$x1 - $x0 < $width} {
            incr position
            continue
        }
        set diode_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set distance [expr {abs($diode_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
            set best_x $diode_x
        }
        incr position
    }
    # A diode far from the gate may join its net at the driver's end and
    # protect nothing, so the gate is listed instead
    if {$best < 0 || $best_distance > $diode_reach * $dbu} {
        return ""
    }

    # The diode sits on the site grid of its row, at the run's left edge or
    # a whole number of sites into it. Only the fill cells that it overlaps
    # go, and fill closes the gaps that they leave on either side.
    set run [lindex $runs $best]
    lassign [run_box $run] x0 row_y x1
    set site_width [expr {round(0.48 * $dbu)}]
    set diode_x [expr {$x0 + (($best_x - $x0) / $site_width) * $site_width}]
    set diode_end [expr {$diode_x + $width}]
    set orient [[lindex $run 1] getOrient]
    set name antenna_eco_$index

    set left {}
    set right {}
    set gaps {}
    set removed 0
    foreach inst [lrange $run 1 end] {
        set box [$inst getBBox]
        set from [$box xMin]
        set to [$box xMax]
        if {$to <= $diode_x} {
            lappend left $inst
        } elseif {$from >= $diode_end} {
            lappend right $inst
        } else {
            if {$from < $diode_x} {
                lappend gaps [list $from $diode_x left]
            }
            if {$to > $diode_end} {
                lappend gaps [list $diode_end $to right]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }

    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setOrient $orient
    $diode setLocation $diode_x $row_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]

    set added 0
    foreach gap $gaps {
        lassign $gap from to side
        foreach cell $fill_cells {
            set master [[ord::get_db] findMaster $cell]
            set cell_width [$master getWidth]
            while {$to - $from >= $cell_width} {
                set fill [odb::dbInst_create $block $master ${name}_fill_$added]
                $fill setOrient $orient
                $fill setLocation $from $row_y
                $fill setPlacementStatus PLACED
                lappend $side $fill
                incr added
                set from [expr {$from + $cell_width}]
            }
        }
        if {$from != $to} {
            error "fill beside $name leaves [expr {$to - $from}] dbu open"
        }
    }

    # What is left of the run on either side of the diode
    set runs [lreplace $runs $best $best]
    foreach part [list $left $right] {
        if {[llength $part]} {
            lappend runs [list $row_y {*}[lsort -command compare_x $part]]
        }
    }
    return [list $diode [expr {$best_distance / double($dbu)}] $removed $added]
}

proc compare_x {first second} {
    return [expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}]
}

# Routed length and wire record size of every net, to find the nets that a
# detailed route changed
proc net_lengths {} {
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set lengths [$net getName] [list [wire_length $net] [[$net getWire] length]]
        }
    }
    return $lengths
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set runs [fill_runs]
set protected [dict create]
set inserted {}
set out_of_reach [dict create]
set fill_removed 0
set fill_added 0
set rerouted [dict create]
set moved_by_router [dict create]
set drc_count 0
set round_lines {}

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

note "reading candidate nets"
set nets [candidate_nets]
set candidates [llength $nets]
set candidate_names [dict create]
foreach net $nets {
    dict set candidate_names [$net getName] 1
}
set macro_nets 0
foreach net $nets {
    foreach iterm [$net getITerms] {
        if {[is_macro_input $iterm]} {
            incr macro_nets
            break
        }
    }
}

set before_selected [select_gates $nets]
set selected $before_selected

for {set round 1} {$round <= $rounds_max} {incr round} {
    set touched [dict create]
    set placed 0
    global_route -start_incremental
    foreach entry $selected {
        lassign $entry iterm ratio layer
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $protected [$iterm getId]] || [dict exists $out_of_reach $pin]} {
            continue
        }
        set placement [place_diode $iterm [llength $inserted]]
        if {$placement eq ""} {
            dict set out_of_reach $pin [list $ratio $layer]
            continue
        }
        lassign $placement diode distance removed added
        incr fill_removed $removed
        incr fill_added $added
        incr placed
        dict set protected [$iterm getId] 1
        lappend inserted [list $pin [[[$iterm getInst] getMaster] getName] [[$iterm getNet] getName] \
            $ratio $layer [$diode getName] $distance $round]
        dict set touched [[$iterm getNet] getName] 1
    }
    if {$placed == 0} {
        global_route -end_incremental
        break
    }
    connect_supplies
    check_placement

    # Only the nets with a new diode are routed again
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
    }
    global_route -end_incremental -congestion_report_file $eco_dir/antenna_congestion_$round.rpt
    note "round $round: $placed diodes, [dict size $touched] nets to route"
    set lengths_before [net_lengths]

    detailed_route \
        -output_drc      $eco_dir/antenna_drc_$round.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose         1
    set drc_count [drt::detailed_route_num_drvs]
    lappend round_lines [format "round %d: %d diodes, %d nets routed again, %d router DRC violations" \
        $round $placed [dict size $touched] $drc_count]

    # The router also moves neighbours of the new wires, and routing again
    # can lengthen other gates' wires on the same nets. Every net whose wire
    # changed is checked again.
    set lengths_after [net_lengths]
    set again {}
    dict for {name record} $lengths_after {
        if {[dict exists $touched $name] || ![dict exists $lengths_before $name]
            || [dict get $lengths_before $name] ne $record} {
            set net [$block findNet $name]
            if {[lindex $record 0] >= $length_select || [dict exists $candidate_names $name]} {
                lappend again $net
            }
            if {![dict exists $touched $name]} {
                dict set moved_by_router $name 1
            }
        }
    }
    set selected [select_gates $again]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The whole design again, by the same rule, for the figure after the ECO
set after_selected [select_gates [candidate_nets]]
set after_over 0
foreach entry $after_selected {
    if {[lindex $entry 1] >= $ratio_limit} {
        incr after_over
    }
}
check_placement
check_antennas -report_file $eco_dir/antenna_check.rpt
set antenna_count [ant::antenna_violation_count]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $eco_dir/antenna.rpt w]
puts $report "Antenna ECO on $start_db"
puts $report ""
puts $report [format "%-44s %10.1f" "ratio limit" $ratio_limit]
puts $report [format "%-44s %10.1f" "selection figure" $ratio_select]
puts $report [format "%-44s %10.1f um" "net length checked from" $length_select]
puts $report [format "%-44s %10d" "nets checked" $candidates]
puts $report [format "%-44s %10d" "nets into an SRAM input" $macro_nets]
puts $report [format "%-44s %10d" "gates selected before the ECO" [llength $before_selected]]
puts $report [format "%-44s %10d" "diodes added" [llength $inserted]]
puts $report [format "%-44s %10d" "fill cells removed" $fill_removed]
puts $report [format "%-44s %10d" "fill cells added" $fill_added]
puts $report [format "%-44s %10d" "nets routed again" [dict size $rerouted]]
puts $report [format "%-44s %10d" "other nets whose wires the router changed" [dict size $moved_by_router]]
puts $report [format "%-44s %10d" "router DRC violations" $drc_count]
puts $report [format "%-44s %10d" "antenna violations, flow check" $antenna_count]
puts $report [format "%-44s %10d" "gates without room for a diode" [dict size $out_of_reach]]
puts $report [format "%-44s %10d" "gates at the selection figure after" [llength $after_selected]]
puts $report [format "%-44s %10d" "gates at the limit after" $after_over]
puts $report ""
foreach line $round_lines {
    puts $report $line
}
puts $report ""
puts $report "Gates given a diode (ratio before the ECO, metal, diode, distance from pin, round):"
foreach entry $inserted {
    lassign $entry pin master net ratio layer diode distance round
    puts $report [format "  %-60s %-32s %7.1f %-7s %-18s %6.1f um  %d" $pin $master $ratio $layer $diode $distance $round]
}
if {[dict size $out_of_reach]} {
    puts $report ""
    puts $report "Gates with no room for a diode within $diode_reach um (ratio before the ECO, metal):"
    dict for {pin entry} $out_of_reach {
        puts $report [format "  %-60s %7.1f %s" $pin {*}$entry]
    }
}
if {[llength $after_selected]} {
    puts $report ""
    puts $report "Gates at the selection figure after the ECO:"
    foreach entry $after_selected {
        lassign $entry iterm ratio layer
        puts $report [format "  %-60s %7.1f %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $ratio $layer]
    }
}
close $report

set stream [open $eco_dir/antenna_nets.txt w]
puts $stream [join [lsort [dict keys $rerouted]] \n]
close $stream

write_db      $eco_dir/antenna.odb
write_def     $eco_dir/antenna.def
write_verilog $eco_dir/antenna.v
write_verilog -include_pwr_gnd $eco_dir/antenna_pg.v
save_image -width $image_width $eco_dir/antenna.png

# Gates between the selection figure and the limit are listed, not failed:
# the stricter deck on the GDS decides
if {$drc_count > 0 || $antenna_count > 0 || $after_over > 0} {
    error "antenna ECO leaves $drc_count DRC violations, $antenna_count flow antenna violations and $after_over gates at the limit, see antenna.rpt"
}
