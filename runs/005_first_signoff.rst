.. ============================================================================
.. 005_first_signoff.rst  Run record: first full sign-off run
.. ============================================================================

=====================================
Run 005: first full sign-off run
=====================================

The sign-off command ran in full (``signoff run signoff/cottonwood.toml``) on
the routed, filled and sealed database of run 004, from a clean checkout of the
same commit. The project's own checks ran on the same database.

1. Checks
=========

The checks that had finished when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  bench        16 of 16 items passed, 117 s
   FAIL  grid         7 of 11 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 165 s
   FAIL  electrical   10 of 28 items passed, 168 s
   PASS  corners      15 of 15 items passed, 179 s
   FAIL  slack        43 of 57 items passed, 180 s
   PASS  crossings    11 of 11 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 452 s
   FAIL  clocks       8 of 21 items passed, 454 s
   PASS  constrained  26 of 26 items passed, 455 s
   PASS  sdc          30 of 30 items passed, 456 s
   PASS  routing      6 of 6 items passed, 955 s
   PASS  macros       23 of 23 items passed, 963 s

Later in the same run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   FAIL  rtl          4 of 6 items passed, 1370 s
   PASS  power        4 of 4 items passed, 1380 s
   ERROR ir           0 of 2 items passed, 1381 s
   PASS  lvs          26 of 26 items passed, 1967 s

The IR error was the missing feed points (below). With them, ``signoff run
--only grid,power,ir`` on the same database gave the workload's power as
70.37 mW (24.83 mW of it in the clock network) and a static drop of 0.749%
(8.99 mV), against the 1.6% limit. The run ended after 5,430 s:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 5430 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cottonwood (not signed off): 22 passed; failed: rtl, grid,
   ir, drc, slack, clocks, electrical, record

DRC (the kit's main and extra rules) found fill below the density minimums
(Activ 35% and GatPoly 15% global, Metal2 to Metal4 in six of the 800 um
windows), fill too close to Activ and GatPoly (158 markers), and the bond pads'
exit metal shorter than the recommended 7 um (52 markers a layer). The tiled
fill of the stream-out stage is too sparse, and the bond pads need their exit
metal drawn.

2. Misses and their causes
==========================

Every miss stands in ``signoff/pending`` with its figure.

- grid: the core and pad supplies are fed only through the pads, and the
  configuration named no feed point, so the check found no source. The pads'
  strap ends (core supplies) and pad pins (pad ring supplies) are now listed as
  ``power.sources``; ``signoff run --only grid`` then passed 11 of 11 items on
  the same database.
- slack and clocks: the pixel capture flops sit 2.4 ns late on the pixel clock
  tree (port skew against 0.6 ns), so hold at ``pix_data`` misses by 0.91 ns.
  The plan's short local branch was not built. In shift, chain 7 starts with the
  falling-edge capture flops right after its lockup latch, and the latch's
  transparent phase overlaps their capture: hold misses by 26 ns. Capture mode
  misses reset removal on the pixel flops and hold between groups.
- electrical: a few fanout buffers and the state SRAM's bit-mask pins exceed
  the slew and capacitance limits.
- rtl: the final netlist differs from the RTL in 200 registers and 122 SRAM
  bit-mask inputs, and 151 registers of the RTL have no partner in the netlist.
  A clean rebuild from the commit (run 006, below) fails the check the same way,
  so the miss does not come from the working tree. The equivalence of the final
  netlist with its synthesized netlist passed, and so did the bench on the final
  netlist; the cause is not found yet.

The clean rebuild (run 006) ran ``make gds`` in a fresh checkout of commit
e11ae43. Its clock tree and routing reports equal those of run 004 to the last
digit (route: no overflow, no router marker, no antenna violation, setup -0.629
ns and hold -0.646 ns at global route), and ``signoff run --only rtl`` on it
gave the same 200 registers.

3. Own checks on the same database
==================================

.. table:: Own checks (wires estimated from placement)

   ======================== ================================================ ======
   Check                    Figure                                           Result
   ======================== ================================================ ======
   output hold, 10 pF clock +0.303 ns fast hold, +1.285 ns slow setup        pass
   shift-edge spread        25.0% of scan flops in the worst 2 ns window     pass
   scan shift simulation    chains 2, 5, 6, 7 fail the shift-through (fast)  fail
   ======================== ================================================ ======
