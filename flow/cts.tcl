# ============================================================================
# cts.tcl  Clock tree, planned clock branches and timing repair
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Liberty's max_fanout of 8 binds clock nets too, so leaf clusters hold at
# most eight sinks and the root is buffered every 100 um
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   100
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_8
# The tree builder skips a net that already holds a buffer of its own list,
# so the planned branches use a size that the list leaves out
set branch_buffer         sg13g2_buf_16
set branch_inverter       sg13g2_inv_16
set split_buffer          sg13g2_buf_8

# Every SRAM clock pin is placed 1.0 ns (slow corner) ahead of the mean
# arrival at the registers of its own clock. That covers the 1.05 ns input
# hold less a launching flop's clock-to-output, adds 1.0 ns to the 5.2 to
# 6.4 ns read path into the capture flops, and costs the SRAM inputs little,
# since their setup is negative. Where the tree within reach of an SRAM is
# too shallow for that, the SRAM takes its earliest net, and cts.rpt gives
# the advance reached.
set sram_advance          1.0
set sram_advance_window   0.25

# Gated and ungated branches of each root gate are matched to this
set balance_window        0.10

# In shift and capture the pixel and half-rate domains take clk through
# their test muxes. Each mux is hung on its group tree where the mean
# arrival of its domain comes within this window of the mean of all
# registers, in capture at the slow corner.
set test_tap_window       0.15

# A leaf driver is moved to its sinks, or a buffer put among them, where a
# sink lies beyond this reach (um) or across a macro. The router takes such
# a leaf around the macro, which gave 251 ps of clock slew at typical in
# run 007.
set leaf_reach            400
set leaf_buffer           sg13g2_buf_8

# An SRAM clock pin further than this (um) from its gate gets a buffer
set sram_reach            100

# The output hold must survive any load from 0 to 10 pF on each pin. The
# output pad's rise delay grows by 0.88 ns from 0 to 10 pF at the fast
# corner, so out_data and out_valid are delayed until their hold slack under
# the SDC's 10 pF is at least that at the fast corner.
set output_hold_target    0.90
set output_delay_cell     sg13g2_dlygate4sd3_1

set setup_margin          0.05
set hold_margin           0.10
set hold_limit            5.0
set electrical_margin     10

# Setup repair works on the worst tenth of the failing endpoints in a few
# passes, so that a design far from closure cannot hold the stage for hours
set repair_tns_percent    10
set repair_passes         5

# Repair may use the delay cells that synthesis leaves alone
set repair_dont_use [lsearch -all -inline -not -glob $dont_use_cells sg13g2_dlygate*]

# ----------------------------------------------------------------------------
# Design and timing views
# ----------------------------------------------------------------------------
# The scan stage, where it runs, hands over its own database
read_db $::env(CTS_INPUT)

# Slow views are loaded by common.tcl; each scene takes its corner's files
set corner_libs(slow) [concat [list $stdcell_slow $io_slow] $sram_slow]
set corner_libs(fast) [list \
    [string map {slow_1p08V_125C fast_1p32V_m40C} $stdcell_slow] \
    [string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} $io_slow]]
# The kit's SRAMs have a fast view at -55 C only
foreach lib $sram_slow {
    lappend corner_libs(fast) [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
foreach lib $corner_libs(fast) {
    if {![file exists $lib]} {
        error "missing Liberty view $lib"
    }
    read_liberty $lib
}

# Every mode's constraints are read and every scene exists before the first
# parasitic estimate: a scene added later crashes the estimator, and a mode
# read after its scenes are made times nothing. Each mode's SDC comes in by a
# variable of this stage.
proc read_mode {mode} {
    set variable SDC_[string toupper $mode]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        error "no constraints for mode $mode: set $variable"
    }
    set_mode $mode
    read_sdc $::env($variable)
}

foreach mode {func shift capture} {
    read_mode $mode
}
foreach mode {func shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_mode func

set_parasitics
set_dont_use [get_lib_cells $repair_dont_use]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock network queries
# ----------------------------------------------------------------------------
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Register and macro clock pins fed by a net, through buffers, inverters,
# muxes and clock gates
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_clock_gate]} {
                lappend pending [[output_iterm $inst] getNet]
            } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
                lappend sinks $iterm
            } elseif {[set out [output_iterm $inst]] ne ""} {
                lappend pending [$out getNet]
            }
        }
    }
    return $sinks
}

# Clock arrival at register and SRAM clock pins, in functional mode at the
# slow corner: the capture clock delay of the worst setup path into a data
# pin of the same instance and port
proc data_pin {iterm} {
    set inst  [$iterm getInst]
    set clock [[$iterm getMTerm] getName]
    if {[regexp {^([AB])_CLK$} $clock -> port]} {
        set name ${port}_ADDR\[0\]
    } else {
        set name D
    }
    return [get_pins -quiet [$inst getName]/$name]
}

proc note {message} {
    puts "cts: $message ([clock format [clock seconds] -format %T])"
}

proc clock_arrivals {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins {*}[data_pin $iterm]
    }
    if {![llength $pins]} {
        return {}
    }
    set ends [find_timing_paths -to $pins -scenes func_slow -path_delay max \
        -endpoint_path_count 1 -group_path_count [expr {[llength $pins] + 1}]]
    return [lmap end $ends {expr {[$end target_clk_delay] * 1e9}}]
}

proc arrival {iterm} {
    set arrivals [clock_arrivals [list $iterm]]
    if {![llength $arrivals]} {
        error "no timed path reaches the clock of [[$iterm getInst] getName]"
    }
    return [lindex $arrivals 0]
}

# A mean over a few hundred sinks is close enough, and far quicker
proc mean_arrival {iterms} {
    set step [expr {max(1, [llength $iterms] / 200)}]
    set sample {}
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
        lappend sample [lindex $iterms $index]
    }
    set arrivals [clock_arrivals $sample]
    if {![llength $arrivals]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $iterms]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# The nearest point of the core, for cells that serve a pad
proc core_point {point} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
    return [list $x $y]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The gate in front of every SRAM clock pin leaves the tree builder's view and
# is hung on the finished tree at the planned advance
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {![get_property [sta_pin $iterm] is_register_clock]} {
            continue
        }
        set gate [$block findInst [driver_name $net]]
        if {![get_property [get_cells [$gate getName]] is_clock_gate]} {
            error "the clock of [$inst getName]/[[$iterm getMTerm] getName] comes from [$gate getName], not a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates [list $gate [$gate_clock getNet] $iterm]
    }
}
if {![llength $sram_gates]} {
    error "no SRAM clock gates found"
}
foreach entry $sram_gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}

