.. ============================================================================
.. plan.rst  Chip plan: units, memories, clocks, floorplan, budgets
.. ============================================================================

===============================
Cottonwood-MRC chip plan
===============================

Cottonwood-MRC is a companion chip for scanners and multifunction printers. It
takes color pages from the scanner's front end at 50 Mpixel/s, splits every 8x8
block into a one-bit mask and two colors, codes the mask with an MQ arithmetic
coder over the ten-pixel JBIG2 generic-region template, and sends the coded mask
bytes and block colors to the host as one packet stream. It is built in IHP
SG13G2 with a core clock of 120 MHz, eight SRAM macros and a ring of 52 pads,
and is signed off flat as one level, ``cottonwood``.

The behaviour at the pins is specified in the interface specification. This
document gives the units, memories, clocks, floorplan and the budgets that the
RTL, the constraints and the flow follow.

1. Levels and sizing
====================

The top module ``cottonwood`` holds the pad cells and one instance ``u_core`` of
``cottonwood_core``. No unit is hardened separately: the tight loops (MQ coder
state, SRAM read capture, shift groups) are local, and one flat run of about
31,000 instances with eight macros fits a few hours.

The segmenter classifies ``CLASSIFY_LANES`` pixels per cycle (1, 2 or 4). The
value was chosen at the first synthesis as the one whose instance count comes
nearest the planned 31,000: four lanes gave 28,093 instances, two 26,941 and
one 23,101 (run 001), so the chip uses four lanes and stays 9% below the
planned size.

2. Data path
============

2.1 Units
---------

The units are listed in data-flow order, each in its own RTL file.

.. table:: Units

   ================== ================ =========================================================
   Unit               Clock            Function
   ================== ================ =========================================================
   pixel_input        pix_clk          DDR capture, ``pix_ready``, FIFO write side
   input_fifo         pix_clk, clk     256x32 two-port SRAM, Gray pointers, two-flop synchronizers
   config_registers   clk              word decode in stream order, page control, status, irq
   segmenter          clk              block buffer, luma, min and max, flat flag, classes, colors
   mask_buffer        clk              ping-pong strip buffer of four single-port SRAMs
   context_former     clk              raster read-back, line buffer, ten-pixel context
   mq_coder           clk              one decision per cycle, two-port state SRAM, byte-out
   packetizer         clk              packets into 16-bit words
   output_fifo        clk, clk_half    256x16 two-port SRAM, timed crossing
   output_port        clk_half         16-bit to 8-bit, ``out_valid``, ``out_ready``
   clock_control      all              divider, test clock muxes, shift groups, stagger
   reset_control      all              one reset synchronizer per domain, test bypass
   scan_control       clk              lockup latches on scan inputs, scan output muxes
   ================== ================ =========================================================

2.2 Rates
---------

At 50 Mpixel/s and 120 MHz one pixel arrives every 2.4 core cycles and one block
every 153.6 cycles. The segmenter takes 64 / ``CLASSIFY_LANES`` cycles per block
(16 at four lanes), so it has a margin of 9.6 over the arrival rate, and every
later stage of it keeps that rate. The block buffer holds two blocks of 64 RGB
pixels in flip-flops (3,072 bits), so one block is classified while the next one
arrives.

A strip of the full 5,120-pixel width is 640 blocks and 40,960 pixels. It
arrives in 98,304 core cycles and is coded in 40,960 cycles at one decision per
cycle, so the coder is idle 58% of the time at full input rate and one mask
buffer half is always free before the segmenter needs it, unless the host holds
off the output.

The output port carries 60 Mbyte/s. A color packet is 8 bytes per block, or
6.25 Mbyte/s at full input rate; the coded mask, at most a little over one bit
per pixel on a halftone page, adds up to about 6.5 Mbyte/s. The port therefore
runs at about a fifth of its capacity, and backpressure from the host reaches
``pix_ready`` only when the host stalls.

2.3 Page control
----------------

