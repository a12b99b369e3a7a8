# ============================================================================
# clock_latency.tcl  Insertion delay of each root and its leaf subtrees
# ============================================================================
# openroad -no_init -exit scripts/clock_latency.tcl, with LATENCY_DATABASE,
# LATENCY_SPEF (or empty for placement estimates), LATENCY_CORNER (slow or
# fast) and LATENCY_REPORT set. One corner is loaded, as sign-off reads it.
source flow/settings.tcl

foreach variable {LATENCY_DATABASE LATENCY_SPEF LATENCY_CORNER LATENCY_REPORT} {
    if {![info exists ::env($variable)]} {
        error "clock_latency: $variable is not set"
    }
}
set corner $::env(LATENCY_CORNER)
if {$corner ni {slow fast}} {
    error "clock_latency: corner $corner is neither slow nor fast"
}
if {![file exists $::env(LATENCY_DATABASE)]} {
    error "clock_latency: no database $::env(LATENCY_DATABASE)"
}

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
set libraries [concat [list $stdcell_slow $io_slow] $sram_slow]
if {$corner eq "fast"} {
    set libraries [list \
        [string map {slow_1p08V_125C fast_1p32V_m40C} $stdcell_slow] \
        [string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} $io_slow]]
    foreach library $sram_slow {
        lappend libraries [string map {slow_1p08V_125C fast_1p32V_m55C} $library]
    }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(LATENCY_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(LATENCY_SPEF) ne ""} {
    read_spef $::env(LATENCY_SPEF)
} else {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [get_property [get_cells [$inst getName]] is_buffer]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The root of a gate is the first driver above it that is not a buffer
proc root_net {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "" || ![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Register clock pins below a net through buffers only
proc register_pins {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
                continue
            }
            if {[get_property [pin_of $iterm] is_register_clock]} {
                lappend found $iterm
            } elseif {[is_buffer $inst] && [output_net $inst] ne ""} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

proc arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
        set value [get_property [pin_of $iterm] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "clock_latency: no clock arrival at [[$iterm getInst] getName]"
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Leaf gates by root
# ----------------------------------------------------------------------------
set roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_bank_gate* [$inst getName]]} {
        continue
    }
    dict lappend roots [[root_net [[$inst findITerm CLK] getNet]] getName] $inst
}
if {![dict size $roots]} {
    error "clock_latency: no leaf gate found"
}

set report [open $::env(LATENCY_REPORT) w]
puts $report "clock_latency: $::env(LATENCY_DATABASE), $corner corner, func, [expr {$::env(LATENCY_SPEF) eq "" ? "placement estimates" : $::env(LATENCY_SPEF)}]"
puts $report [format "%-58s %6s %8s %8s %8s %6s %8s %8s %8s" \
    root "flops" "mean" "min" "max" "gates" "leaf min" "leaf max" "offset"]
foreach name [lsort [dict keys $roots]] {
    set root [$block findNet $name]
    set own [register_pins $root]
    set gates [dict get $roots $name]
    set leaf_means {}
    set leaf_all {}
    foreach gate $gates {
        set values [arrivals [register_pins [output_net $gate]]]
        if {[llength $values]} {
            lappend leaf_means [mean $values]
            lappend leaf_all {*}$values
        }
    }
    if {[llength $own]} {
        set values [arrivals $own]
        set own_mean [mean $values]
        set own_figures [format "%6d %8.3f %8.3f %8.3f" [llength $own] $own_mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
        set own_mean ""
        set own_figures [format "%6d %8s %8s %8s" 0 - - -]
    }
    set leaf_figures [format "%6d %8.3f %8.3f" [llength $gates] \
        [tcl::mathfunc::min {*}$leaf_all] [tcl::mathfunc::max {*}$leaf_all]]
    set offset [expr {$own_mean eq "" ? "-" : [format "%+8.3f" [expr {[mean $leaf_means] - $own_mean}]]}]
    puts $report [format "%-58s %s %s %8s" $name $own_figures $leaf_figures $offset]
}
close $report
puts "clock_latency: written $::env(LATENCY_REPORT)"
