# ============================================================================
# scan.tcl  Shift groups and scan chains, stitched by location
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

# A failed run must not leave an older result behind for make to take
file delete -force $flow_dir/scan.odb $flow_dir/scan_chains.txt \
    $flow_dir/scan_failed.odb $flow_dir/scan_failed_chains.txt

read_db $flow_dir/place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set group_count      4
set chains_per_group [expr {$scan_chain_count / $group_count}]
set share_min        0.23
set share_max        0.27

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# odb keeps the Verilog escapes in names (gen_group\[0\])
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_cell {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} {
            return $inst
        }
    }
    error "scan: no instance $name"
}

# Kept per net, since a clock net is asked once for each of its flops
proc driver_of {net} {
    if {![info exists ::driver($net)]} {
        set ::driver($net) NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set ::driver($net) $iterm
                break
            }
        }
    }
    return $::driver($net)
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Cell that drives a net, looking through buffers
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {![is_buffer $cell]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Net on an output pin, made when synthesis left the pin open
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Group clocks and scan enables
# ----------------------------------------------------------------------------
# Group g is clocked by its own mux in clock_control, and its scan enable is
# the end of step g of the enable delay line (shift_mode itself for group 0)
set group_of_mux [dict create]
for {set g 0} {$g < $group_count} {incr g} {
    set mux [find_cell "u_core.u_clock_control.gen_group\[$g\].u_group_mux.u_cell"]
    dict set group_of_mux $mux $g
    set group_clock($g) [output_net $mux X "scan_group_clock_$g"]
}

set enable_line [dict create]
foreach inst [$block getInsts] {
    if {[regexp {gen_step\[(\d+)\]\.u_enable_delay\.gen_stage\[(\d+)\]} [plain_name $inst] -> step stage]} {
        dict lappend enable_line $step [list $stage $inst]
    }
}
for {set g 1} {$g < $group_count} {incr g} {
    if {![dict exists $enable_line $g]} {
        error "scan: no delay cells in step $g of the scan enable line"
    }
    set stages($g) [lsort -integer -index 0 [dict get $enable_line $g]]
    set group_enable($g) [output_net [lindex $stages($g) end 1] X "scan_enable_group_$g"]
}
set group_enable(0) [[[lindex $stages(1) 0 1] findITerm A] getNet]

# ----------------------------------------------------------------------------
# Retiming flops
# ----------------------------------------------------------------------------
# The floorplan stage keeps them out of scan replacement. As scan flops
# their D pins would fall under the shift-mode false path to scan flops' D
# pins, and their clock would count in the shift edge spread.
set retime_cells [dict create]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set retime($k) [find_cell "u_core.u_scan_control.gen_chain\[$k\].u_retime"]
    if {[[$retime($k) getMaster] getName] ne "sg13g2_dfrbp_1"} {
        error "scan: the retiming flop of chain $k is [[$retime($k) getMaster] getName], not sg13g2_dfrbp_1"
    }
    dict set retime_cells $retime($k) $k
}

# ----------------------------------------------------------------------------
# Scan flops and their clock roots
# ----------------------------------------------------------------------------
# A clock pin is traced back to a group mux. The last gate met is the root
# gate, so a bank behind a leaf gate moves with its unit's root gate. A flop behind another clock mux (clk_pixel, clk_half) is fixed to the
# group that mux takes in test mode, since its functional clock is not clk.
# A flop behind an odd number of inverters takes the falling edge.
proc trace_clock {flop} {
    set gate NULL
    set mux NULL
    set fixed 0
    set falling 0
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "scan: open clock path at [plain_name $flop]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [plain_name $net] of [plain_name $flop] has no driving cell"
        }
        set cell [$driver getInst]
        if {[dict exists $::group_of_mux $cell]} {
            return [list [dict get $::group_of_mux $cell] $gate $fixed $falling $mux]
        }
        switch -glob [[$cell getMaster] getName] {
            sg13g2_*lgcp_* {
                set gate $cell
                set net [[$cell findITerm CLK] getNet]
            }
            sg13g2_mux2_* {
                set fixed 1
                if {$mux eq "NULL"} {
                    set mux $cell
                }
                lappend ::clock_muxes $cell
                set net [[$cell findITerm A1] getNet]
            }
            sg13g2_buf_* {
                set net [[$cell findITerm A] getNet]
            }
            sg13g2_inv_* {
                set falling [expr {!$falling}]
                set net [[$cell findITerm A] getNet]
            }
            default {
                error "scan: [plain_name $flop] is clocked through [plain_name $cell] ([[$cell getMaster] getName])"
            }
        }
    }
}

