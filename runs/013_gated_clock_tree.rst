.. ============================================================================
.. 013_gated_clock_tree.rst  Run record: gated design's clock tree and routing
.. ============================================================================

==============================================================
Run 013: clock tree, routing and power of the gated design
==============================================================

Run 012 took the leaf-gated RTL of release 2.0 to a first clock tree that
missed func setup and hold and whose paths were not read. Run 013 reads
those paths, fixes each class at its cause, and takes the design through
routing. All of it ran on this machine with OpenROAD 26Q2, Yosys 0.69,
Verilator 5.046 and the sign-off command 1.6d; flow stages ran with 8
threads, side runs with 4.

1. Bench time
=============

The locked bench took 51.1 s for its twelve runs on the gated RTL (Verilator
build excluded, this machine), against the 40 s that the sign-off command
asks for. The cause is the wrapper ``rtl/clock_gate.sv``: it instantiates
the kit's ``sg13g2_slgcp_1``, whose latch primitive and timing checks
Verilator evaluates slowly, once for each of the 169 clock gates. With an
equal latch in the wrapper for Verilator only (``always_latch`` on the
enable or test enable while the clock is low, ANDed with the clock) the
twelve runs passed in 25.2 s, and synthesis gave the same netlist. The
sign-off command's design check refuses any place where one tool reads
other code than another (``rtl/tool_switches``), so that version was taken
out again at 6bf4ea0. The bench time stays a listed miss at 51.1 s.

2. The first clock tree, read
=============================

The tree of run 012 was built again at 8 threads (326 s) and read one
corner at a time, as sign-off reads it, with the func constraints and
placement parasitics. The clocks must be set propagated before the
parasitics are estimated: read the other way round, the clock nets carry no
wire load and every path reads 0.2 to 0.5 ns better than the stage's own
report (hold -0.187 ns instead of -0.718 ns at the slow corner).

The failing endpoints fall into these classes.

.. list-table:: Failing endpoints of the first tree by class (func, single corner)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Cause found
   * - setup, latency between a root's registers and its leaf banks
     - 2
     - -0.467 slow
     - the mask buffer's ``select`` flops sit on the root's 11-level register
       tree (clock at 2.634 ns) and drive the context former's ``staged``
       bank behind a leaf gate (2.036 ns), through cells with 1.7 ns slews
   * - setup, enable into a leaf ``GATE`` pin
     - 1
     - -0.022 slow
     - the output FIFO's entry gate, enabled from ``out_ready`` through eight
       gates; not a register enable
   * - hold, core into the half-rate domain
     - 2
     - -0.718 slow, -0.439 fast
     - the output FIFO's credit count; the divider sat on a leaf of an
       11-level tree, so the half-rate registers came 2.35 ns after the
       core's
   * - reset net on ``GATE`` pins
     - 0
     - --
     - the gates with a reset term have 1.5 ns or more of setup slack
   * - SRAM clock early against gated neighbours
     - 0
     - --
     - the line buffer reached 0.686 ns of advance against 1.0 planned; its
       input hold was met by delay cells

Shift had one more class: ``out_ready`` into the output FIFO's three entry
gates missed hold by 10.058 ns at the slow corner (1.678 ns fast), because
the tester moves it 5 ns after the ``clk`` edge and a later group's gate
closes its latch well after that. The stage's own hold repair also ran with
both corners loaded, where the half-rate and forwarded clocks' latencies mix.
It put 1,533 delay cells in, 1.5 ns of them on ``out_ready``'s paths into the
half-rate registers, and listed 64 endpoints it could not mend, none of which
fails at a single corner.

This is the worst hold path of the first tree:

.. code-block:: text

   Startpoint: u_core.u_output_fifo.write_pointer[8]$_DFF_PN0_ (clk)
   Endpoint: u_core.u_output_fifo.credit_count[1]$_DFF_PN0_ (clk_half)
     3.514 ^ u_core.u_output_fifo.write_pointer[8]$_DFF_PN0_/CLK
     4.833   data arrival time
     3.839 ^ u_core.u_clock_control.half_divider$_DFF_PN0_/CLK
     5.869 ^ u_core.output_fifo.credit_count[1]$_DFF_PN0_/CLK
     5.551   data required time
    -0.718   slack (VIOLATED)

