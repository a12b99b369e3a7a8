<!-- ======================================================================= -->
<!-- README.md  Cottonwood-MRC chip repository                              -->
<!-- ======================================================================= -->

# Cottonwood-MRC

Cottonwood-MRC is a mixed raster content segmenter and mask coder for scanners
and multifunction printers. It takes 24-bit RGB pages from the scanner's front
end at 50 Mpixel/s, splits every 8x8 block into a one-bit mask and two colors,
codes each page's mask with an MQ arithmetic coder over the JBIG2 generic-region
template, and sends colors and coded mask bytes to the host as one packet
stream. It is built in IHP SG13G2 at 120 MHz, with eight SRAM macros and a ring
of 52 pads, and is signed off flat as the single level `cottonwood`.

<img src="runs/images/002_place.png" width="320" alt="placed chip">

The chip is **not signed off**. The RTL, its testbench and the flow through
placement are complete; clock tree, routing, GDS and the full sign-off run are
open (see Status).

## Targets and results

The targets are the requirements' and stand in `signoff/cottonwood.limits.toml`.
Each result names the run that gave it; run records are in `runs/`.

| Target | Required | Result | Run |
|---|---|---|---|
| Sustained input rate | 50 Mpixel/s | 50.000 Mpixel/s | bench `workload`, sign-off bench check |
| Size | about 31,000 instances | 28,093 synthesized (four lanes) | runs/001 |
| Core clock, setup at slow corner | 8.333 ns | +0.010 ns WNS, placed, ideal clocks | runs/002 |
| Hold at fast corner | met | not measured yet | -- |
| Pixel input, output and ready budgets | requirement 12 | constraints pass early sign-off; slack not measured | -- |
| Square die, 13 pads a side | from 54% utilization | 2,459 um die, 53.87% at floorplan | runs/002 |
| Seal ring and fill | present | not built yet | -- |
| Signals on Metal1 to Metal5 | yes | flow settings and floorplan check | CI |
| Setup and hold in shift | met | not measured yet | -- |
| Shift edges in any 2 ns window | at most 30% | not measured on a routed design | -- |
| Idle standard-cell power | at most 15% of full load | not measured yet | -- |
| Static IR drop per rail | at most 1.6% at the workload's power | not measured yet | -- |

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), integration
  notes and the review table (`doc/design_review.rst`).
- Reference model with an independent decoder (`model/`), generated cases
  (`tests/cases/`).
- The whole RTL, hand-written for 8.333 ns (`rtl/`), and the self-checking
  testbench (`tb/`): all twelve runs pass under the sign-off command's bench
  check, with 99.8% line and 98.3% branch coverage.
- Flow through placement on the designed floorplan, with placed timing met.

Open:

- The mutant check catches 24 of 30 mutants of its general draw, below the 26
  needed; the survivors are listed in `signoff/pending`.
- Scan chain stitching into four balanced shift groups, clock tree, routing,
  GDS and the full sign-off run in the three modes.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs `make ci`:
the model tests, the MQ coder's unit test, the sign-off command's checks of the
design, bench, coverage and mutants, the flow through placement, the early
sign-off of the placed database and the floorplan check.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth.v` |
| `make floorplan macros pdn place` | the physical stages, one database each |
| `make place-timing` | placed slow-corner timing report |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make ci` | everything CI runs |

`build/` is best made a link to a folder with room (for example under
`/var/cache`); every result is rebuilt from the committed files. Thread counts
are pinned (`THREADS`, default 4) so that runs repeat exactly.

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
| `doc/` | specification, plan, integration notes, review table |
| `runs/` | run table and records |