Words leave the input FIFO in stream order. Because the context former and coder
work one strip behind the segmenter, page setup words wait at the FIFO head
until the previous page's end packet is written. While the host takes the
output, the wait is one strip's coding time plus at most about 600 clk cycles
for the 512-cycle context clear ahead of a page's first strip and the flush
and end packet after its last. A word that closes a page inside a strip adds up
to a second strip's coding time at four lanes, for the strip before it or for
the filler blocks that complete the strip. At full width the wait is at most
0.35 ms, or 0.69 ms after such a close, against about 100 ms for an A4 page.
The fixed part dominates narrow pages: a page of one strip of width 8 waits
about 5.4 us for 0.53 us of coding. Rules for closing a page early are given
in the interface specification, section 4.

3. Memories
===========

All eight macros are the kit's, with A_DLY and B_DLY tied high. Every SRAM output
is captured by a flip-flop at its pins with no logic between, because the
slow-corner clock-to-output is 5.2 to 6.4 ns of the 8.333 ns cycle.

.. table:: SRAM macros

   ================= ================================= ======================================= =============
   Instance          Kit macro                         Use                                     Access (slow)
   ================= ================================= ======================================= =============
   u_mask_a_main     RM_IHPSG13_1P_512x64_c2_bm_bist   mask half A, blocks 0 to 511            6.42 ns
   u_mask_b_main     RM_IHPSG13_1P_512x64_c2_bm_bist   mask half B, blocks 0 to 511            6.42 ns
   u_mask_a_tail     RM_IHPSG13_1P_256x64_c2_bm_bist   mask half A, blocks 512 to 639          5.15 ns
   u_mask_b_tail     RM_IHPSG13_1P_256x64_c2_bm_bist   mask half B, blocks 512 to 639          5.15 ns
   u_line_buffer     RM_IHPSG13_1P_256x64_c2_bm_bist   rows 6 and 7 of the previous strip      5.15 ns
   u_context_state   RM_IHPSG13_2P_512x16_c2_bm_bist   1,024 MQ context states                 6.36 ns
   u_input_fifo_ram  RM_IHPSG13_2P_256x32_c2_bm_bist   pixel to core crossing                  5.25 ns
   u_output_fifo_ram RM_IHPSG13_2P_256x16_c2_bm_bist   core to half-rate crossing              5.2 ns
   ================= ================================= ======================================= =============

A strip's mask is 640 words of 64 bits: each half uses all 512 words of its main
macro and 128 of its tail macro. The line buffer holds two rows of 5,120 bits in
160 of its 256 words. Each state word holds the two contexts that differ only in
pixel (x - 1, y), eight bits each (six-bit index, MPS, one spare bit), so the
coder can read a state before the previous decision is known.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The constraints use these clock names, which the sign-off limits match.

.. table:: Clocks

   ============ ================================ ========= ================
   Clock        Source                           Period    Modes
   ============ ================================ ========= ================
   clk          pad ``clk``                      8.333 ns  func
   clk_half     divider on clk                   16.667 ns func
   out_clk      generated on port ``out_clk``    16.667 ns func
   pix_clk      pad ``pix_clk``, asynchronous    20 ns     func
   clk          pad ``clk``, tester clock        40 ns     shift, capture
   ============ ================================ ========= ================

Setup uncertainty is 3% of each period (0.25, 0.5 and 0.6 ns) and hold
uncertainty 50 ps. Three modes are signed off. In ``func``, ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1 and the four shift groups are clocked
apart. In ``capture``, ``test_mode`` is 1, ``scan_en`` is 0, and every
flip-flop, those of the pixel and half-rate domains included, runs on ``clk`` at
40 ns with the stagger off.

4.2 Clock gating
----------------

Six root clock gates (``sg13g2_slgcp_1``) stop the segmenter, the mask buffer
data path, the context former, the coder and the packetizer between pages. The input
FIFO read side, the configuration decoder, the divider and the output port stay
clocked, so a page start word wakes the chip within the bound that the
integration notes give in section 5. Each gate's
enable comes from a register on the ungated clock of the same shift group, so no
shift path crosses between groups into a gate.