3. Changes
==========

- Placement puts each leaf gate at its bank's centroid before timing repair,
  or halfway toward its enable's driver where the enable has less than
  0.6 ns of slack with ideal clocks (136 and 14 gates). The clock tree stage
  no longer moves the gates after repair.
- The clock tree stage hangs the half-rate divider on the net of its group
  tree, found by bisection, where the half-rate registers' mean arrival
  comes closest to the core registers'. The lag from the divider's clock
  pin to the half-rate registers (2.536 ns) is measured once in a session of
  its own. The root net is the best it reaches, 0.428 ns late.
- Func hold repair times each corner in a session of its own, as the shift
  and capture repair already did, and weighs a fast-corner miss by 2.3, the
  ratio of a delay cell's delay at the two corners.
- The shift constraints move the hold check from input ports to the leaf
  gates' ``GATE`` pins to the previous edge. The shift-enable proof shows
  ``SCE`` at 1 on every leaf gate, so ``GATE`` does not matter in shift, and
  a clocked port keeps a hold check, as the sign-off command asks.

Three other attempts were dropped:

- A register of the unit's own for the reset term (set in reset, cleared on
  the first edge after it). The bench failed every run: the gate stays open
  on the first edge after the release, and a bank without a recirculating
  multiplexer loads its next value there (the output FIFO's write pointer
  stepped to 1). The reset term stays, timed, with its reason in the plan
  (section 4.4).
- ``clock_tree_synthesis -balance_levels``, which this OpenROAD reports as
  obsolete (CTS-0132) and ignores; its latency balancing inserted no cell.
- Hanging each leaf gate on the depth of its root's tree where its flops'
  mean arrival matched the root's own registers. With that, func setup fell
  to -1.139 ns and the stage needed 1,985 hold cells, so it was taken out.

4. The clock tree after the changes
===================================

The table compares the stage's own report, one session per mode and
corner, before and after.

.. list-table:: Clock tree stage, run 012's tree against run 013's
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func slow setup WNS / TNS (ns)
     - -0.467 / -0.842
     - -0.321 / -0.440
   * - func hold WNS, slow / fast (ns)
     - -0.718 / -0.439
     - +0.101 / +0.100
   * - shift hold WNS, slow / fast (ns)
     - -10.058 / -1.678
     - +0.264 / +0.100
   * - capture setup / hold WNS, slow (ns)
     - +1.966 / +0.101
     - +1.712 / +0.101
   * - func hold delay cells
     - 1,533
     - 1,158
   * - hold endpoints left unmended
     - 64
     - 0
   * - clock tree buffers
     - 1,635
     - 1,635
   * - cell area (um2), utilization
     - 707,014, 56.39%
     - 701,409, 56.18%

Two endpoints still miss setup at the slow corner. The context former's
``staged_current[5]`` misses by 0.321 ns, as before. The divider's reset pin
misses recovery by 0.119 ns: the core reset synchronizer's output drives
0.265 pF from a size-1 flop (1.6 ns slew), and the divider's clock now comes
2 ns earlier. Both are left to the routed ECO stage.

5. Register-bank list
=====================

The plan (section 4.4) said that the banks at the end of the coder loop fail
the gating rule's slack test, while release 1.2's synthesized netlist gave
their enables 5.3 to 7.0 ns of slack (run 012, section 5). The list is now
generated for the gated RTL at commit bd88ce3 from the first tree's
database (section 2), by
``make bank-list BANK_LIST_DATABASE=<clock-tree database> BANK_LIST_RUN="run 013"``,
in 184 s with at most three threads.

