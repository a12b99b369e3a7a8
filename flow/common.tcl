# ============================================================================
# common.tcl  Settings, threads and timing views for every stage
# ============================================================================
source $::env(FLOW_SCRIPTS)/settings.tcl

set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

foreach lib [concat [list $stdcell_slow $io_slow] $sram_slow] {
    read_liberty $lib
}

# Supply nets of pads, cells and macros
proc connect_supplies {} {
    add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
    add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
    add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
    global_connect
}

# Instances of one master, or of masters matching a pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Wire parasitics for estimates before routing
proc set_parasitics {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    set_wire_rc -clock  -resistance [lindex $::clock_wire_rc 0]  -capacitance [lindex $::clock_wire_rc 1]
}
