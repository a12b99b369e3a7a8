# ============================================================================
# check_shift_enable.tcl  Scan and clock gate enables held in shift
# ============================================================================
# NETLIST=<netlist or .odb after scan replacement> sta -no_init -exit scripts/check_shift_enable.tcl
# (an .odb needs openroad in place of sta)
set root [file dirname [file dirname [file normalize [info script]]]]

# Logic value of a cell's pin under the case analysis
proc pin_value {cell pin_name} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {![llength $pin]} {
        return "open"
    }
    return [sta::pin_sim_logic_value $pin]
}

# Input pins reached from a pin through buffers and inverters
proc clock_loads {pin} {
    set loads {}
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return $loads
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match "sg13g2_*buf*" [get_property $cell ref_name]] || [string match "sg13g2_inv*" [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend loads {*}[clock_loads $output]
            }
        } else {
            lappend loads $load
        }
    }
    return $loads
}

if {[catch {
    if {![info exists ::env(NETLIST)] || ![file exists $::env(NETLIST)]} {
        error "NETLIST must name a netlist or database after scan replacement"
    }
    set netlist [file normalize $::env(NETLIST)]

    # ------------------------------------------------------------------------
    # Design and shift constraints
    # ------------------------------------------------------------------------
    set ::env(FLOW_SCRIPTS) $root/flow
    source $root/flow/settings.tcl
    foreach lib [concat [list $stdcell_slow $io_slow] $sram_slow] {
        read_liberty $lib
    }
    if {[file extension $netlist] eq ".odb"} {
        read_db $netlist
    } else {
        read_verilog $netlist
        link_design $design_top
    }
    cd $root
    source constraints/shift.sdc

    # ------------------------------------------------------------------------
    # Scan enables
    # ------------------------------------------------------------------------
    set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *]
    if {![llength $scan_flops]} {
        error "$netlist holds no scan flop (sg13g2_sdfrbp*)"
    }
    set free {}
    foreach flop $scan_flops {
        set value [pin_value $flop SCE]
        if {$value ne "1"} {
            lappend free [format "  %-8s SCE  %s" $value [get_full_name $flop]]
        }
    }

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    # A gate in front of an SRAM clock pin must be shut (GATE and SCE at 0),
    # so the macros see no edge in shift. The stagger gate opens on GATE,
    # which is shift_mode itself. Every other gate, root or leaf, must be
    # held open by SCE.
    set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
    if {![llength $gates]} {
        error "$netlist holds no clock gate (sg13g2_slgcp*)"
    }
    set counts [dict create sram 0 stagger 0 open 0]
    set wrong {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set macro_pins 0
        foreach load [clock_loads [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] {
            if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $load] ref_name]]} {
                incr macro_pins
            }
        }
        set gate_value   [pin_value $gate GATE]
        set enable_value [pin_value $gate SCE]
        if {$macro_pins} {
            dict incr counts sram
            if {$gate_value ne "0" || $enable_value ne "0"} {
                lappend wrong [format "  GATE %-5s SCE %-5s SRAM gate  %s" $gate_value $enable_value $name]
            }
        } elseif {[string match "*u_clock_control.u_stagger_gate*" $name]} {
            dict incr counts stagger
            if {$gate_value ne "1"} {
                lappend wrong [format "  GATE %-5s SCE %-5s stagger    %s" $gate_value $enable_value $name]
            }
        } else {
            dict incr counts open
            if {$enable_value ne "1"} {
                lappend wrong [format "  GATE %-5s SCE %-5s open gate  %s" $gate_value $enable_value $name]
            }
        }
    }
    if {[dict get $counts sram] == 0} {
        error "no clock gate in front of an SRAM clock pin was found"
    }
} message]} {
    puts stderr "check_shift_enable: $message"
    exit 2
}

puts "check_shift_enable: [llength $scan_flops] scan flops, [llength $free] with SCE not held at 1 in shift"
foreach line $free {
    puts $line
}
puts [format "check_shift_enable: %d clock gates (%d open by SCE, %d SRAM gates shut, %d stagger), %d held wrong in shift" \
    [llength $gates] [dict get $counts open] [dict get $counts sram] [dict get $counts stagger] [llength $wrong]]
foreach line $wrong {
    puts $line
}
exit [expr {[llength $free] || [llength $wrong] ? 1 : 0}]
