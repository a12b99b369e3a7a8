# ============================================================================
# output_hold_loads.tcl  Output port timing with unequal board loads
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/parasitics.tcl

set full_load_pf 10.0
set data_ports   {out_data[*] out_valid}

proc result {text} {
    puts "output_hold_loads: $text"
}

# Worst slack of the paths to (or from) a set of ports, with a line for each
proc worst_slack {label delay direction ports} {
    set worst ""
    foreach port $ports {
        set name [get_full_name $port]
        set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "no constrained $delay path $direction $name"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "no slack for the $delay path $direction $name"
        }
        result [format "  %-8s %-12s %8.3f ns" $label $name $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ::worst_port($label) $name
        }
    }
    return $worst
}


# A load set after the parasitics is timed wrongly until they are read or
# estimated again, so every load case ends by doing that
proc apply_loads {clock_pf data_pf} {
    set_load $clock_pf [get_ports out_clk]
    set_load $data_pf  [get_ports $::data_ports]
    if {$::env(HOLD_LOADS_SPEF) ne ""} {
        read_parasitics $::env(HOLD_LOADS_SPEF)
    } else {
        estimate_parasitics -placement
    }
}

if {[catch {
    set corner $::env(HOLD_LOADS_CORNER)
    set design $::env(HOLD_LOADS_DESIGN)
    set sdc    $::env(HOLD_LOADS_SDC)

    # ------------------------------------------------------------------------
    # Timing views of one corner
    # ------------------------------------------------------------------------
    source $root/flow/settings.tcl
    source $root/scripts/corner_libraries.tcl
    read_corner_libraries $corner

    # ------------------------------------------------------------------------
    # Design, constraints and wires
    # ------------------------------------------------------------------------
    read_db $design
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$design holds no design"
    }
    set unplaced 0
    set tree_cells 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[string match clkbuf* [$inst getName]]} {
            incr tree_cells
        }
    }
    if {$unplaced} {
        error "$unplaced instances of $design are not placed"
    }

    cd $root
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach port [concat out_clk out_ready $data_ports] {
        if {![llength [get_ports -quiet $port]]} {
            error "$design has no port $port"
        }
    }

    if {$::env(HOLD_LOADS_SPEF) ne ""} {
        set wires "extracted, $::env(HOLD_LOADS_SPEF)"
    } else {
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
        set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
        set wires "estimated from placement"
    }
    if {$tree_cells} {
        set clocks "propagated through the built tree ($tree_cells tree cells)"
    } else {
        set clocks "propagated through the placed clock nets, no tree built (placed estimate)"
    }
    result "design $design"
    result "corner $corner, wires $wires"
    result "clocks $clocks"

    # ------------------------------------------------------------------------
    # out_clk loaded, data unloaded: earliest data against the latest clock
    # ------------------------------------------------------------------------
    apply_loads $full_load_pf 0.0
    result [format "out_clk %.1f pF, out_data and out_valid 0 pF, hold" $full_load_pf]
    set hold [worst_slack hold min to [get_ports $data_ports]]
    report_checks -to [get_ports $worst_port(hold)] -path_delay min -format full_clock_expanded \
        -fields {slew cap} -digits 3

    # ------------------------------------------------------------------------
    # out_clk unloaded, data loaded: latest data against the earliest clock
    # ------------------------------------------------------------------------
    # out_ready is launched from the out_clk pin edge, which comes earliest
    # here, so its hold is checked in this case
    apply_loads 0.0 $full_load_pf
    result [format "out_clk 0 pF, out_data and out_valid %.1f pF, setup" $full_load_pf]
    set setup [worst_slack setup max to [get_ports $data_ports]]
    report_checks -to [get_ports $worst_port(setup)] -path_delay max -format full_clock_expanded \
        -fields {slew cap} -digits 3
    result "out_clk 0 pF, out_ready hold"
    set ready_hold [worst_slack ready min from [get_ports out_ready]]
    report_checks -from [get_ports out_ready] -path_delay min -format full_clock_expanded -digits 3

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    result [format "worst %s hold %.3f ns (%s), setup %.3f ns (%s), out_ready hold %.3f ns" \
        $corner $hold $worst_port(hold) $setup $worst_port(setup) $ready_hold]
    if {$hold < 0.0} {
        result [format "FAIL %s: out_data and out_valid need %.3f ns more delay against out_clk" \
            $corner [expr {-$hold}]]
    }
    if {$setup < 0.0} {
        result [format "FAIL %s: setup to out_data and out_valid misses by %.3f ns" $corner [expr {-$setup}]]
    }
    if {$ready_hold < 0.0} {
        result [format "FAIL %s: out_ready hold misses by %.3f ns" $corner [expr {-$ready_hold}]]
    }
    if {min($hold, $setup, $ready_hold) < 0.0} {
        exit 1
    }
    result "pass at $corner"
} message]} {
    result "FAIL $message"
    exit 1
}
