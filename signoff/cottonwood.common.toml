# ============================================================================
# cottonwood.common.toml  Sign-off settings shared by the chip's layouts
# ============================================================================

design = "design.json"

# The testbench's SRAM models wrap the kit's cores and record every edge at
# the macros' clock pins, which the bench checks against scan_en
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

# ============================================================================
# Pad timing views
# ============================================================================
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Timing
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# The scan-in lockup latches sit on the undelayed shift clock at the head of
# every group's chain, ahead of the group subtrees, so that each group takes
# its first bit after the latch has closed
[[timing.offset]]
name   = ["u_core.u_scan_control.gen_chain*.u_lockup.u_cell"]
reason = "scan-in lockup latches on the undelayed clock ahead of the staggered group subtrees"

# Every chain ends on a retiming flop on the same undelayed clock, beside
# the east pads, which drives its scan output through the scan-out mux. The
# four groups' registers are clocked a stagger step apart in shift, so these
# flops lie up to three steps from the mean arrival of the tester clock.
[[timing.offset]]
name   = ["u_core.u_scan_control.gen_chain*.u_retime"]
reason = "scan-out retiming flops on the undelayed clock, apart from the staggered group subtrees by design"

# The half-rate divider hangs at the root of its group tree, so that the
# half-rate registers, which follow it by about 2.5 ns, arrive with the core's
# and the crossings from the core keep their hold. In capture it is a port
# register of out_clk and leads the core's port registers by about 2 ns;
# out_clk and the half-rate port registers all follow it.
[[timing.offset]]
name   = ["u_core.u_clock_control.half_divider*"]
reason = "half-rate divider at the root of its group tree, ahead of the core's registers by the half-rate tree's lag"

[[timing.macro_pin]]
name   = ["u_pad_irq/pad", "u_pad_pix_ready/pad", "u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad"]
reason = "the specification's 10 pF board load is beyond the pad's max_capacitance but inside its delay tables"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["*u_input_fifo*"]
to     = ["*u_write_sync.metastable*"]
reason = "input FIFO write pointer, Gray coded, into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_input_fifo*"]
to     = ["*u_read_sync.metastable*"]
reason = "input FIFO read pointer, Gray coded, into the pixel clock"

[[crossing]]
scheme = "reset"
from   = ["*u_core_sync*"]
to     = ["*u_pixel_sync*"]
reason = "the core's reset release, taken again by the pixel reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the core reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester drives rst_n on the tester clock"

[[crossing]]
scheme = "other"
from   = ["pix_data"]
to     = ["*u_lockup*"]
modes  = ["func"]
reason = "the lockup latches take scan inputs on clk, which only shift uses"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "strapped low on the board in functional use and held by the tester in test modes"

# ============================================================================
# Structure and inserted logic
# ============================================================================
[[allow]]
what   = "latch"
names  = ["*u_lockup*"]
reason = "negative-level lockup latches ahead of each scan chain head"

[[inserted]]
hold   = { scan_en = 0, "sg13g2_sdfrbp*/SCE" = 0 }
stage  = "layout"
reason = "the flow replaces every flip-flop by a scan flop and stitches the chains"

# ============================================================================
# Power
# ============================================================================
# Release 2.0's register-bank clock gating: 20% below release 1.2's 74.05 mW
# on the halftone workload (run 010)
[[goal]]
figure = "power_mw"
max    = 59.2

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The core supplies are fed only through the five vdd and five vss pads: one
# point a pad, on its strap over the pad's pin (um, from the die origin). The
# points are those that flow/pdn.tcl writes to power_sources.toml for the
# frozen outline.
sources.VDD = [
    ["TopMetal2", 2198.00, 533.00],
    ["TopMetal2", 1528.00, 2198.00],
    ["TopMetal2", 1670.00, 289.00],
    ["TopMetal2", 675.00, 289.00],
    ["TopMetal2", 289.00, 817.00],
]
sources.VSS = [
    ["TopMetal2", 2178.00, 391.00],
    ["TopMetal1", 1822.00, 2178.00],
    ["TopMetal1", 1822.00, 309.00],
    ["TopMetal1", 817.00, 309.00],
    ["TopMetal2", 309.00, 526.00],
]

# The pad ring's own supplies join by abutment inside the pad cells; each is
# fed at its five supply pads' pins
sources.IOVDD = [
    ["TopMetal2", 2096.00, 2345.50],
    ["TopMetal2", 2096.00, 141.50],
    ["TopMetal2", 533.00, 141.50],
    ["TopMetal2", 141.50, 391.00],
    ["TopMetal2", 141.50, 959.00],
]
sources.IOVSS = [
    ["TopMetal2", 1670.00, 2345.50],
    ["TopMetal2", 1954.00, 2345.50],
    ["TopMetal2", 1954.00, 141.50],
    ["TopMetal2", 391.00, 141.50],
    ["TopMetal2", 141.50, 675.00],
]
