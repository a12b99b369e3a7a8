<!-- ======================================================================= -->
<!-- README.md  Cottonwood-MRC chip repository                              -->
<!-- ======================================================================= -->

# Cottonwood-MRC

Cottonwood-MRC is a mixed raster content segmenter and mask coder for scanners
and multifunction printers. It splits every 8x8 block of a 24-bit RGB page into
a one-bit mask and two colors at 50 Mpixel/s, codes the mask with an MQ
arithmetic coder over the JBIG2 generic-region template, and sends colors and
coded mask bytes to the host as one packet stream. It is built in IHP SG13G2 at
120 MHz with eight SRAM macros and a 52-pad ring, and sign-off takes it flat as
the single level `cottonwood`.

<img src="runs/images/007_routed.png" width="320" alt="routed chip of run 007">

The chip is **not signed off**. The frozen RTL builds from the committed files
to a routed, sealed and filled GDS (run 007). The sign-off run on that GDS
passed 24 checks, LVS, equivalence, gate-level simulation, power and IR drop
among them, and its two failures were stale rows of `signoff/pending`, since
removed. DRC passed once the fill was streamed out again on the manufacturing
grid. Timing, clocks and electrical limits are open, each with its figure in
`signoff/pending`.

## Targets and results

The targets are the requirements' and stand in `signoff/cottonwood.limits.toml`.
Each result names the run that gave it; run records are in `runs/`.

| Target | Required | Result | Run |
|---|---|---|---|
| Sustained input rate | 50 Mpixel/s | 50.000 Mpixel/s | sign-off bench check, `workload` run |
| Size | about 31,000 instances | 31,565 synthesized, 6,689 flops | runs/007 |
| Core clock, setup at slow corner | 8.333 ns | -1.874 ns at sign-off (35 endpoints) | runs/007 |
| Hold at fast and slow corners | met | -0.305 ns slow, -0.127 ns fast at sign-off (2 and 4 endpoints) | runs/007 |
| Setup and hold in shift | met | hold met; output setup -1.354 ns (group 3 chain ends) | runs/007 |
| Hold in capture | met | -2.371 ns (83 input endpoints) | runs/007 |
| Output hold, 0 to 10 pF on each pin | met | +0.292 ns fast with 10 pF on out_clk only | `scripts/output_hold_loads`, runs/007, wires estimated |
| Square die, 13 pads a side | from 54% utilization | 2,487 um die frozen at RTL freeze, 53.94% at floorplan, 59.62% final | runs/007 |
| Seal ring and fill | present | in the GDS | runs/007 |
| Signals on Metal1 to Metal5 | yes | routed on Metal2 to Metal5 | runs/007 |
| Shift edges in any 2 ns window | at most 30% | 25.0% | `scripts/shift_edge_spread`, runs/007, wires estimated |
| Idle standard-cell power | at most 15% of full load | 8.97% (4.834 mW against 53.90 mW) | `scripts/idle_power`, runs/007, wires estimated |
| Static IR drop per rail | at most 1.6% at the heavier workload's power | 0.81% (halftone workload, 73.83 mW), 0.237% (shift workload, 27.56 mW) | runs/007 |

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes and the review table (`doc/design_review.rst`).
- Reference model with an independent decoder (`model/`), generated cases
  (`tests/cases/`).
- The whole RTL, hand-written for 8.333 ns (`rtl/`), frozen with the outline
  (plan, section 7.1), and the self-checking testbench (`tb/`): all twelve runs
  pass under the sign-off command's bench check, and the coverage and mutant
  checks pass.
- Flow to GDS: synthesis, pad ring, macros, power grid, placement, scan
  stitching into four balanced shift groups, clock tree, routing, fill, seal
  ring and stream-out.
- In run 007's sign-off: RTL against netlist, equivalence, gate-level
  simulation, LVS, crossings, routing, antenna, grid, power and IR drop on
  both workloads, and DRC on the GDS streamed again with the fill on the grid.
- The own checks all pass on run 007's database.

Open:

- Timing: func setup and hold, shift output setup at the group 3 chain ends,
  capture hold at the inputs; clock port skew and slew; electrical limits.
  Each stands in `signoff/pending` with its figure and cause, and
  runs/007 gives the fixes planned for them.
- The hand-off views (LEF, Liberty, SPEF) are not written by the flow yet.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs `make ci`:
the model tests, the MQ coder's unit test, the sign-off command's checks of the
design, bench, coverage and mutants, the flow through placement and scan
stitching with the floorplan check, the proof that every scan enable is 1 in
shift, early sign-off of the stitched database, and the four-state reset check,
each own check also on its bad input.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` |
| `make floorplan macros pdn place` | the physical stages, one database each |
| `make place-timing` | placed slow-corner timing report |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make scan cts route eco finish gds` | scan stitching and the back end, with the repair stage on extracted parasitics |
| `make extract` | SPEF of the final database at each corner, and every mode and corner timed on them |
| `make ci` | everything CI runs |
| `make signoff` | every stage to GDS, the sign-off command on both workloads and the own checks, each run even when another fails (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff` (integration notes, section 8) |
| `make pinout scan-doc` | the pinout and scan chain documents, generated from the final database |

`build/` is best made a link to a folder with room (for example under
`/var/cache`); every result is rebuilt from the committed files. Thread counts
are pinned (`THREADS`, default 4) so that runs repeat exactly.

## Own checks

The sign-off command does not measure some targets of the requirements, so
short scripts of the project stand in for them. Each is seen to fail on a bad
input (`tests/scripts/`, `tests/flow/`).

| Script | Checks |
|---|---|
| `scripts/check_floorplan.py` | utilization, halos, pad sides and order, macro orientation, layers, scan flops |
| `scripts/check_shift_enable.tcl` | every scan flop's SE is 1 under the shift case analysis (the proof behind the shift hold cut) |
| `scripts/scan_shift_sim` | load, capture and unload through every chain, timed at both corners from the final database's extracted parasitics |
| `scripts/xcheck` | four-state Icarus run: no control output unknown after reset |
| `scripts/shift_edge_spread` | share of scan flops clocked in any 2 ns window in shift, fast corner |
| `scripts/output_hold_loads` | output timing with 10 pF on out_clk and none on the data, and the reverse |
| `scripts/idle_power` | idle against full-load standard-cell power |
| `scripts/macro_abutment` | NW.b1 markers of the kit's wells deck at the SRAMs, sorted by macro and by gap |

The shift-edge spread, output hold and idle power checks read the final
database with the SPEF that `make extract` writes for their corner.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD, Yosys with read_slang,
OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3.11 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for SRAMs and special cells |
| `tb/` | chip testbench |
| `model/` | Python reference model and case generator |
| `tests/` | generated cases, model tests, unit tests, tests of the project's scripts |
| `constraints/` | SDC of the func, shift and capture modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, plan, integration notes, review table, generated pinout and scan chain documents |
| `runs/` | run table and records |
