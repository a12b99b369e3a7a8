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
set diode_reach_far  80.0
set rounds_max       4

# A diode and the rerouted wire that reaches it add load, and an input that
# ends over its slew limit at the slow corner gets a buffer beside it, fed by
# its old net (run 013: the line buffer's A_ADDR[1] went from under 0.595 ns
# to 0.658 ns). Slews come from an extraction in this session, with the slow
# corner's capacitance scale of the flow's extraction.
set drive_cells      {sg13g2_buf_4 sg13g2_buf_2}
set drive_reach      100.0
set slow_capacitance 1.12
set rcx_rules        $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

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
            set junction [$decoder getJunctionValue]
            if {![dict exists $points $junction]} {
                error "wire of [$net getName] branches from junction $junction, which it never reached"
            }
            set previous [dict get $points $junction]
        } elseif {($op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA)
                  && $previous ne ""} {
            # A via keeps the point, and a branch may start from it
            dict set points [$decoder getJunctionId] $previous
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

# Puts an instance into the fill run nearest a pin, within a reach (um).
# Returns its distance from the pin, and the fill cells removed and added, or
# nothing where no run is near enough.
proc place_in_fill {inst iterm reach} {
    global block dbu fill_cells runs
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]

    # Nearest room in any fill run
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
        set cell_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set distance [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
            set best_x $cell_x
        }
        incr position
    }
    if {$best < 0 || $best_distance > $reach * $dbu} {
        return ""
    }

    # The cell sits on the site grid of its row, at the run's left edge or
    # a whole number of sites into it. Only the fill cells that it overlaps
    # go, and fill closes the gaps that they leave on either side.
    set run [lindex $runs $best]
    lassign [run_box $run] x0 row_y x1
    set site_width [expr {round(0.48 * $dbu)}]
    set cell_x [expr {$x0 + (($best_x - $x0) / $site_width) * $site_width}]
    set cell_end [expr {$cell_x + $width}]
    set orient [[lindex $run 1] getOrient]
    set name [$inst getName]

    set left {}
    set right {}
    set gaps {}
    set removed 0
    foreach fill [lrange $run 1 end] {
        set box [$fill getBBox]
        set from [$box xMin]
        set to [$box xMax]
        if {$to <= $cell_x} {
            lappend left $fill
        } elseif {$from >= $cell_end} {
            lappend right $fill
        } else {
            if {$from < $cell_x} {
                lappend gaps [list $from $cell_x left]
            }
            if {$to > $cell_end} {
                lappend gaps [list $cell_end $to right]
            }
            odb::dbInst_destroy $fill
            incr removed
        }
    }

    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED

    set added 0
    foreach gap $gaps {
        lassign $gap from to side
        foreach cell $fill_cells {
            set fill_master [[ord::get_db] findMaster $cell]
            set cell_width [$fill_master getWidth]
            while {$to - $from >= $cell_width} {
                set fill [odb::dbInst_create $block $fill_master ${name}_fill_$added]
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

    # What is left of the run on either side of the cell
    set runs [lreplace $runs $best $best]
    foreach part [list $left $right] {
        if {[llength $part]} {
            lappend runs [list $row_y {*}[lsort -command compare_x $part]]
        }
    }
    return [list [expr {$best_distance / double($dbu)}] $removed $added]
}

# A diode far from the gate may join its net at the driver's end and
# protect nothing. Where no fill run lies within the usual reach, a run
# within the far reach is taken, and the check after routing shows whether
# it served; beyond that the gate is listed instead. Run 014's line data
# gate, in the dense logic by the line buffer's pins, had none within 40 um.
proc place_diode {iterm index} {
    global block diode_master diode_reach diode_reach_far
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
    set placement [place_in_fill $diode $iterm $diode_reach]
    if {$placement eq ""} {
        set placement [place_in_fill $diode $iterm $diode_reach_far]
    }
    if {$placement eq ""} {
        odb::dbInst_destroy $diode
        return ""
    }
    [$diode findITerm A] connect [$iterm getNet]
    return [list $diode {*}$placement]
}

# Input pins over a slew or capacitance limit at the slow corner. The routed
# design is extracted in a session of its own, because extract_parasitics
# drops the router's patches from the wires it reads, which left 9,890
# minimum-area violations in run 014's first antenna database.
proc slew_violators {} {
    global eco_dir rcx_rules slow_capacitance
    write_db $eco_dir/antenna_drive.odb
    set script [open $eco_dir/antenna_drive_extract.tcl w]
    puts $script [list read_db $eco_dir/antenna_drive.odb]
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $rcx_rules]
    puts $script [list write_spef $eco_dir/antenna_drive_nominal.spef]
    close $script
    exec openroad -no_init -exit $eco_dir/antenna_drive_extract.tcl >& $eco_dir/antenna_drive_extract.log
    file delete $eco_dir/antenna_drive.odb
    set raw [open $eco_dir/antenna_drive_nominal.spef]
    set text [read $raw]
    close $raw
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "the drive check's extraction has no '*C_UNIT 1 PF' header"
    }
    set scaled [open $eco_dir/antenna_drive_slow.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $slow_capacitance PF"] $text]
    close $scaled
    file delete $eco_dir/antenna_drive_nominal.spef
    read_spef $eco_dir/antenna_drive_slow.spef
    set pins {}
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators -no_line_splits
        foreach line [split [sta::redirect_string_end] \n] {
            if {[regexp {^\s*(\S+/[^/\s]+)\s.*\(VIOLATED\)$} $line -> name]
                && [lindex [split $name /] end] ne "pad"} {
                set pin [get_pins -quiet $name]
                if {[llength $pin] && [get_property $pin direction] eq "input"} {
                    lappend pins $name
                }
            }
        }
    }
    return [lsort -unique $pins]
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

set drive_pins {}
set drive_buffers {}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
        # A gate that is still at the limit once its net is routed again
        # (run 013: 183.6 before, 499.8 after, on a Metal2 branch that the
        # router left apart from the diode) gets one more diode
        if {[dict exists $out_of_reach $pin]} {
            continue
        }
        if {[dict exists $protected [$iterm getId]] &&
            ($ratio < $ratio_limit || [dict get $protected [$iterm getId]] >= 2)} {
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
        dict incr protected [$iterm getId]
        lappend inserted [list $pin [[[$iterm getInst] getMaster] getName] [[$iterm getNet] getName] \
            $ratio $layer [$diode getName] $distance $round]
        dict set touched [[$iterm getNet] getName] 1
    }
    # Inputs over their slew limit after the last round get a buffer
    # beside them, which takes them off their old net
    set buffered 0
    foreach name $drive_pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set old_net [$iterm getNet]
        # Fill runs beside the SRAM pins are short, so the smaller buffer
        # serves where the larger one finds no room
        set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $drive_cells 0] \
            -buffer_name antenna_drive -net_name antenna_drive_net]
        set buffer [$block findInst [get_full_name $buffer]]
        set placement ""
        foreach cell $drive_cells {
            if {[[$buffer getMaster] getName] ne $cell} {
                replace_cell [$buffer getName] $cell
            }
            set placement [place_in_fill $buffer $iterm $drive_reach]
            if {$placement ne ""} {
                break
            }
        }
        if {$placement eq ""} {
            error "no fill run within $drive_reach um of $name for its drive buffer"
        }
        lassign $placement distance removed added
        incr fill_removed $removed
        incr fill_added $added
        incr buffered
        lappend drive_buffers [list $name [$buffer getName] $distance $round]
        dict set touched [$old_net getName] 1
        dict set touched [[$iterm getNet] getName] 1
    }
    if {$placed == 0 && $buffered == 0} {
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
    lappend round_lines [format "round %d: %d diodes, %d drive buffers, %d nets routed again, %d router DRC violations" \
        $round $placed $buffered [dict size $touched] $drc_count]

    # The router also moves neighbours of the new wires, and routing again
    # can lengthen other gates' wires on the same nets. Every net whose wire
    # changed is checked again.
    set lengths_after [net_lengths]
    set again {}
    dict for {name record} $lengths_after {
        if {[dict exists $touched $name] || ![dict exists $lengths_before $name]
            || [dict get $lengths_before $name] ne $record} {
            set net [$block findNet $name]
            set into_macro 0
            foreach iterm [$net getITerms] {
                if {[is_macro_input $iterm]} {
                    set into_macro 1
                }
            }
            if {[lindex $record 0] >= $length_select || [dict exists $candidate_names $name] || $into_macro} {
                lappend again $net
            }
            if {![dict exists $touched $name]} {
                dict set moved_by_router $name 1
            }
        }
    }
    set selected [select_gates $again]
    set drive_pins [slew_violators]
    note "round $round: [llength $drive_pins] inputs over a slew or capacitance limit"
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
puts $report [format "%-44s %10d" "drive buffers added" [llength $drive_buffers]]
puts $report [format "%-44s %10d" "inputs over a slew limit after, slow" [llength $drive_pins]]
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
if {[llength $drive_buffers]} {
    puts $report ""
    puts $report "Inputs given a drive buffer (buffer, distance from pin, round):"
    foreach entry $drive_buffers {
        lassign $entry pin buffer distance round
        puts $report [format "  %-60s %-24s %6.1f um  %d" $pin $buffer $distance $round]
    }
}
foreach name $drive_pins {
    puts $report "Input over a slew or capacitance limit after the ECO: $name"
}
if {[dict size $out_of_reach]} {
    puts $report ""
    puts $report "Gates with no room for a diode within $diode_reach_far um (ratio before the ECO, metal):"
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
if {$drc_count > 0 || $antenna_count > 0 || $after_over > 0 || [llength $drive_pins] > 0} {
    error "antenna ECO leaves $drc_count DRC violations, $antenna_count flow antenna violations, $after_over gates at the limit and [llength $drive_pins] inputs over a slew limit, see antenna.rpt"
}
