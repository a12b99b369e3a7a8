# ============================================================================
# eco.tcl  Timing and electrical repair on extracted parasitics
# ============================================================================
source $::env(FLOW_SCRIPTS)/settings.tcl

set flow_dir    [file normalize $::env(FLOW_DIR)]
set scripts_dir [file normalize $::env(FLOW_SCRIPTS)]
set root        [pwd]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set eco_input   [file normalize [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/route.odb"}]]

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Each round repairs on the extraction of the one before. The slack that a
# repair session reports once its cells are legalized is no measure (it read
# -5.0 ns where the extraction that followed gave +0.04 ns), so only the
# next extraction judges a round. A resized cell's nets are estimated from
# placement in the session, which can promise twice the gain that routing
# gives on a wide net, so a path can take several rounds; the loop ends when
# a round gains less than 0.05 ns.
set max_rounds          [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

set electrical_margin   10
set drive_cell          sg13g2_buf_4
set setup_margin        0.10
set setup_passes        10

# Hold is mended by delay cells at the endpoint, as in the clock tree stage:
# repair_timing -hold stops with signal 11 on this design. The delay of one
# cell at each corner sets how many an endpoint gets, and the setup slack at
# the slow corner how many it can take.
set hold_margin         0.05
set hold_cell           sg13g2_dlygate4sd3_1
set hold_steps          {slow 0.55 typ 0.36 fast 0.24}
set hold_cell_setup     0.60
set hold_cells_max      8

# Delay cells that the clock tree stage put on a path that now misses setup
# become plain buffers where the endpoint's hold allows at every corner. The
# delay given up is taken high for hold and low for setup. Endpoints missing
# from the extraction's hold list have at least its limit of slack.
set swap_cell           sg13g2_buf_1
set swap_hold_steps     {slow 0.80 typ 0.50 fast 0.35}
set swap_setup_step     0.50
set hold_list_slack     2.0

set route_layers        Metal2-Metal5
set layer_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_end_iteration 64
set antenna_rounds_max  3
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set repair_dont_use [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dlygate*]

set corner_libs(slow) [concat [list $stdcell_slow $io_slow] $sram_slow]
set corner_libs(typ) [list \
    [string map {slow_1p08V_125C typ_1p20V_25C} $stdcell_slow] \
    [string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C} $io_slow]]
foreach lib $sram_slow {
    lappend corner_libs(typ) [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}

if {![file exists $eco_input]} {
    error "no routed database $eco_input"
}
if {![info exists ::env(SDC_FUNC)] || ![file exists $::env(SDC_FUNC)]} {
    error "no functional constraints: set SDC_FUNC"
}
set sdc_func [file normalize $::env(SDC_FUNC)]

set work_dir $flow_dir/eco_sessions
file delete -force $work_dir
file mkdir $work_dir

proc read_file {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

proc note {message} {
    puts "eco: $message ([clock format [clock seconds] -format %T])"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Every repair runs in a session of one mode at one corner, as sign-off
# times the layout: switching modes after netlist edits stops the timer
# with an assertion, and with several corners loaded a generated clock's
# latency mixes them. A session ends by printing "session finished".
proc run_session {name text} {
    global work_dir
    set script $work_dir/$name.tcl
    set stream [open $script w]
    puts $stream $text
    puts $stream {puts "session finished"}
    close $stream
    set log $work_dir/$name.log
    set start [clock seconds]
    if {[catch {exec openroad -no_init -exit $script >& $log}] ||
        ![regexp -line {^session finished$} [read_file $log]]} {
        error "session $name failed, see $log"
    }
    return [list [read_file $log] [expr {[clock seconds] - $start}]]
}

# Extraction and timing of every mode and corner, by extract.tcl
proc extract {database name} {
    global flow_dir scripts_dir threads
    set start [clock seconds]
    set log $flow_dir/${name}_extract.log
    set command [list env EXTRACT_INPUT=$database EXTRACT_NAME=$name THREADS=$threads \
        openroad -no_init -exit $scripts_dir/extract.tcl]
    if {[catch {exec {*}$command >& $log}]} {
        error "extraction of $database failed, see $log"
    }
    set figures {}
    foreach line [split [string trim [read_file $flow_dir/${name}_figures.txt]] \n] {
        dict set figures "[lindex $line 0] [lindex $line 1]" [lrange $line 2 end]
    }
    set opens [split [string trim [read_file $flow_dir/${name}_opens.txt]] \n]
    return [list $figures [expr {[clock seconds] - $start}] $opens]
}

# What is left to repair, for choosing the best round: every negative func
# setup and any negative hold slack in ns, plus a hundredth for each pin over
# an electrical limit. Setup in the test modes is not this stage's to mend.
proc shortfall {figures} {
    set total 0.0
    dict for {key values} $figures {
        lassign $values setup_wns - - hold_wns - - slews caps fanouts
        if {[lindex $key 0] eq "func"} {
            set total [expr {$total + max(0, -$setup_wns * 1e9)}]
        }
        set total [expr {$total + max(0, -$hold_wns * 1e9) + 0.01 * ($slews + $caps + $fanouts)}]
    }
    return $total
}

proc electrical_count {figures corner} {
    set count 0
    dict for {key values} $figures {
        if {[lindex $key 1] eq $corner} {
            lassign $values - - - - - - slews caps fanouts
            incr count [expr {$slews + $caps + $fanouts}]
        }
    }
    return $count
}

# Head of a repair session: one corner's views, the database, its extracted
# parasitics and the functional constraints as sign-off reads them
proc timing_head {corner database spef} {
    global corner_libs root sdc_func threads scripts_dir
    set text [list source $scripts_dir/settings.tcl]\n
    append text [list set_thread_count $threads]\n
    append text [list foreach lib $corner_libs($corner) {read_liberty $lib}]\n
    append text [list read_db $database]\n
    append text [list set spef $spef]\n
    append text [list source $root/scripts/parasitics.tcl]\n
    append text {
        read_parasitics $::spef
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
    }
    append text [list cd $root]\n
    append text [list source $sdc_func]\n
    append text {
        set_propagated_clock [all_clocks]
        sta::set_analysis_type_cmd on_chip_variation
        read_parasitics $::spef

        # Wire estimates for the nets that repair changes
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
        set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]

        set_dont_use [get_lib_cells $::repair_cells_dont_use]
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        puts "extracted setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
    }
    return $text
}

# Procedures of a repair session: a record of the netlist and placement, the
# nets that a repair changed, and legalization of only new and resized cells
set repair_procs {
    proc read_file {file} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        return $text
    }

    proc instance_state {inst} {
        return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    proc snapshot {} {
        set insts [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set insts [$inst getName] [instance_state $inst]
        }
        set nets [dict create]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set nets [$net getName] [lsort $pins]
        }
        return [list $insts $nets]
    }

    # Cells in front of a load pin, placed at the pin itself: an SRAM's
    # origin can lie hundreds of um from its pins
    proc insert_at_pin {pin cell count name} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        }
        return $count
    }

    # Delay cells that a pin's worst setup path can take, at most the count
    # wanted
    proc hold_room {pin wanted} {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} {
            return $wanted
        }
        set room [expr {int(floor(($slack - $::setup_margin) / $::hold_cell_setup))}]
        return [expr {max(0, min($wanted, $room))}]
    }

    # Pins that repair_design leaves over a limit: a macro output or a
    # flop too weak for its net, or an input pin behind a delay cell or a
    # clock gate. A buffer beside the pin takes the load off the driver,
    # or gives the pin a sharp edge. The pad pins with the board's load
    # are judged against the pad's tables, not these limits.
    proc mend_electrical {cell} {
        set pins {}
        foreach kind {max_capacitance max_slew} {
            sta::redirect_string_begin
            report_check_types -$kind -violators -no_line_splits
            foreach line [split [sta::redirect_string_end] \n] {
                if {[regexp {^\s*(\S+/[^/\s]+)\s.*\(VIOLATED\)$} $line -> name]
                    && [lindex [split $name /] end] ne "pad"} {
                    lappend pins $name
                }
            }
        }
        set buffers 0
        foreach name [lsort -unique $pins] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set box [[sta::sta_to_db_pin $pin] getBBox]
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set command [list insert_buffer -net [get_full_name [get_nets -of_objects $pin]] \
                    -buffer_cell $cell -location [list $x $y] -buffer_name eco_drive -net_name eco_drive_net]
            } else {
                set command [list insert_at_pin $pin $cell 1 eco_drive]
            }
            if {[catch $command message]} {
                puts "electrical pin left $name: $message"
            } else {
                incr buffers
            }
        }
        puts "electrical buffers $buffers"
    }

    # Unchanged cells are locked, so that only new and resized ones move
    proc legalize {before} {
        set insts [lindex $before 0]
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name]
                && [dict get $insts $name] eq [instance_state $inst]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }

    # New and changed cells, and every net whose pins changed or moved
    proc changes {before} {
        lassign $before insts nets
        lassign [snapshot] insts_after nets_after
        set block [ord::get_db_block]
        set added 0
        set resized 0
        set moved 0
        set touched [dict create]
        dict for {name state} $insts_after {
            if {[dict exists $insts $name]} {
                set old [dict get $insts $name]
                if {$old eq $state} {
                    continue
                }
                if {[lindex $old 0] ne [lindex $state 0]} {
                    incr resized
                } else {
                    incr moved
                }
            } else {
                incr added
            }
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
        set removed 0
        dict for {name state} $insts {
            if {![dict exists $insts_after $name] && ![string match sg13g2_fill_* [lindex $state 0]]} {
                incr removed
            }
        }
        dict for {name pins} $nets_after {
            if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
                dict set touched $name 1
            }
        }
        return [list $added $resized $moved $removed [dict keys $touched]]
    }

    # Nets that repair changes are estimated from placement from here on,
    # while the rest keep their extracted parasitics. Estimates from the
    # incremental global route stop repair_design with RSZ-0074.
    proc start_edits {} {
        set_routing_layers -signal $::route_layers -clock $::route_layers
        foreach {layer adjustment} $::layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental
        est::set_parasitics_src placement
        set before [snapshot]

        # insert_buffer stops with signal 8 until the placer has built its
        # grid. Every cell is locked for that, so nothing moves.
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        return $before
    }

    # Legalizes, routes the changed nets globally and keeps their names for
    # the router
    proc end_edits {before touched_file} {
        legalize $before
        global_route -end_incremental
        lassign [changes $before] added resized moved removed touched
        set stream [open $touched_file w]
        puts $stream [join $touched \n]
        close $stream
        puts "changes added $added resized $resized moved $moved removed $removed nets [llength $touched]"
    }
}

