# ============================================================================
# extract.tcl  Corner parasitics and timing of a routed database
# ============================================================================
source $::env(FLOW_SCRIPTS)/settings.tcl

set flow_dir  [file normalize $::env(FLOW_DIR)]
set root      [pwd]
set database  [file normalize [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "$flow_dir/final.odb"}]]
set name      [expr {[info exists ::env(EXTRACT_NAME)] ? $::env(EXTRACT_NAME) : "final"}]
set parallel  [expr {[info exists ::env(THREADS)] ? max(1, $::env(THREADS)) : $thread_count}]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Sign-off's extraction: the kit's OpenRCX rules at nominal, with the corner
# carried by the SPEF's capacitance unit
set rcx_rules      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corners        {slow typ fast}
set capacitance(slow) 1.12
set capacitance(typ)  1
set capacitance(fast) 0.88

set modes          {func shift capture}
set path_count     5

# Endpoints with less hold slack than this are listed for the ECO stage
set hold_list_slack 2.0

# Output pad pins carry the specification's board load, which sign-off holds
# to the pad's delay tables instead of its Liberty limit
set board_pins     {pad}
set antenna_cell   sg13g2_antennanp

set corner_libs(slow) [concat [list $stdcell_slow $io_slow] $sram_slow]
set corner_libs(typ) [list \
    [string map {slow_1p08V_125C typ_1p20V_25C} $stdcell_slow] \
    [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C} $io_slow]]
set corner_libs(fast) [list \
    [string map {slow_1p08V_125C fast_1p32V_m40C} $stdcell_slow] \
    [string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} $io_slow]]
# The kit's SRAMs have a fast view at -55 C only
foreach lib $sram_slow {
    lappend corner_libs(typ)  [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
    lappend corner_libs(fast) [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        if {![file exists $lib]} {
            error "missing Liberty view $lib"
        }
    }
}

if {![file exists $database]} {
    error "no database $database"
}
foreach mode $modes {
    set variable SDC_[string toupper $mode]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "no constraints for mode $mode: set $variable"
    }
    set sdc($mode) [file normalize $::env($variable)]
}

proc read_file {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Cut resistances as the technology LEF states them, since the rules hold
# none and a set_layer_rc in the flow may have changed the database's
proc lef_cut_resistances {file} {
    set stream [open $file]
    set cuts {}
    set layer ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            lappend cuts $layer $ohms
        } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {![llength $cuts]} {
        error "no cut resistance in $file"
    }
    return $cuts
}
set cut_resistances [lef_cut_resistances $tech_lef]

# Runs each script in an OpenROAD session of its own, a few at a time, and
# stops on the first that fails. A session ends by printing "session
# finished", so one that stops early is caught.
proc run_sessions {scripts} {
    global parallel
    set pending $scripts
    while {[llength $pending]} {
        set batch   [lrange $pending 0 [expr {$parallel - 1}]]
        set pending [lrange $pending $parallel end]
        set running {}
        foreach script $batch {
            set log [file rootname $script].log
            lappend running [list [open |[list openroad -no_init -threads 1 -exit $script >& $log] w] $log]
        }
        set failed {}
        foreach entry $running {
            lassign $entry channel log
            if {[catch {close $channel}] || ![regexp -line {^session finished$} [read_file $log]]} {
                lappend failed $log
            }
        }
        if {[llength $failed]} {
            error "sessions failed, see [join $failed {, }]"
        }
    }
}

