.. ============================================================================
.. 003_gating_and_paths.rst  Run record: gate split and registered paths
.. ============================================================================

=====================================================
Run 003: root gate split and registered control paths
=====================================================

1. Cause
========

The first scan stage on the real design could not balance the shift groups.
Each root clock gate goes with all its flip-flops and its enable register into
one group, and one gate drove 1,516 of 6,060 flops, more than the quarter a
group may hold, so the chains differed by 11 flops. At the same time the placed
design met timing only because timing repair rebuilt the fanout of a few wide
control nets: without repair the slack was -1.160 ns.

2. Fix
======

The root gating was split into six gates, the block buffer by lane, each with
its own enable register on its group's ungated clock (plan, section 4.2). The
long paths were registered in the RTL: the ready chain from the segmenter
through the decoder into the input FIFO's output buffer now has a flop at each
unit boundary, the MQ decision and code register loops select late between
precomputed candidates, the 24-bit dropped count has a registered carry between
its halves, and the context former decodes its queue selects a stage early.

3. Result
=========

.. table:: Before and after (four lanes, placed, slow corner, ideal clocks)

   =============================== ============== ==============
   Figure                          Before         After
   =============================== ============== ==============
   synthesized instances           28,093         28,264
   flip-flops                      6,269          6,541
   placed cells                    37,949         38,472
   utilization after placement     56.69%         56.81%
   WNS with timing repair (ns)     +0.010         +0.713
   WNS without timing repair (ns)  -1.160         +0.713
   largest gate subtree            24%            21.7%
   scan groups                     fail           25.00 to 25.01%
   chain lengths                   differ by 11   817 and 818
   =============================== ============== ==============

The worst path is now a mask SRAM read into its capture flop, the macro's 6.42
ns access with no logic in front; the planned early SRAM clock is for that path.
The scan stage's report:

.. code-block:: text

   group     flops    share
   0          1635   25.00%
   1          1635   25.00%
   2          1635   25.00%
   3          1636   25.01%

The bench, coverage (lines and branches) and mutants (28 of 30 and 18 of 20)
passed on this RTL under the sign-off command.

4. Open
=======

The groups follow the gate subtrees, and the placement is not fenced, so a
group's flops spread over the core (mean distance from the group's centre 300
to 530 um) instead of taking one region. No gate is below the 15% aimed for,
because the scan stage accepts at most six gates with so few ungated flops.
