.. ============================================================================
.. 015_t88_release.rst  Run record: T.88 flush, new layout and release 2.0
.. ============================================================================

==============================================================
Run 015: T.88 flush, new layout and release 2.0
==============================================================

The MQ coder wrote the marker's 0xFF after a final byte B of 0xFF, so such a
segment ended 0xFF 0xFF 0xAC where ITU-T T.88's FLUSH ends it 0xFF 0xAC. The
coder now goes from the pending byte straight to 0xAC when that byte is 0xFF
(interface specification, section 6.2), and the model, the unit test's
reference and the locked bench cases follow. Six of the ten bench cases
changed (contexts, dots, narrow, pages, short_tall and status).

Because the RTL changed, the layout was built again from synthesis rather
than mended by an ECO on run 014's database. A clean clone on a replaced
machine ran ``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS="--release
--record"``, with ``build/`` linked to an empty folder and the lock folder
beside the clone, starting at 5e145d4. The first try stopped in the ECO
stage and the second was stopped after it (section 2). Each fix was
committed, and the same clone pulled it and went on from the ECO stage with
every earlier stage's stamp unchanged. The third try, at e079330, built the
rest of the layout and ran the shift workload and the own checks, and its
main sign-off run stopped at once (section 3).

.. image:: images/015_antenna.png
   :width: 360
   :alt: GDS of run 015

The picture is the GDS of the antenna stage's layout (``scripts/gds_picture.py``).

1. Function
===========

.. list-table:: Function checks of the T.88 flush
   :header-rows: 1

   * - Check
     - Before the change
     - After
   * - locked bench (12 tests)
     - 5 fail (backpressure, pages, short_tall, config, contexts)
     - 12 pass
   * - MQ coder unit test
     - 48 pages differ, among them ``flush_on_ff`` and ``white_strip``
     - pass
   * - model tests
     - 2 fail (single-decision trace, white strip page)
     - 121 pass
   * - fresh case generation against the locked cases
     - 6 of 10 differ
     - equal byte for byte

The unit test's new pages check two segments traced by hand through T.88's
FLUSH (one decision gives ``7F FF AC``, an all-zero 8x8 mask gives
``9F FF AC``), and every page's segment is refused if it ends
``FF FF AC``. The unit bench's cut page now stops collecting bytes after
``page_start`` rather than one cycle before it: with the shorter flush the
random ready pattern let one byte of the cut page pass in that cycle.

``signoff run --only lock,design,bench,coverage,mutants`` at 5e145d4: 5
passed, mutants 30 of 30 and 19 of 20 in control logic. The survivor is
``dropped_wrap`` stuck at 0, as in run 014.

2. Flow
=======

Synthesis gave 21,933 cells (run 014: 21,959) and 6,697 flip-flops. The
stages up to routing ran once and were reused by the later tries. The table
gives the tree stage's report and the routing stage against run 014.

.. list-table:: Clock tree and routing stages
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - func slow setup WNS at the tree stage (ns)
     - -0.326
     - +0.053
   * - func hold WNS at the tree stage, slow / fast (ns)
     - +0.101 / +0.100
     - +0.109 / +0.100
   * - func hold delay cells at the tree stage
     - 1,150
     - 1,205
   * - clock tree buffers
     - 1,636
     - 1,640
   * - cell area after the tree (um2), utilization
     - --
     - 702,100, 56.21%
   * - routing: overflow, router DRC, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS at global route, slow (ns)
     - --
     - -0.656

The first try stopped in the ECO stage's second round, whose detailed route
printed 58 DRT-1010 errors and stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(916.8, 812.83)
       end=(918.24, 792), layer Metal2 on net net1340
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2167.2, 676.62)
       end=(2166.24, 712.74), layer Metal2 on net out_data_c2p\[0\]
   Error: round2_route.tcl, 35 DRT-1010

Round 1 had found one net with a split extracted network and had ordered
its wires again (``flow/order_wires.py``). The detailed router leaves every
net marked unordered, and odb's ``orderWires`` takes every unordered net,
so all 34,780 routed nets were ordered, which bent pin access paths at the
SRAM and pad pins into diagonal wires. The script now holds the other nets
ordered for the call (commit 5fc3594). On the routed database with the same
net the old script changed all 34,780 nets and the new one only that net.
Run 014 never had a split net, so it never ran this step.