# A gate that the placer left far from its SRAM drives the clock pin over a
# long wire with a slow edge, so that pin gets a buffer beside it
set sram_buffers 0
foreach entry $sram_gates {
    lassign $entry gate parent sram_pin
    set box [$sram_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [centroid [list [output_iterm $gate]]] gate_x gate_y
    if {abs($pin_x - $gate_x) + abs($pin_y - $gate_y) <= $sram_reach} {
        continue
    }
    set name [string map {. _ \\ {} [ {} ] {}} [[$sram_pin getInst] getName]]_[[$sram_pin getMTerm] getName]
    insert_buffer -load_pins [list [sta_pin $sram_pin]] -buffer_cell $leaf_buffer \
        -location [list $pin_x $pin_y] -buffer_name $name -net_name ${name}_net
    incr sram_buffers
}

# ----------------------------------------------------------------------------
# Pixel capture branch
# ----------------------------------------------------------------------------
# The flops that take the pixel pads hang on one short branch of the pixel
# clock, so their clock arrives early and evenly and the 0 ns minimum input
# delay costs little hold repair
proc pad_input_flops {pads} {
    set block [ord::get_db_block]
    set flops {}
    foreach name $pads {
        set pending [list [[[$block findInst $name] findITerm p2c] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [get_cells [$inst getName]]
                if {[get_property $cell is_buffer]} {
                    lappend pending [[output_iterm $inst] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    lappend flops $inst
                }
            }
        }
    }
    return [lsort -unique $flops]
}

set pixel_pads {}
foreach inst [$block getInsts] {
    if {[string match u_pad_pix_data_* [$inst getName]] ||
        [$inst getName] in {u_pad_pix_tag u_pad_pix_valid}} {
        lappend pixel_pads [$inst getName]
    }
}
set capture_flops [pad_input_flops $pixel_pads]

# Each capture flop's clock pin leads back through at most one inverter (the
# falling-edge half) to the pixel clock net
set pixel_clock_net [[[$block findInst u_pad_pix_clk] findITerm p2c] getNet]
foreach iterm [$pixel_clock_net getITerms] {
    if {[$iterm isInputSignal] && ![get_property [sta_pin $iterm] is_register_clock]} {
        set pixel_clock_net [[output_iterm [$iterm getInst]] getNet]
        break
    }
}
set branch_loads {}
set inverter_loads [dict create]
foreach flop $capture_flops {
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq $pixel_clock_net} {
        lappend branch_loads [sta_pin $clock_pin]
        continue
    }
    set inverter [$block findInst [driver_name $net]]
    if {![get_property [get_cells [$inverter getName]] is_inverter]} {
        error "capture flop [$flop getName] is clocked from [$inverter getName]"
    }
    if {[[$inverter findITerm A] getNet] ne $pixel_clock_net} {
        error "capture flop [$flop getName] is not on the pixel clock [$pixel_clock_net getName]"
    }
    dict lappend inverter_loads [$inverter getName] [$flop findITerm CLK]
}
set branch_loads [lsort -unique $branch_loads]

# The falling-edge half gets its own branch beside the rising one. Left
# below a leaf of the rising branch, the synthesized inv_1 drove a long wire
# and put these flops 2.4 ns behind the others (hold at pix_data missed by
# 0.9 ns). The inverter is sized up and placed among its flops.
set dbu [$block getDbUnitsPerMicron]
dict for {name clock_pins} $inverter_loads {
    set inverter [$block findInst $name]
    replace_cell $name $branch_inverter
    lassign [centroid $clock_pins] x y
    $inverter setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inverter setPlacementStatus PLACED
}
set capture_clock_pins [lmap flop $capture_flops {$flop findITerm CLK}]
lassign [centroid $capture_clock_pins] branch_x branch_y
insert_buffer -load_pins $branch_loads \
    -buffer_cell $branch_buffer -location [list $branch_x $branch_y] \
    -buffer_name pixel_capture_branch -net_name pixel_capture_clk

# The pad's falling edge comes about 0.85 ns after its rising one at the slow
# corner (0.4 ns at the fast corner), and no cell behind the pad can take
# that back. Everything but the falling half therefore goes behind one
# buffer beside the mux, which is delayed after the tree to match the
# falling half.
set rising_loads {}
foreach iterm [$pixel_clock_net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $inverter_loads [[$iterm getInst] getName]]} {
        lappend rising_loads [sta_pin $iterm]
    }
}
set pixel_mux [$block findInst [driver_name $pixel_clock_net]]
set rising_buffer [insert_buffer -load_pins $rising_loads \
    -buffer_cell $branch_buffer -location [core_point [centroid [list [output_iterm $pixel_mux]]]] \
    -buffer_name pixel_rising_branch -net_name pixel_rising_clk]
set rising_buffer [$block findInst [get_full_name $rising_buffer]]
set pixel_branches [list [list [$rising_buffer findITerm A] [[output_iterm $rising_buffer] getNet]]]
dict for {name clock_pins} $inverter_loads {
    set inverter [$block findInst $name]
    lappend pixel_branches [list [$inverter findITerm A] [[output_iterm $inverter] getNet]]
}

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------
# The tree builder finds the pixel and half-rate trees only through the test
# input of their muxes, which it takes for a leaf of the group tree, so the
# domain's own tree follows a full insertion delay (3 ns late in capture in
# run 007). After the tree is built the pin is taken off that leaf, and it
# is hung on the group tree further up once the tree is final. Each entry:
# the mux, its group clock net and its output net.
set test_muxes {}
foreach pattern {*u_pixel_mux* *u_half_mux*} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one test clock mux matching $pattern, found [llength $found]"
    }
    set mux [lindex $found 0]
    set group_net [[$mux findITerm A1] getNet]
    if {$group_net eq "NULL"} {
        error "the test input of [$mux getName] is not connected"
    }
    lappend test_muxes [list $mux $group_net [[output_iterm $mux] getNet]]
}

# ----------------------------------------------------------------------------
# Root gate branches
# ----------------------------------------------------------------------------
# Each root clock gate takes its group clock at the top of the tree. All
# other loads of that net move behind one buffer, the ungated branch, which
# is delayed after the tree to match the gated subtree.
# A root gate's registers are counted through the leaf gates below it.
set root_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![get_property [get_cells [$inst getName]] is_clock_gate]} {
        continue
    }
    if {[string match "*u_bank_gate*" [$inst getName]]} {
        lappend leaf_gates $inst
        continue
    }
    if {[llength [clock_sinks [[output_iterm $inst] getNet]]] >= 100} {
        lappend root_gates $inst
    }
}

# The leaf gates were placed by their banks before placement repair
note "[llength $leaf_gates] leaf gates, [llength $root_gates] root gates"

