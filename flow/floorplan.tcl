# ============================================================================
# floorplan.tcl  Scan cells, die, core, rows, tracks and pad ring
# ============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $io_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $flow_dir/synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
# Run before the power grid exists, since scan_replace crashes on this kit
# once the grid is built
#
# The scan-out retiming flops end their chains as plain flops on the
# undelayed clock, so they are kept out of the replacement.
set retime_cells [get_cells *u_retime]
set_dont_touch $retime_cells
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace
unset_dont_touch $retime_cells

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Square die: the larger core side plus the ring on both sides
set ring_depth [expr {$seal_ring_width + $bondpad_depth + $pad_depth + $core_pad_gap}]
set die_size   [expr {ceil(max($core_width, $core_height) + 2 * $ring_depth)}]

# Since RTL freeze the outline is fixed, and the sizing above only shows
# how far the netlist has moved from it
set sized_outline [list $core_width $core_height $die_size]
if {[info exists frozen_outline]} {
    lassign $frozen_outline core_width core_height die_size
}

set core_x [expr {round(($die_size - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_size - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site      $site

# Tracks on the cells' grid. The rows get no tap cells, because the kit's
# cells carry their own well ties.
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
connect_supplies

# Bond pads and the seal ring lie outside the pad rows
make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     sg13g2_cornerSite \
    -offset          [expr {$seal_ring_width + $bondpad_depth}]

# Pads sit at equal pitch along each side, centered in their slots; the
# location is the pad's lower or left edge
set side_start [expr {$seal_ring_width + $bondpad_depth + $pad_depth}]
set pad_pitch  [expr {($die_size - 2 * $side_start) / $pads_per_side}]
foreach {row pads} [list IO_WEST $pads_west IO_NORTH $pads_north IO_EAST $pads_east IO_SOUTH $pads_south] {
    if {[llength $pads] != $pads_per_side} {
        error "$row lists [llength $pads] pads, not $pads_per_side"
    }
    set slot 0
    foreach name $pads {
        if {[$block findInst $name] eq "NULL"} {
            error "pad $name is not in the netlist"
        }
        set width  [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
        set edge   [expr {$side_start + ($slot + 0.5) * $pad_pitch - $width / 2}]
        place_pad -row $row -location [expr {round($edge)}] $name
        incr slot
    }
}

place_corners $corner_master
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
remove_io_rows

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $flow_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um" "die side" $die_size]
puts $report [format "%-28s %12.2f um" "core width" $core_width]
puts $report [format "%-28s %12.2f um" "core height" $core_height]
puts $report [format "%-28s %12.2f um" "core origin x" $core_x]
puts $report [format "%-28s %12.2f um" "core origin y" $core_y]
puts $report [format "%-28s %12.0f um2" "cell area after scan" $cell_area]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.0f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %12.2f %%" "utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.2f um" "pad pitch" $pad_pitch]
puts $report [format "%-28s %12s um" "outline sized at 54%" \
    [format "%.2f x %.2f, die %.1f" {*}$sized_outline]]
close $report

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
