.. ============================================================================
.. 004_first_full_pass.rst  Run record: clock tree, routing and GDS
.. ============================================================================

==============================================
Run 004: first pass to a routed, sealed GDS
==============================================

The RTL of run 003 was taken through every stage with ``make gds``: synthesis,
floorplan, macros, power grid, placement, scan stitching, clock tree, routing,
finishing and stream-out. Routing ran on eight threads, the rest on four.

.. image:: images/004_routed.png
   :width: 420

1. Stages
=========

.. table:: Stage times

   ========== ======= =========================================================
   Stage      Time    Result
   ========== ======= =========================================================
   synth      32 s    28,264 instances, 6,541 flip-flops
   place      91 s    38,472 cells, 56.81% utilization
   scan       55 s    four groups of 25.00 to 25.01%, chains of 817 and 818
   cts        702 s   1,422 tree buffers, 947 hold delay cells
   route      2,448 s no overflow, no router marker, no antenna violation
   finish     60 s    42,383 cells without fill, 59.03% utilization
   gds        768 s   seal ring, 52 bond pads, fill on every metal, Activ, GatPoly
   ========== ======= =========================================================

2. Timing after the clock tree
==============================

The clock tree stage times every mode at the slow and fast corner with
propagated clocks and placement parasitics. Its report:

.. code-block:: text

   mode and corner             setup WNS  setup TNS   hold WNS   hold TNS
   func_slow                       0.054      0.000     -0.595     -1.058
   func_fast                       2.186      0.000     -0.221     -0.398
   shift_slow                     -4.583     -9.955    -24.735    -24.735
   shift_fast                      8.278      0.000    -10.613    -10.613
   capture_slow                    7.130      0.000     -4.173   -295.039
   capture_fast                    8.278      0.000     -1.991   -169.071

The SRAM clock pins are taken 0.5 to 0.9 ns ahead of the register tree for the
read paths, and the root gate branches are balanced within 0.1 ns of the
ungated ones. Hold repair added 947 delay cells and left 88 endpoints, mostly
the output flops and the output FIFO's read registers in the half-rate domain.
After global routing the slow-corner setup slack was -0.629 ns and hold
-0.646 ns.

3. What this pass shows
=======================

The functional mode is close: setup met after the tree and within 0.63 ns at
global route. The test modes are not: capture hold misses on paths that cross
between shift groups, and shift has one setup and one hold miss of 4.6 and
24.7 ns, which the sign-off run traces. The sign-off command's figures for this
database are in run 005.