set work_dir $flow_dir/${name}_sessions
file delete -force $work_dir
file mkdir $work_dir
set start [clock seconds]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The corners differ only in the capacitance unit, so one extraction serves
set script $work_dir/extract.tcl
set stream [open $script w]
puts $stream [list read_db $database]
puts $stream [list foreach {layer ohms} $cut_resistances {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file $rcx_rules]
puts $stream [list write_spef $work_dir/nominal.spef]
puts $stream {puts "session finished"}
close $stream
run_sessions [list $script]

# The capacitance unit carries the corner. A slash inside a name of this
# flat netlist would read as hierarchy, so the divider moves to '|' then.
set raw [open $work_dir/nominal.spef]
set header {}
set unit_line -1
set divider_line -1
set in_names 0
set slash 0
while {[gets $raw line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        break
    }
    if {$line eq "*C_UNIT 1 PF"} {
        set unit_line [llength $header]
    } elseif {$line eq "*DIVIDER /"} {
        set divider_line [llength $header]
    } elseif {$line eq "*NAME_MAP"} {
        set in_names 1
    } elseif {$in_names && [regexp {^\*\d+ \S*[^\\\s]/} $line]} {
        set slash 1
    }
    lappend header $line
}
if {$unit_line < 0} {
    error "$work_dir/nominal.spef has no '*C_UNIT 1 PF' header"
}
if {[eof $raw]} {
    error "$work_dir/nominal.spef holds no extracted net"
}
set first_net $line
set body_start [tell $raw]
if {$slash} {
    set header [lreplace $header $divider_line $divider_line "*DIVIDER |"]
}
foreach corner $corners {
    set spef($corner) $flow_dir/${name}_$corner.spef
    set output [open $spef($corner).part w]
    puts $output [join [lreplace $header $unit_line $unit_line "*C_UNIT $capacitance($corner) PF"] \n]
    puts $output $first_net
    seek $raw $body_start
    fcopy $raw $output
    close $output
    file rename -force $spef($corner).part $spef($corner)
}
close $raw
file delete $work_dir/nominal.spef
set extract_seconds [expr {[clock seconds] - $start}]

# A routed net whose extracted network leaves a pin unjoined is an open, or
# a route through a pin shape that extraction does not follow, and sign-off
# takes either for missing parasitics
set opens_file $flow_dir/${name}_opens.txt
exec python3 [file normalize $::env(FLOW_SCRIPTS)/spef_opens.py] $spef(slow) --out $opens_file
set opens [split [string trim [read_file $opens_file]] \n]

# ----------------------------------------------------------------------------
# Timing, a session a mode and corner
# ----------------------------------------------------------------------------
# As sign-off reads the layout: flat, macros by Liberty, the parasitics read
# before the SDC (port budgets may count from clock arrivals) and again
# after it (a set_load needs them read anew), propagated clocks and OCV
set timing_start [clock seconds]
set scripts {}
foreach mode $modes {
    foreach corner $corners {
        set script $work_dir/timing_${mode}_$corner.tcl
        set stream [open $script w]
        puts $stream [list foreach lib $corner_libs($corner) {read_liberty $lib}]
        puts $stream [list read_db $database]
        puts $stream [list set spef $spef($corner)]
        puts $stream [list source $root/scripts/parasitics.tcl]
        puts $stream {
            read_parasitics $::spef
            source /opt/signoff/sdc.tcl
            set ::clock_tree_built 1
        }
        puts $stream [list cd $root]
        puts $stream [list source $sdc($mode)]
        puts $stream {
            set_propagated_clock [all_clocks]
            sta::set_analysis_type_cmd on_chip_variation
            sta::set_recovery_removal_checks_enabled 1
            sta::set_gated_clk_checks_enabled 1
            read_parasitics $::spef
        }
        puts $stream [list set paths $work_dir/paths_${mode}_$corner.rpt]
        puts $stream [list set path_count $path_count]
        puts $stream [list set hold_list_slack $hold_list_slack]
        puts $stream [list set board_pins $board_pins]
        puts $stream [list set antenna_cell $antenna_cell]
        puts $stream {
            set figures {}
            foreach side {max min} {
                lappend figures [sta::worst_slack_cmd $side] [sta::total_negative_slack_cmd $side] \
                    [sta::endpoint_violation_count $side]
            }

            # Pins over the electrical limits, counted from the reports
            # because the timer's own fanout count crashes here
            set pads {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] isPad]} {
                    dict set pads [$inst getName] 1
                }
            }
            set violators {}
            foreach kind {max_slew max_capacitance max_fanout} {
                sta::redirect_string_begin
                report_check_types -$kind -violators -no_line_splits -digits 3
                set count 0
                foreach line [split [sta::redirect_string_end] \n] {
                    if {![regexp {^\s*(\S+)/([^/\s]+)\s+(\S+)\s.*\(VIOLATED\)$} $line -> inst pin limit]} {
                        continue
                    }
                    if {[dict exists $pads [string map {\\ {}} $inst]] && $pin in $board_pins} {
                        continue
                    }
                    # Antenna diodes do not count as fanout, as at sign-off
                    if {$kind eq "max_fanout"} {
                        set loads 0
                        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $inst/$pin]] \
                                          -filter "direction==input"] {
                            if {[get_property [get_cells -of_objects $load] ref_name] ne $antenna_cell} {
                                incr loads
                            }
                        }
                        if {$loads <= $limit} {
                            continue
                        }
                    }
                    incr count
                    lappend violators "$kind [string trim $line]"
                }
                lappend figures $count
            }
            puts "figures $figures"
            foreach line $violators {
                puts "violator $line"
            }

            foreach end [find_timing_paths -path_delay min -slack_max $hold_list_slack -endpoint_path_count 1 \
                             -group_path_count 100000] {
                puts "hold [get_full_name [get_property $end endpoint]] [get_property $end slack]"
            }

            report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 > $paths
            report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 >> $paths
            puts "session finished"
        }
        close $stream
        lappend scripts $script
    }
}
run_sessions $scripts
set timing_seconds [expr {[clock seconds] - $timing_start}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $flow_dir/${name}_timing.rpt w]
puts $report "database $database"
puts $report ""
puts $report [format "%-16s %9s %9s %6s %9s %9s %6s %6s %6s %6s" "mode, corner" \
    "setup WNS" "TNS" "fails" "hold WNS" "TNS" "fails" slew cap fanout]
