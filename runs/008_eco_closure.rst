.. ============================================================================
.. 008_eco_closure.rst  Run record: retiming flops, tree balance and ECO stage
.. ============================================================================

==================================================================
Run 008: retiming flops, balanced test clocks and the ECO stage
==================================================================

Run 008 built the design from a clean worktree with the default thread counts
(``THREADS=4``, routing and ECO at 8). Synthesis to detailed routing ran at
commit 505ab51. The ECO stage, finishing and stream-out ran under a ``make
signoff`` started at 457a994; the worktree moved to 27a05c4 during the ECO
stage, which changes no flow file. That sign-off run was stopped before its
end, because ``signoff/pending`` still held run 007's rows, which fail a run
once nothing fails under them, and the layout was judged at bb2a121 and
22c331e instead (section 3). Every commit from 457a994 on has the stage inputs
of this run, so a clean ``make signoff`` rebuilds this layout. The own checks
ran at bb2a121 (section 5).

.. image:: images/008_routed.png
   :width: 360
   :alt: routed and filled chip of run 008

1. Changes since run 007
========================

- Tester timing: inputs are applied 5 to 15 ns after the ``clk`` edge in shift
  and capture (new locked limits), and the capture-mode hold cells on
  ``pix_data`` and ``out_ready`` are gone.
- RTL after freeze: every chain ends on a retiming flop on the undelayed
  ``clk``, placed beside its scan-out mux, and the falling-edge pixel run heads
  chain 6 (plan, section 7.1). The timing offset entry lists the retiming flops.
- Clock tree: the pixel and half-rate test muxes are hung on their group trees
  at the depth where their domains' capture arrival meets the core's, the
  rising half of the pixel clock is balanced to the falling capture branch, and
  far leaf drivers and SRAM clock pins get buffers of their own.
- ECO stage after detailed routing: extraction with sign-off's rules, timing
  of each mode and corner in a session of its own, repair on those figures and
  an incremental route, in rounds (``flow/eco.tcl``). Nets whose extracted
  network is split have their wire ordered again.
- The own checks read the final SPEF of their corner; the scan shift
  simulation is timed from it.

2. Flow
=======

The stages took 84 minutes to the final database (ECO 32, route 27, clock tree
20) and stream-out 8 more.

.. table:: Stage figures (stage reports)

   ================================ ==================== =====================================
   Stage                            Figure               Value
   ================================ ==================== =====================================
   synthesis                        instances, flops     31,590, 6,697 (6,689 scan, 8 retiming)
   synthesis                        cell area            544,179 um2
   placement                        utilization          56.92%
   scan                             chains               836 or 837 scan flops, groups 25.00 to 25.01%
   clock tree                       func setup, slow     -0.298 ns (placement wires)
   clock tree                       capture mux taps     pixel 0 of 13, half-rate 2 of 15 levels
   global route                     overflow             0
   global route                     setup, hold (slow)   -1.112 ns, -0.086 ns
   detailed route                   router markers       0
   detailed route                   antenna violations   0 (114 diodes, 1 round)
   ECO                              rounds               2, 134 cells added, 4 resized, 62 of them hold delay cells
   ECO                              router markers       0, no antenna violation, no split net
   final                            utilization          59.46%
   ================================ ==================== =====================================

The ECO stage's own extraction shows each class before and after it.

.. table:: ECO stage, worst slack in ns and pins over a limit (``eco.rpt``)

   ================ ============ =========== =========== =========== ============ ============
   Mode, corner     Setup before Setup after Hold before Hold after  Electrical   Electrical
                                                                     before       after
   ================ ============ =========== =========== =========== ============ ============
   func slow        -1.306       +0.122      +0.038      +0.076      69           0
   func typ         +2.690       +2.555      -0.024      +0.112      7            0
   func fast        +3.280       +3.182      -0.048      +0.049      0            0
   shift slow       +4.637       +4.346      -0.015      +0.233      68           0
   shift fast       +4.142       +4.044      +0.051      +0.053      0            0
   capture slow     +1.793       +1.457      +0.066      +0.076      69           0
   capture fast     +2.995       +2.903      -0.048      +0.049      0            0
   ================ ============ =========== =========== =========== ============ ============

Before the ECO, the worst func path ran from ``u_mask_buffer.select[2][0]``
through five ``buf_1`` fanout buffers, each driving about 145 fF of routed wire
at 0.75 ns slew, and an ``o21ai_1`` into 166 fF, to the context former's line
write data. Repair on the extracted wires resized and rebuffered these nets,
so the register copy of ``select[2]`` that the plan held in reserve was not
needed.

3. Sign-off
===========

