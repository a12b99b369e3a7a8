# ============================================================================
# check_shift_enable.tcl  Every scan flop's enable is 1 in shift
# ============================================================================
# NETLIST=<netlist or .odb after scan replacement> sta -no_init -exit scripts/check_shift_enable.tcl
# (an .odb needs openroad in place of sta)
set root [file dirname [file dirname [file normalize [info script]]]]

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
        set enable [get_pins -quiet -of_objects $flop -filter "lib_pin_name == SCE"]
        set value [expr {[llength $enable] ? [sta::pin_sim_logic_value $enable] : "open"}]
        if {$value ne "1"} {
            lappend free [format "  %-8s %s" $value [get_full_name $flop]]
        }
    }
} message]} {
    puts stderr "check_shift_enable: $message"
    exit 2
}

puts "check_shift_enable: [llength $scan_flops] scan flops, [llength $free] with SCE not held at 1 in shift"
foreach line $free {
    puts $line
}
exit [expr {[llength $free] ? 1 : 0}]
