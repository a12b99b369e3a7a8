.. ============================================================================
.. 010_antenna_eco.rst  Run record: antenna diode ECO and release 1.2
.. ============================================================================

==============================================================
Run 010: antenna diode ECO on the released layout
==============================================================

Release 1.1 passed the sign-off command, but a stricter copy of the kit's
antenna deck (the sign-off command's closing notes, section ihp-sg13g2) marked
seven gate inputs on its GDS at cumulative metal to gate ratios of 200.7 to
249.7 against the rule's 200. The kit's deck as the sign-off command runs it
counts a gate as protected once any diffusion is joined to its net with every
metal in place. The strict copy counts a diffusion only from the metal that
joins it, as the layers are made, so a driver that only a higher metal reaches
protects nothing while the lower metals are etched. The flow's repair did not
see these gates either: OpenROAD's checker gives the same figure for a
standard cell within a unit, but two of the seven sat just under 200 there,
and for an SRAM input it leaves out the ratio that the macro's own wires
already make (``ANTENNAMAXAREACAR`` in the SRAM's LEF, up to 82).

Run 010 fixes the class by an ECO on the released database. The frozen RTL and
flow scripts are unchanged, so ``make`` still builds release 1.1's
``final.odb``; ``eco/antenna/antenna.tcl`` starts from it and writes its own
database, DEF, netlists, GDS and SPEF into ``build/antenna``.

.. image:: images/010_antenna.png
   :width: 360
   :alt: GDS of the antenna ECO, sealed and filled

The picture is the ECO's GDS (``scripts/gds_picture.py``, kit layer colours).
Tools: OpenROAD 26Q2 for the ECO, extraction and timing; KLayout 0.30.8 for
stream-out and the stricter deck; the sign-off command 1.6d; Verilator 5.046
for the benches. The ECO ran with 8 threads, the deck with 4.

1. Rule and diodes
==================

The script checks every net into an input of the eight SRAMs and every other
routed net of 60 um or more (a shorter net cannot reach the selection figure
on the kit's smallest input gate, 0.0975 um2, with 0.2 um wires). For each gate
on those nets it takes OpenROAD's cumulative ratio at every metal that no
diffusion has joined yet (the checker's required ratio is then the bare 200),
adds an SRAM input's own ratio from its LEF, and selects the gate when the
figure reaches 150. The margin of 50 covers the Metal1 pin area that OpenROAD
does not count (0.7 on the gates measured) and nets that the router moves.
On release 1.1 the figure matched the strict deck's seven markers within 0.4
to 3.5 (249.3 against 249.7 at the context state SRAM's ``A_ADDR[8]``,
199.98 against 200.7 at ``fanout8727/A``).

Each selected gate gets an ``sg13g2_antennanp`` in the nearest room within
40 um of its pin. The diode takes the place of the fill cells that it overlaps,
and fill closes the gaps beside it, so no placed cell moves. The nets with a
new diode are routed again (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``); every net whose wires the
router changed is checked again, and the rounds repeat until no gate is
selected.

.. code-block:: text

   nets checked                                      10216
   nets into an SRAM input                            1963
   gates selected before the ECO                        62
   diodes added                                         59
   fill cells removed                                   85
   fill cells added                                     83
   nets routed again                                    51
   other nets whose wires the router changed           107
   router DRC violations                                 0
   antenna violations, flow check                        0
   gates without room for a diode                        8
   gates at the selection figure after                   8
   gates at the limit after                              0

   round 1: 54 diodes, 50 nets routed again, 0 router DRC violations
   round 2: 2 diodes, 2 nets routed again, 0 router DRC violations
   round 3: 3 diodes, 1 nets routed again, 0 router DRC violations

Of the 59 diodes, 10 stand at SRAM inputs (context state SRAM 5, input FIFO
RAM 4, output FIFO RAM 1) and 49 at standard-cell inputs, at 1.3 to 39.3 um
from the pin. The five of rounds 2 and 3 went to gates whose nets the router
had changed: the worst of them, ``fanout11864/A``, read 580.4 after round 1
rerouted its net, and ``fanout9597/A`` and ``fanout9609/A`` read 292.1 and
239.8 after round 2 moved theirs as neighbours. Eight selected gates
have no room within 40 um: seven inputs of the line buffer's west end, which
lies under the input FIFO RAM's halo with no rows beside it, and ``A_ADDR[0]``
of the mask tail A. Their figures are 155.0 to 183.1, under the limit, and
their nets are not routed again, so they keep release 1.1's wires.

2. Antennas before and after
============================

The stricter deck (``scripts/strict_antenna``, 4 threads) on release 1.1's
GDS and on the ECO's GDS:

.. table:: Stricter antenna deck before and after the ECO

   ============================================ ================ ================
   Figure                                       Release 1.1      ECO
   ============================================ ================ ================
   gate polygons over a limit                   14               0
   gate inputs (groups of equal ratios)         7                0
   worst cumulative metal ratio                 249.7            under 200
   deck time                                    1,716 s          2,924 s
   ============================================ ================ ================

The seven inputs of release 1.1, as the check lists them:

.. code-block:: text

   metal ratio    249.7  at (1551.69,1100.92)  context state SRAM, A_ADDR[8]
   metal ratio    220.9  at (466.775,1449.08)  input FIFO RAM, A_ADDR[5]
   metal ratio    214.4  at (1537.92,1122.38)  context state SRAM, A_ADDR[0]
   metal ratio    209.7  at (1367.41,1141.32)  context state SRAM, B_DIN[2]
   metal ratio    204.8  at (504.54,1211.93)   input FIFO RAM, B_DIN[6]
   metal ratio    201.8  at (1191.3,785.02)    _38065_ (sg13g2_a22oi_1)
   metal ratio    200.7  at (1295.1,1775.29)   fanout8727 (sg13g2_buf_1)

The markers are gate polygons, so the deck gives no pin name. The instance is
the one whose outline holds the marker, and the SRAM pin is the input whose
figure in the script's report matches the marker's ratio within 0.4. Each of
the seven got a diode in round 1. On the ECO's GDS the check printed
``strict_antenna: pass, no gate over a limit``; the deck's time grew with
four sign-off runs on the machine beside it.

The kit's deck as the sign-off command runs it passed both layouts (check
``antenna``, and DRC), and so did the flow's ``check_antennas`` (0 violations
on both).

3. Timing before and after
==========================

The flow's extraction (``flow/extract.tcl``, sign-off's rules) of release
1.1's ``final.odb`` and of the ECO's ``antenna.odb``, worst slack in ns:

.. code-block:: text

   mode, corner     setup before  after    hold before  after   slew, cap, fanout
   func slow              0.122   0.119          0.076  0.050   0 -> 0
   func typ               2.555   2.553          0.112  0.110   0 -> 0
   func fast              3.182   3.181          0.049  0.051   0 -> 0
   shift slow             4.346   4.350          0.233  0.218   0 -> 0
   shift typ              4.163   4.162          0.134  0.126   0 -> 0
   shift fast             4.044   4.043          0.053  0.054   0 -> 0
   capture slow           1.457   1.470          0.076  0.050   0 -> 0
   capture typ            2.405   2.408          0.112  0.110   0 -> 0
   capture fast           2.903   2.913          0.049  0.051   0 -> 0
   nets with split networks      0

Hold at the slow corner lost 26 ps in the func and capture modes and stays
met; the fast corner, which binds hold, gained 2 ps. The sign-off command's
figures of release 1.1 (run 009) and of the ECO (release run at 8cc26e3,
``report.json``):

.. table:: Sign-off figures before and after the ECO

   ================================== ================ ================
   Figure                             Release 1.1      ECO
   ================================== ================ ================
   func setup, slow                   +0.206 ns        +0.207 ns
   func setup, typical / fast (ns)    +2.594 / +3.193  +2.592 / +3.192
   func hold, fast / slow (ns)        +0.063 / +0.101  +0.065 / +0.076
   func hold, typical                 +0.134 ns        +0.141 ns
   shift setup, fast / slow (ns)      +4.059 / +4.373  +4.058 / +4.377
   shift hold, fast / slow (ns)       +0.067 / +0.260  +0.069 / +0.246
   capture setup, slow / fast (ns)    +1.540 / +2.942  +1.555 / +2.953
   capture hold, fast / slow (ns)     +0.063 / +0.101  +0.065 / +0.076
   port skew (capture)                0.793 ns         0.795 ns
   pix_clk port skew, slow            0.309 ns         0.308 ns
   clock pin slew                     98.9 ps          98.8 ps
   slew, capacitance, fanout misses   0                0
   power, halftone workload           74.05 mW         74.05 mW
   static IR drop, halftone           0.827%           0.827%
   placed cells                       46,652           46,711
   cell area                          790,244 um2      790,565 um2
   ================================== ================ ================

The shift workload on the ECO's layout (``signoff/cottonwood-shift.toml -D
layout=build/antenna/antenna --only power,ir``) passed with 27.83 mW and
0.242% static drop, as on release 1.1.

