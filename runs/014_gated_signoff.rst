.. ============================================================================
.. 014_gated_signoff.rst  Run record: release 2.0 layout and its sign-off
.. ============================================================================

==============================================================
Run 014: release 2.0 layout and its sign-off
==============================================================

The first sign-off of the gated layout (run 013, section 9) failed on the
half-rate clock's spread and the divider's clock pin, on one SRAM input's
slew after the antenna diodes, and on a gate simulation that ran out of time
on a loaded machine. Run 014 takes the fixes through the whole flow again,
from placement, with the same tools as run 013 (8 threads for the flow
stages). The signed-off layout is that of commit a1473ee.

.. image:: images/014_antenna.png
   :width: 360
   :alt: GDS of run 014

The picture is the GDS of the antenna stage's layout (``scripts/gds_picture.py``).

1. Changes
==========

- The half-rate net is balanced like a group clock: its two gates (the
  output FIFO's data gate and its own leaf gate) are branches, the other
  loads go behind one buffer, and delay cells match the branches. The
  spread of the branch means fell from 0.529 to 0.074 ns at the tree stage.
- The divider stays at the root of its group tree, where the half-rate
  registers come closest to the core's, with a buffer beside its clock pin.
  The sign-off configuration lists it with the registers clocked apart for
  pin timing. Held 1.0 ns before the core's mean instead (a trial of this
  run), the output FIFO's credit count needed hold cells and then missed
  setup by 0.542 ns at the tree stage.
- Placement pulls a leaf gate toward its enable's driver by at most 60 um.
- The antenna stage gives a gate that is still at the limit after its net
  is routed again a second diode, and an input over its slew or capacitance
  limit after a round a buffer beside it (run 013, section 9).

2. Clock tree and routing
=========================

The table gives the tree stage's own report, one session per mode and
corner, against run 013's tree.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - func slow setup WNS / TNS (ns)
     - -0.321 / -0.440
     - -0.326 / -0.326
   * - func hold WNS, slow / fast (ns)
     - +0.101 / +0.100
     - +0.101 / +0.100
   * - shift hold WNS, slow / fast (ns)
     - +0.264 / +0.100
     - +0.252 / +0.100
   * - capture setup WNS, slow (ns)
     - +1.712
     - +1.777
   * - func hold delay cells
     - 1,158
     - 1,150
   * - clock tree buffers
     - 1,635
     - 1,636
   * - half-rate branch spread (ns)
     - not balanced
     - 0.529 to 0.074, 5 cells

Routing took 842 s with no overflowing gcell, no router violation and no
antenna violation (184 repair diodes). The ECO stage's report follows.

.. code-block:: text

                         setup WNS (ns)       hold WNS (ns)   slew, cap, fanout
   mode, corner        before     after    before     after    before     after
   func slow           -1.549    -0.033    -0.613     0.099        53         0
   func fast            3.161     3.067    -0.236     0.035         1         0
   shift slow           5.019     4.454    -0.613     0.162        52         0
   shift fast           4.296     4.106    -0.236     0.051         0         0
   capture slow         1.925     1.373    -0.613     0.099        53         0
   capture fast         3.051     2.866    -0.236     0.035         1         0

