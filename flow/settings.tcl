# ============================================================================
# settings.tcl  Flow settings of cottonwood, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design_top         cottonwood
set kit                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef           $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef        $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef             $kit/sg13g2_io/lef/sg13g2_io.lef

set stdcell_slow       $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_slow            $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

set sram_macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
set sram_lefs          {}
set sram_slow          {}
foreach macro $sram_macros {
    lappend sram_lefs $kit/sg13g2_sram/lef/$macro.lef
    lappend sram_slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set thread_count       4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Pads, delay, antenna, decap and fill cells are never chosen by the mapper;
# the RTL instantiates the few it needs behind wrappers.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp
    sg13g2_decap_4 sg13g2_decap_8
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2
}
set tie_high_cell      {sg13g2_tiehi L_HI}
set tie_low_cell       {sg13g2_tielo L_LO}
set abc_driver_cell    sg13g2_buf_4
set abc_load_ff        6.0
set abc_period_ps      8333

# Area-style ABC script, which maps for delay on this kit. Its buffering step
# is left out, so counts and areas hold no ABC buffers; repair_design buffers
# after global placement instead.
set abc_script         {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core size from the starting utilization; height over width as in the
# planned 1,740 x 1,510 um core
set core_utilization   0.54
set core_aspect        [expr {1510.0 / 1740.0}]

# Outline frozen with the RTL: core width and height and die side (um), as
# 54% utilization gave them for the frozen netlist
set frozen_outline     {1766.88 1534.68 2487.0}
set site               CoreSite
set site_width         0.48
set row_height         3.78

# Ring from the die edge inwards: seal ring, bond pads, pad cells, then a
# gap that holds the core supply ring and the pad nets running along it
set seal_ring_width    70.0
set bondpad_depth      70.0
set pad_depth          180.0
set corner_master      sg13g2_Corner
set io_fillers         {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                          sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_pad_gap       40.0
set pads_per_side      13

# Pad instances in pinout order, west and east from the south end, north and
# south from the west end
set pads_west {
    u_pad_w1_iovdd u_pad_w2_vss u_pad_w3_iovss u_pad_w4_vdd u_pad_w5_iovdd
    u_pad_pix_data_0 u_pad_pix_data_1 u_pad_pix_data_2 u_pad_pix_data_3
    u_pad_pix_data_4 u_pad_pix_data_5 u_pad_pix_data_6 u_pad_pix_data_7
}
set pads_north {
    u_pad_pix_clk u_pad_pix_data_8 u_pad_pix_data_9 u_pad_pix_data_10
    u_pad_pix_data_11 u_pad_pix_tag u_pad_pix_valid u_pad_pix_ready
    u_pad_n9_vdd u_pad_n10_iovss u_pad_n11_vss u_pad_n12_iovss u_pad_n13_iovdd
}
set pads_east {
    u_pad_e1_vss u_pad_e2_vdd u_pad_out_data_0 u_pad_out_data_1
    u_pad_out_data_2 u_pad_out_data_3 u_pad_out_valid u_pad_out_clk
    u_pad_out_ready u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6
    u_pad_out_data_7
}
set pads_south {
    u_pad_s1_iovss u_pad_s2_iovdd u_pad_s3_vdd u_pad_s4_vss u_pad_test_mode
    u_pad_scan_en u_pad_clk u_pad_rst_n u_pad_irq u_pad_s10_vdd u_pad_s11_vss
    u_pad_s12_iovss u_pad_s13_iovdd
}

# Routing grid of the cells: the kit's own tracks miss it
set track_layers       {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# Signals route on Metal2 to Metal5, with Metal1 for pin access only
set signal_layer_min   Metal2
set signal_layer_max   Metal5

# Scan flops replace every flip-flop before the grid exists
set scan_chain_count   8

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_halo         20.0
set mask_channel       120.0
set center_gap_min     100.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ring_width         10.0
set ring_spacing       5.0
set ring_core_offset   4.0
set ring_pad_gap       10.0
set pad_strap_width    30.0
set rail_width         0.44
set metal5_width       2.2
set metal5_pitch       60.48
set topmetal1_width    3.6
set topmetal1_pitch    72.0
set topmetal2_width    3.6
set topmetal2_pitch    72.0

# SRAM grids: Metal5 over the upright macros, TopMetal1 over the turned ones
set macro_strap_width  2.0
set macro_strap_pitch  20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
set max_fanout         8
set place_setup_margin 0.1

# Wire parasitics per um for estimates before extraction, as correlated for
# this kit by the OpenROAD flow scripts
#   layer       resistance       capacitance
set layer_rc {
    Metal2      2.53519E-03      1.69121E-04
    Metal3      1.54329E-03      1.82832E-04
    Metal4      6.31424E-04      1.66454E-04
    Metal5      6.84051E-04      8.57431E-05
}
set signal_wire_rc     {2.07259E-03 1.73072E-04}
set clock_wire_rc      {2.48603E-03 1.44812E-04}

set image_width        1200
