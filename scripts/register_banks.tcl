# ============================================================================
# register_banks.tcl  Enable slack of register banks, slow corner
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/corner_libraries.tcl

proc result {text} {
    puts "register_banks: $text"
}

if {[catch {
    # ------------------------------------------------------------------------
    # Synthesized netlist, ideal clocks
    # ------------------------------------------------------------------------
    read_corner_libraries slow
    read_lef $tech_lef
    read_lef $stdcell_lef
    read_lef $io_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_verilog $::env(BANKS_NETLIST)
    link_design $design_top

    cd $root
    read_sdc $::env(BANKS_SDC)

    # ------------------------------------------------------------------------
    # Probe gates
    # ------------------------------------------------------------------------
    # An ungated bank's enable net gets a gate cell of its own on the bank's
    # clock net, so that the timer checks it as it would the real gate
    set gate_cell [get_lib_cells */sg13g2_slgcp_1]
    set ends {}
    set probes [open $::env(BANKS_PROBES)]
    while {[gets $probes line] >= 0} {
        lassign [split $line "\t"] id kind first second
        switch $kind {
            gate {
                set pin [get_pins -quiet "$first/GATE"]
            }
            net {
                set enable [get_nets -quiet $first]
                set clock  [get_nets -quiet $second]
                if {$enable eq "" || $clock eq ""} {
                    error "no net $first or $second in the netlist"
                }
                set probe enable_probe_$id
                make_instance $probe $gate_cell
                connect_pin [get_full_name $enable] $probe/GATE
                connect_pin [get_full_name $clock] $probe/CLK
                set pin [get_pins -quiet $probe/GATE]
            }
            default {
                error "cannot read the probe line '$line'"
            }
        }
        if {$pin eq ""} {
            error "no GATE pin for probe $id ($first)"
        }
        lappend ends $id $pin
    }
    close $probes

    # ------------------------------------------------------------------------
    # Clock-gating setup at each GATE pin
    # ------------------------------------------------------------------------
    foreach {id pin} $ends {
        set path_ends [find_timing_paths -to $pin -path_delay max]
        if {![llength $path_ends]} {
            result "probe $id unconstrained"
            continue
        }
        set path_end [lindex $path_ends 0]
        result [format "probe %s slack %.4f setup %.4f arrival %.4f clock %s" $id \
            [expr {1e9 * [$path_end slack]}] [expr {1e9 * [$path_end margin]}] \
            [expr {1e9 * [$path_end data_arrival_time]}] [get_name [$path_end target_clk]]]
    }
    result "probes timed"
} message]} {
    result "FAIL $message"
    exit 1
}