set paths [open $flow_dir/${name}_paths.rpt w]
set holds [open $flow_dir/${name}_hold.txt w]
set table [open $flow_dir/${name}_figures.txt w]
set violator_lines {}
foreach mode $modes {
    foreach corner $corners {
        set log [read_file $work_dir/timing_${mode}_$corner.log]
        if {![regexp -line {^figures (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $log -> \
                  setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails slews caps fanouts]} {
            error "the $mode $corner session gave no figures, see $work_dir/timing_${mode}_$corner.log"
        }
        puts $report [format "%-16s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %6d %6d" "$mode $corner" \
            [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] $setup_fails \
            [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}] $hold_fails $slews $caps $fanouts]
        puts $table [list $mode $corner $setup_wns $setup_tns $setup_fails $hold_wns $hold_tns $hold_fails \
            $slews $caps $fanouts]
        foreach {- pin slack} [regexp -all -inline -line {^hold (\S+) (\S+)$} $log] {
            puts $holds "$mode $corner $pin $slack"
        }
        foreach {- line} [regexp -all -inline -line {^violator (.*)$} $log] {
            lappend violator_lines "$mode $corner $line"
        }
        puts $paths [string repeat = 78]
        puts $paths "$mode $corner"
        puts $paths [string repeat = 78]
        puts $paths [read_file $work_dir/paths_${mode}_$corner.rpt]
    }
}
puts $report ""
puts $report [format "%-24s %6d s" "extraction" $extract_seconds]
puts $report [format "%-24s %6d s" "timing sessions" $timing_seconds]
puts $report ""
puts $report [format "%-24s %6d" "nets with split networks" [llength $opens]]
foreach net $opens {
    puts $report "  $net"
}
if {[llength $violator_lines]} {
    puts $report ""
    puts $report "Electrical violations (mode, corner, limit, pin, limit, value, slack):"
    foreach line $violator_lines {
        puts $report "  $line"
    }
}
close $report
close $paths
close $holds
close $table
