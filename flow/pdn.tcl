# ============================================================================
# pdn.tcl  Core ring, core grid and SRAM grids
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_db $flow_dir/macros.odb
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid and ring
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

# The ring hugs the core on the west and east, and on the north and south it
# stands just inside the pads, so that every pad faces one of its sides
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ring_depth  [expr {2 * $ring_width + $ring_spacing}]
set pad_inner   [expr {$seal_ring_width + $bondpad_depth + $pad_depth}]
set ring_offset_ns [expr {[$core yMin] / double($dbu) - $pad_inner - $ring_pad_gap - $ring_depth}]
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing \
    -core_offsets [list $ring_core_offset $ring_offset_ns $ring_core_offset $ring_offset_ns]

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins \
    -extend_to_core_ring
# Metal5 stripes run midway between two rails: centered on a rail, they
# cost the neighboring rails of the other net their vias (PDN-0178)
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width \
    -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2 + $row_height / 2}] \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
    -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
    -pitch $topmetal2_pitch -offset [expr {$topmetal2_pitch / 2}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The macros' supply pins are Metal4 strips along the macro's height. On an
# upright macro Metal5 stripes cross them; on a turned one they run east to
# west beside Metal5, so TopMetal1 stripes cross them through via stacks.
set upright {}
set turned  {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        lappend turned [$inst getName]
    } else {
        lappend upright [$inst getName]
    }
}
if {[llength $upright] != 6 || [llength $turned] != 2} {
    error "expected six upright and two turned SRAMs, found [llength $upright] and [llength $turned]"
}

define_pdn_grid -name sram_upright -macro -instances $upright -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned -macro -instances $turned -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Pad straps
# ----------------------------------------------------------------------------
# Each vdd and vss pad gets one strap to its ring line, so the core draws its
# current from those ten pads alone. vdd reaches the pad on TopMetal2 and vss
# on TopMetal1 (north, south) or TopMetal2 (west, east), because each pad's
# vss TopMetal1 bus lies between the core and its vdd bus.
proc pad_side {name} {
    foreach side {west north east south} {
        if {$name in [set ::pads_$side]} {
            return $side
        }
    }
    error "pad $name is in no side list"
}

# Pin shapes of one instance on one layer, in die coordinates
proc pin_boxes {inst pin layer} {
    set boxes {}
    foreach geometry [[$inst findITerm $pin] getGeometries] {
        lassign $geometry tech_layer rect
        if {[$tech_layer getName] eq $layer} {
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# The ring line of one net on one side
proc ring_line {net side} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set vertical [expr {[$box getDY] > [$box getDX]}]
            switch $side {
                west  { set match [expr {$vertical && ($found eq "" || [$box xMin] < [lindex $found 0])}] }
                east  { set match [expr {$vertical && ($found eq "" || [$box xMin] > [lindex $found 0])}] }
                south { set match [expr {!$vertical && ($found eq "" || [$box yMin] < [lindex $found 1])}] }
                north { set match [expr {!$vertical && ($found eq "" || [$box yMin] > [lindex $found 1])}] }
            }
            if {$match} {
                set found $bounds
            }
        }
    }
    return $found
}

