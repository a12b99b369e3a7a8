# ============================================================================
# power_split.tcl  Power of every instance in one activity window
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]

# Libraries, netlist, wires, clocks and activity as the idle check reads them
source $root/scripts/idle_power.tcl

proc result {text} {
    puts "power_split: $text"
}

if {[catch {
    set scene [sta::cmd_scene]

    # ------------------------------------------------------------------------
    # Groups as OpenSTA sums them
    # ------------------------------------------------------------------------
    set groups [sta::design_power $scene]
    foreach {name index} {total 0 sequential 1 combinational 2 clock 3 macro 4 pad 5} {
        set values {}
        foreach offset {0 1 2 3} {
            lappend values [lindex $groups [expr {4 * $index + $offset}]]
        }
        result "group $name [join $values { }]"
    }

    # ------------------------------------------------------------------------
    # Instances
    # ------------------------------------------------------------------------
    # OpenSTA puts an instance in the first group that fits: macro, pad,
    # clock network (every output a clock pin), sequential, combinational
    set registers [dict create]
    foreach register [all_registers -cells] {
        dict set registers [get_full_name $register] 1
    }

    set memories [dict create]
    set instances [open $::env(POWER_SPLIT_INSTANCES) w]
    foreach instance [get_cells *] {
        set name   [get_full_name $instance]
        set master [get_property $instance ref_name]
        set library_cell [get_lib_cells -quiet */$master]
        if {$library_cell eq ""} {
            continue
        }
        if {![dict exists $memories $master]} {
            dict set memories $master [get_property $library_cell is_memory]
        }

        set outputs {}
        set clock_outputs 1
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            lappend outputs [get_property $pin lib_pin_name]
            if {![sta::is_clock $pin]} {
                set clock_outputs 0
            }
        }

        if {[dict get $memories $master]} {
            set group macro
        } elseif {[string match sg13g2_IOPad* $master]} {
            set group pad
        } elseif {$clock_outputs} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        puts $instances [join [concat [list $name $master $group] [sta::instance_power $instance $scene]] "\t"]
    }
    close $instances

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    set connections [open $::env(POWER_SPLIT_NETS) w]
    foreach instance [[ord::get_db_block] getInsts] {
        foreach terminal [$instance getITerms] {
            set net [$terminal getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$terminal isOutputSignal]} {
                set direction out
            } elseif {[$terminal isInputSignal]} {
                set direction in
            } else {
                continue
            }
            puts $connections [join [list [$instance getName] [[$terminal getMTerm] getName] $direction \
                [$net getName]] "\t"]
        }
    }
    close $connections
    result "instances written"
} message]} {
    result "FAIL $message"
    exit 1
}
