# ============================================================================
# shift_edge_spread.tcl  Shift clock arrivals of the scan flops, fast corner
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/parasitics.tcl


set window_ns 2.0
set limit     0.30

if {[catch {
    # ------------------------------------------------------------------------
    # Fast corner views
    # ------------------------------------------------------------------------
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set macros {
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
        RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
        RM_IHPSG13_2P_256x16_c2_bm_bist
    }
    # The kit's SRAMs have a fast view at -55 C only
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }

    # ------------------------------------------------------------------------
    # Design and parasitics
    # ------------------------------------------------------------------------
    set design $::env(SPREAD_DESIGN)
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
        read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
        foreach macro $macros {
            read_lef $kit/sg13g2_sram/lef/$macro.lef
        }
        read_verilog $design
        link_design cottonwood
    }

    # Without extracted parasitics the wires are estimated from placement,
    # and the report says so
    if {$::env(SPREAD_SPEF) ne ""} {
        read_parasitics $::env(SPREAD_SPEF)
        set parasitics "extracted ($::env(SPREAD_SPEF))"
    } elseif {[file extension $design] eq ".odb"} {
        set_wire_rc -signal -layer Metal3
        set_wire_rc -clock  -layer Metal4
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    } else {
        set parasitics "none (wires ideal)"
    }

    cd $root
    source constraints/shift.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max > /dev/null

    # ------------------------------------------------------------------------
    # Arrivals at every scan flop's clock pin
    # ------------------------------------------------------------------------
    set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
    if {![llength $flops]} {
        error "$design holds no scan flop"
    }
    set arrivals {}
    set unclocked {}
    foreach flop $flops {
        set pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $flop]
            continue
        }
        lappend arrivals [list $arrival [get_full_name $flop]]
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] scan flops have no clock arrival, for example [lindex $unclocked 0]"
    }

    # Group of each flop from the chain list, for the table
    set group_of [dict create]
    if {$::env(SPREAD_CHAINS) ne ""} {
        set list [open $::env(SPREAD_CHAINS)]
        foreach line [split [read $list] \n] {
            if {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
                dict set group_of [lindex $line 3] [lindex $line 1]
            }
        }
        close $list
    }
} message]} {
    puts "shift_edge_spread: FAIL cannot read the clock arrivals: $message"
    exit 2
}

# ----------------------------------------------------------------------------
# Largest share in any window
# ----------------------------------------------------------------------------
set arrivals [lsort -real -index 0 $arrivals]
set times [lmap entry $arrivals {lindex $entry 0}]
set count [llength $times]
set best 0
set best_start 0.0
set last 0
for {set first 0} {$first < $count} {incr first} {
    set start [lindex $times $first]
    while {$last < $count && [lindex $times $last] <= $start + $window_ns} {
        incr last
    }
    if {$last - $first > $best} {
        set best [expr {$last - $first}]
        set best_start $start
    }
}
set share [expr {double($best) / $count}]

puts "shift_edge_spread: design     $design"
puts "shift_edge_spread: parasitics $parasitics"
puts "shift_edge_spread: corner     fast (1.32 V, -40 C), shift mode, propagated clocks"
puts [format "shift_edge_spread: %-6s %8s %12s %12s" group flops "first ns" "last ns"]
set by_group [dict create]
foreach entry $arrivals {
    lassign $entry arrival name
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "-"}]
    dict lappend by_group $group $arrival
}
foreach group [lsort [dict keys $by_group]] {
    set values [dict get $by_group $group]
    puts [format "shift_edge_spread: %-6s %8d %12.3f %12.3f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "shift_edge_spread: largest share %.1f%% (%d of %d scan flops) from %.3f to %.3f ns, limit %.0f%%" \
    [expr {100 * $share}] $best $count $best_start [expr {$best_start + $window_ns}] [expr {100 * $limit}]]

if {$share > $limit} {
    puts "shift_edge_spread: FAIL"
    exit 1
}
puts "shift_edge_spread: pass"
exit 0
