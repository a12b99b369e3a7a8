.. ============================================================================
.. 007_frozen_rtl.rst  Run record: frozen RTL to GDS and full sign-off
.. ============================================================================

==============================================
Run 007: frozen RTL to GDS and full sign-off
==============================================

Run 007 built the frozen RTL from a clean worktree to GDS (``make gds`` with
``THREADS=8``, layout from commit 4146849) and ran the sign-off command in full
on it with ``--record`` (commit 4d4d1be, which changes only the shift SDC, the
specification and the shift power configuration). The GDS was then streamed
out again with the fill snapped to the grid (commit 912b3d8) for a second DRC
run. The shift power workload ran
as its own configuration (``--only power,ir``), and the own checks ran on the
same database.

.. image:: images/007_routed.png
   :width: 360
   :alt: routed and filled chip of run 007

1. Changes since runs 005 and 006
=================================

- Synthesis maps register arrays word by word before generic synthesis and
  keeps every RTL register as a flop of its own. Before, ``memory_share``
  packed arrays into wider words whose flops took other words' names, and equal
  registers were merged (the Gray and binary top bits, the four copies of the
  line buffer's write word and mask), so the RTL-against-netlist check paired
  registers wrongly and failed on 200 registers and 122 SRAM mask inputs. The
  cost is 148 flops (6,689) and 1.7% of cell area.
- The decoder's page counters and command registers and the output FIFO's data
  registers run on gated clocks (idle power).
- The twelve falling-edge pixel capture flops get their own branch: the
  synthesized ``inv_1`` below a leaf of the rising branch is sized to
  ``inv_16``, placed among its flops and fed beside the branch buffer.
- Scan chains start on a rising-edge flop; the falling-edge flops form one run
  inside chain 6, and flops behind the pixel and half-rate clock muxes follow
  it or head a chain.
- Hold repair covers shift and capture from sessions of one mode and corner;
  routing repairs slew and capacitance on global-route parasitics.
- Fill is placed tile by tile in patterns, and every bond pad has 7 um of exit
  metal.
- The outline is frozen, the shift SDC cuts setup and hold to scan flops' D
  pins and leaves the non-scan outputs untimed, and the chain ends and lockup
  latches are listed as registers clocked apart.

2. Flow
=======

The stages took 68 minutes in all (route 39, clock tree 16, stream-out 8).

.. table:: Stage figures (stage reports)

   ================================ ==================== =====================
   Stage                            Figure               Value
   ================================ ==================== =====================
   synthesis                        instances, flops     31,565, 6,689
   synthesis                        cell area            543,616 um2
   floorplan                        core, die            1,766.88 x 1,534.68 um, 2,487 um
   placement                        utilization          56.88%
   scan                             groups               25.00 to 25.01%
   scan                             chains               836 or 837 flops, 836 shifts
   clock tree                       func setup, slow     -0.247 ns (placement wires)
   clock tree                       hold cells           1,099 func, 444 shift and capture
   global route                     overflow             0
   global route                     setup, hold (slow)   -0.509 ns, -0.206 ns
   detailed route                   router markers       0
   detailed route                   antenna violations   0 (171 diodes, 2 rounds)
   final                            utilization          59.62%
   ================================ ==================== =====================

3. Sign-off
===========

The run took 67 minutes, DRC most of it. Its last lines:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1401 s
   OPEN  drc          3 of 9 items passed, 4004 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cottonwood:record
   SIGNOFF FAIL cottonwood (not signed off): 24 passed; failed: rtl, record;
   open: drc, slack, clocks, electrical

``rtl`` and ``record`` failed only because their rows from run 005 were still
in ``signoff/pending`` while nothing failed under them: the RTL-against-netlist
check passed all its items (22,561 compare points, one resting on random
cycles), and the run wrote its figures to ``runs/signoff.csv``. Both rows are
removed since.

.. table:: Sign-off checks of run 007

   ============ ====== ===========================================================
   Check        Result Figure or cause
   ============ ====== ===========================================================
   lock, design pass
   bench        pass   50.000 Mpixel/s on the workload run
   coverage     pass
   mutants      pass   3 survivors in the two draws
   gatesim      pass   synthesized and final netlists
   size         pass   30,327 cells of the 62,000 ceiling
   equiv        pass
   rtl          pass   items all pass; failed on the stale pending row
   structure    pass   8 listed lockup latches
   crossings    pass
   placement    pass
   macros       pass
   grid         pass
   routing      pass
   antenna      pass
   power        pass   73.83 mW on the halftone workload
   ir           pass   0.65% on VDD, 0.81% on VSS (limit 1.6%)
   lvs          pass
   drc          open   fill off the 5 nm grid, 2 TopMetal2 fill spacing markers;
                       passes on the GDS streamed again (below)
   corners      pass
   parasitics   pass
   slack        open   func setup -1.874 ns, func hold -0.305 ns, shift output
                       setup -1.354 ns, capture hold -2.371 ns
   clocks       open   pix_clk port skew 0.900 ns, clock slew 251 ps at typical
   electrical   open   73 slew pins at slow, line buffer SRAM pins
   sdc          pass
   constrained  pass
   exceptions   pass
   goals        pass   die area 6,185,169 um2 at its frozen bound
   record       fail   stale pending row; figures written
   ============ ====== ===========================================================

The shift workload (``signoff/cottonwood-shift.toml``, ``--only power,ir``, with
the bench's clock at the tester's 40 ns) draws 27.56 mW, and its static drop is
0.190% on VDD and 0.237% on VSS. The halftone workload stays the heavier one.

4. Own checks
=============

All ran on the final database of this run, with wires estimated from
placement (``make -k own-checks``).

.. table:: Own checks

   ======================== ================================================= ======
   Check                    Figure                                            Result
   ======================== ================================================= ======
   scan shift simulation    8 chains, load, capture and unload, no mismatch   pass
                            at the fast and the slow corner
   four-state reset check   no control output unknown after reset, RTL and    pass
                            synthesized netlist
   shift-edge spread        25.0% of scan flops in the worst 2 ns window      pass
   output hold, 10 pF       +0.292 ns fast hold (out_valid), +1.463 ns slow   pass
                            setup (out_data[7])
   idle power               4.834 mW idle against 53.90 mW full load, 8.97%   pass
   ======================== ================================================= ======

5. Misses and causes
====================

Every miss stands in ``signoff/pending`` with its figure.

- Func setup misses by 1.874 ns on 35 endpoints. Most start at
  ``u_mask_buffer.select[2][1]`` and end at the line buffer's write word and the
  context former's staged rows: ``a21oi_1``, ``a22oi_1`` and ``nand2_1`` drive
  77 to 230 fF of routed wire there (2.3, 1.9 and 1.4 ns). Keeping every
  register (64 write word flops where synthesis had kept 16) raised that fanout.
  Timing was last repaired after the clock tree, on placement wires (-0.247
  ns). The other misses are ``pix_data`` into ``input_write_word``, by up to
  0.462 ns, behind the delay cells that capture-mode hold repair placed within
  the func setup slack of placement wires. Fix: a timing repair round on the
  routed database as a scripted ECO stage.
- Func hold misses by 0.305 ns (slow) and 0.127 ns (fast) at the output FIFO's
  credit count, from the write address register. The tree session's hold repair
  found no setup room there, because its several scenes mix the divided clock's
  latencies; single-mode timing has the room. Fix: in the same ECO.
- Shift output setup misses by 1.354 ns at ``out_data[6]`` and 0.221 ns at
  ``out_data[7]``. These chain ends are in group 3, clocked three stagger steps
  (19.7 ns) after the clk pin at the slow corner, and the 16 mA pad takes 4.9 ns
  into 10 pF, so the 40 ns period less the 10 ns strobe margin is used up.
  A 30 mA pad gains only 0.8 ns (own timing session on the tree database). The
  fix needs a retiming stage on the undelayed clock at the scan outputs of the
  late groups, which is an RTL change after freeze, or a tester strobe
  relaxation that the specification does not allow.
- Capture hold misses by 2.371 ns on 83 endpoints: ``out_ready`` and
  ``pix_data`` into the output-port and pixel-capture flops. In capture the
  tester clock reaches the pixel and half-rate domains through their test
  clock muxes about 3 ns after the clk pin at the slow corner, while the inputs
  may change at the pin edge. The delay this needs does not fit the func setup
  budget of the same inputs. Fix: a capture-mode input hold stage in the RTL
  or a tester input hold that the specification does not give today.
- Clocks: the falling-edge capture flops now sit 0.9 ns behind the mean of the
  pixel port registers (was 2.4 ns in run 005), against 0.6 ns; 86 clock pins
  exceed 150 ps of slew at typical, on leaves that drive the kept line buffer
  registers; capture port registers spread 2.98 ns.
- Electrical: 73 pins over the slew limit at the slow corner, one fanout
  buffer and the line buffer SRAM's outputs over their capacitance limits.
  Global-route repair mended 22 slew and 13 capacitance violations; the rest
  come with detailed routing. Fix: in the ECO.
- DRC: the fill of the stream-out stage was not snapped to the 5 nm grid
  (37,568 markers on five metals), and two TopMetal2 fill shapes near the
  south-west corner stood under 3.0 um from TopMetal2. Fill density, fill
  spacing to Activ and GatPoly and the bond pads' exit metal passed. The fill
  is now snapped, with each clearance allowing for the move (commit 912b3d8).
  Run 007's database was streamed out again with it, and ``signoff run
  --only drc`` on that GDS passed every rule item: no marker in the main deck,
  the density deck or the extra rules. Its only failure was the pending row for
  DRC, which is removed since. LVS and the other layout checks were not run
  again on the new GDS, which differs from the first one in its fill alone.
  The wells deck reports NW.b1 (645 markers) inside the tail SRAMs and the
  SRAMs that abut them; sign-off leaves those out as black boxes, and they
  were not looked into.
