# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================
set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]

# The divider's register feeds one mux for the clk_half tree and another for
# the out_clk pad. clk_half is created on its mux output, because a generated
# clock on the register's own output stops the clock tree builder.
create_generated_clock -name clk_half -source [get_ports clk] -divide_by 2 [get_pins *u_half_mux*/X]

# The forwarded clock takes its own mux from the divider, which clk_half
# does not reach, so it is generated from clk as well
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

create_clock -name pix_clk -period 20.0 [get_ports pix_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5  [get_clocks {clk_half out_clk}]
set_clock_uncertainty -setup 0.6  [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The board ties both test pins low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir board.sdc]

# ----------------------------------------------------------------------------
# Pixel port, pix_clk
# ----------------------------------------------------------------------------
set pixel_data [get_ports pix_data*]
set_input_delay -clock pix_clk -max 4.5 $pixel_data
set_input_delay -clock pix_clk -min 0.0 $pixel_data
set_input_delay -clock pix_clk -clock_fall -max 4.5 -add_delay $pixel_data
set_input_delay -clock pix_clk -clock_fall -min 0.0 -add_delay $pixel_data

set_input_delay -clock pix_clk -max 4.5 [get_ports {pix_valid pix_tag}]
set_input_delay -clock pix_clk -min 0.0 [get_ports {pix_valid pix_tag}]

set_output_delay -clock pix_clk -max 9.0 [get_ports pix_ready]
set_output_delay -clock pix_clk -min 0.0 [get_ports pix_ready]

# ----------------------------------------------------------------------------
# Output port, out_clk
# ----------------------------------------------------------------------------
set_output_delay -clock out_clk -max 7.5 [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data* out_valid}]

set_input_delay -clock out_clk -max 7.5 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# ----------------------------------------------------------------------------
# Reset and interrupt
# ----------------------------------------------------------------------------
# The interrupt is quasi-static and the host synchronizes it, so its path
# from the clk register is false
set_output_delay -clock clk 0.0 [get_ports irq]
set_false_path -to [get_ports irq]

# rst_n is asynchronous and reaches the reset synchronizers only. Its path is
# bounded to one core period, and removal is not checked because each
# synchronizer takes the release at any time.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and pix_clk
# ----------------------------------------------------------------------------
# Every crossing is bounded to one core period, which also keeps the skew
# between the bits of a Gray pointer below one period of either clock. Hold
# is not checked, since a synchronizer's first stage takes any arrival.

# Gray write pointer of the input FIFO into its core clock synchronizer
set write_sync_pins [get_pins *u_write_sync*metastable*/D]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pix_clk] -to $write_sync_pins
set_false_path -hold -from [get_clocks pix_clk] -to $write_sync_pins

# Gray read pointer of the input FIFO into its pixel clock synchronizer
set read_sync_pins [get_pins *u_read_sync*metastable*/D]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to $read_sync_pins
set_false_path -hold -from [get_clocks clk] -to $read_sync_pins

# Core reset release into the pixel reset synchronizer, which holds pix_ready
# low until the core has left reset
set pixel_reset_pins [get_pins *u_pixel_sync*/RESET_B]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to $pixel_reset_pins
set_false_path -hold -from [get_clocks clk] -to $pixel_reset_pins

# pix_data[7:0] into the lockup latches, which hold scan inputs on clk and
# serve only in shift
set lockup_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_dllrq*" *] -filter "lib_pin_name == D"]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pix_clk] -to $lockup_pins
set_false_path -hold -from [get_clocks pix_clk] -to $lockup_pins

# Scan flops of the pixel domain and of the rest
set pixel_registers  [all_registers -clock [get_clocks pix_clk] -cells]
set pixel_scan_flops {}
set core_scan_flops  {}
foreach flop [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] {
    if {$flop in $pixel_registers} {
        lappend pixel_scan_flops $flop
    } else {
        lappend core_scan_flops $flop
    }
}

# Once the flow has stitched the chains, a scan data pin can take a flop of
# the other clock. Scan enable is 0 here, so these paths carry nothing, and
# they are bounded like the other crossings.
if {[llength $pixel_scan_flops] && [llength $core_scan_flops]} {
    set into_pixel [get_pins -of_objects $pixel_scan_flops -filter "lib_pin_name == SCD"]
    set into_core  [get_pins -of_objects $core_scan_flops -filter "lib_pin_name == SCD"]
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk clk_half}] -to $into_pixel
    set_false_path -hold -from [get_clocks {clk clk_half}] -to $into_pixel
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pix_clk] -to $into_core
    set_false_path -hold -from [get_clocks pix_clk] -to $into_core
}