proc session_settings {} {
    global route_layers layer_adjustments repair_dont_use
    set text ""
    foreach name {route_layers layer_adjustments} {
        append text [list set ::$name [set ::$name]]\n
    }
    append text [list set ::repair_cells_dont_use $repair_dont_use]\n
    return $text
}

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------
set stage_start [clock seconds]
note "extracting $eco_input"
lassign [extract $eco_input eco_round0] before extract_seconds opens
set ordered {}
set score [expr {[shortfall $before] + 0.01 * [llength $opens]}]
set rounds [list [list 0 $eco_input $before $score [list opens [llength $opens]] [list extraction $extract_seconds]]]
note "round 0: shortfall [format %.3f $score], [llength $opens] nets with split networks"

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set database $eco_input
set figures  $before
for {set round 1} {$round <= $max_rounds} {incr round} {
    set previous eco_round[expr {$round - 1}]
    set times {}
    set counts {}

    # Slow corner: electrical limits, setup, and hold from every session
    set text [session_settings]
    append text [timing_head slow $database $flow_dir/${previous}_slow.spef]
    append text $repair_procs
    append text [list set hold_list $flow_dir/${previous}_hold.txt]\n
    foreach name {electrical_margin drive_cell setup_margin setup_passes hold_margin hold_cell hold_steps
                  hold_cell_setup hold_cells_max swap_cell swap_hold_steps swap_setup_step hold_list_slack} {
        append text [list set $name [set $name]]\n
    }
    append text [list set touched_file $work_dir/round${round}_slow.nets]\n
    append text [list set output $work_dir/round${round}_slow.odb]\n
    append text {
        remove_fillers
        set before [start_edits]

        # Sizing keeps each cell's footprint and no buffer is removed, so
        # that repair, which does not see hold, leaves the delay cells alone.
        # A delay cell made dont_touch instead stops buffering of the net
        # that it loads (RSZ-3006).
        repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -match_cell_footprint
        mend_electrical $drive_cell
        puts "after electrical repair setup [sta::worst_slack_cmd max]"

        # Worst hold slack of each listed endpoint at each corner
        set hold_slack [dict create]
        foreach line [split [read_file $hold_list] \n] {
            if {[llength $line] != 4} {
                continue
            }
            lassign $line mode corner pin slack
            set key [list $pin $corner]
            if {![dict exists $hold_slack $key] || $slack < [dict get $hold_slack $key]} {
                dict set hold_slack $key $slack
            }
        }

        # Surplus delay cells on failing setup paths, the longer ones first
        set swapped {}
        foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -endpoint_path_count 1 \
                         -group_path_count 10000] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set cells {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![string match sg13g2_dlygate* $master]
                    || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1} {
                    continue
                }
                lappend cells [list [get_full_name $cell] $master]
            }
            set count [expr {int(ceil(($setup_margin - [get_property $end slack]) / $swap_setup_step))}]
            foreach {corner step} $swap_hold_steps {
                set key [list $endpoint $corner]
                set slack [expr {[dict exists $hold_slack $key] ? [dict get $hold_slack $key] : $hold_list_slack}]
                set count [expr {min($count, int(floor(($slack - $hold_margin) / $step)))}]
            }
            set cells [lsort -index 1 -decreasing $cells]
            foreach entry [lrange $cells 0 [expr {$count - 1}]] {
                lappend swapped [lindex $entry 0]
            }
        }
        set swapped [lsort -unique $swapped]
        foreach name $swapped {
            replace_cell $name $swap_cell
        }
        puts "swapped delay cells [llength $swapped]"

        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $setup_passes \
            -skip_last_gasp -skip_buffer_removal -match_cell_footprint
        puts "after setup repair setup [sta::worst_slack_cmd max]"

        # Delay cells for each endpoint below the hold margin in any mode
        # and corner, as many as its worst corner needs
        set need [dict create]
        foreach line [split [read_file $hold_list] \n] {
            if {[llength $line] != 4} {
                continue
            }
            lassign $line mode corner pin slack
            if {$slack >= $hold_margin} {
                continue
            }
            set count [expr {int(ceil(($hold_margin - $slack) / [dict get $hold_steps $corner]))}]
            if {![dict exists $need $pin] || $count > [dict get $need $pin]} {
                dict set need $pin $count
            }
        }
        set hold_inserted 0
        set hold_unmet {}
        foreach name [lsort [dict keys $need]] {
            # Ports were balanced against the forwarded clock in the clock
            # tree stage
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                continue
            }
            set wanted [expr {min([dict get $need $name], $hold_cells_max)}]
            set count  [hold_room $pin $wanted]

            # Where the endpoint has no room, because a setup path shares
            # it, the cells go further up the worst hold path, at the
            # last input pin that has the room
            if {$count < $wanted} {
                set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
                set points [lreverse [lrange [get_property $path points] 1 end-1]]
                foreach point $points {
                    set candidate [get_property $point pin]
                    if {[$candidate is_top_level_port] || [get_property $candidate direction] ne "input"} {
                        continue
                    }
                    if {[hold_room $candidate $wanted] == $wanted} {
                        set pin $candidate
                        set count $wanted
                        break
                    }
                }
            }
            if {$count < [dict get $need $name]} {
                lappend hold_unmet "$name [dict get $need $name] $count"
            }
            incr hold_inserted [insert_at_pin $pin $hold_cell $count eco_hold]
        }
        puts "hold endpoints [dict size $need] cells $hold_inserted unmet [llength $hold_unmet]"
        foreach entry $hold_unmet {
            puts "hold unmet $entry"
        }

        end_edits $before $touched_file
        puts "estimated setup [sta::worst_slack_cmd max]"
        write_db $output
    }
    note "round $round: slow corner repair"
    lassign [run_session round${round}_slow $text] log seconds
    lappend times slow_repair $seconds
    regexp -line {^changes (.*)$} $log -> slow_changes
    regexp -line {^swapped delay cells (\S+)$} $log -> swapped_cells
    regexp -line {^hold endpoints (\S+) cells (\S+) unmet (\S+)$} $log -> hold_endpoints hold_cells hold_unmet
    set hold_unmet_lines [regexp -all -inline -line {^hold unmet (.+)$} $log]
    set repaired $work_dir/round${round}_slow.odb
    set touched [split [string trim [read_file $work_dir/round${round}_slow.nets]] \n]

    # Typical corner, where the SRAM inputs' slew limit binds, only while
    # the extraction still shows a violation there
    set typ_changes none
    if {[electrical_count $figures typ] > 0} {
        set text [session_settings]
        append text [timing_head typ $repaired $flow_dir/${previous}_typ.spef]
        append text $repair_procs
        append text [list set electrical_margin $electrical_margin]\n
        append text [list set drive_cell $drive_cell]\n
        append text [list set touched_file $work_dir/round${round}_typ.nets]\n
        append text [list set output $work_dir/round${round}_typ.odb]\n
        append text {
            set before [start_edits]
            repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -match_cell_footprint
            mend_electrical $drive_cell
            end_edits $before $touched_file
            write_db $output
        }
        note "round $round: typical corner repair"
        lassign [run_session round${round}_typ $text] log seconds
        lappend times typ_repair $seconds
        regexp -line {^changes (.*)$} $log -> typ_changes
        set repaired $work_dir/round${round}_typ.odb
        lappend touched {*}[split [string trim [read_file $work_dir/round${round}_typ.nets]] \n]
    }
    # A net with a split network has its wire ordered again once, and is
    # routed again from scratch if it stays split after that
    set reroute {}
    set order {}
    foreach net $opens {
        if {$net in $ordered} {
            lappend reroute $net
        } else {
            lappend order $net
        }
    }
    set touched [lsort -unique [concat $touched $reroute]]
    set stream [open $work_dir/round${round}.nets w]
    puts $stream [join $touched \n]
    close $stream

    # Detailed route of the changed nets, antennas and fill
    set text [list set ::env(THREADS) $threads]\n
    append text [list source $scripts_dir/common.tcl]\n
    append text [list read_db $repaired]\n
    append text [list set touched_file $work_dir/round${round}.nets]\n
    foreach name {fill_cells route_end_iteration route_layers antenna_rounds_max} {
        append text [list set $name [set $name]]\n
    }
    append text [list set drc_report $work_dir/round${round}_drc.rpt]\n
    append text [list set antenna_report $work_dir/round${round}_antenna.rpt]\n
    append text [list set output $flow_dir/eco_round${round}.odb]\n
    append text {
        set block [ord::get_db_block]
        set_routing_layers -signal $route_layers -clock $route_layers

        filler_placement $fill_cells
        connect_supplies
        check_placement

        # Repair leaves the nets that it changed with their old wires, which
        # no longer reach the moved pins
        set stream [open $touched_file]
        set touched [split [string trim [read $stream]] \n]
        close $stream
        set destroyed 0
        foreach name $touched {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "wires destroyed $destroyed"

        detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
        set drc_count [drt::detailed_route_num_drvs]

        # Rerouted nets can break the antenna rules again
        set antenna_rounds 0
        while {$antenna_rounds < $antenna_rounds_max && [check_antennas -report_file $antenna_report] > 0} {
            remove_fillers
            set repaired [repair_antennas]
            filler_placement $fill_cells
            connect_supplies
            if {!$repaired} {
                break
            }
            detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
            set drc_count [drt::detailed_route_num_drvs]
            incr antenna_rounds
        }
        check_antennas -report_file $antenna_report
        set antenna_count [ant::antenna_violation_count]
        puts "route drc $drc_count antennas $antenna_count antenna_rounds $antenna_rounds"
        write_db $output
    }
    note "round $round: detailed route of [llength $touched] nets"
    lassign [run_session round${round}_route $text] log seconds
    lappend times route $seconds
    regexp -line {^route drc (\S+) antennas (\S+) antenna_rounds (\S+)$} $log -> drc_count antenna_count antenna_rounds

    if {[llength $order]} {
        note "round $round: ordering the wires of [llength $order] nets"
        set stream [open $work_dir/round${round}_order.nets w]
        puts $stream [join $order \n]
        close $stream
        set log $work_dir/round${round}_order.log
        set database_out $flow_dir/eco_round${round}.odb
        if {[catch {exec openroad -python -no_init -exit $scripts_dir/order_wires.py $database_out \
                        $work_dir/round${round}_order.nets $database_out >& $log}] ||
            ![regexp -line {^session finished$} [read_file $log]]} {
            error "ordering wires failed, see $log"
        }
        lappend ordered {*}$order
    }

    note "round $round: extraction"
    lassign [extract $flow_dir/eco_round${round}.odb eco_round${round}] figures seconds opens
    lappend times extraction $seconds

    lappend counts slow_changes $slow_changes typ_changes $typ_changes swapped_cells $swapped_cells \
        hold_endpoints $hold_endpoints hold_cells $hold_cells hold_unmet $hold_unmet \
        nets_rerouted [llength $touched] drc $drc_count antennas $antenna_count antenna_rounds $antenna_rounds \
        opens [llength $opens]
    set score [expr {[shortfall $figures] + 0.01 * [llength $opens]}]
    lappend rounds [list $round $flow_dir/eco_round${round}.odb $figures $score $counts $times]
    note "round $round: shortfall [format %.3f $score]"

    set database $flow_dir/eco_round${round}.odb
    set last_score [lindex [lindex $rounds end-1] 3]
    if {$score == 0 || $score > $last_score - 0.05} {
        break
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The round that leaves least to repair becomes the ECO database, provided
# it routed clean
set best [lindex $rounds 0]
foreach entry [lrange $rounds 1 end] {
    if {[dict get [lindex $entry 4] drc] == 0 && [dict get [lindex $entry 4] antennas] == 0
        && [lindex $entry 3] < [lindex $best 3]} {
        set best $entry
    }
}
file copy -force [lindex $best 1] $flow_dir/eco.odb

set report [open $flow_dir/eco.rpt w]
puts $report "ECO database from round [lindex $best 0] of [expr {[llength $rounds] - 1}], [lindex $best 1]"
puts $report ""
puts $report [format "%-16s %19s %19s %19s" "" "setup WNS (ns)" "hold WNS (ns)" "slew, cap, fanout"]
puts $report [format "%-16s %9s %9s %9s %9s %9s %9s" "mode, corner" before after before after before after]
set after [lindex $best 2]
foreach key [dict keys $before] {
    lassign [dict get $before $key] setup_before - - hold_before - - slew_before cap_before fanout_before
    lassign [dict get $after $key]  setup_after  - - hold_after  - - slew_after  cap_after  fanout_after
    puts $report [format "%-16s %9.3f %9.3f %9.3f %9.3f %9d %9d" $key \
        [expr {$setup_before * 1e9}] [expr {$setup_after * 1e9}] \
        [expr {$hold_before * 1e9}] [expr {$hold_after * 1e9}] \
        [expr {$slew_before + $cap_before + $fanout_before}] [expr {$slew_after + $cap_after + $fanout_after}]]
}
puts $report ""
puts $report [format "%-8s %10s  %s" round shortfall "changes and seconds"]
foreach entry $rounds {
    lassign $entry round database figures score counts times
    puts $report [format "%-8d %10.3f  %s" $round $score [concat $counts $times]]
}
puts $report ""
puts $report "Shortfall is the sum over modes and corners of negative func setup WNS and negative"
puts $report "hold WNS (ns), plus 0.01 per pin over a slew, capacitance or fanout limit and per net"
puts $report "with a split extracted network."
if {[info exists hold_unmet_lines] && [llength $hold_unmet_lines]} {
    puts $report ""
    puts $report "Hold endpoints of the last round short of setup room (cells needed, placed):"
    foreach {- entry} $hold_unmet_lines {
        puts $report "  $entry"
    }
}
puts $report ""
puts $report [format "%-24s %6d s" "stage" [expr {[clock seconds] - $stage_start}]]
close $report