# Root gates that share a group clock share its ungated branch
set group_clocks [dict create]
foreach gate $root_gates {
    dict lappend group_clocks [[[$gate findITerm CLK] getNet] getName] $gate
}

# Each entry: a group clock net and its branches, each as the pin that takes
# the branch (ungated buffer input or gate clock) and the net that it drives
set branch_groups {}
dict for {parent_name gates} $group_clocks {
    set parent [$block findNet $parent_name]
    set loads {}
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
            lappend loads $iterm
        }
    }
    set branches {}
    foreach gate $gates {
        lappend branches [list [$gate findITerm CLK] [[output_iterm $gate] getNet]]
    }
    if {[llength $loads]} {
        set name [string map {. _ \\ {} [ {} ] {}} $parent_name]
        lassign [centroid $loads] x y
        set buffer [insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] \
            -buffer_cell $branch_buffer -location [list $x $y] \
            -buffer_name ${name}_ungated -net_name ${name}_ungated_clk]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend branches [list [$buffer findITerm A] [[output_iterm $buffer] getNet]]
    }
    lappend branch_groups [list $parent_name $branches]
}
lappend branch_groups [list [$pixel_clock_net getName] $pixel_branches]

# The half-rate tree has no root gate, but the output FIFO's entry banks sit
# two gates below it (data gate, then leaf gate) and came 0.8 ns after its
# other registers, which broke the 0.5 ns limit on the half-rate port
# registers' spread (run 013). Its gates are branches of their own, and the
# other loads go behind one buffer, as on a group clock.
foreach entry $test_muxes {
    if {![string match *u_half_mux* [[lindex $entry 0] getName]]} {
        continue
    }
    set half_net [lindex $entry 2]
    set gates {}
    set loads {}
    foreach iterm [$half_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[get_property [get_cells [[$iterm getInst] getName]] is_clock_gate]} {
            lappend gates [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {![llength $gates] || ![llength $loads]} {
        continue
    }
    set branches {}
    foreach gate $gates {
        lappend branches [list [$gate findITerm CLK] [[output_iterm $gate] getNet]]
    }
    lassign [centroid $loads] x y
    set buffer [insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] \
        -buffer_cell $branch_buffer -location [list $x $y] \
        -buffer_name half_ungated -net_name half_ungated_clk]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend branches [list [$buffer findITerm A] [[output_iterm $buffer] getNet]]
    lappend branch_groups [list [$half_net getName] $branches]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
note "clock tree"
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -apply_ndr                    none \
    -dont_use_dummy_load
repair_clock_nets

# The test inputs leave the group trees until the trees are final. The tree
# builder gives each of them a subtree of its own, whose buffers then drive
# nothing and go too.
foreach entry $test_muxes {
    set test_input [[lindex $entry 0] findITerm A1]
    set net [$test_input getNet]
    $test_input disconnect
    while {[load_count $net] == 0} {
        set driver [$block findInst [driver_name $net]]
        if {$driver eq "NULL" || ![get_property [get_cells [$driver getName]] is_buffer]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# ----------------------------------------------------------------------------
# Fanout of the tree
# ----------------------------------------------------------------------------
# On small nets the tree builder can leave more than eight clusters on its
# root buffer. Such loads are split in halves along the longer side until each
# part fits, and each part gets a buffer of its own.
proc clock_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach pad {u_pad_clk u_pad_pix_clk} {
        lappend pending [[[$block findInst $pad] findITerm p2c] getNet]
    }
    # The half-rate tree is reached from its divider only through the mux
    foreach entry $::test_muxes {
        lappend pending [lindex $entry 2]
    }
    set nets {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match u_pad_* [$inst getName]]} {
                continue
            }
            set cell [get_cells [$inst getName]]
            if {[get_property [sta_pin $iterm] is_register_clock] && ![get_property $cell is_clock_gate]} {
                continue
            }
            set out [output_iterm $inst]
            if {$out ne ""} {
                lappend pending [$out getNet]
            }
        }
    }
    return $nets
}

proc split_loads {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [concat [centroid [list $iterm]] [list $iterm]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

set split_count 0
foreach net [clock_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    foreach part [split_loads $loads $max_fanout] {
        insert_buffer -load_pins [lmap iterm $part {sta_pin $iterm}] -buffer_cell $split_buffer \
            -location [centroid $part] -buffer_name clock_split -net_name clock_split_net
        incr split_count
    }
}

# ----------------------------------------------------------------------------
# Leaf reach
# ----------------------------------------------------------------------------
# The tree builder keeps its buffers off the macros, and some leaf buffers
# land on the far side of a macro from their sinks (the line buffer's write
# and capture registers from the mask channel, the lockup latches). A leaf
# net whose every sink is out of reach gets its driver moved to their
# centroid. Sinks out of reach on a net that also feeds the tree get a
# buffer of their own among them, up to eight to a buffer.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}]
    }
}

# A route between the points must cross a macro from north to south
proc across_macro {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {min($x1, $x2) > $left && max($x1, $x2) < $right &&
            min($y1, $y2) < $bottom && max($y1, $y2) > $top} {
            return 1
        }
    }
    return 0
}

proc out_of_reach {driver sink} {
    set from [centroid [list $driver]]
    set to   [centroid [list $sink]]
    set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    return [expr {$distance > $::leaf_reach || [across_macro $from $to]}]
}

# The half-rate divider stays on its own leaf, whose driver is sized up
# where the divider is out of reach. A buffer in front of it delays the
# whole half-rate tree against the core, and the crossings from the core
# (the output FIFO's credit count) then lose hold.
set divider_flops {}
foreach entry $test_muxes {
    set source [$block findInst [driver_name [[[lindex $entry 0] findITerm A0] getNet]]]
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL"} {
        lappend divider_flops $source
    }
}

set leaf_moves   0
set leaf_buffers 0
set leaf_before  0
foreach net [clock_nets] {
    set driver_name [driver_name $net]
    if {$driver_name eq "" || [string match u_pad_* $driver_name]} {
        continue
    }
    set driver [output_iterm [$block findInst $driver_name]]
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [get_property [get_cells [$inst getName]] is_clock_gate] ||
            $inst in $divider_flops} {
            continue
        }
        if {[get_property [sta_pin $iterm] is_register_clock] && [out_of_reach $driver $iterm]} {
            lappend far $iterm
        }
    }
    foreach iterm $loads {
        if {[$iterm getInst] in $divider_flops && [out_of_reach $driver $iterm] &&
            [get_property [get_cells $driver_name] is_buffer]} {
            replace_cell $driver_name $branch_buffer
        }
    }
    if {![llength $far]} {
        continue
    }
    incr leaf_before [llength $far]
    set cell [get_cells [[$driver getInst] getName]]
    if {[llength $far] == [llength $loads] && [get_property $cell is_buffer]} {
        lassign [centroid $far] x y
        set inst [$driver getInst]
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr leaf_moves
        continue
    }
    foreach part [split_loads $far $max_fanout] {
        insert_buffer -load_pins [lmap iterm $part {sta_pin $iterm}] -buffer_cell $leaf_buffer \
            -location [centroid $part] -buffer_name clock_leaf -net_name clock_leaf_net
        incr leaf_buffers
    }
}