set clock_muxes {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]] && ![dict exists $retime_cells $inst]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "scan: $flop_count scan flops, fewer than $scan_chain_count chains"
}

foreach flop $flops {
    lassign [trace_clock $flop] group($flop) root_gate($flop) fixed($flop) falling($flop) clock_mux($flop)
    set location($flop) [center $flop]
}

# The divider that makes clk_half stays where it is as well
foreach mux [lsort -unique $clock_muxes] {
    foreach pin {A0 A1} {
        set cell [source_cell [[$mux findITerm $pin] getNet]]
        if {$cell ne "NULL" && [info exists group($cell)]} {
            set fixed($cell) 1
        }
    }
}

# ----------------------------------------------------------------------------
# Units of assignment
# ----------------------------------------------------------------------------
# A root gate moves with every flop behind it and with the register that
# drives its enable, so that the enable stays on the gate's own clock.
set gates {}
foreach flop $flops {
    if {$root_gate($flop) ne "NULL"} {
        lappend gates $root_gate($flop)
    }
}
set gates [lsort -unique $gates]

foreach gate $gates {
    set members($gate) {}
    set gate_group($gate) ""
    set gate_fixed($gate) 0
}
foreach flop $flops {
    set gate $root_gate($flop)
    if {$gate ne "NULL"} {
        lappend members($gate) $flop
    }
}
# A leaf gate straight on a group clock (the units that stay clocked between
# pages) moves with its bank as one unit of the fill. Its enable comes from
# the unit's logic, whose hold is cut in shift, and does not move with it.
foreach gate $gates {
    set enable [source_cell [[$gate findITerm GATE] getNet]]
    set enable_register($gate) NULL
    if {[string match "*u_bank_gate*" [$gate getName]]} {
        set leaf_unit($gate) 1
    } elseif {$enable ne "NULL" && [info exists group($enable)] && $root_gate($enable) eq "NULL"} {
        lappend members($gate) $enable
        set root_gate($enable) $gate
        set enable_register($gate) $enable
    }
    foreach flop $members($gate) {
        if {$gate_group($gate) eq ""} {
            set gate_group($gate) $group($flop)
        } elseif {$gate_group($gate) != $group($flop)} {
            error "scan: [plain_name $gate] serves flops of groups $gate_group($gate) and $group($flop)"
        }
        if {$fixed($flop)} {
            set gate_fixed($gate) 1
        }
    }
}

# Moments of a set of flops, for the spread of a group about its centroid
proc moments {flop_list} {
    set n 0
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set syy 0.0
    foreach flop $flop_list {
        lassign $::location($flop) x y
        incr n
        set sx  [expr {$sx + $x}]
        set sy  [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set syy [expr {$syy + $y * $y}]
    }
    return [list $n $sx $sy $sxx $syy]
}

proc add_moments {a b} {
    return [lmap u $a v $b {expr {$u + $v}}]
}

set free_gates {}
set free_flops {}
for {set g 0} {$g < $group_count} {incr g} {
    set fixed_moments($g) {0 0.0 0.0 0.0 0.0}
}
foreach gate $gates {
    set gate_moments($gate) [moments $members($gate)]
    if {$gate_fixed($gate)} {
        set g $gate_group($gate)
        set fixed_moments($g) [add_moments $fixed_moments($g) $gate_moments($gate)]
    } elseif {[info exists leaf_unit($gate)]} {
        set weight($gate) [llength $members($gate)]
        lassign $gate_moments($gate) n sx sy
        set location($gate) [list [expr {$sx / $n}] [expr {$sy / $n}]]
        lappend free_flops $gate
    } else {
        lappend free_gates $gate
    }
}
foreach flop $flops {
    if {$root_gate($flop) ne "NULL"} {
        continue
    }
    if {$fixed($flop)} {
        set fixed_moments($group($flop)) [add_moments $fixed_moments($group($flop)) [moments [list $flop]]]
    } else {
        lappend free_flops $flop
    }
}

# ----------------------------------------------------------------------------
# Group sizes
# ----------------------------------------------------------------------------
# Water filling: the lowest level that the fixed counts and the free flops
# can reach, with the sum exactly the flop count
proc group_targets {fixed_counts total} {
    set groups [llength $fixed_counts]
    set level [expr {($total + $groups - 1) / $groups}]
    while {$level > 0} {
        set sum 0
        foreach count $fixed_counts {
            incr sum [expr {max($count, $level - 1)}]
        }
        if {$sum < $total} {
            break
        }
        incr level -1
    }
    set targets [lmap count $fixed_counts {expr {max($count, $level)}}]
    set excess [expr [join $targets +] - $total]
    for {set g 0} {$g < $groups && $excess > 0} {incr g} {
        if {[lindex $fixed_counts $g] < $level} {
            lset targets $g [expr {$level - 1}]
            incr excess -1
        }
    }
    return $targets
}

# Free flops go to the nearest group with room, nearest pairs first. The
# leaf gate units go before the single flops, so that each finds room whole.
proc item_weight {item} {
    return [expr {[info exists ::weight($item)] ? $::weight($item) : 1}]
}

proc item_moments {item} {
    if {[info exists ::weight($item)]} {
        return $::gate_moments($item)
    }
    return [moments [list $item]]
}

proc fill_groups {free centroids room} {
    set chosen [dict create]
    foreach units {1 0} {
        set pairs {}
        foreach flop $free {
            if {[info exists ::weight($flop)] != $units} {
                continue
            }
            set g 0
            foreach centroid $centroids {
                lappend pairs [list [distance $::location($flop) $centroid] $g $flop]
                incr g
            }
        }
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair length g flop
            set weight [item_weight $flop]
            if {![dict exists $chosen $flop] && [lindex $room $g] >= $weight} {
                dict set chosen $flop $g
                lset room $g [expr {[lindex $room $g] - $weight}]
            }
        }
    }
    foreach flop $free {
        if {![dict exists $chosen $flop]} {
            error "scan: no group has room for [plain_name $flop]"
        }
    }
    return $chosen
}