# Where a grid stripe of the same net ends on the ring line under a strap,
# pdngen has already put a TopVia2 array. The strap's own array keeps to the
# larger part of the overlap beside it, because two arrays on different
# pitches break the TopVia2 spacing (TV2.b).
proc beside_top_vias {net x0 y0 x1 y1} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1 ||
                [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {$y1 - $y0 > $x1 - $x0} {
                if {[$box yMin] - $y0 > $y1 - [$box yMax]} {
                    set y1 [$box yMin]
                } else {
                    set y0 [$box yMax]
                }
            } elseif {[$box xMin] - $x0 > $x1 - [$box xMax]} {
                set x1 [$box xMin]
            } else {
                set x0 [$box xMax]
            }
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# A TopVia2 array filling the overlap of two shapes
proc add_top_via {swire x0 y0 x1 y1} {
    global block dbu
    lassign [beside_top_vias [$swire getNet] $x0 $y0 $x1 $y1] x0 y0 x1 y1
    set name [format "pad_strap_via_%d_%d" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set tech [$block getTech]
        set via [odb::dbVia_create $block $name]
        set width  [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        odb::dbBox_create $via [$tech findLayer TopMetal1] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
        odb::dbBox_create $via [$tech findLayer TopMetal2] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
        set cut       [expr {round(0.9 * $dbu)}]
        set space     [expr {round(1.06 * $dbu)}]
        set enclosure [expr {round(1.0 * $dbu)}]
        set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
        set rows    [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
        set array_x [expr {$columns * $cut + ($columns - 1) * $space}]
        set array_y [expr {$rows * $cut + ($rows - 1) * $space}]
        set layer [$tech findLayer TopVia2]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set cx [expr {-$array_x / 2 + $column * ($cut + $space)}]
                set cy [expr {-$array_y / 2 + $row * ($cut + $space)}]
                odb::dbBox_create $via $layer $cx $cy [expr {$cx + $cut}] [expr {$cy + $cut}]
            }
        }
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

set tech       [$block getTech]
set half_strap [expr {round($pad_strap_width * $dbu / 2)}]

# A strap must keep the wide-metal spacing from the other net's shapes
proc clear_of {net_name layer x0 y0 x1 y1} {
    global block dbu
    set clearance [expr {round(5.0 * $dbu)}]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    foreach swire [[$block findNet $other] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box xMin] < $x1 + $clearance && $x0 - $clearance < [$box xMax] &&
                [$box yMin] < $y1 + $clearance && $y0 - $clearance < [$box yMax]} {
                return 0
            }
        }
    }
    return 1
}

set report [open $flow_dir/pdn_pads.rpt w]
set feed_points {}
foreach {master net_name pin} {sg13g2_IOPadVdd VDD vdd sg13g2_IOPadVss VSS vss} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst [instances_of $master] {
        set side [pad_side [$inst getName]]
        set pad  [$inst getBBox]
        set line [ring_line $net $side]
        lassign $line lx0 ly0 lx1 ly1
        set center_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
        set center_y [expr {([$pad yMin] + [$pad yMax]) / 2}]

        # The pin shape on the strap's layer nearest the core
        set layer [expr {$net_name eq "VDD" || $side in {west east} ? "TopMetal2" : "TopMetal1"}]
        set pin_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
        set best {}
        foreach box [pin_boxes $inst $pin $pin_layer] {
            lassign $box px0 py0 px1 py1
            switch $side {
                west  { set depth $px1 }
                east  { set depth [expr {-$px0}] }
                south { set depth $py1 }
                north { set depth [expr {-$py0}] }
            }
            if {$best eq "" || $depth > [lindex $best 0]} {
                set best [list $depth $box]
            }
        }
        lassign [lindex $best 1] px0 py0 px1 py1

        # Strap from the far edge of the pin to the far edge of the ring line,
        # slid along the pad from its center until it clears the other net
        set along [expr {$side in {west east} ? "y" : "x"}]
        set low   [expr {$along eq "y" ? $py0 : $px0}]
        set high  [expr {$along eq "y" ? $py1 : $px1}]
        set center [expr {$along eq "y" ? $center_y : $center_x}]
        set strap {}
        for {set step 0} {$step <= ($high - $low) && $strap eq ""} {incr step 500} {
            foreach middle [list [expr {$center - $step}] [expr {$center + $step}]] {
                set a0 [expr {$middle - $half_strap}]
                set a1 [expr {$middle + $half_strap}]
                if {$a0 < $low || $a1 > $high} {
                    continue
                }
                switch $side {
                    west  { set candidate [list $px0 $a0 $lx1 $a1] }
                    east  { set candidate [list $lx0 $a0 $px1 $a1] }
                    south { set candidate [list $a0 $py0 $a1 $ly1] }
                    north { set candidate [list $a0 $ly0 $a1 $py1] }
                }
                if {[clear_of $net_name $layer {*}$candidate]} {
                    set strap $candidate
                    break
                }
            }
        }
        if {$strap eq ""} {
            error "no room for a strap from [$inst getName] to the $net_name ring"
        }
        lassign $strap sx0 sy0 sx1 sy1
        odb::dbSBox_create $swire [$tech findLayer $layer] $sx0 $sy0 $sx1 $sy1 STRIPE

        # Vias where the strap changes layer, at the ring line and at a vss pin
        set vias 0
        set ring_layer [expr {$side in {west east} ? "TopMetal1" : "TopMetal2"}]
        if {$ring_layer ne $layer} {
            add_top_via $swire [expr {max($sx0, $lx0)}] [expr {max($sy0, $ly0)}] \
                               [expr {min($sx1, $lx1)}] [expr {min($sy1, $ly1)}]
            incr vias
        }
        if {$pin_layer ne $layer} {
            add_top_via $swire [expr {max($sx0, $px0)}] [expr {max($sy0, $py0)}] \
                               [expr {min($sx1, $px1)}] [expr {min($sy1, $py1)}]
            incr vias
        }
        puts $report [format "%-4s %-18s %-6s %-10s %2d vias" $net_name [$inst getName] $side $layer $vias]

        # Feed point for sign-off's drop analysis: the middle of the strap
        # where it lies on the pad's pin
        set feed_x [expr {$along eq "y" ? ($px0 + $px1) / 2 : ($sx0 + $sx1) / 2}]
        set feed_y [expr {$along eq "y" ? ($sy0 + $sy1) / 2 : ($py0 + $py1) / 2}]
        lappend feed_points [list $net_name $layer $feed_x $feed_y]
    }
}
close $report