The layout was judged twice, both times with every stage up to date, so both
runs read the same database and GDS:

- ``make signoff SIGNOFF_FLAGS=--record`` at commit bb2a121, which empties
  ``signoff/pending`` and has the stage inputs of 27a05c4. It ended SIGNOFF PASS (28 checks passed; lock,
  frozen, rebuilt, levels, faults and record not applicable, record because the
  run wrote the figures). Its DRC ran the main, density and extra rule decks in
  5,970 s, and no check failed. The shift workload ran beside it with the same
  command that ``make signoff`` gives it; ``make signoff`` was stopped after
  its first sign-off run, and the own checks ran by their own make targets
  (section 5).
- ``signoff run signoff/cottonwood.toml --release`` at commit 22c331e, which
  adds only the figures that ``signoff run --only slack,exceptions --record``
  wrote at bb2a121 to ``runs/signoff.csv``. This is the release run of release
  1.0 (section 6). Its DRC ran the kit's main and density decks, and leaves the
  extra rules out at a release of over 10,000 cells. DRC and LVS read the same
  GDS. Its last lines:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2181 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cottonwood: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both runs stood in worktrees with no lock folder beside them, so their
``lock`` check was not applicable; ``signoff lock`` in the project checkout
compared the locked limits and passed. The figures below are the release run's.

.. table:: Sign-off checks of run 008

   ============ ====== ===========================================================
   Check        Result Figure
   ============ ====== ===========================================================
   bench        pass   50.000 Mpixel/s on the workload run
   coverage     pass   99.42% of lines, 98.97% of branches
   mutants      pass   28 of 30 drawn, 19 of 20 in control logic
   gatesim      pass   synthesized and final netlists
   rtl, equiv   pass   6,836 of 6,837 register next states proved, the last one
                       by random runs
   routing      pass   0 router violations
   parasitics   pass   every loaded net annotated
   lvs          pass   131,249 instances, 47,012 nets, 0 opens, 0 shorts
   drc          pass   main and density decks, 0 markers
   power        pass   74.05 mW on the halftone workload
   ir           pass   0.66% on VDD, 0.83% on VSS (limit 1.6%)
   slack        pass   57 of 57 items, worst below
   clocks       pass   port registers within 0.793 ns of their mean in capture
                       (limit 1.2), 0.309 ns on pix_clk (limit 0.6); clock pin
                       slew 98.9 ps at typical (limit 150)
   electrical   pass   no pin over a slew, capacitance or fanout limit
   goals        pass   die area 6,185,169 um2 at its locked bound
   ============ ====== ===========================================================

The flow's own extraction of the final database and sign-off's timing are
compared below (worst slack in ns, ``final_timing.rpt`` against sign-off's
figures). The flow reads the kit's standard-cell Liberty and sign-off the copy
of the flow scripts' platform, which is slower by a few percent, so the flow
stays on the pessimistic side everywhere.

.. table:: Flow and sign-off slack of run 008

   ================ ============ =============== =========== ==============
   Mode, corner     Setup, flow  Setup, sign-off Hold, flow  Hold, sign-off
   ================ ============ =============== =========== ==============
   func slow        +0.122       +0.206          +0.076      +0.101
   func typ         +2.555       +2.594          +0.112      +0.134
   func fast        +3.182       +3.193          +0.049      +0.063
   shift slow       +4.346       +4.373          +0.233      +0.260
   shift typ        +4.163       +4.183          +0.134      +0.154
   shift fast       +4.044       +4.059          +0.053      +0.067
   capture slow     +1.457       +1.540          +0.076      +0.101
   capture typ      +2.405       +2.457          +0.112      +0.134
   capture fast     +2.903       +2.942          +0.049      +0.063
   ================ ============ =============== =========== ==============

The worst path of each mode and corner, as sign-off names it:

.. code-block:: text

   setup/func/slow 0.20587 ns, out_ready to u_core.u_output_fifo.credit_count[1]$_DFF_PN0_/D
   hold/func/slow 0.10087 ns, u_core.input_write_word[6]$_DFF_P_/Q to u_core.u_input_fifo.u_input_fifo_ram.u_macro/B_DIN[6]
   setup/func/typ 2.5942 ns, pix_data[1] to u_core.input_write_word[13]$_DFF_P_/D
   hold/func/typ 0.13379 ns, u_core.u_output_fifo.read_pointer[5]$_DFFE_PN0P_/Q to u_core.u_output_fifo.u_output_fifo_ram.u_macro/A_ADDR[5]
   setup/func/fast 3.1928 ns, pix_data[4] to u_core.u_scan_control.gen_chain[4].u_lockup.u_cell/D
   hold/func/fast 0.063104 ns, u_core.u_context_former.line_wmask[32]$_DFFE_PP_/Q to u_core.u_context_former.u_line_buffer.u_macro/A_BM[32]
   setup/shift/slow 4.373 ns, pix_data[2] to u_core.u_scan_control.gen_chain[2].u_lockup.u_cell/D
   hold/shift/slow 0.26004 ns, u_core.u_context_former.queue_above1[1][6]$_DFFE_PP_/Q to u_core.u_context_former.queue_above1[2][6]$_DFFE_PP_/SCD
   setup/shift/typ 4.1834 ns, pix_data[4] to u_core.u_scan_control.gen_chain[4].u_lockup.u_cell/D
   hold/shift/typ 0.15443 ns, u_core.u_context_former.queue_above1[1][6]$_DFFE_PP_/Q to u_core.u_context_former.queue_above1[2][6]$_DFFE_PP_/SCD
   setup/shift/fast 4.0587 ns, pix_data[4] to u_core.u_scan_control.gen_chain[4].u_lockup.u_cell/D
   hold/shift/fast 0.067118 ns, u_core.u_segmenter.g_row[4].u_row.g_chain[7].pixel[1][8]$_DFFE_PP_/Q to u_core.u_segmenter.g_row[4].u_row.g_chain[3].pixel[1
   setup/capture/slow 1.5399 ns, pix_data[2] to u_core.u_pixel_input.lower_capture[2]$_DFF_N_/D
   hold/capture/slow 0.10087 ns, u_core.input_write_word[6]$_DFF_P_/Q to u_core.u_input_fifo.u_input_fifo_ram.u_macro/B_DIN[6]
   setup/capture/typ 2.4569 ns, pix_data[2] to u_core.u_pixel_input.lower_capture[2]$_DFF_N_/D
   hold/capture/typ 0.13379 ns, u_core.u_output_fifo.read_pointer[5]$_DFFE_PN0P_/Q to u_core.u_output_fifo.u_output_fifo_ram.u_macro/A_ADDR[5]
   setup/capture/fast 2.9424 ns, pix_data[2] to u_core.u_pixel_input.lower_capture[2]$_DFF_N_/D
   hold/capture/fast 0.063104 ns, u_core.u_context_former.line_wmask[32]$_DFFE_PP_/Q to u_core.u_context_former.u_line_buffer.u_macro/A_BM[32]

4. Classes of run 007
=====================

Each class that run 007's sign-off left open is given below with its cause and
the fix that closed it.

.. table:: Open classes of run 007 and their figures in run 008

   ===================== ====================== ======================= =============================================
   Class                 Run 007                Run 008                 Fix
   ===================== ====================== ======================= =============================================
   func setup            -1.874 ns, 35          +0.206 ns               ECO repair on extracted wires (weak fanout
                         endpoints                                      buffers and gates on long routed nets)
   func hold             -0.305 ns slow,        +0.101 ns slow,         hold cells placed from single-mode,
                         -0.127 ns fast         +0.063 ns fast          single-corner timing in the ECO stage
   shift output setup    -1.354 ns              +4.373 ns (worst shift  retiming flop on the undelayed clk at every
                                                setup)                  scan-out
   capture hold          -2.371 ns, 83 inputs   +0.063 ns               tester inputs 5 to 15 ns after the edge
   capture port skew     2.98 ns (limit 1.2)    0.793 ns                test muxes tapped on the group trees
   pix_clk port skew     0.900 ns (limit 0.6)   0.309 ns                rising half balanced to the falling branch
   clock pin slew        251 ps, 86 pins        98.9 ps, 0 pins         leaf drivers moved to their sinks, SRAM
                         (limit 150)                                    clock pins buffered
   electrical            73 slew pins, SRAM     0 pins                  ECO repair_design at slow and typical and
                         pins over                                      a buffer at each pin it leaves over
   DRC and LVS           different streams      same GDS, both pass     one ``make signoff``
   ===================== ====================== ======================= =============================================

5. Own checks
=============

The own checks ran on run 008's final database with the SPEF that ``make
extract`` wrote for their corner, from the worktree at bb2a121 (``make -k
own-checks``); idle power, which had not ended there, ran again at fa096bd on
the same final database.

.. table:: Own checks of run 008

   ======================== ================================================= ======
   Check                    Figure                                            Result
   ======================== ================================================= ======
   scan shift simulation    8 chains, load, capture and unload, timed from    pass
                            the SPEF of each corner, no mismatch at fast or
                            slow
   four-state reset check   no control output unknown after reset, RTL and    pass
                            synthesized netlist
   shift-edge spread        25.0% of scan flops in the worst 2 ns window      pass
                            (1,672 of 6,689, fast corner)
   output hold, 10 pF       +0.265 ns fast hold (out_valid), +1.696 ns slow   pass
                            setup (out_data[6]), at worst over both loadings
   idle power               6.387 mW idle against 61.75 mW at full load,      pass
                            10.34% (limit 15%), typical corner; ran at
                            fa096bd (the command of ``make
                            own-idle-power``, 1,952 s)
   NW.b1 at the SRAMs       0 markers in the merged GDS and in each macro     pass
                            alone (``make macro-abutment``)
   ======================== ================================================= ======

The idle power check printed (typical corner, standard cells only)::

   load standard cells 61.7452 mW (sequential 30.7959, combinational 2.6190, clock network 28.3303)
   idle standard cells 6.3867 mW (sequential 2.4244, combinational 0.2465, clock network 3.7159)
   full load test=workload 214 to 2457814 ns, 61.7452 mW, clk 589848 edges
   idle test=idle 49420 to 69420 ns, 6.3867 mW, clk 4800 edges
   ratio 10.34% against the limit of 15%

Run 007, with wires estimated from placement, gave 4.834 mW against 53.90 mW
(8.97%). The extracted wires raise both windows; 3.72 mW of the idle window is
the clock network.

The shift workload (``signoff/cottonwood-shift.toml --only power,ir``, at
bb2a121) draws 27.83 mW, 7.68 mW of it in the pad cells, and its static drop
is 0.193% on VDD and 0.242% on VSS. The halftone workload stays the heavier
one.

6. Release run
==============

Release 1.0 is commit 22c331e. Its release run is the second run of section 3:
``signoff run signoff/cottonwood.toml --release`` on the layout that a clean
``make signoff`` at that commit rebuilds, since every stage's inputs there are
those of run 008. It ended SIGNOFF PASS with nothing open. ``make handoff``
wrote the hand-off views from the same database (14 views, integration notes,
section 8).

7. Not checked, and weaknesses
==============================

- Antennas by a stricter deck. The sign-off command's closing notes (section
  ihp-sg13g2) give a copy of the kit's antenna deck that counts a diode or a
  driver only once the metal up to each layer joins it. It was run by hand
  on run 008's ``final.gds`` after the run (``klayout -b -r strict.drc -rd
  input=final.gds -rd topcell=cottonwood``, 26 minutes). It marks seven gates
  under ``Ant.b`` (Metal3 or Metal4 up to TopMetal2), each as two gate
  shapes:

  .. table:: Gates marked by the stricter antenna deck, run 008

     ==================== ========== ==========================================
     Place (um)           Ratio      Inside
     ==================== ========== ==========================================
     1551.75, 1101.40     249.7      context state SRAM
     467.20, 1449.15      220.9      input FIFO RAM
     1537.98, 1122.60     214.4      context state SRAM
     1367.47, 1141.60     209.7      context state SRAM
     504.80, 1212.00      204.8      input FIFO RAM
     1191.36, 785.40      201.8      ``sg13g2_a22oi_1`` input
     1295.16, 1775.50     200.7      ``sg13g2_buf_1`` input
     ==================== ========== ==========================================

  The same deck on the two SRAMs' own GDS, alone, marks nothing, so the
  top-level wires make these ratios; none of the nets has an antenna diode.
  The kit's deck as sign-off runs it, and the flow's check on the SRAMs'
  abstract, pass them. Not fixed in run 008; the next layout run should place
  a diode beside each SRAM input before global routing.

- The flow's Liberty (kit) and sign-off's (flow scripts' platform copy) differ
  by a revision; the flow's slack is the lower by up to 0.08 ns.
- The stagger step measures 2.73 to 2.86 ns at the fast corner with sign-off's
  derate, against the plan's 2.4 to 2.6 ns; the gaps between groups stay above
  2.0 ns and the shift-edge spread check passes.
- Group 3's falling-edge run is clocked after the next rising edge of ``clk``
  at the slow corner; its lockup latch holds the bit, and the timed scan shift
  simulation passes there.
- The mutant check at these commits left three survivors. After the run, the
  backpressure bench run gained a slow host on two new cases (commit 843ec08)
  and catches two of them; the bench, coverage, gate-level and mutant checks
  ran again on run 008's layout with it (``--only``) and passed, 29 of 30 and
  20 of 20 caught. The catch of the byte buffer mutant rests on tuned timing.
  The third (``scan_en`` held at 0 in the line buffer's shift mode) keeps the
  SRAM's clock running in shift, which no output shows, and has no test.
