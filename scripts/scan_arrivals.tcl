# ============================================================================
# scan_arrivals.tcl  Shift clock arrivals of one corner
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/parasitics.tcl

proc driver_of {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "[get_full_name $pin] has [llength $drivers] drivers"
    }
    return [get_cells -of_objects $drivers]
}

proc output_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

if {[catch {
    set corner $::env(SCAN_ARRIVALS_CORNER)
    set design $::env(SCAN_ARRIVALS_DESIGN)

    # ------------------------------------------------------------------------
    # Timing views of one corner
    # ------------------------------------------------------------------------
    source $root/flow/settings.tcl
    source $root/scripts/corner_libraries.tcl
    read_corner_libraries $corner

    # ------------------------------------------------------------------------
    # Design, parasitics and shift mode
    # ------------------------------------------------------------------------
    read_db $design
    read_parasitics $::env(SCAN_ARRIVALS_SPEF)

    cd $root
    source constraints/shift.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max > /dev/null
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

    # ------------------------------------------------------------------------
    # Chain list
    # ------------------------------------------------------------------------
    set list [open $::env(SCAN_ARRIVALS_CHAINS)]
    set entries {}
    foreach line [split [read $list] \n] {
        if {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
            lappend entries $line
        }
    }
    close $list
    if {![llength $entries]} {
        error "$::env(SCAN_ARRIVALS_CHAINS) lists no chain"
    }

    # Every cell by its full name, as the chain list gives it
    set cell_of [dict create]
    foreach cell [get_cells *] {
        dict set cell_of [get_full_name $cell] $cell
    }
    set listed 0
    foreach entry $entries {
        set instance [lindex $entry 3]
        if {![dict exists $cell_of $instance]} {
            error "$instance of the chain list is not in $design"
        }
        if {[string is integer -strict [lindex $entry 2]]} {
            incr listed
        }
    }
    set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
    if {$scan_flops != $listed} {
        error "$design holds $scan_flops scan flops, the chain list $listed"
    }

    # ------------------------------------------------------------------------
    # Arrivals at the scan flops
    # ------------------------------------------------------------------------
    # A falling-edge flop counts from the falling edge of clk, so that every
    # figure is a delay after the edge that clocks the flop
    set arrivals [dict create]
    foreach entry $entries {
        lassign $entry chain group order instance edge
        if {![string is integer -strict $order]} {
            continue
        }
        set pin [get_pins -of_objects [dict get $cell_of $instance] -filter "lib_pin_name == CLK"]
        set arrival [late_arrival $pin]
        if {$edge eq "falling"} {
            set arrival [expr {$arrival - $half_period}]
        }
        dict lappend arrivals [list $group $edge] $arrival
    }

    # ------------------------------------------------------------------------
    # Stagger taps
    # ------------------------------------------------------------------------
    # The tap is the cell that feeds the group mux's delayed input, found
    # through any buffer of the tree, and the delay cells are counted back
    # from it to the stagger gate
    set taps {}
    for {set g 0} {$g < 4} {incr g} {
        set name "u_core.u_clock_control.gen_group\[$g\].u_group_mux.u_cell"
        if {![dict exists $cell_of $name]} {
            error "no mux $name"
        }
        set mux [dict get $cell_of $name]
        set cell [driver_of [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]
        while {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            set cell [driver_of [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
        }
        set tap $cell
        set delay_cells 0
        while {![string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
            switch -glob [get_property $cell ref_name] {
                sg13g2_dlygate* {
                    incr delay_cells
                }
                sg13g2_buf_* {
                }
                default {
                    error "group $g: [get_full_name $cell] ([get_property $cell ref_name]) between the stagger gate and the mux"
                }
            }
            set cell [driver_of [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
        }
        lappend taps [list $g [get_full_name $tap] $delay_cells [late_arrival [output_pin $tap]]]
    }
} message]} {
    puts "scan_arrivals: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Rows of this corner
# ----------------------------------------------------------------------------
set out [open $::env(SCAN_ARRIVALS_OUT) w]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key group edge
    set values [dict get $arrivals $key]
    puts $out [format "arrival  %-2d %-5s %-8s %5d %8.3f %8.3f" $group $corner $edge [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach entry $taps {
    lassign $entry g tap delay_cells arrival
    puts $out [format "tap      %-2d %-5s %-60s %3d %8.3f" $g $corner $tap $delay_cells $arrival]
}
if {$::env(SCAN_ARRIVALS_CELLS)} {
    foreach entry $entries {
        set instance [lindex $entry 3]
        puts $out [format "cell     %-72s %s" $instance [get_property [dict get $cell_of $instance] ref_name]]
    }
}
close $out
puts "scan_arrivals: pass at $corner"
exit 0