# Sinks still out of reach after the moves, for the report
set leaf_after 0
foreach net [clock_nets] {
    set driver_name [driver_name $net]
    if {$driver_name eq "" || [string match u_pad_* $driver_name]} {
        continue
    }
    set driver [output_iterm [$block findInst $driver_name]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
            [get_property [sta_pin $iterm] is_register_clock] && [out_of_reach $driver $iterm]} {
            incr leaf_after
        }
    }
}
note "leaf reach: $leaf_before sinks out of reach, $leaf_moves drivers moved, $leaf_buffers buffers, $leaf_after left"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree nets by depth below a root, and the nearest with room at each depth
proc tree_levels {net} {
    set levels [list [list $net]]
    while {1} {
        set next {}
        foreach net [lindex $levels end] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[get_property [get_cells [$inst getName]] is_buffer]} {
                    lappend next [[output_iterm $inst] getNet]
                }
            }
        }
        if {![llength $next]} {
            return $levels
        }
        lappend levels $next
    }
}

# The tree net nearest to a pin at each depth below a root, where a net
# still has room for one more load
proc tap_trials {root pin} {
    global block max_fanout
    lassign [centroid [list $pin]] pin_x pin_y
    set trials {}
    foreach level [tree_levels $root] {
        set nearest {}
        foreach net $level {
            if {[load_count $net] >= $max_fanout || [driver_name $net] eq ""} {
                continue
            }
            set driver [$block findInst [driver_name $net]]
            lassign [centroid [list [output_iterm $driver]]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
        if {$nearest ne ""} {
            lappend trials [lindex $nearest 1]
        }
    }
    return $trials
}

# ----------------------------------------------------------------------------
# Balance of root gates and pixel clock halves
# ----------------------------------------------------------------------------
# Every branch of a group clock, and the rising half of the pixel clock, is
# matched to its latest one by delay cells in front of its input, a round
# per parasitic estimate for all groups at once
# Delay of each cell in a chain at the slow corner
set balance_steps {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.18 sg13g2_buf_2 0.10}
set balance_cells {}
set branch_sinks  [dict create]
foreach group $branch_groups {
    foreach branch [lindex $group 1] {
        lassign $branch input net
        dict set branch_sinks $input [clock_sinks $net]
    }
}

proc branch_spread {branches} {
    set means {}
    foreach branch $branches {
        lappend means [mean_arrival [dict get $::branch_sinks [lindex $branch 0]]]
    }
    return $means
}

set balance_report {}
foreach group $branch_groups {
    set means [branch_spread [lindex $group 1]]
    dict set spread_before [lindex $group 0] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    dict set inserted [lindex $group 0] 0
}

note "balancing [llength $root_gates] root gates on [llength $branch_groups] group clocks"
for {set round 0} {$round < 10} {incr round} {
    note "balance round $round"
    set changed 0
    foreach group $branch_groups {
        lassign $group parent_name branches
        set means [branch_spread $branches]
        set latest [tcl::mathfunc::max {*}$means]
        dict set spread_after $parent_name [expr {$latest - [tcl::mathfunc::min {*}$means]}]
        foreach branch $branches mean $means {
            set gap [expr {$latest - $mean}]
            if {$gap <= $balance_window} {
                continue
            }
            set input [lindex $branch 0]
            set cells {}
            foreach {cell delay} $balance_steps {
                set count [expr {int(($gap - $balance_window) / $delay)}]
                if {$count > 0 || $cell eq "sg13g2_buf_2"} {
                    set cells [lrepeat [expr {max($count, 1)}] $cell]
                    break
                }
            }
            set name [string map {. _ \\ {} [ {} ] {}} [[$input getInst] getName]]_balance
            foreach cell $cells {
                lappend balance_cells [insert_buffer -load_pins [list [sta_pin $input]] \
                    -buffer_cell $cell -location [centroid [list $input]] \
                    -buffer_name $name -net_name ${name}_clk]
                dict incr inserted $parent_name
            }
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}
if {[llength $balance_cells]} {
    set_dont_touch $balance_cells
}
foreach group $branch_groups {
    set parent_name [lindex $group 0]
    lappend balance_report [list $parent_name [llength [lindex $group 1]] \
        [dict get $spread_before $parent_name] [dict get $spread_after $parent_name] \
        [dict get $inserted $parent_name]]
}

# ----------------------------------------------------------------------------
# Single-mode sessions
# ----------------------------------------------------------------------------
# A session of its own with one mode at one corner, as sign-off reads the
# layout: with several scenes loaded, a generated clock's latency mixes them
# (slow data against a fast strobe, or another mode's clock). The body runs
# after the design is timed there, and what it prints comes back.
proc single_session {mode corner body} {
    global flow_dir corner_libs
    write_db $flow_dir/cts_single.odb
    set script [open $flow_dir/cts_single.tcl w]
    puts $script [list source $::env(FLOW_SCRIPTS)/settings.tcl]
    puts $script [list foreach lib $corner_libs($corner) {read_liberty $lib}]
    puts $script [list read_db $flow_dir/cts_single.odb]
    puts $script {set ::clock_tree_built 1}
    puts $script [list read_sdc $::env(SDC_[string toupper $mode])]
    puts $script {
        set_propagated_clock [all_clocks]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
        set_wire_rc -clock  -resistance [lindex $clock_wire_rc 0]  -capacitance [lindex $clock_wire_rc 1]
        estimate_parasitics -placement
    }
    puts $script $body
    close $script
    set output [exec openroad -no_init -exit $flow_dir/cts_single.tcl 2>@1]
    file delete $flow_dir/cts_single.odb $flow_dir/cts_single.tcl
    return $output
}

# ----------------------------------------------------------------------------
# Half-rate divider tap
# ----------------------------------------------------------------------------
# The half-rate registers follow the divider's clock pin by its
# clock-to-output, the mux and their own tree, about 2.5 ns at the slow
# corner. On a leaf of its group tree the divider put them 2.35 ns behind
# the core's registers, and the core-to-half crossings (the output FIFO's
# credit count) missed hold by 0.72 ns (run 013); held 1.0 ns before the
# core's mean instead, the credit count needed hold cells that cost it
# 0.54 ns of setup. The divider goes on the tree net, found by bisection as
# for the SRAMs below, where the half-rate registers' mean arrival comes
# closest to the core registers' mean, which is the root of the group tree
# in practice. A buffer beside its clock pin keeps the edge sharp, because
# the root net's wire gave it 272 ps of slew at typical (limit 150 ps). The
# lag is measured in a session of its own, because a generated clock's
# latency is mixed between corners here. In capture the divider leads the
# core's port registers by about 2 ns, and the sign-off configuration lists
# it with the registers clocked apart for pin timing.
set divider_report {}
foreach divider $divider_flops {
    set divider_clock [$divider findITerm CLK]
    set output [single_session func slow [string map [list DIVIDER [$divider getName]] {
        proc mean_of {pins} {
            set sum 0.0
            set count 0
            foreach pin $pins {
                set value [get_property $pin arrival_max_rise]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    set sum [expr {$sum + $value}]
                    incr count
                }
            }
            return [expr {$count ? $sum / $count : "none"}]
        }
        puts "divider [mean_of [all_registers -clock clk -clock_pins]] [mean_of [all_registers -clock clk_half -clock_pins]] [mean_of [get_pins {DIVIDER/CLK}]]"
    }]]
    if {![regexp {divider (\S+) (\S+) (\S+)} $output -> core_mean half_mean divider_arrival] ||
        ![string is double -strict $core_mean] || ![string is double -strict $half_mean] ||
        ![string is double -strict $divider_arrival]} {
        error "the divider session gave no arrivals:\n$output"
    }
    set lag [expr {$half_mean - $divider_arrival}]
    set target [expr {$core_mean - $lag}]
    note [format "divider %s: core mean %.3f, half-rate mean %.3f, lag %.3f, target %.3f" \
        [$divider getName] $core_mean $half_mean $lag $target]

    # The root of its group tree is the first driver up that is not a buffer
    set root [$divider_clock getNet]
    while {1} {
        set driver [$block findInst [driver_name $root]]
        if {$driver eq "NULL" || ![get_property [get_cells [$driver getName]] is_buffer]} {
            break
        }
        set root [[$driver findITerm A] getNet]
    }
    $divider_clock disconnect
    set trials [tap_trials $root $divider_clock]
    if {![llength $trials]} {
        error "no tree net of [$root getName] can take [$divider getName]"
    }
    set best {}
    set low  0
    set high [expr {[llength $trials] - 1}]
    while {$low <= $high} {
        set depth [expr {($low + $high) / 2}]
        set net [lindex $trials $depth]
        $divider_clock disconnect
        $divider_clock connect $net
        estimate_parasitics -placement
        set error_ns [expr {[arrival $divider_clock] - $target}]
        if {$best eq "" || abs($error_ns) < abs([lindex $best 1])} {
            set best [list $net $error_ns $depth]
        }
        if {$error_ns > 0} {
            set high [expr {$depth - 1}]
        } else {
            set low [expr {$depth + 1}]
        }
    }
    $divider_clock disconnect
    $divider_clock connect [lindex $best 0]
    estimate_parasitics -placement
    lassign [centroid [list $divider_clock]] x y
    insert_buffer -load_pins [list [sta_pin $divider_clock]] -buffer_cell $leaf_buffer \
        -location [list $x $y] -buffer_name divider_clock -net_name divider_clock_net
    lappend divider_report [list [$divider getName] [lindex $best 2] [llength $trials] $lag [lindex $best 1]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------------
# Each SRAM gate goes on a tree net of its own clock with room for one more
# load. Arrival grows with depth, so the depth is found by bisection, all
# gates at once, trying at each depth the net nearest the gate; each gate
# keeps the net whose SRAM arrival came closest to the planned advance.
set sram_trials  [dict create]
set sram_targets [dict create]
set trial_rounds 0
foreach entry $sram_gates {
    lassign $entry gate parent sram_pin
    set reference [mean_arrival [clock_sinks $parent]]
    dict set sram_targets $gate [list $reference [expr {$reference - $sram_advance}]]
    set trials [tap_trials $parent [$gate findITerm CLK]]
    if {![llength $trials]} {
        error "no tree net of [$parent getName] can take [$gate getName]"
    }
    dict set sram_trials $gate $trials
    set trial_rounds [expr {max($trial_rounds, [llength $trials])}]
}

set sram_results [dict create]
set sram_early   [dict create]
set sram_range   [dict create]
foreach entry $sram_gates {
    set gate [lindex $entry 0]
    dict set sram_range $gate [list 0 [expr {[llength [dict get $sram_trials $gate]] - 1}]]
}
note "placing [llength $sram_gates] SRAM clocks, up to $trial_rounds tree depths"
for {set round 0} {$round < 8} {incr round} {
    set trying [dict create]
    foreach entry $sram_gates {
        set gate [lindex $entry 0]
        lassign [dict get $sram_range $gate] low high
        if {$low > $high} {
            continue
        }
        set depth [expr {($low + $high) / 2}]
        dict set trying $gate $depth
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [lindex [dict get $sram_trials $gate] $depth]
    }
    if {![dict size $trying]} {
        break
    }
    note "SRAM clock round $round, [dict size $trying] gates"
    estimate_parasitics -placement
    foreach entry $sram_gates {
        lassign $entry gate parent sram_pin
        if {![dict exists $trying $gate]} {
            continue
        }
        set depth [dict get $trying $gate]
        set target [lindex [dict get $sram_targets $gate] 1]
        set error_ns [expr {[arrival $sram_pin] - $target}]
        set net [lindex [dict get $sram_trials $gate] $depth]
        if {![dict exists $sram_results $gate] || abs($error_ns) < abs([lindex [dict get $sram_results $gate] 1])} {
            dict set sram_results $gate [list $net $error_ns]
        }
        if {$error_ns <= 0 && (![dict exists $sram_early $gate] || $error_ns > [lindex [dict get $sram_early $gate] 1])} {
            dict set sram_early $gate [list $net $error_ns]
        }
        lassign [dict get $sram_range $gate] low high
        if {$error_ns > 0} {
            dict set sram_range $gate [list $low [expr {$depth - 1}]]
        } else {
            dict set sram_range $gate [list [expr {$depth + 1}] $high]
        }
    }
}
# Where the nearest depth still leaves the SRAM late, the gate goes on the
# depth above and delay cells in front of it take up the difference
set sram_padding {}
foreach entry $sram_gates {
    set gate [lindex $entry 0]
    set clock_pin [$gate findITerm CLK]
    lassign [dict get $sram_results $gate] net error_ns
    if {$error_ns > $sram_advance_window / 2 && [dict exists $sram_early $gate]} {
        lassign [dict get $sram_early $gate] net error_ns
        lappend sram_padding $gate
    }
    dict set sram_results $gate [list $net $error_ns]
    $clock_pin disconnect
    $clock_pin connect $net
}
set padding_cells {}
for {set round 0} {$round < 4 && [llength $sram_padding]} {incr round} {
    foreach gate $sram_padding {
        set gap [expr {-[lindex [dict get $sram_results $gate] 1] - $sram_advance_window / 2}]
        set cells {}
        foreach {cell delay} $balance_steps {
            set count [expr {int($gap / $delay)}]
            if {$count > 0 || $cell eq "sg13g2_buf_2"} {
                set cells [lrepeat [expr {max($count, 1)}] $cell]
                break
            }
        }
        set clock_pin [$gate findITerm CLK]
        set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]_advance
        foreach cell $cells {
            lappend padding_cells [insert_buffer -load_pins [list [sta_pin $clock_pin]] \
                -buffer_cell $cell -location [centroid [list $clock_pin]] \
                -buffer_name $name -net_name ${name}_clk]
        }
    }
    estimate_parasitics -placement
    set pending {}
    foreach entry $sram_gates {
        lassign $entry gate parent sram_pin
        if {$gate ni $sram_padding} {
            continue
        }
        set error_ns [expr {[arrival $sram_pin] - [lindex [dict get $sram_targets $gate] 1]}]
        dict set sram_results $gate [list {} $error_ns]
        if {$error_ns < -$sram_advance_window / 2} {
            lappend pending $gate
        }
    }
    set sram_padding $pending
}
if {[llength $padding_cells]} {
    set_dont_touch $padding_cells
}
estimate_parasitics -placement

set advance_report {}
foreach entry $sram_gates {
    lassign $entry gate parent sram_pin
    set reference [lindex [dict get $sram_targets $gate] 0]
    lappend advance_report [list [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName] \
        $reference [expr {$reference - [arrival $sram_pin]}]]
}

# ----------------------------------------------------------------------------
# Test clock taps
# ----------------------------------------------------------------------------
# Each test mux goes on a tree net of its group clock with room for one more
# load, at the depth, found by bisection, where its domain's mean arrival in
# capture comes closest to the mean of all registers. Capture has one clock,
# so it is timed in a session of its own at the slow corner.
proc capture_arrivals {} {
    set output [single_session capture slow {
        set data_pins {}
        foreach clock_pin [all_registers -edge_triggered -clock_pins] {
            set data_pin [get_pins -quiet [get_full_name [get_cells -of_objects $clock_pin]]/D]
            if {[llength $data_pin]} {
                lappend data_pins $data_pin
            }
        }
        set ends [find_timing_paths -to $data_pins -path_delay max \
            -endpoint_path_count 1 -group_path_count [expr {[llength $data_pins] + 1}]]
        foreach end $ends {
            set register [get_cells -of_objects [get_property $end endpoint]]
            puts "arrival [get_full_name $register] [expr {[$end target_clk_delay] * 1e9}]"
        }
    }]
    set arrivals [dict create]
    foreach line [split $output \n] {
        if {[regexp {^arrival (\S+) (\S+)$} $line -> name value]} {
            dict set arrivals $name $value
        }
    }
    if {![dict size $arrivals]} {
        error "the capture session gave no clock arrivals:\n$output"
    }
    return $arrivals
}

# Mean arrival of a domain's registers less the mean of all registers
proc tap_error {arrivals names} {
    set all [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set domain {}
    foreach name $names {
        if {[dict exists $arrivals $name]} {
            lappend domain [dict get $arrivals $name]
        }
    }
    if {![llength $domain]} {
        error "no register of the domain is clocked in capture"
    }
    return [expr {[tcl::mathop::+ {*}$domain] / [llength $domain] - $mean}]
}

set tap_trials  [dict create]
set tap_range   [dict create]
set tap_sinks   [dict create]
set tap_results [dict create]
foreach entry $test_muxes {
    lassign $entry mux group_net output_net
    set trials [tap_trials $group_net [$mux findITerm A1]]
    if {![llength $trials]} {
        error "no tree net of [$group_net getName] can take [$mux getName]"
    }
    dict set tap_trials $mux $trials
    dict set tap_range  $mux [list 0 [expr {[llength $trials] - 1}]]
    dict set tap_sinks  $mux [lmap iterm [clock_sinks $output_net] {get_full_name [get_cells -of_objects [sta_pin $iterm]]}]
}

for {set round 0} {$round < 6} {incr round} {
    set trying [dict create]
    foreach entry $test_muxes {
        set mux [lindex $entry 0]
        lassign [dict get $tap_range $mux] low high
        if {$low > $high} {
            continue
        }
        set depth [expr {($low + $high) / 2}]
        dict set trying $mux $depth
        set test_input [$mux findITerm A1]
        $test_input disconnect
        $test_input connect [lindex [dict get $tap_trials $mux] $depth]
    }
    if {![dict size $trying]} {
        break
    }
    note "test clock tap round $round, [dict size $trying] muxes"
    estimate_parasitics -placement
    set arrivals [capture_arrivals]
    dict for {mux depth} $trying {
        set error_ns [tap_error $arrivals [dict get $tap_sinks $mux]]
        note "[$mux getName] at depth $depth, [format %.3f $error_ns] ns from the mean"
        if {![dict exists $tap_results $mux] || abs($error_ns) < abs([lindex [dict get $tap_results $mux] 1])} {
            dict set tap_results $mux [list $depth $error_ns]
        }
        lassign [dict get $tap_range $mux] low high
        if {$error_ns > 0} {
            dict set tap_range $mux [list $low [expr {$depth - 1}]]
        } else {
            dict set tap_range $mux [list [expr {$depth + 1}] $high]
        }
    }
}

# Where the depth that came closest still leaves a domain early, delay cells
# in front of the mux take up the difference
foreach entry $test_muxes {
    set mux [lindex $entry 0]
    set test_input [$mux findITerm A1]
    $test_input disconnect
    $test_input connect [lindex [dict get $tap_trials $mux] [lindex [dict get $tap_results $mux] 0]]
}
estimate_parasitics -placement

set tap_cells {}
foreach entry $test_muxes {
    set mux [lindex $entry 0]
    lassign [dict get $tap_results $mux] depth error_ns
    set test_input [$mux findITerm A1]
    set gap [expr {-$error_ns - $test_tap_window / 2}]
    if {$error_ns >= -$test_tap_window} {
        continue
    }
    set cells {}
    foreach {cell delay} $balance_steps {
        set count [expr {int($gap / $delay)}]
        if {$count > 0 || $cell eq "sg13g2_buf_2"} {
            set cells [lrepeat [expr {max($count, 1)}] $cell]
            break
        }
    }
    set name [string map {. _ \\ {} [ {} ] {}} [$mux getName]]_tap
    foreach cell $cells {
        lappend tap_cells [insert_buffer -load_pins [list [sta_pin $test_input]] \
            -buffer_cell $cell -location [centroid [list $test_input]] \
            -buffer_name $name -net_name ${name}_clk]
    }
}
if {[llength $tap_cells]} {
    set_dont_touch $tap_cells
}
estimate_parasitics -placement

set arrivals [capture_arrivals]
set tap_report {}
foreach entry $test_muxes {
    lassign $entry mux group_net
    lappend tap_report [list [$mux getName] [lindex [dict get $tap_results $mux] 0] \
        [llength [dict get $tap_trials $mux]] [tap_error $arrivals [dict get $tap_sinks $mux]]]
}

# ----------------------------------------------------------------------------
# Forwarded output clock
# ----------------------------------------------------------------------------
# Delay cells go in front of the out_data and out_valid pads until their
# fast-corner hold slack reaches the target
set output_pads {}
foreach inst [$block getInsts] {
    if {[string match u_pad_out_data_* [$inst getName]] || [$inst getName] eq "u_pad_out_valid"} {
        lappend output_pads $inst
    }
}
# out_clk leaves the divider through its own mux with no tree, and the ports
# timed against it are judged at the fast corner alone
proc output_hold_slack {pads} {
    set ports [lmap pad $pads {[[$pad findITerm pad] getNet] getName}]
    set body [list set ports $ports]
    append body {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay min \
            -endpoint_path_count 1 -group_path_count [llength $ports]]
        puts "forwarded hold slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]"
    }
    set output [single_session func fast $body]
    if {![regexp {forwarded hold slack (\S+)} $output -> slack]} {
        error "the forwarded clock session gave no slack:\n$output"
    }
    return $slack
}

note "output hold"
set output_before [output_hold_slack $output_pads]
set output_stages 0
set output_cells  {}
set slack $output_before
for {set round 0} {$round < 3 && $slack < $output_hold_target} {incr round} {
    # About 0.25 ns a delay cell at the fast corner
    set count [expr {max(1, int(ceil(($output_hold_target - $slack) / 0.25)))}]
    foreach pad $output_pads {
        set input [$pad findITerm c2p]
        # On a pin behind a scan output mux the cells go on its functional
        # input, so that scan-out in shift does not pass them
        set driver [$block findInst [driver_name [$input getNet]]]
        if {$driver ne "NULL" && [$driver findITerm A0] ne "NULL"} {
            set input [$driver findITerm A0]
        }
        set name [string map {. _ \\ {} [ {} ] {}} [$pad getName]]_hold
        for {set stage 0} {$stage < $count} {incr stage} {
            lappend output_cells [insert_buffer -load_pins [list [sta_pin $input]] \
                -buffer_cell $output_delay_cell -location [core_point [centroid [list $input]]] \
                -buffer_name $name -net_name ${name}_net]
        }
    }
    incr output_stages $count
    estimate_parasitics -placement
    set slack [output_hold_slack $output_pads]
}
set output_after $slack
if {[llength $output_cells]} {
    set_dont_touch $output_cells
}

# ----------------------------------------------------------------------------
# Timing repair in every mode
# ----------------------------------------------------------------------------
# The constraints are read again now that the tree is built, so that port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

note "electrical and setup repair"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_passes $repair_passes -skip_last_gasp

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# repair_timing -hold stops with signal 11 on this design after a few dozen
# moves, with any set of modes and corners. Hold is mended here instead: each
# endpoint under the margin gets delay cells at its own pin, no more than its
# setup slack allows, a round per parasitic estimate.
proc pin_slack {name kind} {
    set slack [get_property [get_pins $name] $kind]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return 1e6
    }
    return $slack
}

proc insert_hold_cells {pin cells} {
    set location [centroid [list [sta::sta_to_db_pin $pin]]]
    set inserted {}
    foreach cell $cells {
        lappend inserted [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
            -location $location -buffer_name hold -net_name hold_net]
    }
    return $inserted
}

# Each round times func at each corner in a session of its own: with both
# corners loaded here, the half-rate and forwarded clocks' latencies mix, and
# run 013 put 1.5 ns of delay cells on out_ready's paths into the half-rate
# registers for hold misses that no single corner has. A delay cell gives
# about 2.3 times less at the fast corner, so a fast miss counts that much
# more slow delay.
set hold_listing {
    set ends [find_timing_paths -path_delay min -slack_max MARGIN \
        -endpoint_path_count 1 -group_path_count 100000]
    set found {}
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {![get_property $endpoint is_port]} {
            lappend found [get_full_name $endpoint] [get_property $end slack]
        }
    }
    # A pin's setup slack starts a new search, which frees the path ends
    foreach {name slack} $found {
        puts "endpoint $name $slack [get_property [get_pins $name] slack_max]"
    }
}
set hold_listing [string map [list MARGIN $hold_margin] $hold_listing]
set fast_ratio 2.3
set hold_cells {}
set hold_unmet {}
for {set round 0} {$round < 4} {incr round} {
    set need  [dict create]
    set spare [dict create]
    foreach corner {slow fast} {
        foreach line [split [single_session func $corner $hold_listing] \n] {
            if {![regexp {^endpoint (\S+) (\S+) (\S+)$} $line -> name slack setup]} {
                continue
            }
            set delay [expr {$hold_margin - $slack}]
            if {$corner eq "fast"} {
                set delay [expr {$delay * $fast_ratio}]
            } elseif {[string is double -strict $setup] && abs($setup) < 1e6} {
                dict set spare $name [expr {$setup - $setup_margin}]
            }
            if {![dict exists $need $name] || $delay > [dict get $need $name]} {
                dict set need $name $delay
            }
        }
    }
    note "hold round $round, [dict size $need] endpoints"
    set hold_unmet {}
    set inserted 0
    foreach name [lsort [dict keys $need]] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set delay [dict get $need $name]
        set room  [expr {[dict exists $spare $name] ? [dict get $spare $name] : [pin_slack $name slack_max] - $setup_margin}]
        # A miss of several nanoseconds is a fault of the design or its
        # constraints, not a hold to pad out
        if {$delay > $hold_limit} {
            lappend hold_unmet $name
            continue
        }
        set cells {}
        while {$delay > 0 && [llength $cells] < 8} {
            if {$delay > 0.18 && $room >= 0.55} {
                set step {sg13g2_dlygate4sd3_1 0.55}
            } elseif {$room >= 0.18} {
                set step {sg13g2_dlygate4sd1_1 0.18}
            } else {
                break
            }
            lappend cells [lindex $step 0]
            set delay [expr {$delay - [lindex $step 1]}]
            set room  [expr {$room - [lindex $step 1]}]
        }
        if {![llength $cells]} {
            lappend hold_unmet $name
            continue
        }
        lappend hold_cells {*}[insert_hold_cells $pin $cells]
        incr inserted [llength $cells]
    }
    if {!$inserted} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Hold in shift and capture
# ----------------------------------------------------------------------------
# These modes are timed in sessions of their own, one mode and corner each,
# because switching modes in this session after the netlist has changed
# stops the timer with an assertion. A delay cell gives about 0.55 ns at the
# slow corner and 0.24 ns at the fast one. A path from an input port is
# mended only where its hold fails outright, without the margin, because
# its cells also sit on the functional input path (run 007 lost 0.46 ns of
# func setup into input_write_word to them).
set test_hold_cells {}
set test_hold_unmet {}
set test_hold_ports [dict create]
set listing {
    set ends [find_timing_paths -path_delay min -slack_max MARGIN \
        -endpoint_path_count 1 -group_path_count 100000]
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {![get_property $endpoint is_port]} {
            set from_port [get_property [get_property $end startpoint] is_port]
            puts "endpoint [get_full_name $endpoint] [get_property $end slack] $from_port"
        }
    }
}
set listing [string map [list MARGIN $hold_margin] $listing]
for {set round 0} {$round < 3} {incr round} {
    set need [dict create]
    foreach mode {shift capture} {
        foreach {corner step} {slow 0.55 fast 0.24} {
            set output [single_session $mode $corner $listing]
            foreach line [split $output \n] {
                if {[regexp {^endpoint (\S+) (\S+) ([01])$} $line -> name slack from_port]} {
                    set margin [expr {$from_port ? 0.0 : $hold_margin}]
                    if {$slack >= $margin} {
                        continue
                    }
                    if {$from_port} {
                        dict set test_hold_ports $name 1
                    }
                    set count [expr {int(ceil(($margin - $slack) / $step))}]
                    if {![dict exists $need $name] || $count > [dict get $need $name]} {
                        dict set need $name $count
                    }
                }
            }
        }
    }
    note "test mode hold round $round, [dict size $need] endpoints"
    set test_hold_unmet {}
    set inserted 0
    foreach name [lsort [dict keys $need]] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set count [dict get $need $name]
        set room  [expr {int(floor(([pin_slack $name slack_max] - $setup_margin) / 0.6))}]
        set count [expr {min($count, $room, 8)}]
        if {$count <= 0 || [dict get $need $name] > 8} {
            lappend test_hold_unmet $name
        }
        if {$count <= 0} {
            continue
        }
        lappend test_hold_cells {*}[insert_hold_cells $pin [lrepeat $count sg13g2_dlygate4sd3_1]]
        incr inserted $count
    }
    if {!$inserted} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

detailed_placement
check_placement
estimate_parasitics -placement

# The planned clock and delay cells were kept from repair only; a cell left
# dont_touch would also miss its supply connections in later stages
set kept [concat $balance_cells $padding_cells $tap_cells $output_cells]
if {[llength $kept]} {
    unset_dont_touch $kept
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Each mode at each corner in a session of its own
set figures {}
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        set output [single_session $mode $corner {
            puts "figures [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]"
        }]
        if {![regexp {figures (\S+) (\S+) (\S+) (\S+)} $output -> setup_wns setup_tns hold_wns hold_tns]} {
            error "the $mode $corner session gave no slack:\n$output"
        }
        lappend figures [list ${mode}_$corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

set report [open $flow_dir/cts.rpt w]
puts $report [format "%-26s %10s %10s %10s %10s" "mode and corner" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach line $figures {
    lassign $line name setup_wns setup_tns hold_wns hold_tns
    puts $report [format "%-26s %10.3f %10.3f %10.3f %10.3f" $name \
        [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}]]
}
puts $report ""
puts $report [format "%-40s %8s %10s %10s %8s" "group clock, spread of branch means" branches before after cells]
foreach line $balance_report {
    puts $report [format "%-40s %8d %10.3f %10.3f %8d" {*}$line]
}
puts $report ""
puts $report [format "%-52s %9s %9s" "SRAM clock pin" reference advance]
foreach line $advance_report {
    puts $report [format "%-52s %9.3f %9.3f" {*}$line]
}
puts $report ""
puts $report [format "%-44s %7s %9s %9s" "half-rate divider, func at slow" depth "lag" "off"]
foreach line $divider_report {
    lassign $line name depth levels lag error_ns
    puts $report [format "%-44s %7s %9.3f %9.3f" $name $depth/$levels $lag $error_ns]
}
puts $report ""
puts $report [format "%-52s %9s %9s" "test clock mux, capture at slow" depth "mean off"]
foreach line $tap_report {
    lassign $line name depth levels error_ns
    puts $report [format "%-52s %9s %9.3f" $name $depth/$levels $error_ns]
}
puts $report ""
puts $report [format "%-40s %10d" "clock sinks out of reach, before" $leaf_before]
puts $report [format "%-40s %10d" "clock sinks out of reach, after" $leaf_after]
puts $report [format "%-40s %10d" "leaf drivers moved" $leaf_moves]
puts $report [format "%-40s %10d" "leaf buffers added" $leaf_buffers]
puts $report [format "%-40s %10d" "SRAM clock pin buffers" $sram_buffers]
puts $report ""
puts $report [format "%-40s %10.3f" "output hold slack before, fast" $output_before]
puts $report [format "%-40s %10.3f" "output hold slack after, fast" $output_after]
puts $report [format "%-40s %10d" "output delay stages" $output_stages]
puts $report ""
puts $report [format "%-40s %10d" "hold delay cells" [llength $hold_cells]]
puts $report [format "%-40s %10d" "hold endpoints left unmended" [llength $hold_unmet]]
foreach name [lrange $hold_unmet 0 19] {
    puts $report "  $name"
}
puts $report [format "%-40s %10d" "shift and capture hold delay cells" [llength $test_hold_cells]]
puts $report [format "%-40s %10d" "input port endpoints failing outright" [dict size $test_hold_ports]]
puts $report [format "%-40s %10d" "shift and capture endpoints unmended" [llength $test_hold_unmet]]
foreach name [lrange $test_hold_unmet 0 19] {
    puts $report "  $name"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
puts $report ""
puts $report [format "%-40s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-40s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-40s %10d" "clock tree buffers" $clock_buffers]
puts $report [format "%-40s %10d" "buffers splitting wide clock nets" $split_count]
close $report

report_clock_skew -setup > $flow_dir/cts_skew.rpt

write_db $flow_dir/cts.odb