proc centroid {moments fallback} {
    lassign $moments n sx sy
    if {$n == 0} {
        return $fallback
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Sum of squared distances of a group's flops from its centroid
proc inertia {moments} {
    lassign $moments n sx sy sxx syy
    if {$n == 0} {
        return 0.0
    }
    return [expr {$sxx - $sx * $sx / $n + $syy - $sy * $sy / $n}]
}

set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
                      [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]

# Every way of giving the free gates to groups is tried. The best has the
# smallest spread of group sizes, then the most compact groups.
proc assign_free {gate_map} {
    global group_count free_gates free_flops fixed_moments gate_moments flop_count core_center
    for {set g 0} {$g < $group_count} {incr g} {
        set sum($g) $fixed_moments($g)
    }
    foreach gate $free_gates g $gate_map {
        set sum($g) [add_moments $sum($g) $gate_moments($gate)]
    }
    set counts [lmap g [lsort -integer [array names sum]] {lindex $sum($g) 0}]
    set targets [group_targets $counts $flop_count]
    set room [lmap target $targets count $counts {expr {$target - $count}}]

    # Two passes: centroids of the fixed part first, then of whole groups
    set centroids [lmap g [lsort -integer [array names sum]] {centroid $sum($g) $core_center}]
    for {set pass 0} {$pass < 2} {incr pass} {
        set chosen [fill_groups $free_flops $centroids $room]
        for {set g 0} {$g < $group_count} {incr g} {
            set whole($g) $sum($g)
        }
        dict for {flop g} $chosen {
            set whole($g) [add_moments $whole($g) [item_moments $flop]]
        }
        set centroids [lmap g [lsort -integer [array names whole]] {centroid $whole($g) $core_center}]
    }
    set cost 0.0
    for {set g 0} {$g < $group_count} {incr g} {
        set cost [expr {$cost + [inertia $whole($g)]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$targets] - [tcl::mathfunc::min {*}$targets]}]
    return [list $spread $cost $targets $chosen]
}

if {[llength $free_gates] > 6} {
    error "scan: [llength $free_gates] root clock gates are too many to try every grouping"
}
set gate_maps {{}}
foreach gate $free_gates {
    set longer {}
    foreach map $gate_maps {
        for {set g 0} {$g < $group_count} {incr g} {
            lappend longer [concat $map $g]
        }
    }
    set gate_maps $longer
}

# Only the maps with the least spread of sizes are filled and compared
proc map_spread {gate_map} {
    global group_count free_gates fixed_moments gate_moments flop_count
    set counts {}
    for {set g 0} {$g < $group_count} {incr g} {
        lappend counts [lindex $fixed_moments($g) 0]
    }
    foreach gate $free_gates g $gate_map {
        lset counts $g [expr {[lindex $counts $g] + [lindex $gate_moments($gate) 0]}]
    }
    set targets [group_targets $counts $flop_count]
    return [expr {[tcl::mathfunc::max {*}$targets] - [tcl::mathfunc::min {*}$targets]}]
}

set least_spread {}
foreach map $gate_maps {
    set map_spread($map) [map_spread $map]
    if {$least_spread eq "" || $map_spread($map) < $least_spread} {
        set least_spread $map_spread($map)
    }
}

set best {}
foreach map $gate_maps {
    if {$map_spread($map) > $least_spread} {
        continue
    }
    set result [concat [list $map] [assign_free $map]]
    if {$best eq "" || [lindex $result 1] < [lindex $best 1]
        || ([lindex $result 1] == [lindex $best 1] && [lindex $result 2] < [lindex $best 2])} {
        set best $result
    }
}
lassign $best gate_map spread cost targets chosen

# ----------------------------------------------------------------------------
# Clock reconnection
# ----------------------------------------------------------------------------
# Every group clock is clk in functional mode, so moving a flop or a gate to
# another group's clock changes no function
set moved_gates 0
set moved_flops 0
foreach gate $free_gates g $gate_map {
    if {$g != $gate_group($gate)} {
        reconnect $gate CLK $group_clock($g)
        incr moved_gates
    }
    if {$enable_register($gate) ne "NULL" && $group($enable_register($gate)) != $g} {
        reconnect $enable_register($gate) CLK $group_clock($g)
    }
    foreach flop $members($gate) {
        set group($flop) $g
    }
}
dict for {flop g} $chosen {
    if {[info exists leaf_unit($flop)]} {
        if {$gate_group($flop) != $g} {
            reconnect $flop CLK $group_clock($g)
            incr moved_gates
        }
        foreach member $members($flop) {
            set group($member) $g
        }
    } elseif {$group($flop) != $g} {
        reconnect $flop CLK $group_clock($g)
        set group($flop) $g
        incr moved_flops
    }
}

for {set g 0} {$g < $group_count} {incr g} {
    set group_flops($g) {}
}
foreach flop $flops {
    lappend group_flops($group($flop)) $flop
}

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------
foreach flop $flops {
    reconnect $flop SCE $group_enable($group($flop))
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Serpentine through bands along the longer side; the band count balances
# the run along each band against the steps between bands
proc serpentine {flop_list from_top} {
    if {![llength $flop_list]} {
        return {}
    }
    set xs [lmap flop $flop_list {lindex $::location($flop) 0}]
    set ys [lmap flop $flop_list {lindex $::location($flop) 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1.0)}]
    set along_x [expr {$width >= $height}]
    set long  [expr {$along_x ? $width : $height}]
    set short [expr {$along_x ? $height : $width}]
    set bands [expr {max(1, round(sqrt([llength $flop_list] * $short / (3.0 * $long))))}]

    set rows {}
    foreach flop $flop_list x $xs y $ys {
        set across [expr {$along_x ? $y - $y0 : $x - $x0}]
        set band [expr {min($bands - 1, int($across / $short * $bands))}]
        if {$from_top} {
            set band [expr {$bands - 1 - $band}]
        }
        set position [expr {$along_x ? $x : $y}]
        if {$band % 2} {
            set position [expr {-$position}]
        }
        lappend rows [list $band $position $flop]
    }
    set rows [lsort -real -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]
    return [lmap row $rows {lindex $row 2}]
}

# Scan-in k comes from the lockup latch on pix_data[k]. Scan-out k leaves
# through the AND gate, the retiming flop and the mux ahead of the
# out_data[k] pad.
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set latch($k) [find_cell "u_core.u_scan_control.gen_chain\[$k\].u_lockup.u_cell"]
    set scan_gate($k) [find_cell "u_core.u_scan_control.gen_chain\[$k\].u_scan_gate"]
    set scan_mux($k) [find_cell "u_core.u_scan_control.gen_chain\[$k\].u_scan_mux"]
    set pad [source_cell [[$latch($k) findITerm D] getNet]]
    if {$pad eq "NULL" || [plain_name $pad] ne "u_pad_pix_data_$k"} {
        error "scan: the lockup latch of chain $k is not fed by u_pad_pix_data_$k"
    }
    set pads {}
    foreach iterm [[[$scan_mux($k) findITerm X] getNet] getITerms] {
        lappend pads [plain_name [$iterm getInst]]
    }
    if {"u_pad_out_data_$k" ni $pads} {
        error "scan: the scan-out mux of chain $k does not drive u_pad_out_data_$k"
    }

    # Gate and retiming flop go west of the mux in its row, so that the
    # retiming flop's output stays short; legalization follows repair
    set mux_box [$scan_mux($k) getBBox]
    set retime_x [expr {[$mux_box xMin] - [[$retime($k) getMaster] getWidth]}]
    set gate_x   [expr {$retime_x - [[$scan_gate($k) getMaster] getWidth]}]
    foreach inst [list $retime($k) $scan_gate($k)] x [list $retime_x $gate_x] {
        $inst setOrient [$scan_mux($k) getOrient]
        $inst setLocation $x [$mux_box yMin]
        $inst setPlacementStatus PLACED
    }

    set head_point($k) [center $latch($k)]
    set tail_point($k) [center $scan_gate($k)]
}

proc is_first_stage {flop} {
    set name [plain_name $flop]
    return [expr {[string match {*.metastable*} $name] || [string match {*.release_stage\[0\]*} $name]}]
}

# A synchronizer's first stage must feed its second stage alone, so it
# never ends a chain, where the scan-out gate would load it
proc end_on_later_stage {order k} {
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: chain $k holds only synchronizer first stages"
    }
    set flop [lindex $order $last]
    return [concat [lreplace $order $last $last] [list $flop]]
}