# The pad ring supplies are fed at each of their pads' pins, on the
# TopMetal2 shape nearest the die edge
foreach {master net_name pin} {sg13g2_IOPadIOVdd IOVDD iovdd sg13g2_IOPadIOVss IOVSS iovss} {
    foreach inst [instances_of $master] {
        set side [pad_side [$inst getName]]
        set best {}
        foreach box [pin_boxes $inst $pin TopMetal2] {
            lassign $box px0 py0 px1 py1
            switch $side {
                west  { set depth [expr {-$px0}] }
                east  { set depth $px1 }
                south { set depth [expr {-$py0}] }
                north { set depth $py1 }
            }
            if {$best eq "" || $depth > [lindex $best 0]} {
                set best [list $depth $box]
            }
        }
        if {$best eq ""} {
            error "pad [$inst getName] has no $pin shape on TopMetal2"
        }
        lassign [lindex $best 1] px0 py0 px1 py1
        set inset [expr {round(1.5 * $dbu)}]
        switch $side {
            west  { set feed [list [expr {$px0 + $inset}] [expr {($py0 + $py1) / 2}]] }
            east  { set feed [list [expr {$px1 - $inset}] [expr {($py0 + $py1) / 2}]] }
            south { set feed [list [expr {($px0 + $px1) / 2}] [expr {$py0 + $inset}]] }
            north { set feed [list [expr {($px0 + $px1) / 2}] [expr {$py1 - $inset}]] }
        }
        lappend feed_points [list $net_name TopMetal2 {*}$feed]
    }
}

# Written as the [power] sources of the sign-off configurations, which
# hold a copy: they change only with the die outline
set feed_file [open $flow_dir/power_sources.toml w]
puts $feed_file "# Generated by flow/pdn.tcl: supply feed points (um, from the die origin)"
foreach net_name {VDD VSS IOVDD IOVSS} {
    puts $feed_file "sources.$net_name = \["
    foreach point $feed_points {
        lassign $point name layer x y
        if {$name eq $net_name} {
            puts $feed_file [format {    ["%s", %.2f, %.2f],} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    puts $feed_file "\]"
}
close $feed_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every macro and pad supply pin must reach the grid; cells are checked again
# once they are placed
check_power_grid -net VDD -dont_require_terminals -error_file $flow_dir/pdn_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $flow_dir/pdn_vss.rpt

write_db $flow_dir/pdn.odb
