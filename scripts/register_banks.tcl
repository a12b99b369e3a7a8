# ============================================================================
# register_banks.tcl  Clock-gating setup of register banks, slow corner
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/corner_libraries.tcl

proc result {text} {
    puts "register_banks: $text"
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc one_cell {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        error "no single instance $name in the design"
    }
    return $cell
}

proc clock_pin {name} {
    return [get_pins -of_objects [one_cell $name] -filter "lib_pin_name == CLK"]
}

if {[catch {
    # ------------------------------------------------------------------------
    # Design at the slow corner
    # ------------------------------------------------------------------------
    read_corner_libraries slow
    set database [info exists ::env(BANKS_DATABASE)]
    if {$database} {
        read_db $::env(BANKS_DATABASE)
    } else {
        read_lef $tech_lef
        read_lef $stdcell_lef
        read_lef $io_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
        read_verilog $::env(BANKS_NETLIST)
        link_design $design_top
    }

    # The tree stage names its nets clknet_*; without them the clocks would
    # be timed as ideal, which is not what this check reports
    if {$database} {
        set tree_nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {[string match clknet_* [$net getName]]} {
                incr tree_nets
            }
        }
        if {$tree_nets == 0} {
            error "$::env(BANKS_DATABASE) has no clock tree"
        }
        result "$tree_nets clock tree nets"
    }

    # ------------------------------------------------------------------------
    # Netlist of the database
    # ------------------------------------------------------------------------
    if {[info exists ::env(BANKS_WRITE)]} {
        write_verilog -remove_cells $::env(BANKS_PHYSICAL) $::env(BANKS_WRITE)
        result "netlist written"
        exit 0
    }

    cd $root
    read_sdc $::env(BANKS_SDC)

    # ------------------------------------------------------------------------
    # Probe gates
    # ------------------------------------------------------------------------
    # An ungated bank's enable net gets a gate cell of its own on the clock
    # net of the bank's flops, placed at one of them, so that the timer checks
    # it as it would a real gate there
    set gate_cell [get_lib_cells */sg13g2_slgcp_1]
    set ends {}
    set probes [open $::env(BANKS_PROBES)]
    while {[gets $probes line] >= 0} {
        set fields [split $line "\t"]
        lassign $fields id kind first second flop
        set flops {}
        switch $kind {
            gate {
                one_cell $first
                set pin [get_pins -quiet "$first/GATE"]
                set flops [lrange $fields 3 end]
            }
            net {
                set enable [get_nets -quiet $first]
                set clock  [get_nets -quiet $second]
                if {$enable eq "" || $clock eq ""} {
                    error "no net $first or $second in the design"
                }
                set probe enable_probe_$id
                make_instance $probe $gate_cell
                connect_pin [get_full_name $enable] $probe/GATE
                connect_pin [get_full_name $clock] $probe/CLK
                if {$database} {
                    set place [sta::sta_to_db_inst [one_cell $flop]]
                    set inst [sta::sta_to_db_inst [one_cell $probe]]
                    $inst setLocation {*}[$place getLocation]
                    $inst setPlacementStatus PLACED
                }
                set pin [get_pins -quiet $probe/GATE]
            }
            default {
                error "cannot read the probe line '$line'"
            }
        }
        if {$pin eq ""} {
            error "no GATE pin for probe $id ($first)"
        }
        lappend ends $id $pin $first $flops
    }
    close $probes

    # ------------------------------------------------------------------------
    # Clocks and parasitics
    # ------------------------------------------------------------------------
    if {$database} {
        set_propagated_clock [all_clocks]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
        set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
        estimate_parasitics -placement
    }

    # ------------------------------------------------------------------------
    # Clock-gating setup at each GATE pin
    # ------------------------------------------------------------------------
    report_worst_slack -max > /dev/null

    # Insertion delay from a leaf gate's clock pin to its latest flop. It is
    # read before the paths, since reading an arrival can free the path ends.
    foreach {id pin gate flops} $ends {
        set insertion -
        if {$database && [llength $flops]} {
            set latest -1e9
            foreach flop $flops {
                set latest [expr {max($latest, [late_arrival [clock_pin $flop]])}]
            }
            set insertion [format %.4f [expr {$latest - [late_arrival [clock_pin $gate]]}]]
        }

        set path_ends [find_timing_paths -to $pin -path_delay max]
        if {![llength $path_ends]} {
            result "probe $id unconstrained"
            continue
        }

        set path_end [lindex $path_ends 0]
        result [format "probe %s slack %.4f setup %.4f arrival %.4f clock %s insertion %s" $id \
            [expr {1e9 * [$path_end slack]}] [expr {1e9 * [$path_end margin]}] \
            [expr {1e9 * [$path_end data_arrival_time]}] [get_name [$path_end target_clk]] $insertion]
    }
    result "probes timed"
} message]} {
    result "FAIL $message"
    exit 1
}
