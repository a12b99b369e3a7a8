.. ============================================================================
.. 009_clean_signoff.rst  Run record: clean rebuild and full sign-off
.. ============================================================================

==============================================================
Run 009: clean rebuild and full sign-off at one commit
==============================================================

Run 009 repeats run 008 from nothing at one commit, to show that the committed
files rebuild the signed-off layout and that one ``make signoff`` passes every
check. It changes no design or flow file.

- A fresh ``git clone`` of the repository at commit fa096bd, with ``build``
  linked to an empty folder, ran ``make signoff`` with the default thread
  counts (``THREADS=4``, routing and ECO at 8). That target builds every stage
  to GDS, runs the sign-off command on ``signoff/cottonwood.toml`` and on the
  shift workload (``signoff/cottonwood-shift.toml --only power,ir``), then
  extracts the final database and runs the own checks.
- The release run of release 1.1 (section 5) judged the same build at commit
  e55b8d5, which differs from fa096bd only in documents.

The final DEF is byte for byte that of run 008, so the layout picture of run
008 shows this run's layout too.

.. image:: images/008_routed.png
   :width: 360
   :alt: routed and filled chip of runs 008 and 009

1. Flow
=======

.. table:: Stage times of run 009 (``make signoff`` log)

   ========== ======== ===============================================
   Stage      Time (s) Result
   ========== ======== ===============================================
   synth      42       31,590 instances, 6,697 flip-flops
   floorplan  4        2,487 um die, 53.97% utilization
   macros     5
   pdn        13
   place      93       56.92% utilization
   scan       57
   cts        1,266
   route      1,679    0 router DRC, 0 antenna violations (114 diodes)
   eco        2,120    two rounds, as run 008's (section 2)
   finish     68
   gds        514
   extract    90       every mode and corner met on the final SPEF
   ========== ======== ===============================================

2. Same layout as run 008
=========================

``final.def`` of run 009 and of run 008 compare equal with ``cmp``. The ECO
report differs only in its database path and in the seconds that each step
took; the cells that each round added, resized and rerouted are the same
(round 1: 127 added, 3 resized, 259 nets; round 2: 7 added, 1 resized, 18
nets). Every figure that ``runs/signoff.csv`` records came out equal to the
recorded one, and the sign-off command's ``record`` check passed (26 of 26).

The flow's own timing on the final SPEF (``make extract``):

.. code-block:: text

   mode, corner     setup WNS       TNS  fails  hold WNS       TNS  fails   slew    cap fanout
   func slow            0.122     0.000      0     0.076     0.000      0      0      0      0
   func typ             2.555     0.000      0     0.112     0.000      0      0      0      0
   func fast            3.182     0.000      0     0.049     0.000      0      0      0      0
   shift slow           4.346     0.000      0     0.233     0.000      0      0      0      0
   shift typ            4.163     0.000      0     0.134     0.000      0      0      0      0
   shift fast           4.044     0.000      0     0.053     0.000      0      0      0      0
   capture slow         1.457     0.000      0     0.076     0.000      0      0      0      0
   capture typ          2.405     0.000      0     0.112     0.000      0      0      0      0
   capture fast         2.903     0.000      0     0.049     0.000      0      0      0      0
   nets with split networks      0

3. Sign-off
===========