The flow's worst func path after the ECO is the divider's recovery from the
core reset synchronizer (-0.033 ns by the flow's extraction), whose last
stage drives the reset tree from a size-1 flop.

The clock arrivals below are from ``make clock-latency`` on the ECO's
database with its extracted wires: for each root, the mean and range of its
own registers' arrivals and the range over its leaf-gated banks, and the
leaf banks' mean offset from the root's own registers.

.. code-block:: text

   root (slow corner)                      flops   mean    min    max  gates  leaf min  leaf max  offset
   u_core.clk_half                            28  4.286  4.276  4.297      1     4.354     4.356   0.069
   u_core.g_gate[0] (ungated side)            17  3.781  3.746  3.826      4     4.266     4.350   0.531
   u_core.g_gate[0] gated                    160  4.160  4.102  4.302     43     4.219     4.729   0.208
   u_core.g_gate[1] (ungated side)            38  3.548  1.953  3.734      5     3.519     4.486   0.380
   u_core.g_gate[1] gated                    506  3.904  3.745  3.945     18     3.956     4.848   0.156
   u_core.g_gate[2] (ungated side)             8  3.368  3.363  3.373      2     3.693     3.939   0.440
   u_core.g_gate[2] gated                    570  3.430  3.289  3.451     21     3.377     3.695   0.017
   u_core.g_gate[3] (ungated side)             3  2.734  2.722  2.741      4     3.250     3.308   0.541
   u_core.g_gate[4] gated                    442  4.013  3.750  4.317     16     3.459     5.376  -0.287

Leaf banks come 0.0 to 0.54 ns after their root's own registers on
average, the gate and its subtree's delay less what the tree builder
balanced. The context former's and mask buffer's root (``g_gate[4]``) is
the exception, with banks from 0.55 ns early to 1.36 ns late. The late end
is the line data bank, whose gate still drives its subtree with a 1.06 ns
slew at the slow corner (1.33 ns in run 013) with the pull limited, because
the tree builder puts that subtree's first buffer far from the gate; the ECO
stage mends its hold with delay cells. The fast corner shows the same
pattern at 0.0 to 0.22 ns.

3. Antenna stage and the first sign-off
=======================================

The antenna stage gave 75 diodes in three rounds. Its first run stopped on
the line data gate's clock pin (ratio 319 on Metal4) with no fill run within
40 um, and the stage now reaches 80 um before it lists a gate; the check
after routing showed the far diode served. No gate was left at the
selection figure, no flow antenna violation and no input over a slew limit.
The flow's extraction of that layout read func setup -0.016 ns at the slow
corner and no electrical violation.

``make signoff SIGNOFF_FLAGS=--record`` on that layout passed slack (57 of
57), clocks (15 of 15), electrical (28 of 28), gatesim (24 of 24, with
nothing else running), mutants, rtl, equiv and the rest up to routing,
which failed: 8,613, 986 and 291 minimum-area violations on Metal2 to
Metal4 and 2 on Metal2 spacing. The stage's own slew check extracted the
routed design in its session, and ``extract_parasitics`` drops the router's
patches from the wires it reads, so the database written afterwards had
none. The stage now extracts a copy in a session of its own.

The antenna stage was run again with that fix: 75 diodes in three rounds,
no drive buffer needed, no gate at the selection figure and no flow
antenna violation. The stage's GDS rule now also depends on the database,
since make had kept the GDS from before the rerun.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` at a1473ee, with nothing else
running on the machine, ended SIGNOFF PASS on ``signoff/cottonwood.toml``
(29 passed; frozen, rebuilt, levels and faults not applicable, and record
written to ``runs/signoff.csv`` rather than compared), in about 55 minutes.
The shift workload's power and IR passed, and every own check passed: the
timed scan shift simulation at both corners, the four-state reset check on
RTL and netlist, the shift-edge spread, output hold with 10 pF, idle power
and the stricter antenna deck. The table compares the main figures with
release 1.2's (run 010, and run 008 where that record has none).

.. list-table:: Release 2.0 (run 014) against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power, halftone workload, typical (mW)
     - 74.05
     - 38.74
   * - sequential / clock network / combinational (mW)
     - 30.80 / 28.33 / 2.62 (idle check)
     - 12.38 / 12.01 / 1.58
   * - macros / pads (mW)
     - 3.12 / 9.66
     - 3.12 / 9.65
   * - power, shift workload (mW)
     - 27.83
     - 26.57
   * - idle against full load (own check)
     - 6.385 of 61.75 mW, 10.34%
     - 3.383 of 26.163 mW, 12.93%
   * - IR drop, VDD / VSS, halftone
     - 0.66% / 0.83%
     - 0.302% / 0.331%
   * - func setup, slow / typical / fast (ns)
     - +0.207 at slow
     - +0.096 / +2.278 / +3.094
   * - func hold, slow / typical / fast (ns)
     - +0.076 / -- / +0.065
     - +0.160 / +0.095 / +0.063
   * - shift setup / hold, worst (ns)
     - +4.058 / +0.069
     - +4.138 / +0.066
   * - capture setup / hold, worst (ns)
     - +1.555 / +0.065
     - +1.474 / +0.063
   * - capture port registers from their mean, slow (ns)
     - 0.795
     - 1.131 (limit 1.2)
   * - clk_half port registers from their mean, slow (ns)
     - --
     - 0.092 (limit 0.5)
   * - clock pin slew, typical (ps)
     - 98.8
     - 90.2
   * - leaf clock gates / gated flops
     - 0 / 0
     - 150 / 4,838 of 6,697
   * - synthesized cells (sign-off count)
     - 31,562
     - 21,959
   * - placed cells, cell area (um2), utilization
     - --, 790,565, 59.46% before the ECO
     - 36,160, 707,741, 56.42%
   * - clock tree buffers, func hold cells at the tree stage
     - not recorded
     - 1,636, 1,150

By the flow's power split of the ECO database (section 2's wires, typical
corner), the 1,692 clock buffers and inverters take 11.48 mW, the 169 clock
gates 0.58 mW and the 40 delay cells on clock nets (branch balance and SRAM
advance) 0.04 mW. By unit the segmenter draws 11.73 mW, against 39.15 mW of
release 1.2's 61.75 mW of standard cells; the coder draws 4.55 mW, the mask
buffer 2.74 mW, the context former 1.93 mW, the configuration decoder
1.60 mW and the input FIFO 1.35 mW. Release 1.2's other units were not split
in a record.

5. Not checked
==============

- The release run (``--release``), ``make signoff`` from a clean clone at
  the release commit and ``make handoff`` of this layout were not run.
- The register-bank list was not generated again on this run's tree.
- The scan chains hold 836 or 837 flip-flops and the four groups 1,672 or
  1,673; the "812 or 813" of run 012's record does not add up to the 6,689
  scan flip-flops and was not reproduced.
- The antenna stage reported 35,039 nets whose wires the router changed
  while it extracted in its own session; with the extraction moved out, the
  signed-off layout's stage reports 104. Those 104 were not read one by one.
- The line data bank's gate drives its subtree with a 1.06 ns slew at the
  slow corner (section 2).
