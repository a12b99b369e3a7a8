# ============================================================================
# macros.tcl  SRAM placement by instance name, with halos
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro instances
# ----------------------------------------------------------------------------
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] SRAM macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

# Width and height of each macro as placed, so after any turn
proc footprint {name orient} {
    set master [[find_macro *$name*] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# Kit macros carry every signal pin on the lower edge as drawn: MX faces them
# north, R0 south, R90 east and R270 west
set orient(u_mask_a_main)     MX
set orient(u_mask_b_main)     MX
set orient(u_mask_a_tail)     R0
set orient(u_mask_b_tail)     R0
set orient(u_line_buffer)     MX
set orient(u_context_state)   MX
set orient(u_input_fifo_ram)  R90
set orient(u_output_fifo_ram) R270

foreach name [array names orient] {
    lassign [footprint $name $orient($name)] width($name) height($name)
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Three rows along the south edge: the mask mains, a channel for the mask
# registers and hold buffers, the mask tails, and the line buffer and context
# state back to back on the tails. Mask half A takes the west end and half B
# the east end; the center gap between them is whatever the core width leaves.
# The FIFOs stand turned against the west and east edges above the rows.
set halo    $macro_halo
set channel $mask_channel

# Rows start on row boundaries and columns on sites, both of which lie on the
# manufacturing grid; a stacked macro starts on the first row boundary above
# the one below it
proc row_above {y} {
    global row_height
    return [expr {ceil($y / $row_height - 1e-6) * $row_height}]
}
proc site_below {x} {
    global site_width
    return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

set row_main [row_above $halo]
set row_tail [row_above [expr {$row_main + $height(u_mask_a_main) + $channel}]]
set row_top  [row_above [expr {$row_tail + $height(u_mask_a_tail)}]]
set rows_end [expr {$row_top + max($height(u_line_buffer), $height(u_context_state))}]

set west_x   [site_below $halo]
set east_x   [site_below [expr {$core_width - $halo - $width(u_mask_b_main)}]]
set center_gap [expr {$east_x - $west_x - $width(u_mask_a_main)}]
if {$center_gap < $center_gap_min} {
    error "the mask rows leave a center gap of $center_gap um, less than $center_gap_min um"
}

set input_x  [site_below $halo]
set output_x [site_below [expr {$core_width - $halo - $width(u_output_fifo_ram)}]]

# The input FIFO stands just above the line buffer's halo, which leaves the
# northwest corner to the pixel capture; the output FIFO is centered between
# the rows and the north edge, with the output port above and below it
set input_y  [row_above [expr {$row_top + $height(u_line_buffer) + 2 * $halo}]]
set output_y [row_above [expr {($rows_end + $halo + $core_height - $height(u_output_fifo_ram)) / 2}]]

#   instance             x, um from the core origin   y
set plan [list \
    u_mask_a_main        $west_x                      $row_main \
    u_mask_b_main        $east_x                      $row_main \
    u_mask_a_tail        $west_x                      $row_tail \
    u_mask_b_tail        $east_x                      $row_tail \
    u_line_buffer        $west_x                      $row_top  \
    u_context_state      $east_x                      $row_top  \
    u_input_fifo_ram     $input_x                     $input_y  \
    u_output_fifo_ram    $output_x                    $output_y \
]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set report [open $flow_dir/macros.rpt w]
puts $report [format "%-20s %-8s %10s %10s %10s %10s" instance orient x y width height]
puts $report [format "center gap %.2f um, mask channel %.2f um" $center_gap [expr {$row_tail - $row_main - $height(u_mask_a_main)}]]
foreach {name x y} $plan {
    set inst [find_macro *$name*]
    set x [expr {$core_x + $x}]
    set y [expr {$core_y + $y}]
    if {$x + $width($name) > $core_x + $core_width - $halo + 1e-6 ||
        $y + $height($name) > $core_y + $core_height - $halo + 1e-6} {
        error "$name at ($x, $y) does not fit in the core with its halo"
    }
    # place_macro misreads the footprint of an R270 macro, so the
    # instance is moved in the database and its box corrected to (x, y)
    $inst setOrient $orient($name)
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation \
        [expr {2 * round($x * $dbu) - [$box xMin]}] \
        [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts $report [format "%-20s %-8s %10.2f %10.2f %10.2f %10.2f" \
        $name $orient($name) $x $y $width($name) $height($name)]

    create_blockage -region [list \
        [expr {max($x - $halo, $core_x)}] \
        [expr {max($y - $halo, $core_y)}] \
        [expr {min($x + $width($name) + $halo, $core_x + $core_width)}] \
        [expr {min($y + $height($name) + $halo, $core_y + $core_height)}]]
}

# Rows under the macros and their halos go, so that no rail is left there
# without a stripe above it
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Diode rows
# ----------------------------------------------------------------------------
# The antenna ECO puts its diodes in fill within 40 um of an SRAM input, and
# release 1.2 found none beside eight of them, seven at the line buffer's west
# end, where the input FIFO RAM's halo had taken the rows. One row beyond each
# macro's pin edge, across its pins, is kept free of logic here. Where that
# row lies in another macro's halo it is made, abutting the row beside it.
# route.tcl lifts every placement blockage before the fill goes in, so the
# kept rows fill and the ECO finds its room there.
set diode_margin 5.0
set diode_depth  [expr {2 * $site_width * 5}]
set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set diode_strips {}
foreach name [array names orient] {
    set inst [find_macro *$name*]
    set box  [$inst getBBox]
    set pins_x0 1e9
    set pins_y0 1e9
    set pins_x1 -1e9
    set pins_y1 -1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pins_x0 [expr {min($pins_x0, [$pin xMin] / double($dbu))}]
        set pins_y0 [expr {min($pins_y0, [$pin yMin] / double($dbu))}]
        set pins_x1 [expr {max($pins_x1, [$pin xMax] / double($dbu))}]
        set pins_y1 [expr {max($pins_y1, [$pin yMax] / double($dbu))}]
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    switch $orient($name) {
        MX {
            set strip_y0 [expr {$core_y + [row_above [expr {$y1 + $halo - $core_y}]]}]
            set strip [list [expr {$pins_x0 - $diode_margin}] $strip_y0 [expr {$pins_x1 + $diode_margin}] [expr {$strip_y0 + $row_height}]]
        }
        R0 {
            set strip_y1 [expr {$core_y + floor(($y0 - $halo - $core_y) / $row_height + 1e-6) * $row_height}]
            set strip [list [expr {$pins_x0 - $diode_margin}] [expr {$strip_y1 - $row_height}] [expr {$pins_x1 + $diode_margin}] $strip_y1]
        }
        R90 {
            set strip_x0 [expr {$core_x + ceil(($x1 + $halo - $core_x) / $site_width - 1e-6) * $site_width}]
            set strip [list $strip_x0 [expr {$pins_y0 - $diode_margin}] [expr {$strip_x0 + $diode_depth}] [expr {$pins_y1 + $diode_margin}]]
        }
        R270 {
            set strip_x1 [expr {$core_x + floor(($x0 - $halo - $core_x) / $site_width + 1e-6) * $site_width}]
            set strip [list [expr {$strip_x1 - $diode_depth}] [expr {$pins_y0 - $diode_margin}] $strip_x1 [expr {$pins_y1 + $diode_margin}]]
        }
    }
    lassign $strip sx0 sy0 sx1 sy1
    set strip [list [expr {max($sx0, $core_x)}] [expr {max($sy0, $core_y)}] \
                    [expr {min($sx1, $core_x + $core_width)}] [expr {min($sy1, $core_y + $core_height)}]]
    lappend diode_strips $name $strip
}

# A row segment for the part of a strip that has no row, west or east of
# the row at its height
foreach {name strip} $diode_strips {
    lassign $strip sx0 sy0 sx1 sy1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set ry0 [expr {[$row_box yMin] / double($dbu)}]
        if {$ry0 < $sy0 - 1e-6 || $ry0 > $sy1 - $row_height + 1e-6} {
            continue
        }
        set rx0 [expr {[$row_box xMin] / double($dbu)}]
        set rx1 [expr {[$row_box xMax] / double($dbu)}]
        set site [$row getSite]
        set gap {}
        if {$rx0 > $sx0 + $site_width && $rx0 < $sx1} {
            set gap [list [expr {$rx0 - $site_width * ceil(($rx0 - $sx0) / $site_width - 1e-6)}] $rx0]
        } elseif {$rx1 < $sx1 - $site_width && $rx1 > $sx0} {
            set gap [list $rx1 [expr {$rx1 + $site_width * ceil(($sx1 - $rx1) / $site_width - 1e-6)}]]
        }
        if {![llength $gap]} {
            continue
        }
        lassign $gap gx0 gx1
        foreach other [array names orient] {
            set other_box [[find_macro *$other*] getBBox]
            if {$gx0 * $dbu < [$other_box xMax] && [$other_box xMin] < $gx1 * $dbu &&
                $ry0 * $dbu < [$other_box yMax] && [$other_box yMin] < ($ry0 + $row_height) * $dbu} {
                error "the diode row of $name would cross $other"
            }
        }
        set sites [expr {round(($gx1 - $gx0) / $site_width)}]
        odb::dbRow_create $block "[$row getName]_diode" $site [expr {round($gx0 * $dbu)}] [$row_box yMin] \
            [$row getOrient] [$row getDirection] $sites [expr {round($site_width * $dbu)}]
    }
    create_blockage -region $strip
    puts $report [format "diode row %-20s %10.2f %10.2f %10.2f %10.2f" $name {*}$strip]
}

# No two macros may overlap
set placed {}
foreach {name x y} $plan {
    set box [[find_macro *$name*] getBBox]
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
    lappend placed $name $box
}
close $report

write_db $flow_dir/macros.odb