``signoff run signoff/cottonwood.toml`` (no flags) ended SIGNOFF PASS: 29
checks passed; lock, frozen, rebuilt, levels and faults were not applicable.
The clone had no lock folder beside it, so ``lock`` was not applicable there;
``signoff lock`` in the project checkout passed. DRC ran the kit's main,
density and extra rule decks (863 rules) in 4,903 s, and LVS read the same
GDS. Its last lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  lvs          26 of 26 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 4903 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cottonwood: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. table:: Sign-off figures of run 009 (``report.json``), with run 008's

   ================================== ================ ================
   Figure                             Run 008          Run 009
   ================================== ================ ================
   func setup, slow                   +0.206 ns        +0.206 ns
   func hold, fast / slow (ns)        +0.063 / +0.101  +0.063 / +0.101
   shift setup, worst corner (fast)   +4.059 ns        +4.059 ns
   shift hold, worst corner (fast)    +0.067 ns        +0.067 ns
   capture setup, slow                +1.540 ns        +1.540 ns
   capture hold, fast                 +0.063 ns        +0.063 ns
   port skew (capture)                0.793 ns         0.793 ns
   clock pin slew                     98.9 ps          98.9 ps
   power, halftone workload           74.05 mW         74.05 mW
   static IR drop, halftone           0.827%           0.827%
   power, shift workload              27.83 mW         27.83 mW
   static IR drop, shift              0.242%           0.242%
   mutants caught, all / control      28/30, 19/20     29/30, 20/20
   lines / branches covered           99.42 / 98.97%   99.42 / 98.97%
   ================================== ================ ================

Run 008's mutant figures come from its full run at bb2a121, before the bench
caught two more survivors (843ec08). The one survivor left is the same as
before: ``scan_en`` held at 0 in the line buffer's shift mode, which keeps the
SRAM's clock running in shift and shows at no output.

The shift workload (``--only power,ir``) passed: 27.83 mW, 0.242% static drop
on VSS, the heavier rail.

4. Own checks
=============

``make signoff`` then ran ``make -k own-checks`` on the final database, each
check reading the SPEF that ``make extract`` wrote for its corner.

.. table:: Own checks of run 009

   ======================== ================================================= ======
   Check                    Figure                                            Result
   ======================== ================================================= ======
   scan shift simulation    8 chains, load, capture and unload, timed from    pass
                            the SPEF of each corner, no mismatch at fast or
                            slow; chain 6 with its falling-edge head
   four-state reset check   no control output unknown after reset, RTL and    pass
                            synthesized netlist
   shift-edge spread        25.0% of scan flops in the worst 2 ns window      pass
                            (1,672 of 6,689, fast corner, limit 30%)
   output hold, 10 pF       +0.265 ns fast hold (out_valid), +1.696 ns slow   pass
                            setup (out_data[6]), at worst over both loadings
   idle power               6.387 mW idle against 61.75 mW at full load,      pass
                            10.34% (limit 15%), typical corner, 1,726 s
   ======================== ================================================= ======

The shift-edge spread check printed::

   group     flops     first ns      last ns
   0          1672        1.450        1.742
   1          1672        3.953        4.099
   2          1672        6.784        7.306
   3          1673        9.886       30.395
   largest share 25.0% (1672 of 6689 scan flops) from 1.450 to 3.450 ns, limit 30%

Group 3's last edge at 30.4 ns is its falling-edge run, clocked on the falling
edge of the 40 ns shift clock.

5. Release 1.1
==============

Release 1.1 is commit e55b8d5. At that commit ``signoff run
signoff/cottonwood.toml --release`` judged run 009's build (a worktree whose
``build/flow`` is the clone's) and ended SIGNOFF PASS. Its DRC ran the kit's
main and density decks and leaves the extra rules out at a release of over
10,000 cells, as run 008's release run did; run 009's full run above ran them.
DRC and LVS read the same GDS. Its last lines:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1843 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cottonwood: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make handoff`` in the clone, moved to e55b8d5, then wrote the 14 hand-off
views from run 009's final database without rebuilding any stage (manifest:
source e55b8d5). Each Liberty view comes from a session with only its own
corner loaded; the first clock-to-output arc of the views starts at 7.68 ns
(slow), 4.59 ns (typical) and 2.98 ns (fast), so the fast view carries fast
delays.

Release 1.1 has the layout of release 1.0 (22c331e); it adds documents brought
up to date with run 008: the idle power figure on extracted wires, the
integration notes' open items and the review table's cover column.

6. Not checked, and weaknesses
==============================

The weaknesses of run 008's record (section 7) stand for this layout,
unchanged: among them the seven gates that a stricter antenna deck marks,
the one surviving mutant, and the Liberty views without arcs for the pins
timed against ``clk_half``.
