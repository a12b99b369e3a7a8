# ============================================================================
# handoff.tcl  Liberty, netlist and SDC views of the final database
# ============================================================================
source $::env(FLOW_SCRIPTS)/settings.tcl

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------
# The kit's SRAM libraries have their fast corner at -55 C, not -40 C
#   corner              standard cells       pads                     SRAMs
set corner_libraries {
    slow_1p08V_125C     slow_1p08V_125C      slow_1p08V_3p0V_125C     slow_1p08V_125C
    typ_1p20V_25C       typ_1p20V_25C        typ_1p2V_3p3V_25C        typ_1p20V_25C
    fast_1p32V_m40C     fast_1p32V_m40C      fast_1p32V_3p6V_m40C     fast_1p32V_m55C
}

set corner $::env(HANDOFF_CORNER)
set found  0
foreach {name stdcell_corner io_corner sram_corner} $corner_libraries {
    if {$name ne $corner} {
        continue
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
    foreach macro $sram_macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    set found 1
}
if {!$found} {
    error "no libraries for corner $corner"
}

read_db $::env(HANDOFF_DATABASE)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells without a signal pin (fill, decap, pad fillers, corners) are left
# out, as sign-off leaves them out of the netlist it compares. Supply pads
# stay, so that the netlist with supplies shows where each rail enters.
if {$view eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "PAD_POWER"} {
                continue
            }
            set signals 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/cottonwood.v
    write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/cottonwood_pwr.v
    exit
}

# ----------------------------------------------------------------------------
# Constraints as signed off
# ----------------------------------------------------------------------------
set spef $::env(HANDOFF_SPEF)
read_spef $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# write_timing_model counts the input driver into every arc, the clock
# port's too, so the Liberty view is written without the board's driver
if {$view eq "liberty"} {
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
}

set mode $::env(HANDOFF_MODE)
source constraints/$mode.sdc

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# write_timing_model relates arcs only to clocks whose source is a port.
# clk_half is generated on the divider's mux, so out_data, out_valid and
# out_ready, which it launches or captures, get no arc in the Liberty view.
if {$view eq "liberty"} {
    write_timing_model -library_name cottonwood_$corner -cell_name cottonwood \
        $handoff_dir/cottonwood_$corner.lib
} elseif {$view eq "sdc"} {
    write_sdc -no_timestamp -digits 6 $handoff_dir/cottonwood_$mode.sdc
} else {
    error "unknown view $view"
}