4. Sign-off
===========

The sign-off runs of this record were made in a worktree of the repository
whose ``build/flow`` is a copy of run 009's:
run 009 built it from a clean clone at fa096bd, and no stage input of the
frozen flow (``rtl/``, ``constraints/``, the stage scripts in ``flow/``,
``design.json``) differs between fa096bd and the commits below (``git diff``
shows only ``flow/handoff.tcl``, which is not a stage). ``make`` found every
stage up to date except the date-based GDS rule, which wrote ``final.gds``
again.

- ``make signoff`` at 8637dfd ran the antenna ECO (``make antenna-layout``:
  2,238 s with 8 threads for the ECO, then stream-out and extraction), the
  sign-off command on release 1.1's layout, the shift workload on the ECO's
  layout and the own checks on the ECO's layout.
- Its ECO sign-off failed ``frozen``: the table excepted the fill cells
  (``FILLER_*``), which the check does not count as a change of placement, so
  the exception matched nothing (7 of 8 items, every kept view held). The run
  was stopped there, the exception dropped (8a2662d), and the configuration given
  the chip's name (8cc26e3), since with a name of its own the record check
  found no row in ``runs/signoff.csv``.
- At 8cc26e3, ``signoff run signoff/cottonwood-antenna.toml`` and ``signoff
  run signoff/cottonwood-antenna.toml --release`` ran on the same build.
  Both ended SIGNOFF PASS with 30 checks passed. The full run ran the kit's
  main, density and extra rule decks on the ECO's GDS (863 rules, 6,041 s,
  with the other runs beside it) and LVS on the same GDS; its figures equal
  the release run's.