The second try ended the ECO stage's two rounds with func setup at
-0.386 ns. The path runs from the mask buffer's ``select[2][1]`` through
chains of ``sg13g2_buf_1`` fanout buffers and an ``o21ai_1`` on a long wire
into the context former's ``staged_above1[6]``:

.. code-block:: text

   3.811 ^ u_core.u_mask_buffer.select[2][1]$_DFF_P_/CLK
   8.452 v _13899_/Y (sg13g2_o21ai_1)            slew 0.882
  10.145 v fanout12050/X (sg13g2_buf_4)
  11.165 v u_core.u_context_former.staged_above1[6]$_DFF_P_/D
                                    -0.386   slack (VIOLATED)

Each round's repair session had reported -0.027 and -0.023 ns on that
endpoint after upsizing, and the extraction after routing read -0.551 and
-0.386 ns. The session estimates a resized cell's nets from placement, which
on the 8-load net of ``fanout12050`` promised about three times the gain
that the routed wires gave. The rounds were still gaining when the limit of
two stopped them, so the stage now allows four, and still stops on a gain
under 0.05 ns (commit e079330). The third try's ECO stage follows.

.. code-block:: text

   round     shortfall  changes
   0             7.548  opens 1
   1             2.406  added 253 resized 11, hold cells 199, nets rerouted 409
   2             0.386  added 24 resized 2, hold cells 15, nets rerouted 43
   3             0.039  added 2 resized 2, nets rerouted 6
   4             0.000  resized 2, nets rerouted 7

                         setup WNS (ns)       hold WNS (ns)   slew, cap, fanout
   mode, corner        before     after    before     after    before     after
   func slow           -1.644     0.141    -0.725     0.086        54         0
   func fast            3.152     3.073    -0.231     0.050         1         0
   shift slow           4.923     4.453    -0.725     0.107        53         0
   capture slow         2.018     1.428    -0.725     0.086        54         0

The antenna stage selected 68 gates and added 73 diodes, with no gate
without room, no gate at the limit, no drive buffer and no flow antenna
violation; one gate stays at the selection figure (150) below the limit.
Its extraction read func setup +0.106 ns at the slow corner and hold
+0.050 ns at the fast corner, with no electrical violation. The scan chains
hold 836 or 837 flip-flops and the groups 1,672 or 1,673.

.. list-table:: Stage times of run 015 (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to scan
     - 76
   * - cts
     - 373
   * - route
     - 542
   * - eco (four rounds)
     - 1,537
   * - antenna
     - 488
   * - strict antenna deck
     - 484
   * - idle power check
     - 1,163

3. Sign-off
===========

The main sign-off run could not ride in ``make signoff``: the command
refuses ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so that run ended at once while the rest of ``make signoff`` went on. The
shift workload's power and IR run and every own check in the same ``make
signoff`` passed on the antenna stage's layout. A release run without
``--record`` then failed only its record check, which compared with run
014's figures: setup slack +0.267 against +0.096 ns (2% of the period is
0.167 ns) and 6,540 excepted endpoints against 6,550. ``signoff run
signoff/cottonwood.toml --record`` renewed ``runs/signoff.csv`` with
``--only`` on the eight checks that give its figures, after a full
``--record`` run had been stopped in the kit's extra DRC rules, which give
no figure of the record. That file was committed, and the release run at
the commit holding it, 6da2e71, ended SIGNOFF PASS with ``signoff/pending``
empty: 30 passed, the record check 26 of 26, and frozen, rebuilt, levels
and faults not applicable. Its DRC ran the kit's 591 main and density rules
on the GDS (905 s) and LVS compared 117,302 instances, 36,323 nets and 32
ports. The whole run took 15 min 36 s on this machine.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 677 s
   PASS  lvs          26 of 26 items passed, 845 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cottonwood: 30 passed; not applicable: frozen, rebuilt, levels, faults

No design, flow or layout file differs between the commits of these runs;
the clone pulled only the record and documents.