.. table:: Root clock gates (frozen netlist, run 007)

   ============================ ============================================ ======
   Gate                         Flip-flops behind it                         Flops
   ============================ ============================================ ======
   g_gate[0]                    segmenter input side, range, colors, lane 0,  1,456
                                page counters, segmenter command register
   g_gate[1]                    classifier, lane 3                           1,430
   g_gate[2]                    coder, packetizer, control packet register   856
   g_gate[3]                    lane 1 of the block buffer                   769
   g_gate[4]                    mask buffer, context former                  853
   g_gate[5]                    lane 2 of the block buffer                   769
   u_data_clock_gate            output FIFO data registers                   64
   ============================ ============================================ ======

The counts include each gate's enable register. The page counters and the
segmenter and control packet registers of the configuration decoder run on the
gated clocks of the units that read them. They change only after the gate has
opened for a page start or while an open page holds the clock request, so no
update is lost while a gate is closed. The output FIFO's data registers have a
local gate of their own that opens only for a write. The block buffer is gated by
lane, because a lane's registers are placed together. The scan stage gives each
gate's subtree, with its enable register, to one shift group and fills the
groups with the ungated flip-flops. SRAM clocks are gated off while
``scan_en`` is 1.

4.3 Resets
----------

``rst_n`` is asynchronous. Each clock domain has its own synchronizer that
asserts at once and releases after two edges of the domain's clock. The pixel
domain also waits for the core's release through a two-flop synchronizer, so
``pix_ready`` stays low while either domain is in reset. In test mode the
synchronizers are bypassed.

5. Scan
=======

Full scan uses eight chains of equal length within one flip-flop. Scan input k is
``pix_data[k]`` through a negative-level lockup latch on the undelayed clock, and
scan output k is ``out_data[k]``. The chains form four shift-clock groups of two
chains; each group holds 25% of the scan flops (at most 27%) in its own region of
the core.

Every chain ends on a retiming flop on the undelayed clock, the branch that
also clocks the lockup latches, placed beside the east pads. Group 3's chain
ends are clocked about 20 ns after the ``clk`` pin at the slow corner, and the
16 mA pad takes about 5 ns into 10 pF, so a chain end driving its pad directly
would miss the strobe 30 ns after the edge. The retiming flop takes the chain
end's bit on the next undelayed edge, so every scan output changes a few ns
after the pin edge whatever its group. The twelve falling-edge pixel capture
flops head their chain right after its lockup latch, so no rising-edge flop's
captured value is overwritten before it is shifted out.

In shift, group g is clocked g steps of a delay line after group 0. A step is 2.4
to 2.6 ns at the fast corner and the group subtrees are matched within 0.2 ns, so
the first flop of group g + 1 is clocked at least 2.0 ns after the last flop of
group g, and no 2 ns window holds more than one group's edges. The delay cells are
about 2.34 times slower at the slow corner, so the whole stagger is 17 to 18 ns
there, below half the 40 ns shift period.

The stagger select and each group's scan enable change only while every group
clock is low. The test protocol holds ``clk`` low for one full period before and
after every ``scan_en`` edge, and each group's scan enable passes that group's
own delay taps.

In the shift constraints only, paths to the D pins of scan flops are not timed,
because ``scan_en`` holds every scan enable at 1 there. This is proved on the
netlist: every scan flop's SE pin is 1 under the shift case analysis. Hold at
those pins would miss by up to 16 ns between groups, and their setup would make
the functional flops at the pixel and output pins count as port registers of the
shift clock. Scan paths, lockup latches and clock gate enables stay timed.

6. Pads
=======

The pinout is that of the previous part's boards and is listed in the
integration notes. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Port budgets count at the pins.

7. Floorplan
============

Metal5 is horizontal everywhere and is the only signal layer over an SRAM, so a
macro can be crossed east to west but never north to south. North and south pad
nets must reach the logic without crossing a macro.