# Falling-edge flops head the chain, right behind the lockup latch. The
# latch is open while clk is low and shows the bit that the tester applied
# after the rising edge, so the head takes that bit at its group's falling
# edge. Behind a rising-edge flop the run would overwrite that flop's
# captured value before sampling it on unload, and at the tail it would
# launch about 2 ns before the retiming flop samples.
#
# Flops behind a second clock mux (clk_pixel, clk_half) hang off the end of
# their group's tree and are clocked later than the rest of the group in
# shift (0.7 ns for clk_pixel at the fast corner), so behind a rising-edge
# flop of the group clock they miss hold. They follow the falling-edge run,
# half a period away, or else head the chain. The group's rising-edge flops
# come last.
proc chain_order {flop_list k} {
    set falling_run {}
    set late_run {}
    set rest {}
    set muxes {}
    foreach flop $flop_list {
        if {$::falling($flop)} {
            lappend falling_run $flop
        } elseif {$::clock_mux($flop) ne "NULL"} {
            lappend late_run $flop
            lappend muxes $::clock_mux($flop)
        } else {
            lappend rest $flop
        }
    }
    if {[llength [lsort -unique $muxes]] > 1} {
        error "scan: chain $k holds flops behind [llength [lsort -unique $muxes]] clock muxes"
    }
    if {[llength $rest] < 2} {
        error "scan: chain $k has fewer than two flops on its group clock"
    }

    # Heads, each run either way round
    set falling_order [serpentine $falling_run 0]
    set late_order [serpentine $late_run 0]
    set heads {}
    foreach first [list $falling_order [lreverse $falling_order]] {
        foreach second [list $late_order [lreverse $late_order]] {
            lappend heads [concat $first $second]
        }
    }
    set heads [lsort -unique $heads]

    set best {}
    set best_length 0
    foreach from_top {0 1} {
        set order [serpentine $rest $from_top]
        foreach candidate [list $order [lreverse $order]] {
            set candidate [end_on_later_stage $candidate $k]
            foreach head $heads {
                set chain [concat $head $candidate]
                set length [expr {[wire_length $chain]
                                  + [distance $::head_point($k) $::location([lindex $chain 0])]
                                  + [distance $::location([lindex $chain end]) $::tail_point($k)]}]
                if {$best eq "" || $length < $best_length} {
                    set best $chain
                    set best_length $length
                }
            }
        }
    }
    return $best
}

