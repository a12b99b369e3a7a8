.. ============================================================================
.. 011_clean_release_12.rst  Run record: release 1.2 from a clean checkout
.. ============================================================================

==============================================================
Run 011: release 1.2 signed off from a clean checkout
==============================================================

A clean clone of main at 230b2bf, whose stage inputs equal release 1.2's
commit fe780a6 (the commits between change documents only), ran
``make signoff`` once with the default thread counts (``THREADS=4``, routing,
ECO and extraction at 8), with ``build/`` linked to an empty folder and the
lock folder beside the clone. It exited 0 after 13,823 s. No stage was reused:
the flow rebuilt release 1.1's layout, the antenna ECO ran on it, and every
sign-off run and own check read the layouts so made.

1. Stages
=========

The flow's ECO stage made the changes that run 008 records (127 cells added,
3 resized and 259 nets rerouted in its first round, then 7, 1 and 18), and the
antenna ECO the changes of run 010 (62 gates selected, 59 diodes placed in
three routing rounds, 8 gates without room within 40 um). The stage times
follow.

.. list-table:: Stage times of run 011
   :header-rows: 1

   * - Stage
     - Time (s)
   * - cts
     - 1,064
   * - route
     - 1,848
   * - eco
     - 2,173
   * - gds
     - 563
   * - strict antenna deck
     - 1,459

2. Results
==========

The last lines of the three sign-off runs were these.

.. code-block:: text

   cottonwood: SIGNOFF PASS cottonwood: 30 passed; not applicable: frozen, rebuilt, levels, faults
   cottonwood-antenna: SIGNOFF PASS cottonwood: 31 passed; not applicable: rebuilt, levels, faults

The ECO configuration's lock and frozen checks passed, mutants and control
mutants caught 100%, and the shift workload's power and IR drop passed at
27.828 mW. The main figures of the ECO configuration are listed below, and
equal run 010's.

.. list-table:: Figures of the antenna ECO's layout, run 011
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, func, slow
     - +0.207 ns
   * - worst hold slack, fast
     - +0.065 ns
   * - power, halftone workload
     - 74.05 mW
   * - sequential / clock network / combinational
     - 30.80 / 27.92 / 2.55 mW
   * - macros / pads
     - 3.12 / 9.66 mW
   * - IR drop
     - 0.827%
   * - port register skew
     - 0.795 ns
   * - clock pin slew
     - 98.77 ps

Every own check passed on the ECO's layout: the timed scan shift simulation
at the fast and slow corners, the four-state reset check, the shift-edge
spread, output hold with 10 pF at both corners, idle power at 10.34%
(6.3846 mW against 61.7470 mW) and the stricter antenna deck with no gate over
a limit.

3. Not checked
==============

The clean clone ran at 230b2bf, not at the release commit fe780a6 itself; the
files that the stages read are equal at both. The release run
(``signoff run --release``) was not repeated on this build, and the kit's extra
DRC rules were left out, as in the release run of run 010.