- The sign-off command on release 1.1's layout in the same ``make signoff``
  ended SIGNOFF PASS with 29 checks passed (863 DRC rules in 6,730 s), with
  the bench's new SRAM clock check and the SRAM models of a035ddc in its
  bench, gate-level and power runs. Its figures equal run 009's but for the
  mutants check, which caught 30 of 30 where run 009 caught 29.
- Idle power failed at 8637dfd, after the workload run, because the
  testbench's SRAM clock record (a package, a035ddc) was traced into the VCD
  beside the top. fe780a6 turns that scope off; the check then ran again on
  the ECO's layout (section 5).

The release run at 8cc26e3 ended SIGNOFF PASS with 30 checks passed; lock,
rebuilt, levels and faults were not applicable (the worktree has no lock
folder beside it; ``signoff lock`` in the project checkout passes). DRC ran
the kit's main and density decks and leaves the extra rules out at a release
of this size; LVS read the same GDS. The ``frozen`` check held every kept
view:

.. code-block:: text

   ports        0 changes      placement    0 changes
   logic        0 changes      pins         0 changes
   clock_tree   0 changes      pin_order    0 changes
                               outline      0 changes

   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0
   nets_rerouted 119

The frozen check counted no cell added although 59 diodes were (46,711 placed
cells against 46,652), so it leaves diodes out of its cell counts as it leaves
fill. It counts 119 nets rerouted; the ECO's report counts 51 nets routed
again and 107 more whose wires the router changed (by length or number of
wire records). The two counts are measured differently and were not
reconciled net by net.

5. Release 1.2
==============

The own checks ran on the ECO's database with the SPEF that ``make
antenna-layout`` extracted for their corner: all but idle power in ``make
signoff`` at 8637dfd, idle power at fe780a6.

