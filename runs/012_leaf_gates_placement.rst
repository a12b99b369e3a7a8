.. ============================================================================
.. 012_leaf_gates_placement.rst  Run record: leaf clock gates at placement
.. ============================================================================

==============================================================
Run 012: register-bank clock gating, judged at placement
==============================================================

Release 1.2 spends most of its standard-cell power in clocks: on the halftone
workload at the typical corner, sequential 30.80 mW and clock network 28.33 mW
of 61.75 mW (runs 008 and 010). Its root gates stop whole units only between
pages, so during a page every flop of a running unit is clocked on every cycle.
Run 012 adds 150 leaf clock gates inside the units at commit 9711e6d (plan,
section 4.4) and takes the flow to placement and scan stitching, to judge the
change there before the clock tree and routing.

.. image:: images/012_place.png
   :width: 360
   :alt: Placement of run 012

The picture is the placement of run 012 (``flow/image.tcl``). Tools: Yosys
0.69 for synthesis, OpenROAD 26Q2 for placement, scan and timing, Verilator
5.046 for the bench and the power simulation, the sign-off command 1.6d. The
flow ran with 4 threads.

1. Change
=========

Each leaf gate clocks one bank of 8 or more flops that share a load enable,
and the bank's recirculating multiplexer is gone. Synthesis gives 31,302
cells at placement against release 1.2's 42,328, mostly the multiplexers
that the gated banks no longer need. The scan stage moves a leaf gate that
sits straight on a group clock as one unit with its bank; on the first try
it kept such banks in their RTL group, which left two chains 97 flops longer
than the others, and that is how the unit rule came about.

2. Power at placement
=====================

``scripts/power_split`` simulates the workload on each placed netlist and
reads power at the typical corner on wires estimated from the placement, the
same measure for both. Before the clock tree, the clock network is only the
root and leaf gates and their ideal nets, so the figures are far below the
sign-off figures and serve only to compare the two placements.

.. list-table:: Workload power at placement (mW), release 1.2 against run 012
   :header-rows: 1

   * - Group
     - Release 1.2
     - Run 012
   * - sequential
     - 15.182
     - 10.640
   * - clock network
     - 1.772
     - 1.636
   * - combinational
     - 2.348
     - 1.196
   * - standard cells
     - 19.302
     - 13.473
   * - macros
     - 3.112
     - 3.112
   * - pads
     - 9.658
     - 9.662
   * - total
     - 32.072
     - 26.247

Standard-cell power falls by 30.2% at placement, against the 24% that the
target of 59.2 mW at sign-off needs. The segmenter falls from 9.76 to
5.82 mW, the configuration decoder from 1.43 to 0.60 mW and the input FIFO
from 1.17 to 0.54 mW. The coder rises from 1.62 to 2.13 mW and the mask buffer
from 0.96 to 1.26 mW; these were not traced.

3. Timing and checks at placement
=================================

Setup at the slow corner after placement repair, with the leaf gates and the
func SDC's uncertainty, is +0.250 ns; release 1.2's RTL through the same
flow gave +0.060 ns there. The eight chains hold 812 or 813 flops each and the four groups
1,672 or 1,673. The shift-enable proof passed on the stitched netlist: 6,689
scan flops with SCE at 1, 157 root and leaf gates open by SCE, 11 SRAM gates
shut and the stagger gate open; its bad-input test failed each of its three
bad netlists. The bench passed every run, the sign-off command's design,
bench, coverage and mutants checks passed (one control survivor,
``dropped_wrap`` stuck at 0), and the four-state reset check passed on the
RTL.

4. First clock tree
===================

The clock tree stage ran once on this placement, with the flow of commit
2446da6 (788 s at 4 threads). Its own report, before routing, is not yet
good enough to route:

.. code-block:: text

   mode and corner             setup WNS  setup TNS   hold WNS   hold TNS
   func_slow                      -0.467     -0.842     -0.718     -0.868
   func_fast                       2.968      0.000     -0.439     -0.641
   shift_slow                      4.882      0.000      0.263      0.000
   capture_slow                    1.966      0.000      0.101      0.000
   clock tree buffers                             1635
   hold delay cells                               1535
   hold endpoints left unmended                     64
   cell area                                    707043 um2

The worst paths were not read yet. The configuration decoder's and input
FIFO's gates of banks with an asynchronous reset open while the reset is low
(``~rst_n | enable``), so that a reset from time zero reaches those banks in
simulation; that puts the reset net on their GATE pins, which is one
candidate for the func misses.

5. Release 1.2's banks and power
================================

``scripts/register_banks`` lists every bank of release 1.2's RTL on the
workload, with its enable duty from a simulation of the RTL-level netlist and
its enable's clock-gating setup slack in the synthesized netlist at the slow
corner (ideal clocks). It ran in 211 s: 119 banks, 91 of which meet the rule
(1,728 flops). Its verdicts differ from the plan's in two places, and
neither was followed up in this run:

.. code-block:: text

   unit         bank                                      flops clock     load enable                  duty   slack  verdict
   u_segmenter  g_row[0].u_row.g_chain[0].pixel[0][23:0]    384 g_gate[0] u_segmenter.buffer_shift[0]  0.104 -5.163  keep: slack
   u_segmenter  u_classifier.mask_word[63:0]                 64 g_gate[1] u_segmenter.u_classifier.s3  0.104  5.261  gate
   u_segmenter  u_colors.color_background[23:0] ...          50 g_gate[0] u_segmenter.u_colors.transfer 0.007  3.686  gate

- The eight block-buffer enables each drive 384 flops unbuffered in the
  synthesized netlist, so their slack reads about -5.1 ns there; the RTL
  gates them, since each enable is a register whose load the flow buffers.
- The coder loop's banks show 5.3 to 7.0 ns of enable slack in release
  1.2's synthesized netlist, against the plan's finding that they fail; they
  stay ungated in the RTL as the plan asks.

``scripts/power_split`` on release 1.2's antenna layout with its typical
SPEF gives 74.518 mW: sequential 30.795, clock network 28.331, combinational
2.621, macros 3.112 and pads 9.659 mW; the segmenter draws 39.15 of the
61.75 mW of standard cells. The standard cells equal the idle check's full
load; the total is 0.47 mW above the sign-off figure, whose extraction and
simulation are its own. The report was not yet run on run 012's netlist.

6. Not checked
==============

- Routing, the ECO stages, GDS and the sign-off run were not reached in this
  run, so the power target, the clock tree limits, the
  stagger step, the shift-edge spread and hold are not judged yet.
- The bank list was generated for release 1.2 only; for run 012's banks the
  rule's slack test was judged from the RTL.
  The gates' clock-gating setup at placement was not reported apart from the
  worst setup slack.
- The bench's runs take 61 to 90 s together on the gated RTL, against 26 s
  on release 1.2's RTL, above the 40 s that the sign-off command's note asks
  for.
