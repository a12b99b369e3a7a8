# ============================================================================
# idle_power.tcl  Power of one activity window, typical corner
# ============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/parasitics.tcl


# Share of pins that the window's activity must reach
set least_annotated 0.95

proc result {text} {
    puts "idle_power: $::env(POWER_WINDOW) $text"
}

if {[catch {
    source $root/flow/settings.tcl

    # ------------------------------------------------------------------------
    # Typical views, as sign-off computes power
    # ------------------------------------------------------------------------
    set libraries [list \
        [string map {slow_1p08V_125C typ_1p20V_25C} $stdcell_slow] \
        [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C} $io_slow]]
    foreach library $sram_slow {
        lappend libraries [string map {slow_1p08V_125C typ_1p20V_25C} $library]
    }
    foreach library $libraries {
        if {![file exists $library]} {
            error "missing Liberty view $library"
        }
        read_liberty $library
    }

    # ------------------------------------------------------------------------
    # Design and wires
    # ------------------------------------------------------------------------
    # A database comes as the netlist written from it, with its wires in a
    # SPEF, because read_vcd finds no net of a database read by read_db
    read_lef $tech_lef
    read_lef $stdcell_lef
    read_lef $io_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design $design_top

    cd $root
    read_sdc $::env(POWER_SDC)
    if {$::env(POWER_SPEF) ne ""} {
        read_parasitics $::env(POWER_SPEF)
    }
    if {[llength [get_cells -quiet clkbuf*]]} {
        set_propagated_clock [all_clocks]
        set clocks "propagated through the built tree"
    } else {
        # An unbuffered clock net has transitions of 4 to 18 ns at its pins,
        # over the clock period, and OpenSTA then counts fewer clock edges
        # than the activity holds (about 0.97 over the transition), which hid
        # half of release 1.2's register power at placement (run 013). The
        # clock nets' pins are held at a tree's transition instead.
        set clock_pins [get_pins -of_objects [get_nets -of_objects [all_registers -clock_pins]]]
        set_assigned_transition 0.25 $clock_pins
        set clocks "ideal, no tree built, clock pins held at 0.25 ns"
    }

    # ------------------------------------------------------------------------
    # Activity of the window
    # ------------------------------------------------------------------------
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    with_output_to_variable annotation { report_activity_annotation }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated]
        || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "cannot read the activity annotation report: $annotation"
    }
    set pins [expr {$annotated + $unannotated}]
    if {!$pins || $annotated < $least_annotated * $pins} {
        error "the activity reaches $annotated of $pins pins"
    }

    # ------------------------------------------------------------------------
    # Power by group
    # ------------------------------------------------------------------------
    # Each group gives internal, switching, leakage and total, in the order
    # total, sequential, combinational, clock, macro, pad
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        error "unexpected power groups: $groups"
    }
    foreach {name index} {total 0 sequential 1 combinational 2 clock 3 macro 4 pad 5} {
        set power($name) [expr {1000.0 * [lindex $groups [expr {4 * $index + 3}]]}]
    }
    set cells [expr {$power(sequential) + $power(combinational) + $power(clock)}]

    report_power -digits 4
    result "wires $::env(POWER_WIRES)"
    result "clocks $clocks"
    result "activity on $annotated of $pins pins"
    result [format "standard cells %.4f mW (sequential %.4f, combinational %.4f, clock network %.4f)" \
        $cells $power(sequential) $power(combinational) $power(clock)]
    result [format "left out: macros %.4f mW, pads %.4f mW" $power(macro) $power(pad)]
    result [format "cell_power_mw %.6f" $cells]
} message]} {
    result "FAIL $message"
    exit 1
}