.. list-table:: Release 2.0 (run 015) against run 014 and release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 014
     - Run 015
   * - power, halftone workload, typical (mW)
     - 74.05
     - 38.74
     - 38.66
   * - sequential / clock network / combinational (mW)
     - 30.80 / 28.33 / 2.62 (idle check)
     - 12.38 / 12.01 / 1.58
     - 12.38 / 11.95 / 1.55
   * - macros / pads (mW)
     - 3.12 / 9.66
     - 3.12 / 9.65
     - 3.12 / 9.66
   * - power, shift workload (mW)
     - 27.83
     - 26.57
     - 26.54
   * - IR drop, VDD / VSS, halftone
     - 0.66% / 0.83%
     - 0.302% / 0.331%
     - 0.304% / 0.321%
   * - IR drop, VDD / VSS, shift
     - -- / 0.242%
     - 0.198% / 0.232%
     - 0.193% / 0.234%
   * - idle against full load (own check)
     - 6.385 of 61.75 mW, 10.34%
     - 3.383 of 26.163 mW, 12.93%
     - 3.304 of 26.079 mW, 12.67%
   * - func setup, slow / typical / fast (ns)
     - +0.207 at slow
     - +0.096 / +2.278 / +3.094
     - +0.267 / +2.279 / +3.092
   * - func hold, slow / typical / fast (ns)
     - +0.076 / -- / +0.065
     - +0.160 / +0.095 / +0.063
     - +0.151 / +0.110 / +0.078
   * - shift setup / hold, worst (ns)
     - +4.058 / +0.069
     - +4.138 / +0.066
     - +4.130 / +0.081
   * - capture setup / hold, worst (ns)
     - +1.555 / +0.065
     - +1.474 / +0.063
     - +1.507 / +0.078
   * - capture port registers from their mean, slow (ns)
     - 0.795
     - 1.131
     - 0.950 (limit 1.2)
   * - pix_clk / clk_half port registers, slow (ns)
     - 0.308 / --
     - 0.232 / 0.092
     - 0.364 / 0.024 (limits 0.6 / 0.5)
   * - clock pin slew, typical (ps)
     - 98.8
     - 90.2
     - 86.6
   * - output hold with 10 pF, fast hold / slow setup (ns)
     - +0.265 / +1.696
     - +0.287 / +1.444
     - +0.297 / +1.525
   * - shift-edge spread, fast corner
     - 25.0%
     - 25.0%
     - 25.0% (1,672 of 6,689)
   * - synthesized cells (sign-off count)
     - 31,562
     - 21,959
     - 21,905
   * - placed cells, cell area (um2), utilization
     - --, 790,565, 59.46%
     - 36,160, 707,741, 56.42%
     - 36,145, 708,610, 56.45%
   * - antenna diodes (antenna stage)
     - 59 (ECO)
     - 75
     - 73
   * - wire length (um)
     - --
     - 1,807,370
     - 1,812,773

The worst func setup path at the slow corner is now inside the segmenter
(``chain_link[23]`` to ``range_a_sum[11]``); the context former's path that
held the ECO for four rounds has more than that. The worst hold at the fast
corner is the configuration decoder's ``page_unfinished`` into the line
width bank's leaf ``GATE`` pin (+0.078 ns).

The release run leaves out the kit's extra DRC rules. ``signoff run
signoff/cottonwood.toml --only drc`` at 6da2e71, on the same GDS, ran all
863 rules with density in 2,012 s and passed (3 of 3). Its wells deck again
wrote 645 markers into its report, which the verdict does not count
(integration notes, section 7).

4. Hand-off
===========

``make handoff THREADS=8 ROUTE_THREADS=8`` in the same clone at 6da2e71
wrote the views from the antenna stage's database in 47 s, and its pinout
document equals ``doc/pinout.rst``. From its manifest:

.. code-block:: text

   database  build/antenna/antenna.odb
   source    6da2e71
   cottonwood.gds                            191686810
   cottonwood.lef                                11070
   cottonwood_slow_1p08V_125C.lib                25747
   cottonwood_typ_1p20V_25C.lib                  25744
   cottonwood_fast_1p32V_m40C.lib                25747

5. Not checked
==============

- The bench's twelve runs took 45.4 s together (``tb/run.sh all``, each
  run's own time) against 40 s; the sign-off command's bench check, which
  runs them side by side, took 25 to 49 s and passed.
- The mutants check's survivor, ``dropped_wrap`` stuck at 0, stays.
- The clone's ``make signoff`` ended with exit 2 because its main sign-off
  run refused ``--release --record``; the release run was then started by
  hand with the same configuration and build, as section 3 gives.
- The 90 nets whose wires the antenna stage's router changed beside the 55
  it routed again were not read one by one.