``scripts/register_banks`` takes the database with ``--database``. It writes
the database's netlist, finds the enable nets in it as before, and times every
``GATE`` pin in one session at the slow corner with ``func.sdc``, propagated
clocks and placement parasitics. A gated bank is timed at its own leaf gate.
An ungated bank is timed at a probe gate placed at one of its flip-flops on
their clock net. The insertion delay of each leaf gate is read from the clock
arrivals at its pin and its flip-flops, and the largest one is the margin that
an ungated bank's slack must cover. Banks below 8 flip-flops are no longer
listed, and the generated table is included in the plan. The script fails when
``PDK_ROOT`` is not set, as do the other scripts that fell back to a fixed kit
path.

The run's summary lines follow.

.. code-block:: text

   register_banks: netlist 35968 cells, 6697 flip-flops
   register_banks: RTL 6731 flip-flops, 247 groups, 179 listed, 23 s
   register_banks: 1576000 changes of 179 banks' first flops all fell on enabled edges
   insertion  1.355 ns (largest of the leaf gates); leaf gate to its latest flop, 0.417 to 1.355 ns over 150 gates
   u_mq_coder          u_interval.qe[15:0]                             16 g_gate[2]          ((!u_mq_coder.s3_forward | ... no     0.996   4.107      - complement duty 99.6% at or above 50%
   u_mq_coder          u_code_register.pending[7:0]                     8 g_gate[2]          decoded: ((((page_start | u... no     0.018   4.564      - equal      meets the rule, not gated
   u_mq_coder          write_word[7:0]                                  8 g_gate[2]          decoded: ((!u_mq_coder.s4_c... no     0.991   6.819      - common     duty 99.1% at or above 50%
   179 banks listed, 150 gated (4853 flops), 29 not gated, 25 of them meet the rule
   worst GATE slack -0.022 ns, u_output_fifo buffer_word[31:16]

The coder's banks do not fail the slack test. The table compares the figures
of the coder loop's banks in the two runs.

.. list-table:: Coder loop banks, enable slack at the slow corner (ns)
   :header-rows: 1

   * - Bank
     - Run 012, release 1.2, ideal clocks
     - Run 013, gated design, clock tree
   * - byte buffer (``u_code_register.pending``)
     - 5.3 to 7.0 for the loop's banks
     - +4.564, duty 1.8%
   * - coded-byte output (``u_byte_fifo.entry``, 16 banks)
     - 5.3 to 7.0 for the loop's banks
     - +4.825 to +6.178, duty 0.1%
   * - state write-back (``write_word``, 2 banks)
     - 5.3 to 7.0 for the loop's banks
     - +6.746 and +6.819, duty 99.0% and 99.1%

Of the 29 banks without a leaf gate, 25 meet the rule, and four fail on duty:
the state write-back and Qe registers, which the RTL writes on every cycle,
and the input FIFO's write pointer. The only negative ``GATE`` slack is at the
output FIFO's gate of ``buffer_word[31:16]``, whose enable comes from the
``out_ready`` pin through eight gates and two buffers:

.. code-block:: text

   Startpoint: out_ready (input port clocked by out_clk)
   Endpoint: u_core.u_output_fifo.g_entry[1].u_bank_gate.u_cell
             (rising clock gating-check end-point clocked by clk_half)
     7.500   17.498 v input external delay
             22.001   data arrival time
             21.980   data required time
             -0.022   slack (VIOLATED)

The script's bad-input test (``tests/scripts/register_banks_bad_input.sh``,
which ``make test-bank-list`` runs) was run on the synthesized netlist and the
placed database of the same design. It refused an unset ``PDK_ROOT``, a missing
netlist and database, the placed database without its clock tree, an empty RTL
folder and a netlist without flip-flops. Each other
script changed for ``PDK_ROOT`` was run once without it and failed with that
message.

The list leaves these unchecked:

- The slack rests on placement parasitics and the func mode at the slow corner
  only. The probe gates add one pin load to each probed enable and clock net.
- For 9 of the 16 coded-byte output banks, the state write-back and
  ``clear_address`` the enable net was not identified exactly, and the slack is
  that of the nearest net common to the data inputs.
- Duty comes from the RTL-level netlist on the workload, not from the placed
  netlist.
- The miss at the output FIFO's gate was not repaired, and the 25 ungated banks
  that meet the rule were not gated.
- The bad-input test is not part of ``make ci``.

6. Power
========

The first routed power figure comes from the first tree (section 2) routed
without the ECO stage or antenna repair, extracted by the flow at the
typical corner and read by ``scripts/power_split`` on the bench's workload
window (1,040 s). Release 1.2's figures are its antenna layout, read by the
same script in run 012 (section 5), and its sign-off run.

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.2, antenna layout
     - Release 2.0, first tree routed
   * - sequential
     - 30.795
     - 12.378
   * - clock network
     - 28.331
     - 12.206
   * - combinational
     - 2.621
     - 1.567
   * - standard cells
     - 61.747
     - 26.151
   * - macros
     - 3.112
     - 3.112
   * - pads
     - 9.659
     - 9.661
   * - total
     - 74.518 (sign-off 74.05)
     - 38.924

The segmenter draws 11.783 mW of it, the coder 4.520 mW, the mask buffer
2.760 mW and the context former 1.935 mW. The 1,691 clock buffers and
inverters take 11.491 mW, the 169 clock gates 0.592 mW and the 36 delay
cells on clock nets 0.030 mW. On the same layout ``scripts/idle_power``
reads 3.331 mW idle against 26.151 mW full load, 12.74% against the limit of
15% (release 1.2: 6.385 mW, 10.34%). These are estimates from the flow's
extraction, before the ECO stage and the antenna diodes, not the sign-off
command's.

At placement, run 012 had the coder rising from 1.62 to 2.13 mW and the mask
buffer from 0.96 to 1.26 mW. Neither draws more. Before the tree, each root
gate drives hundreds of clock pins on one net, with transitions of 4 to 18 ns
at the typical corner, longer than the period, and OpenSTA then counts each
pin's toggle density at about 0.97 over its falling transition, below the
workload's one edge a cycle. Release 2.0 moved banks behind leaf gates, so
the same root gates drive fewer pins (the coder's gate 857 to 593, the
context former's 857 to 463) with faster edges, and were counted at 72% and
92% of their edges instead of 51%. Every coder flop rose by the same factor
(1.411), the ratio of those densities, while toggles on the coder's nets
(15,259,584 against 15,259,431), its repair buffers (0.045 mW), its cells
and its flops stayed equal. With every clock pin held at 0.25 ns, the coder
reads 3.082 mW against 3.101 mW and the mask buffer 2.086 mW against
1.539 mW, and release 1.2's placement reads 36.581 mW of standard cells
against release 2.0's 14.949 mW. ``scripts/idle_power.tcl``, which
``scripts/power_split`` shares, now holds clock pins at that transition
when no tree is built. The 0.97 cap is inferred from nine nets, not from
OpenSTA's source, and run 012's own unit figures could not be reproduced to
the digit (the current script gives 1.775 to 2.352 and 1.077 to 1.419 mW
on the same placements, the same relative rises).

7. Function checks
==================

The sign-off command's design, bench, coverage and mutants checks ran on the
RTL of commit 6bf4ea0 with the locked bench (``--only
design,bench,coverage,mutants``, 4 cores) and passed. The bench's sixteen
items passed in 70 s. Mutants caught 30 of 30 (one more proved equivalent)
and 19 of 20 in control logic. The survivor is ``dropped_wrap`` stuck at 0
in the configuration decoder (``rtl/config_registers.sv``, line 506): the
flag is set only when the low 12 bits of the dropped-pixel count reach
4,095, and no run of the locked bench drops that many pixels. It survived
in run 012 too. The bench cannot change in this release, so the survivor
stays listed. The shift-enable proof passed on the stitched netlist of run
013 (6,689 scan flops, 157 gates open by ``SCE``, 11 SRAM gates shut), and
the early sign-off run on it passed its constraints checks (constrained 26
of 26).

8. Routing and the ECO stage
============================

The tree of section 4 was routed in 803 s. Global routing left no
overflowing gcell, and setup and hold at the slow corner on its wires read
-0.559 ns and -0.594 ns. Detailed routing ended with no router violation
and no antenna violation after 185 repair diodes and 12 pad input diodes.
The ECO stage repaired on the flow's extraction in two rounds (1,119 s) and
kept the second. Its report follows.

.. code-block:: text

                         setup WNS (ns)       hold WNS (ns)   slew, cap, fanout
   mode, corner        before     after    before     after    before     after
   func slow           -2.266     0.141    -0.727     0.071        58         0
   func fast            3.186     3.057    -0.334     0.051         1         0
   shift slow           4.983     4.380    -0.727     0.079        57         0
   shift fast           4.282     4.078    -0.334     0.051         0         0
   capture slow         1.882     1.519    -0.727     0.071        58         0
   capture fast         3.035     2.909    -0.334     0.051         1         0

   round  shortfall  hold cells  cells added  nets routed again
   1          2.115         245          300                469
   2          0.000          25           27                 41

The worst hold misses before the ECO were the context former's line data
flops (``line_wdata``), whose leaf gate drives its subtree over 0.211 pF with
a 1.33 ns slew and 1.24 ns of delay at the slow corner. That gate is one of
the 14 that placement pulled halfway toward the enable's driver, 330 um from
its bank, which sits along the line buffer's pins; the ECO mended the hold
with delay cells. Pulling a gate over a fraction of the distance rather than
a fixed reach is a fault of this run's placement rule, left for the next
run. No other leaf gate output exceeds 0.6 ns of slew.

9. First sign-off of the layout
===============================

The antenna stage gave that layout 67 diodes in two rounds. Its first round
left one gate (``hold11148/A``) at a ratio of 499.8 on Metal2 after routing
its net again, where it had been 183.6 before, and the stage skipped gates
that already had a diode. The stage now gives such a gate one more diode,
and the layout passed with 68 diodes and no flow antenna violation. The
flow's extraction of it read func setup -0.016 ns at the slow corner and
the line buffer's ``A_ADDR[1]`` at 0.658 ns of slew, against the macro's
0.5952 ns. Its net runs 585 um from a size-1 flop, and the diode and the
rerouted wire pushed it over.

``make signoff`` ran on that layout while other runs shared the machine.
Its checks gave these verdicts:

- passed: lock, design, size, structure, placement, antenna, grid, bench,
  crossings, parasitics, equiv, corners, slack (57 of 57, so the flow's
  -0.016 ns was its pessimism), sdc, constrained, exceptions, coverage,
  routing, macros, mutants, rtl, lvs, drc, power and ir, the goals (power
  38.724 mW on the halftone workload against the goal of 59.2 mW, release
  1.2 74.05 mW), and the shift workload's power (26.705 mW, release 1.2
  27.83 mW) and IR.
- record failed, as it must when the main figures move: power, cell area
  (708,850 against 790,240 um2), synthesized cells (21,959 against 31,562),
  wire length and the exception counts differ from release 1.2's recorded
  row, so the release 2.0 sign-off is run with ``--record``.
- electrical failed on that one slew (0.6519 ns).
- clocks failed on three counts. The half-rate port registers spread
  0.535 ns against 0.5 ns, because the output FIFO's entry banks sit two
  gates below the half-rate root and came 0.8 ns after its other registers.
  With the divider hung at the root, its clock pin had 272 ps of slew at
  typical against 150 ps, and in capture, where it is a port register of
  ``out_clk``, it came 2.17 ns before the core's mean against 1.2 ns.
- gatesim failed on the ``backpressure`` run, which gave no verdict within
  the command's 20 minutes while the machine was loaded well past its core
  count; the other 23 items passed. Run alone afterwards from the same
  build, its first seed passed in 425 s.