The core is sized for 54% starting utilization (synthesized cells after scan
replacement plus macros, over the core area). The four mask macros stand in two
rows along the south edge, main macros below with their pins facing north, tail
macros above with their pins facing south, and a 120 um channel between them for
the mask write registers, read capture flops and hold buffers. The line buffer
and the context state SRAM form a third row, back to back with the tails, pins
facing north. The input FIFO stands on the west edge beside the pixel pads and
the output FIFO on the east edge beside the output pads, both turned with their
pins facing the logic. The channel reaches the rest of the core through the gap
between the two mask columns, which also carries ``clk``, ``rst_n``,
``scan_en``, ``test_mode`` and ``irq`` from the south pads; the clock root sits
at the top of the gap. Every macro has a 20 um halo.

The logic above the macro rows follows the data: pixel capture in the northwest
corner between the pixel pads and the input FIFO, the segmenter in the north and
center, the context former over the line buffer, the coder over the state SRAM,
the packetizer between the coder and the output FIFO, and the output port against
the east pads.

7.1 Outline at RTL freeze
-------------------------

The RTL is frozen at the commit that records run 007. The outline below is
what 54% starting utilization gives for the frozen netlist, and the flow now
uses it as a fixed outline (``frozen_outline`` in ``flow/settings.tcl``). The
die area is a goal in the locked limits.

.. table:: Outline at RTL freeze (synthesis and floorplan reports, run 007)

   ====================================== =====================
   Quantity                               Value
   ====================================== =====================
   Synthesized cells                      31,565 instances, 6,689 flip-flops
   Synthesized cell area                  543,616 um2
   Cell area after scan replacement       640,735 um2
   SRAM macro area (eight macros)         822,015 um2
   Core                                   1,766.88 x 1,534.68 um (2,711,595 um2)
   Starting utilization                   53.94%
   Die                                    2,487 x 2,487 um (6,185,169 um2)
   ====================================== =====================

Changes to the RTL after the freeze are listed below, each with the report
that called for it. They leave the outline unchanged.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Report that called for it
     - Files
   * - A retiming flop on the undelayed ``clk`` at every scan-out, behind an AND gate that holds it at 0 outside shift; each chain is one flop longer
     - Sign-off run of run 007, shift mode, slow corner: ``out_data[6]`` output setup -1.354 ns, group 3 chain ends clocked 19.7 ns after the pin
     - ``rtl/scan_control.sv``

A second change was held in reserve for the func setup misses of run 007: a
register copy of the mask buffer's read select beside each group of its loads.
It was not made, because the ECO stage of run 008 closed those paths on the
frozen RTL (sign-off func setup +0.206 ns at the slow corner).

4.4 Register-bank clock gating
------------------------------

From release 2.0 the banks inside the units have leaf clock gates of their own
below the root gates. A bank gets a leaf gate when all of these hold:

- it holds at least 8 flip-flops that share one load enable,
- its enable is 1 in less than about half of the core clock cycles of the
  halftone workload,
- its enable path at the slow corner, with OCV and uncertainty, has slack of
  at least the gate's insertion delay to its flops plus the gate's
  clock-gating setup, because the gate is clocked earlier than its flops.

A bank in the pixel or half-rate domain counts the edges of its own clock for
the duty. The slack is taken after the clock tree, with propagated clocks. For a
gated bank it is the clock-gating setup slack at its gate's ``GATE`` pin, which
already contains the insertion delay and the setup, so it must not be negative.
A bank without a gate is timed at a probe gate on the clock net of its
flip-flops, whose check contains the setup, and its slack there must be at least
the largest insertion delay of a leaf gate in the same tree.

A gated bank loads on every edge of its gate and has no recirculating
multiplexer, so a gate stuck open or closed changes the data. Each leaf gate
takes the clock that its bank had before, so it stays under its unit's root
gate and in its bank's shift group, and its ``SCE`` is ``shift_mode``. The gates
in front of the SRAM clock pins are the exception: their ``GATE`` and ``SCE``
are 0 while ``scan_en`` is 1.

