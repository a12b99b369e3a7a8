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

<img src="runs/images/015_antenna.png" width="320" alt="GDS of release 2.0">

The chip is **signed off**. Release 2.0 is commit 6da2e71. It keeps release
1.2's function, pinout, memories, outline and modes, cuts clock power with
150 leaf clock gates inside the units (plan, section 4.4), and ends each
coded segment with ITU-T T.88's FLUSH (interface specification, section
6.2). In run 015 a clean clone ran `make signoff`, which rebuilt the
layout from synthesis through the ECO stage on extracted parasitics, the
antenna diode stage, fill, seal ring and GDS, and passed the shift
workload's power and IR and every own check on it. Its main sign-off run
stopped at once on `--release --record`, a pair that the sign-off command
refuses, and was made by hand on the same build. The layout inputs are
those of e079330; the commits after it change only documents and the
figures record. The sign-off command's release run (`signoff run signoff/cottonwood.toml
--release`) ended SIGNOFF PASS at 6da2e71, with DRC and LVS on the same GDS
and `signoff/pending` empty. On the halftone workload the chip draws
38.66 mW at the typical corner against the goal of 59.2 mW and release
1.2's 74.05 mW. `make signoff` signs off one layout, the antenna stage's,
with `signoff/cottonwood.toml` on both workloads, and `make handoff`
writes its views (integration notes, section 8).

Release 1.2 is commit fe780a6: release 1.1's layout with 59 antenna diodes
added by an ECO on the released database (run 010), whose release run on
`signoff/cottonwood-antenna.toml` ended SIGNOFF PASS at that commit. To
rebuild it, check out fe780a6 and run `make signoff` there (run 011 did so
from a clean clone). Release 1.1 (e55b8d5, run 009) and 1.0 (22c331e,
run 008) have the layout before that ECO.

## Targets and results

The targets are the requirements' and stand in `signoff/cottonwood.limits.toml`.
Each result names the run and commit that gave it; run records are in `runs/`.
Release 2.0's figures come from run 015: the sign-off command's release
run at 6da2e71 on the antenna stage's layout, and the shift workload and own
checks of `make signoff` in the same clone at e079330, whose layout inputs
are the same. Release 1.2's are those of its layout, the antenna ECO of run 010
(`runs/010_antenna_eco.rst`): the release run at fe780a6, the shift workload
and own checks of `make signoff` at 8637dfd, and idle power at fe780a6; where
a figure comes from the flow before that ECO, the table names run 008.

| Target | Required | Release 2.0 (run 015, 6da2e71) | Release 1.2 (run 010 unless named) |
|---|---|---|---|
| Sustained input rate | 50 Mpixel/s | 50.000 Mpixel/s (bench, `workload` run) | 50.000 Mpixel/s |
| Size | about 31,000 instances | 21,905 synthesized (see below), 6,689 scan flops and 8 retiming flops | 31,590 synthesized (run 008, 505ab51) |
| Core clock, setup at slow corner | 8.333 ns | +0.267 ns at sign-off | +0.207 ns |
| Hold at fast and slow corners | met | +0.078 ns fast, +0.151 ns slow | +0.065 ns fast, +0.076 ns slow |
| Setup and hold in shift | met | setup +4.130 ns, hold +0.081 ns (worst corners) | setup +4.058 ns, hold +0.069 ns |
| Setup and hold in capture | met | setup +1.507 ns, hold +0.078 ns (worst corners) | setup +1.555 ns, hold +0.065 ns |
| Clock ports and slew | sign-off limits | port registers within 0.950 ns (capture, limit 1.2), 0.364 ns (pix_clk, limit 0.6), 0.024 ns (clk_half, limit 0.5); clock pin slew 86.6 ps (limit 150) | port registers within 0.795 ns (capture, limit 1.2), 0.308 ns (pix_clk, limit 0.6); clock pin slew 98.8 ps (limit 150) |
| Output hold, 0 to 10 pF on each pin | met | +0.297 ns fast hold, +1.525 ns slow setup | +0.265 ns fast hold, +1.696 ns slow setup (8637dfd) |
| Square die, 13 pads a side | from 54% utilization | 2,487 um die as frozen; 53.64% at placement, 56.45% final, 73 antenna diodes | 2,487 um die; 59.46% final before the ECO |
| Seal ring and fill | present | in the GDS; DRC and LVS pass on it in one run | same |
| Signals on Metal1 to Metal5 | yes | routed on Metal2 to Metal5 | same |
| Antennas | kit's rules | sign-off's antenna and DRC checks pass; the stricter deck finds no gate over its limit | same (8637dfd) |
| Shift edges in any 2 ns window | at most 30% | 25.0% (1,672 of 6,689 scan flops), fast corner | 25.0% (8637dfd) |
| Idle standard-cell power | at most 15% of full load | 12.67% (3.304 mW against 26.079 mW) | 10.34% (6.385 mW against 61.75 mW) |
| Static IR drop per rail | at most 1.6% at the heavier workload's power | 0.321% (halftone workload, 38.66 mW), 0.234% (shift workload, 26.54 mW) | 0.83% (halftone, 74.05 mW), 0.242% (shift, 27.83 mW) |
| Power, halftone workload (goal of release 2.0) | at most 59.2 mW | 38.66 mW at the typical corner | 74.05 mW |

The synthesized instance count fell from 31,590 to 21,905 because each of the
4,838 gated flip-flops lost its recirculating multiplexer and the enable
logic that fed it (plan, section 4.4); nothing was added to reach a size.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes (`doc/integration.rst`), review table (`doc/design_review.rst`), and
  the pinout and scan chain documents generated from the final database
  (`doc/pinout.rst`, `doc/scan.rst`, `doc/scan_order.txt`).
- Reference model with an independent decoder (`model/`), generated cases
  (`tests/cases/`).
- The RTL (`rtl/`), frozen with the outline and changed once after the freeze
  for the retiming flops (plan, section 7.1), and the self-checking testbench
  (`tb/`).
- Flow to GDS: synthesis, pad ring, macros, power grid, placement, scan
  stitching into four balanced shift groups, clock tree, routing, the ECO stage
  on extracted parasitics, fill, seal ring and stream-out, and the hand-off
  views (`make handoff`).
- Run 008's sign-off: every check of the release run passed, slack, clocks
  and electrical limits at every mode and corner among them (`runs/008_eco_closure.rst`).
- Own checks on run 008's final database with extracted wires: the timed scan
  shift simulation at both corners, the four-state reset check, shift-edge
  spread, output hold and idle power all pass.
- Run 009: one `make signoff` from a clean clone at fa096bd rebuilt the layout
  and passed the sign-off command on both workloads and every own check; the
  release run of release 1.1 at e55b8d5 passed on it
  (`runs/009_clean_signoff.rst`).
- Run 010: the antenna diode ECO on release 1.1's database, its own sign-off
  configuration with a frozen table, the shift workload and every own check
  on its layout, the stricter antenna deck among them, and the release run of
  release 1.2 (`runs/010_antenna_eco.rst`).
- Run 011: one `make signoff` from a clean clone at 230b2bf, whose stage
  inputs equal release 1.2's, rebuilt the layout and the antenna ECO and
  passed the sign-off command on both configurations and the shift workload,
  and every own check (`runs/011_clean_release_12.rst`).
- The bench checks that no SRAM clock pin has an edge while `scan_en` is 1
  and that each is clocked outside shift (specification, section 11); with
  it the sign-off command's mutants check caught 30 of 30 and 20 of 20 in
  control logic at a035ddc, mutant 22 (the line buffer's SRAM clock left
  running in shift) among them.

- Run 015: release 2.0. The T.88 flush, a new layout from a clean clone
  by `make signoff`, the shift workload and every own check on it, and the
  release run at 6da2e71 (`runs/015_t88_release.rst`). Runs 012 to 014
  built the gated design and its clock tree (`runs/013_gated_clock_tree.rst`,
  `runs/014_gated_signoff.rst`).

Open:

- The bench's twelve runs take 45.4 s together (`tb/run.sh all` on this
  machine, each run's own time) against the 40 s that the sign-off command
  asks for, because Verilator evaluates the kit's clock gate model slowly.
  The sign-off command's bench check, which runs them side by side, took
  25 to 49 s in run 015 and passed. A Verilator-only latch in the wrapper
  took them to 25.2 s but is refused by the sign-off command's design
  check, which allows no code that one tool reads and another does not
  (run 013, section 1).
- The mutants check caught 30 of 30 and 19 of 20 in control logic (run
  015); the survivor is `dropped_wrap` stuck at 0 in the configuration
  decoder, which the locked bench never drives to a wrap of the
  dropped-pixel count.
- The register-bank list (`make bank-list`, plan section 4.4, run 015's
  tree) has 179 banks of 8 or more flops, 150 gated; 25 ungated banks meet
  the gating rule and keep their multiplexers (most in the coder), which the
  power goal did not need.
- `make signoff` cannot carry `SIGNOFF_FLAGS="--release --record"`: the
  sign-off command refuses the pair, so a release after a change that moves
  the recorded figures takes a `--record` run of its own first (run 015).

`signoff/pending` is empty. Outside the sign-off items:

- In release 1.2 eight SRAM inputs had no room for an antenna diode within
  40 um and kept their wires at cumulative ratios of 155.0 to 183.1 against
  200 (run 010). Release 2.0's antenna stage found room for every gate it
  selected (73 diodes), and the stricter deck passes its GDS (run 015).
- The Liberty hand-off views have no arcs for `out_data`, `out_valid` and
  `out_ready`, which are timed against a clock generated inside the chip
  (integration notes, section 8).
- The release run leaves out the kit's extra DRC rules, as the sign-off
  command does at a release of this size. `signoff run
  signoff/cottonwood.toml --only drc` at 6da2e71 ran them on release 2.0's
  GDS (863 rules with density, 2,012 s) and passed (run 015). On release
  1.2 the full runs at bb2a121 (run 008), fa096bd (run 009) and 8cc26e3
  (run 010) ran them and passed.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs `make ci`:
the model tests, the MQ coder's unit test, the sign-off command's checks of the
design, bench, coverage and mutants, the flow through placement and scan
stitching with the floorplan check, the proof that every scan enable is 1 in
shift, early sign-off of the stitched database, and the four-state reset check,
each own check also on its bad input (the stricter antenna deck's on bad
reports; its run on the layout of release 1.1 takes half an hour and is left
to `make test-strict-antenna RELEASED_GDS=...`).

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` |
| `make floorplan macros pdn place` | the physical stages, one database each |
| `make place-timing` | placed slow-corner timing report |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make scan cts route eco finish gds` | scan stitching and the back end, with the repair stage on extracted parasitics |
| `make extract` | SPEF of the final database at each corner, and every mode and corner timed on them |
| `make antenna-eco antenna-layout` | the antenna diode ECO on the released database (`eco/antenna/`), its GDS, and its SPEF and timing at every mode and corner in `build/antenna` |
| `make strict-antenna` | the stricter antenna deck on the ECO's GDS (about half an hour) |
| `make ci` | everything CI runs |
| `make signoff` | every stage to GDS, the antenna ECO, the sign-off command on its layout on both workloads, and the own checks on that layout, each run even when another fails (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of the ECO's layout in `build/handoff` (integration notes, section 8) |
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
| `scripts/strict_antenna` | the kit's antenna deck, generated into `build/` with the changes given in the sign-off command's closing notes (section ihp-sg13g2), on a GDS: fails on any gate over a limit and on a report that it cannot read |

The shift-edge spread, output hold and idle power checks read a final
database with the SPEF extracted for their corner; `make signoff` gives them
the antenna ECO's. The sign-off command's antenna check runs the kit's deck as
it ships, which credits a gate with any diffusion that its net reaches once
every metal is joined, and the flow's check in OpenROAD leaves out the ratio
that an SRAM input's own wires already make (`ANTENNAMAXAREACAR` in its LEF).
The stricter deck counts a diffusion only from the metal that joins it, as the
layers are made, and reads the SRAMs' own layout, so it stands in for both.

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
| `eco/` | ECOs on the released database, each a script with its make rules |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, plan, integration notes, review table, generated pinout and scan chain documents |
| `runs/` | run table and records |
