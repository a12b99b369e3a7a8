# ============================================================================
# cottonwood.toml  Sign-off configuration of the chip level
# ============================================================================

include = "signoff/cottonwood.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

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
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The core supplies are fed only through the five vdd and five vss pads: one
# point a pad, on its strap where it leaves the pad cell (um, from the die origin)
sources.VDD = [
    ["TopMetal2", 311.25,  815.0 ],
    ["TopMetal2", 1522.0,  2168.59],
    ["TopMetal2", 2167.61, 532.0 ],
    ["TopMetal2", 674.0,   310.75],
    ["TopMetal2", 1664.0,  310.75],
]
sources.VSS = [
    ["TopMetal2", 328.0,   526.0 ],
    ["TopMetal1", 1822.0,  2151.84],
    ["TopMetal2", 2150.86, 391.0 ],
    ["TopMetal1", 815.0,   327.5 ],
    ["TopMetal1", 1822.0,  327.5 ],
]

# The pad ring's own supplies join by abutment inside the pad cells; each is
# fed at its five supply pads' pins
sources.IOVDD = [
    ["TopMetal2", 2088.0, 2337.5],
    ["TopMetal2", 2088.0, 141.5 ],
    ["TopMetal2", 532.0,  141.5 ],
    ["TopMetal2", 141.5,  391.0 ],
    ["TopMetal2", 141.5,  957.0 ],
]
sources.IOVSS = [
    ["TopMetal2", 1664.0, 2337.5],
    ["TopMetal2", 1947.0, 2337.5],
    ["TopMetal2", 1947.0, 141.5 ],
    ["TopMetal2", 391.0,  141.5 ],
    ["TopMetal2", 141.5,  674.0 ],
]