proc wire_length {order} {
    set length 0.0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set length [expr {$length + [distance $::location([lindex $order [expr {$i - 1}]]) $::location([lindex $order $i])]}]
    }
    return $length
}

# Each group splits at the median of its longer side; the half nearer the
# pins of chain 2g takes chain 2g
for {set g 0} {$g < $group_count} {incr g} {
    set flop_list $group_flops($g)
    set xs [lmap flop $flop_list {lindex $location($flop) 0}]
    set ys [lmap flop $flop_list {lindex $location($flop) 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap flop $flop_list {list [lindex $location($flop) $axis] $flop}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

    # Falling-edge flops and flops behind a clock mux need the head that
    # chain_order gives them, so they all go to the half where most of them lie
    set special {}
    set ordinary {}
    foreach flop $sorted {
        if {$falling($flop) || $clock_mux($flop) ne "NULL"} {
            lappend special $flop
        } else {
            lappend ordinary $flop
        }
    }
    if {[llength $special]} {
        set median [lindex $location([lindex $sorted [expr {$half - 1}]]) $axis]
        set below 0
        foreach flop $special {
            if {[lindex $location($flop) $axis] <= $median} {
                incr below
            }
        }
        set low_side [expr {2 * $below >= [llength $special]}]
        set size [expr {$low_side ? $half : [llength $sorted] - $half}]
        set room [expr {$size - [llength $special]}]
        if {$room < 2} {
            error "scan: group $g has [llength $special] falling-edge or clock-mux flops, too many for one chain"
        }
        if {$low_side} {
            set parts [list [concat $special [lrange $ordinary 0 [expr {$room - 1}]]] \
                            [lrange $ordinary $room end]]
        } else {
            set split [expr {[llength $ordinary] - $room}]
            set parts [list [lrange $ordinary 0 [expr {$split - 1}]] \
                            [concat [lrange $ordinary $split end] $special]]
        }
    }

    set first  [expr {$g * $chains_per_group}]
    set second [expr {$first + 1}]
    set straight {}
    set crossed {}
    foreach part $parts k [list $first $second] {
        lappend straight [chain_order $part $k]
    }
    foreach part [lreverse $parts] k [list $first $second] {
        lappend crossed [chain_order $part $k]
    }
    set straight_length 0.0
    set crossed_length 0.0
    foreach order $straight k [list $first $second] {
        set straight_length [expr {$straight_length + [wire_length $order]
            + [distance $head_point($k) $location([lindex $order 0])]
            + [distance $location([lindex $order end]) $tail_point($k)]}]
    }
    foreach order $crossed k [list $first $second] {
        set crossed_length [expr {$crossed_length + [wire_length $order]
            + [distance $head_point($k) $location([lindex $order 0])]
            + [distance $location([lindex $order end]) $tail_point($k)]}]
    }
    set orders [expr {$straight_length <= $crossed_length ? $straight : $crossed}]
    set chain($first)  [lindex $orders 0]
    set chain($second) [lindex $orders 1]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set previous [output_net $latch($k) Q "scan_in_$k"]
    foreach flop $chain($k) {
        reconnect $flop SCD $previous
        set previous [output_net $flop Q "scan_link_[plain_name $flop]"]
    }

    # The chain's last flop takes the tie's place on the scan-out gate
    set tie_net [[$scan_gate($k) findITerm A] getNet]
    reconnect $scan_gate($k) A $previous
    if {$tie_net ne "NULL"} {
        set tie [driver_of $tie_net]
        if {$tie ne "NULL" && [string match {sg13g2_tielo*} [[[$tie getInst] getMaster] getName]]
            && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The scan enables now fan out to a quarter of the flops each. The tester
# constraints are read here, because the functional ones hold scan_en at 0
# and repair would take the enables for constants and leave them unbuffered.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file join [file dirname [file normalize $::env(FLOW_SCRIPTS)]] constraints]
}
read_sdc $constraints_dir/tester.sdc
read_sdc $constraints_dir/board.sdc
set_parasitics
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
array unset ::driver

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every link is traced again through any buffer that repair added, and every
# flop must sit on its group's clock and scan enable
for {set g 0} {$g < $group_count} {incr g} {
    set enable_cell($g) [[driver_of $group_enable($g)] getInst]
}
set failures {}
set linked 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set g [expr {$k / $chains_per_group}]
    set previous $latch($k)
    set previous_edge latch
    set previous_mux NULL
    set merged 0
    set falling_orders($k) {}
    set order 0
    foreach flop $chain($k) {
        incr linked
        if {[dict exists $retime_cells $flop]} {
            lappend failures "chain $k: retiming flop [plain_name $flop] is stitched into the chain"
            set previous $flop
            continue
        }
        if {[source_cell [[$flop findITerm SCD] getNet]] ne $previous} {
            lappend failures "chain $k: [plain_name $flop] does not follow [plain_name $previous]"
        }
        if {[source_cell [[$flop findITerm SCE] getNet]] ne $enable_cell($g)} {
            lappend failures "chain $k: [plain_name $flop] is not on the scan enable of group $g"
        }
        lassign [trace_clock $flop] clock_group - - flop_falling mux
        if {$clock_group != $g} {
            lappend failures "chain $k: [plain_name $flop] is not clocked by group $g"
        }
        if {$flop_falling} {
            lappend falling_orders($k) $order
            if {$previous_edge eq "rising"} {
                lappend failures "chain $k: falling-edge flop [plain_name $flop] follows rising-edge flop [plain_name $previous]"
                incr merged
            }

            # Group 0 falls together with the lockup latch opening, so its
            # falling-edge head would race the latch
            if {$g == 0 && $previous_edge eq "latch"} {
                lappend failures "chain $k: falling-edge head [plain_name $flop] in group 0"
            }
        } elseif {$mux ne "NULL" && $previous_edge eq "rising" && $previous_mux ne $mux} {
            lappend failures "chain $k: [plain_name $flop], behind clock mux [plain_name $mux], follows rising-edge flop [plain_name $previous] of an earlier clock"
        }
        set previous $flop
        set previous_edge [expr {$flop_falling ? "falling" : "rising"}]
        set previous_mux $mux
        incr order
    }
    if {[is_first_stage $previous]} {
        lappend failures "chain $k: ends on synchronizer first stage [plain_name $previous]"
    }
    if {$previous_edge eq "falling"} {
        lappend failures "chain $k: ends on falling-edge flop [plain_name $previous]"
    }

    # Tail: last flop, AND gate, retiming flop, scan-out mux
    if {[source_cell [[$scan_gate($k) findITerm A] getNet]] ne $previous} {
        lappend failures "chain $k: the last flop does not reach A of [plain_name $scan_gate($k)]"
    }
    if {[source_cell [[$retime($k) findITerm D] getNet]] ne $scan_gate($k)} {
        lappend failures "chain $k: D of [plain_name $retime($k)] is not driven by [plain_name $scan_gate($k)]"
    }
    if {[source_cell [[$scan_mux($k) findITerm A1] getNet]] ne $retime($k)} {
        lappend failures "chain $k: A1 of [plain_name $scan_mux($k)] is not driven by [plain_name $retime($k)]"
    }
    if {[source_cell [[$scan_gate($k) findITerm B] getNet]] ne [source_cell [[$scan_mux($k) findITerm S] getNet]]} {
        lappend failures "chain $k: [plain_name $scan_gate($k)] and [plain_name $scan_mux($k)] are not on the same shift select"
    }
    if {[string match {sg13g2_sdf*} [[$retime($k) getMaster] getName]]} {
        lappend failures "chain $k: retiming flop [plain_name $retime($k)] is a scan flop"
    }
    if {[source_cell [[$retime($k) findITerm CLK] getNet]] ne [source_cell [[$latch($k) findITerm GATE_N] getNet]]} {
        lappend failures "chain $k: [plain_name $retime($k)] is not on the clock of the lockup latch"
    }

    # Shift cycles. A rising-edge flop and a falling-edge flop behind it
    # would hold one bit, and the retiming flop adds a cycle to the unload.
    set load($k) [expr {[llength $chain($k)] - $merged}]
    set unload($k) [expr {$load($k) + 1}]
}
if {$linked != $flop_count} {
    lappend failures "$linked of $flop_count scan flops are on a chain"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "%-28s %8d" "scan flops" $flop_count]
lappend lines [format "%-28s %8d" "root clock gates" [llength $gates]]
lappend lines [format "%-28s %8d" "gates moved to a group" $moved_gates]
lappend lines [format "%-28s %8d" "flops moved to a group" $moved_flops]
lappend lines ""
lappend lines "Groups, with the centroid and the mean distance of their flops from it (um)"
lappend lines [format "%-6s %8s %8s %10s %10s %10s" group flops share x y distance]
for {set g 0} {$g < $group_count} {incr g} {
    set count [llength $group_flops($g)]
    set share [expr {double($count) / $flop_count}]
    set middle [centroid [moments $group_flops($g)] $core_center]
    set total 0.0
    foreach flop $group_flops($g) {
        set total [expr {$total + [distance $location($flop) $middle]}]
    }
    lappend lines [format "%-6d %8d %7.2f%% %10.1f %10.1f %10.1f" $g $count [expr {100 * $share}] \
        {*}$middle [expr {$total / max($count, 1)}]]
    if {$share < $share_min || $share > $share_max} {
        lappend failures [format "group %d holds %.2f%% of the scan flops, outside %.0f%% to %.0f%%" \
            $g [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
    }
}
lappend lines ""
lappend lines "Chains, with the length of their links from the lockup latch to the scan-out gate (um)"
lappend lines [format "%-6s %6s %8s %8s %8s %10s   %s" chain group flops load unload length "first and last flop"]
set lengths {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set count [llength $chain($k)]
    lappend lengths $count
    set length [expr {[wire_length $chain($k)] + [distance [center $latch($k)] $location([lindex $chain($k) 0])]
                      + [distance $location([lindex $chain($k) end]) [center $scan_gate($k)]]}]
    lappend lines [format "%-6d %6d %8d %8d %8d %10.0f   %s" $k [expr {$k / $chains_per_group}] $count \
        $load($k) $unload($k) $length [plain_name [lindex $chain($k) 0]]]
    lappend lines [format "%-6s %6s %8s %8s %8s %10s   %s" "" "" "" "" "" "" [plain_name [lindex $chain($k) end]]]
}

lappend lines ""
lappend lines "Scan-out cells, placed beside the out_data pad's mux (um from the mux)"
lappend lines [format "%-6s %-48s %10s %10s" chain cell dx dy]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    lassign [center $scan_mux($k)] mux_x mux_y
    foreach inst [list $scan_gate($k) $retime($k)] {
        lassign [center $inst] x y
        lappend lines [format "%-6d %-48s %10.1f %10.1f" $k [plain_name $inst] [expr {$x - $mux_x}] [expr {$y - $mux_y}]]
    }
}

lappend lines ""
lappend lines "Falling-edge flops, with the order of the first and last and the flop ahead of them"
lappend lines [format "%-6s %8s %8s %8s   %s" chain flops first last ahead]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    if {![llength $falling_orders($k)]} {
        continue
    }
    set first [lindex $falling_orders($k) 0]
    set ahead [expr {$first > 0 ? [plain_name [lindex $chain($k) [expr {$first - 1}]]] : "lockup latch"}]
    lappend lines [format "%-6d %8d %8d %8d   %s" $k [llength $falling_orders($k)] $first \
        [lindex $falling_orders($k) end] $ahead]
}
# Every chain has one retiming flop, so the scan flops alone set the balance
set chain_spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$chain_spread > 1} {
    lappend failures "chain lengths differ by $chain_spread flops ([join $lengths {, }])"
}

# A gate subtree larger than a balanced group makes the balance impossible
set balanced [expr {$chains_per_group * (($flop_count + $scan_chain_count - 1) / $scan_chain_count)}]
foreach gate $gates {
    if {[llength $members($gate)] > $balanced} {
        lappend failures "[plain_name $gate] alone holds [llength $members($gate)] flops, more than the $balanced of a balanced group"
    }
}

# Sizes of the gate subtrees, which bound the balance
lappend lines ""
lappend lines "Root clock gates, with the groups they came from and went to"
lappend lines [format "%-48s %6s %6s %6s" gate flops from to]
foreach gate $gates {
    if {$gate_fixed($gate)} {
        set to $gate_group($gate)
    } elseif {[info exists leaf_unit($gate)]} {
        set to [dict get $chosen $gate]
    } else {
        set to [lindex $gate_map [lsearch $free_gates $gate]]
    }
    lappend lines [format "%-48s %6d %6d %6d" [plain_name $gate] [llength $members($gate)] $gate_group($gate) $to]
}

set report [open $flow_dir/scan.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
foreach failure $failures {
    puts "scan: FAIL $failure"
    puts $report "FAIL $failure"
}
close $report

proc write_chains {path} {
    global scan_chain_count chain chains_per_group falling load unload latch retime
    set out [open $path w]
    puts $out "# Chain k shifts in at pix_data\[k\] and out at out_data\[k\]. It is listed from"
    puts $out "# its lockup latch through its scan flops, order 0 first, to its retiming flop."
    puts $out "# The edge is that of the clock pin in shift. The latch is open while clk is"
    puts $out "# low, and the latch and the retiming flop are on the undelayed clk."
    puts $out "#"
    puts $out "# A chain of N scan flops loads in N shift cycles. A rising-edge head takes the"
    puts $out "# bit applied in the cycle before, the first one in the cycle that raises"
    puts $out "# scan_en. A falling-edge head takes the bit applied in the same cycle, so that"
    puts $out "# chain's bits come one cycle later: the bit of the scan_en cycle is not taken"
    puts $out "# and the bit of the last shift cycle is. The unload takes N + 1 strobes: the"
    puts $out "# scan_en cycle shows the retiming flop, which holds 0 after capture, and shift"
    puts $out "# cycle c shows the flop at order N - c. A bit applied at pix_data\[k\] thus"
    puts $out "# reaches out_data\[k\] N + 1 shift cycles later."
    puts $out "#"
    puts $out [format "# %-5s %6s %6s %6s" chain flops load unload]
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        puts $out [format "# %-5d %6d %6d %6d" $k [llength $chain($k)] $load($k) $unload($k)]
    }
    puts $out "#"
    puts $out [format "# %-5s %6s %6s  %-72s %s" chain group order instance edge]
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set group [expr {$k / $chains_per_group}]
        puts $out [format "  %-5d %6s %6s  %-72s %s" $k - latch [plain_name $latch($k)] low]
        set order 0
        foreach flop $chain($k) {
            set edge [expr {$falling($flop) ? "falling" : "rising"}]
            puts $out [format "  %-5d %6d %6d  %-72s %s" $k $group $order [plain_name $flop] $edge]
            incr order
        }
        puts $out [format "  %-5d %6s %6s  %-72s %s" $k - retime [plain_name $retime($k)] rising]
    }
    close $out
}

# A failed result is kept under other names for inspection, never as the
# stage's result
if {[llength $failures]} {
    write_chains $flow_dir/scan_failed_chains.txt
    write_db $flow_dir/scan_failed.odb
    error "scan: [llength $failures] check(s) failed, see $flow_dir/scan.rpt"
}

write_chains $flow_dir/scan_chains.txt
write_db $flow_dir/scan.odb
