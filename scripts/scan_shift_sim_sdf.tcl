# ============================================================================
# scan_shift_sim_sdf.tcl  Shift-mode SDF and clock arrivals of one corner
# ============================================================================
set root     [file normalize [file join [file dirname [info script]] ..]]
set corner   $::env(SHIFT_SIM_CORNER)
set database $::env(SHIFT_SIM_DATABASE)
set spef     $::env(SHIFT_SIM_SPEF)
set sdc      $::env(SHIFT_SIM_SDC)
set sdf      $::env(SHIFT_SIM_SDF)
set pin_list $::env(SHIFT_SIM_PINS)
set arrivals $::env(SHIFT_SIM_ARRIVALS)

source $root/flow/settings.tcl

# ----------------------------------------------------------------------------
# Liberty views of the corner
# ----------------------------------------------------------------------------
# The views that the extraction stage times each corner with
set libraries(slow) [concat [list $stdcell_slow $io_slow] $sram_slow]
set libraries(fast) [list \
    [string map {slow_1p08V_125C fast_1p32V_m40C} $stdcell_slow] \
    [string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} $io_slow]]
# The kit's SRAMs have a fast view at -55 C only
foreach lib $sram_slow {
    lappend libraries(fast) [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
if {![info exists libraries($corner)]} {
    error "no Liberty views for corner $corner"
}
foreach lib $libraries($corner) {
    if {![file exists $lib]} {
        error "missing Liberty view $lib"
    }
    read_liberty $lib
}

read_db $database

# ----------------------------------------------------------------------------
# Shift mode on the extracted parasitics
# ----------------------------------------------------------------------------
cd $root
source $sdc
set_propagated_clock [all_clocks]

# Read after the SDC, whose set_load is otherwise timed wrongly. A SPEF
# whose divider is '|' keeps slashes inside the flat names.
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Drivers without parasitics, and the loads that a partly extracted net
# leaves out. Drivers of unloaded nets (spare outputs) may have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                puts "unannotated driver [get_full_name [get_pins $name]]"
                break
            }
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_full_name [get_pins $name]]
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
        puts "unannotated load $driver [get_full_name [get_pins $name]]"
    }
}
if {$section eq "partial"} {
    puts "parasitics checked"
}

# The simulation takes nominal delays, so the arrivals it is held to must
# leave out the derates of on-chip variation
unset_timing_derate

write_sdf -include_typ -digits 4 -no_timestamp $sdf

# ----------------------------------------------------------------------------
# Clock arrivals at the chain cells
# ----------------------------------------------------------------------------
set stream [open $pin_list]
set names [split [string trim [read $stream]] \n]
close $stream

set output [open $arrivals w]
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    puts $output "$name\t[join [split [string trim $text] \n] {;}]"
}
close $output
puts "session finished"