.. table:: Own checks of run 010 on the ECO's layout

   ======================== ================================================= ======
   Check                    Figure                                            Result
   ======================== ================================================= ======
   stricter antenna deck    no gate over a limit (2,924 s)                    pass
   scan shift simulation    8 chains, load, capture and unload, timed from    pass
                            the SPEF of each corner, no mismatch at fast or
                            slow
   four-state reset check   no control output unknown after reset, RTL and    pass
                            synthesized netlist
   shift-edge spread        25.0% of scan flops in the worst 2 ns window      pass
                            (1,672 of 6,689, fast corner, limit 30%)
   output hold, 10 pF       +0.265 ns fast hold (out_valid), +1.696 ns slow   pass
                            setup (out_data[6]), at worst over both loadings
   idle power               6.385 mW idle against 61.75 mW at full load,      pass
                            10.34% (limit 15%), typical corner, 2,179 s
   ======================== ================================================= ======

Release 1.2 is commit fe780a6. At that commit ``signoff run
signoff/cottonwood-antenna.toml --release`` judged the ECO's build and ended
SIGNOFF PASS with 30 checks passed, every figure equal to that of the release
run at 8cc26e3 (the two commits differ only in ``scripts/idle_power``). Its
last lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1345 s
   PASS  lvs          26 of 26 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2254 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cottonwood: 30 passed; not applicable: lock, rebuilt, levels, faults

``make handoff`` at fe780a6 then wrote the 14 hand-off views from the ECO's
database (manifest: database ``build/antenna/antenna.odb``, source fe780a6)
without rebuilding a stage. Each Liberty view comes from a session with only
its own corner loaded; the first clock-to-output arc starts at 7.68 ns (slow),
4.59 ns (typical) and 2.98 ns (fast), as release 1.1's did. The pinout table
found the 52 pads in the order of the integration notes.

6. Not checked, and weaknesses
==============================

- ``make signoff`` was not run once from a clean checkout at the release
  commit. The flow stages came from run 009's clean build at fa096bd, whose
  stage inputs equal the release commit's; the ECO, its stream-out and
  extraction, and every sign-off run and own check of this record ran at the
  commits named above, on that build. A fresh clone at fe780a6, the release
  commit, ran ``make gds`` alone (``THREADS=4``, routing and ECO at 8): its
  ``final.def`` compares equal (``cmp``) to run 009's, from which the ECO
  started, so the frozen flow still rebuilds release 1.1's layout. Its stage
  times were synth 728 s, cts 1,499 s, route 1,768 s and eco 2,151 s, with
  the sign-off runs beside it for the first hour. The ECO, its sign-off and
  the own checks were not run in that clone.
- Eight gates have no room for a diode within 40 um and keep release 1.1's
  wires: seven inputs of the line buffer (``A_ADDR[6]``, ``A_DIN[14]``,
  ``A_BM[0]``, ``A_BIST_BM[1]`` to ``[4]``) and ``A_ADDR[0]`` of the mask
  tail A, at 155.0 to 183.1 by the script's figure. The stricter deck passes
  them; a later change that moves their wires must check them again.
- The selection figure rests on OpenROAD's checker and the SRAM LEFs'
  ``ANTENNAMAXAREACAR``. It matched the stricter deck within 0.4 at the five
  SRAM inputs and 0.7 and 3.5 at the two standard cells, which the margin of
  50 covers; only the deck on the GDS decides, and it passed.
- The ECO's routing rounds each took a full detailed route of the chip (about
  ten minutes at 8 threads), and each moved some other nets; three rounds
  were needed.
- The kit's extra DRC rules are left out of the release run, as the sign-off
  command does at a release of this size; the full run at 8cc26e3 ran them on
  the same GDS and passed.
- The open items of run 009's record that the ECO does not touch stand: the
  Liberty views have no arcs for the pins timed against ``clk_half``, the
  flow reads the kit's standard-cell Liberty and sign-off the flow scripts'
  copy, the corner Liberty lists are repeated in four scripts, the gds rule
  is date-based, and the stagger step at the fast corner is 2.73 to 2.86 ns
  against the plan's 2.4 to 2.6 ns.