A gate in front of a bank with an asynchronous reset (the configuration
decoder's settings, page counters, segment and control words and dropped-pixel
count, the input FIFO's read pointer and the output FIFO's write pointer) is
also open while its domain's reset is low. A reset held low from time zero has
no falling edge in simulation, so those banks would otherwise take their reset
values only at a clock edge that never comes. In silicon the reset needs no
clock. The reset term is a timed data path from the reset synchronizer's last
stage to the ``GATE`` pins, checked like any enable. It cannot come from a
register of the unit's own, because such a register still holds the gate open
on the first edge after the release, and a bank without a recirculating
multiplexer then loads its next value there (the bench caught the output
FIFO's write pointer advancing by one).

The placement stage puts each leaf gate at the centroid of its bank before
timing repair, so that repair sees the enable wire that stays. Where the
enable has less than 0.6 ns of slack with ideal clocks, about the insertion
delay of a leaf subtree, the gate moves toward the enable's driver by at most
60 um.

The clock tree stage builds each leaf gate's subtree below its root, times
hold repair one corner at a time, and treats the half-rate net like a group
clock: the output FIFO's gates on it are branches, its other loads go behind
one buffer, and delay cells match the branches, because the half-rate port
registers must lie within 0.5 ns of their mean. The half-rate divider hangs
at the root of its group tree with a buffer beside its clock pin, so that
the half-rate registers, which follow it by about 2.5 ns, arrive close to
the core's and the core-to-half crossings keep their hold. In capture the
divider is a port register of ``out_clk`` and leads the core's port
registers by about 2 ns, so the sign-off configuration lists it with the
registers clocked apart for pin timing.

The table lists the leaf gates by unit in the synthesized netlist of commit
9711e6d (run 012).

.. table:: Leaf clock gates by unit (synthesis, run 012)

   ===================== ===== ==========
   Unit                  Gates Flip-flops
   ===================== ===== ==========
   segmenter                89      3,678
   context former            9        290
   configuration decoder    13        274
   packetizer               20        252
   input FIFO                6        143
   mask buffer               7        120
   output FIFO               5         73
   output port               1          8
   total                   150      4,838
   ===================== ===== ==========

The 4,838 gated flip-flops are 72% of the 6,697 in the netlist. The coder has
no leaf gate.

The banks at the end of the coder loop were expected to fail the slack test,
because their enables follow the renormalization count of the state, Qe,
subtract and renormalize loop that sets the clock. They do not. Release 1.2's
synthesized netlist gave those enables 5.3 to 7.0 ns of slack (run 012), and
after the clock tree of the gated design every coder bank with a duty below 50%
has 4.176 to 7.339 ns, against a largest insertion delay of 1.538 ns (run 015).
The table gives every bank of 8 or more flip-flops that has no leaf gate in run
015, with the reason that the rule gives for it.

.. table:: Banks of 8 or more flip-flops without a leaf gate (run 015)

   ============== ============================================= ====== ============ ================ =========================
   Unit           Bank                                          Flops  Duty         Slack (ns)       Reason
   ============== ============================================= ====== ============ ================ =========================
   coder          byte buffer, ``u_code_register.pending``      8      1.8%         +4.176           meets the rule, not gated
   coder          coded-byte output, ``u_byte_fifo.entry``      9 each 0.1%         +4.537 to +6.661 meets the rule, not gated
                  (16 banks)
   coder          state write-back, ``write_word[15:8]``        8 each 99.0%, 99.1% +6.740, +5.992   duty at or above 50%
                  and ``write_word[7:0]``
   coder          ``u_interval.qe``                             16     99.6%        +3.940           duty at or above 50%
   coder          ``u_interval.interval``                       16     27.8%        +5.309           meets the rule, not gated
   coder          ``u_interval.index_lps``, ``index_mps``       12     0.8%         +7.339           meets the rule, not gated
   coder          ``clear_address``                             9      0.2%         +5.602           meets the rule, not gated
   coder          ``u_code_register.count``, ``count_inverted`` 8      27.8%        +4.531           meets the rule, not gated
   context former ``column``, ``window0`` to ``window2``        13     27.8%        +5.757           meets the rule, not gated
   context former ``fetch_block``                               10     3.5%         +4.468           meets the rule, not gated
   input FIFO     ``write_pointer``, ``write_gray`` (pix_clk)   18     100%         +17.720          duty at or above 50%
   output FIFO    ``read_pointer`` (clk_half)                   9      7.1%         +6.542           meets the rule, not gated
   output port    ``out_data`` (clk_half)                       8      14.3%        +2.785           meets the rule, not gated
   ============== ============================================= ====== ============ ================ =========================

Of these 29 banks, 25 meet the rule, and the RTL keeps their multiplexers. The
state write-back and Qe registers are written on every cycle in the RTL,
whether or not a decision is in their stage, and the input FIFO's write pointer
moves with every pixel word, so these fail on duty. For 9 of the 16 coded-byte
output banks, the state write-back and ``clear_address`` the enable net was not
identified exactly in the netlist, and their slack is that of the nearest net
common to the flip-flops' data inputs.

After the clock tree the worst slack at a leaf gate's ``GATE`` pin is +0.876 ns
(run 015), at the output FIFO's gate of ``buffer_word[31:16]``. Its enable is
decoded from the ``out_ready`` pin (7.5 ns input delay against ``out_clk``)
through eight gates and two buffers, not from a register. The list of every bank below is generated by ``make
bank-list`` (``scripts/register_banks``) from the clock-tree database.

.. include:: register_banks.rst

8. Power
========

The core grid uses Metal1 rails, Metal5 stripes and TopMetal1 and TopMetal2
stripes, with a core ring on TopMetal1 and TopMetal2 fed only by the five
``vdd`` and five ``vss`` pads. The SRAM supply pins are Metal4 strips along the
macro's height. Metal5 stripes cross them on the six unturned macros; on the two
turned FIFOs the pins run parallel to Metal5, so TopMetal1 stripes cross them and
reach them through via stacks.

The requirement allows 2% static drop per rail at 1.25 times the heavier
workload's power. A static drop scales with current, so the limit at the
workload's own power is 2% / 1.25 = 1.6%.

9. Timing budgets
=================

The budgets below are derived from the port timing of the interface
specification and the clock table.

.. table:: Port budgets inside the chip

   ======================= ========= ============ =========================================
   Path                    Window    Outside      Left for the chip
   ======================= ========= ============ =========================================
   pix_data to capture     10 ns     4.5 ns       5.5 ns less 0.6 ns uncertainty
   pix_valid to capture    20 ns     4.5 ns       15.5 ns less 0.6 ns
   pix_ready to pin        20 ns     9.0 ns       11.0 ns less 0.6 ns
   out_data to pin         16.667 ns 7.5 ns       9.17 ns less 0.5 ns, against the out_clk pin
   out_ready to capture    16.667 ns 7.5 ns       9.17 ns less 0.5 ns
   ======================= ========= ============ =========================================

Hold at the pixel inputs has a 0 ns minimum delay, so the capture flops sit on a
short local branch of ``pix_clk`` and data is delayed where the tree is longer.
Hold at the output has a 0 ns minimum delay against the forwarded clock, so
``out_data`` and ``out_valid`` get about 0.5 ns of delay against the ``out_clk``
path. The interface specification requires this for any load from 0 to 10 pF on
each pin, out_clk included.

10. Hazards
===========

.. table:: Hazards and their treatment

   ============================================ ==================================================================
   Hazard                                       Treatment
   ============================================ ==================================================================
   MQ loop in one cycle                         MPS path shifts at most once, LPS path uses a leading-zero count,
                                                byte-out takes up to two bytes per decision
   SRAM read paths of 5.2 to 6.4 ns             capture flop at every output pin; SRAM clocks taken earlier in
                                                the tree by a planned amount
   Stagger hold windows                         groups clocked apart only in shift; SRAM clocks off in shift;
                                                gate enables from their own group; lockup latch at every scan
                                                input; D-pin hold cut in shift with its proof
   Shift and capture changeover                 dead cycle around every scan_en edge; per-group scan enable
                                                through the group's delay taps
   Root clock gates ahead of wide mask fanout   gates at the clock root, subtrees balanced against the ungated
                                                branch
   DDR input hold with 0 ns minimum delay       capture flops on a short local branch of pix_clk
   Forwarded output hold with 0 ns minimum      delay on out_data and out_valid against the out_clk path
   ============================================ ==================================================================
