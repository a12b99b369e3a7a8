.. ============================================================================
.. integration.rst  Notes for board, test and chip integration
.. ============================================================================

=================================
Cottonwood-MRC integration notes
=================================

Cottonwood-MRC is delivered as a complete chip: a 2,487 um square die in IHP
SG13G2 with 13 pads on each side, seal ring and fill, which sign-off takes flat
as the single level ``cottonwood``. These notes give what a board or package
designer, a test engineer and a chip integrator need beyond the interface
specification. Figures measured on a layout name their run. Release 1.2 is
run 010's layout: run 008's, which run 009 rebuilt from a clean clone, with 59
antenna diodes added by an ECO (run records of runs 008, 009 and 010).
Release 2.0, with leaf clock gates inside the units and T.88's segment
ending, is run 015's layout; its pinout, outline, memories and modes are
release 1.2's.

1. Pinout
=========

The pinout is that of the previous part and must not change. Pads are listed
from the south end of the west and east sides and from the west end of the north
and south sides.

.. table:: Pad order

   ===== ============ ============ ============ =============
   Place West         North        East         South
   ===== ============ ============ ============ =============
   1     iovdd        pix_clk      vss          iovss
   2     vss          pix_data[8]  vdd          iovdd
   3     iovss        pix_data[9]  out_data[0]  vdd
   4     vdd          pix_data[10] out_data[1]  vss
   5     iovdd        pix_data[11] out_data[2]  test_mode
   6     pix_data[0]  pix_tag      out_data[3]  scan_en
   7     pix_data[1]  pix_valid    out_valid    clk
   8     pix_data[2]  pix_ready    out_clk      rst_n
   9     pix_data[3]  vdd          out_ready    irq
   10    pix_data[4]  iovss        out_data[4]  vdd
   11    pix_data[5]  vss          out_data[5]  vss
   12    pix_data[6]  iovss        out_data[6]  iovss
   13    pix_data[7]  iovdd        out_data[7]  iovdd
   ===== ============ ============ ============ =============

The pinout document (Cottonwood-MRC pinout, section 1) is generated from the
final layout and gives the centre of every bond pad, its pad cell and the use of
its pin in each mode. Its generator stops wherever the layout departs from the
table above.

2. Die and bond pads
====================

The die is 2,487 um square (6,185,169 um2). The outline was frozen with the
RTL, and the locked limits cap the die area at that value. The ring is built
inwards from the die edge as the table below gives it.

.. table:: Die and ring (floorplan settings and report, run 008)

   ================================ ==========================================
   Item                             Value
   ================================ ==========================================
   Die                              2,487 x 2,487 um
   Pad cells                        80 x 180 um, outer edge 140 um from the
                                    die edge
   Corner cells                     180 x 180 um
   Pads per side                    13, at a pitch of 142.08 um
   Bond pad                         70 um square, Metal3 to TopMetal2
   Bond pad place                   7 um outside the outer edge of its pad
                                    cell, centred on the cell (98 um from the
                                    die edge to its centre)
   Gap between pad cells and core   40 um on the west and east sides, 156.28
                                    um on the north and south sides, holding
                                    the core supply ring
   Core                             1,766.88 x 1,534.68 um, lower left corner
                                    at (360.00, 476.28)
   ================================ ==========================================

Every bond pad is joined to its pad cell on each of its metals across the 7 um
gap. The abstract LEF of the hand-off (section 8) gives the bond pads as pins on
TopMetal2. The seal ring and the metal, Activ and GatPoly fill are in the GDS
(run 008).

3. Supplies
===========

The chip has five pads each of ``vdd``, ``vss``, ``iovdd`` and ``iovss``. The
pad cells are listed below.

.. table:: Supply pads

   ======== ===================== ======== ==================
   Pin      Pad cell              Voltage  Feeds
   ======== ===================== ======== ==================
   vdd      sg13g2_IOPadVdd       1.2 V    core supply ring
   vss      sg13g2_IOPadVss       0 V      core supply ring
   iovdd    sg13g2_IOPadIOVdd     3.3 V    pad ring
   iovss    sg13g2_IOPadIOVss     0 V      pad ring
   ======== ===================== ======== ==================

The core ring on TopMetal1 and TopMetal2 is fed only by the ``vdd`` and ``vss``
pads, which stand in five pairs: one on the west, north and east sides and two
on the south side. The pad ring's supplies join by abutment inside the pad cells
and enter at the ``iovdd`` and ``iovss`` pads on the west, north and south
sides.

Power and static IR drop were measured by the sign-off command on two workloads
at the typical corner, from simulated activity on the final netlist: the
halftone page at 120 MHz, and scan shift with random chain data at the
tester's 40 ns clock. Release 2.0's figures come from run 015, release 1.2's
from run 010. The IR check feeds the core rails at the ten core
supply pads alone, and its limit is 1.6% per rail (2% at 1.25 times the heavier
workload's power). Core current is the power less the pad cells' share, over
1.2 V, and the current per pad pair assumes that the five pairs share it
evenly.

.. table:: Power, current and static drop (sign-off power and IR runs)

   ============================ ========= ========= ============ ============== ======= =======
   Workload                     Power     Pad cells Core current Per core pair  Drop    Drop
                                                                                on VDD  on VSS
   ============================ ========= ========= ============ ============== ======= =======
   halftone page, release 2.0   38.66 mW  9.66 mW   24.2 mA      4.83 mA        0.304%  0.321%
   scan shift, release 2.0      26.54 mW  7.24 mW   16.1 mA      3.22 mA        0.193%  0.234%
   halftone page, release 1.2   74.05 mW  9.66 mW   53.7 mA      10.7 mA        0.66%   0.83%
   scan shift, release 1.2      27.83 mW  7.68 mW   16.8 mA      3.36 mA        0.193%  0.242%
   ============================ ========= ========= ============ ============== ======= =======

The pad ring's own supply current was not measured, since the IR check leaves
out the pads' own current.

4. Board loads and pin timing
=============================

The signal pins use the pad cells below, and all of them are 3.3 V CMOS.

.. table:: Signal pad cells

   ================ ========================== ==================
   Pins             Cell                       Note
   ================ ========================== ==================
   inputs           sg13g2_IOPadIn             3.3 V input
   outputs          sg13g2_IOPadOut16mA        16 mA push-pull
   ================ ========================== ==================

Timing is specified with any board load from 0 to 10 pF on each output pin
separately, ``out_clk`` included, and with the inputs driven by a 16 mA output
pad of the same kind. ``out_clk`` and the data it clocks must still be routed
with matched lengths, because output hold is held against the clock at the pin
and any board skew between them comes out of that margin. The project's output
check, with 10 pF on ``out_clk`` and none on the data and the other way round,
gave at worst +0.265 ns of hold at the fast corner and +1.696 ns of setup at the
slow corner (run 008, extracted wires).

The port timing is summarized below. The interface specification (sections 2.3,
8 and 11.2) is the authority for every figure.

.. table:: Pin timing summary

   ===================== ===================== ==================================
   Pins                  Against               Window
   ===================== ===================== ==================================
   pix_data[11:0]        pix_clk, both edges   input changes 0 to 4.5 ns after
   pix_valid, pix_tag    pix_clk rise          input changes 0 to 4.5 ns after
   pix_ready             pix_clk rise          output changes 0 to 11.0 ns after
   out_data, out_valid   out_clk rise          output changes 0 to 9.17 ns after
   out_ready             out_clk rise          input changes 0 to 7.5 ns after
   test inputs           clk rise, 40 ns       applied 5 to 15 ns after
   test outputs          clk rise, 40 ns       strobed 10 ns before the next rise
   ===================== ===================== ==================================

5. Clocks, reset and idle power
===============================

``clk`` (120 MHz) and ``pix_clk`` (up to 50 MHz) are independent. ``out_clk``
is ``clk`` divided by two and is forwarded with the data. ``rst_n`` may be
asserted at any time and must stay low for at least two cycles of the slowest
running clock. ``pix_clk`` must run three rising edges past the last word that
the front end launches (interface specification, section 2.2). ``irq`` is
quasi-static and must be synchronized by the host.

Between pages ``clk`` keeps running, and root clock gates stop the segmenter,
the mask buffer data path, the context former, the coder and the packetizer.
With ``pix_clk`` at 50 MHz and ``out_ready`` at 1, even after a long idle time,
``irq`` rises within 13 ``clk`` cycles of the launch of a word that sets an
enabled status bit, and the host takes the last byte of a page start or status
packet within 40 ``clk`` cycles of the launch of its word. From release 2.0, 150
leaf clock gates inside the units also stop 4,838 of the 6,697 flip-flops
whenever their bank does not load, during pages too (plan, section 4.4). The
gates are latch-based (``sg13g2_slgcp_1``), and test mode holds every one of
them open in shift, except the gates in front of the SRAM clock pins, which
stay shut. The clock tree builds each gate's subtree below its root gate,
and the half-rate divider hangs at the root of its group tree, so that the
half-rate registers arrive close to the core's. Idle standard-cell power is
3.304 mW against 26.079 mW at full load, or 12.67% with a limit of 15% (the
project's idle power check on run 015's antenna layout, wires extracted at
the typical corner); release 1.2 idled at 6.385 mW against 61.75 mW
(10.34%).

6. Test
=======

The chip has full scan in eight chains and four staggered shift groups. The
interface specification gives the chains (section 11.1), the tester timing
(section 11.2) and the test sequence (section 11.3). The scan chain document
(Cottonwood-MRC scan chains) lists every chain's group, lockup latch, head,
retiming flip-flop and load and unload counts, and each shift group's stagger
tap and clock arrivals at the fast and slow corners. It is generated from the
final database by ``make scan-doc``, and the shift order file beside it
(``doc/scan_order.txt``) names every flip-flop in shift order. The test pins
are listed below.

.. table:: Test mode pins

   ============== =====================================================
   Pin            In test mode
   ============== =====================================================
   clk            tester clock, 25 MHz (40 ns)
   test_mode      1 for the whole test
   scan_en        1 for shift, 0 for capture
   pix_data[7:0]  scan inputs of chains 0 to 7
   out_data[7:0]  scan outputs of chains 0 to 7
   rst_n          drives every reset directly (synchronizers bypassed),
                  1 through every shift
   pix_clk        stopped low
   ============== =====================================================

7. SRAM macro abutment
======================

The line buffer stands back to back on the tail macro of mask half A, and the
context state SRAM on that of half B, each 2.18 um from its neighbour (macro
placement report). In run 007 the kit's wells deck reported 645 NW.b1 markers
at these SRAMs. The project's check ``scripts/macro_abutment`` runs the deck's
NWell table on a layout and on each macro's own GDS, and places every marker
against the macro outlines (``make macro-abutment``). Its results are given
below.

.. table:: NW.b1 markers at the SRAMs (``scripts/macro_abutment``)

   ================================= ======= ======= =======================================
   Layout                            Run 007 Run 008 Place
   ================================= ======= ======= =======================================
   merged chip GDS                   0       0
   each SRAM macro's own GDS, alone  0       0
   sign-off's DRC input              645     645     run 007: inside one macro each, line
                                                     buffer 258, mask tail A 258, mask
                                                     tail B 129; run 008: not sorted
   ================================= ======= ======= =======================================

In run 007 every marker came from the copy of the layout that sign-off's DRC
reads, in which the SRAMs are black boxes, and none lay across a gap between
abutted macros. The merged chip of either run has none, so the abutment adds no
NW.b1 fault. In run 008 sign-off's wells deck again reported 645 NW.b1 markers
on its DRC input, which its verdict does not count. They were not sorted by
place, because the check could not match the black boxes of that copy to the
layout's macro instances.

8. Hand-off views
=================

``make handoff`` writes the views below from the released layout, the antenna
stage's database (``build/antenna/antenna.odb``), into ``build/handoff``,
with a manifest that names the database, the source commit and the size of
every view. The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. table:: Hand-off views

   ================================ =============================================
   File                             Contents
   ================================ =============================================
   cottonwood.gds                   final GDS with bond pads, seal ring and fill
   cottonwood.lef                   abstract: die outline, bond pads as pins on
                                    TopMetal2, every metal blocked elsewhere
   cottonwood.v                     netlist without supplies
   cottonwood_pwr.v                 netlist with supplies and supply pads
   cottonwood_CORNER.lib            Liberty timing model, func mode, per corner
   cottonwood_CORNER.spef           extracted parasitics, per corner
   cottonwood_MODE.sdc              constraints of func, shift and capture as
                                    sign-off reads them, clocks propagated
   pinout.rst                       pinout document, checked against section 1
   manifest.txt                     database, source commit and view sizes
   ================================ =============================================

The views have these limits:

- The Liberty views have no arcs for ``out_data``, ``out_valid`` and
  ``out_ready``. Those pins are timed against ``clk_half``, a clock generated
  inside the chip, and the timing model writer relates arcs only to clocks
  whose source is a port. Their budgets are those of the interface
  specification, section 8.
- The Liberty views are written without the board's input driver, so the
  integrator's own drive must be applied to the inputs.
- The Liberty, netlist and SDC views are written from the kit's libraries,
  not from the copies that the sign-off command patches for its own runs. The
  fast view takes the SRAMs' fast corner at -55 C, the kit's only fast SRAM
  corner.
- The netlists leave out cells without a signal pin (fill, decap, pad fillers
  and corners), as the netlist that sign-off compares does.

``make handoff`` wrote the views of release 2.0 at commit 6da2e71 from the
antenna stage's database of run 015, in the same clone as its release run;
its pinout document equals ``doc/pinout.rst``. The views of release 1.2 come
from ``make handoff`` at fe780a6 (run 010). Both carry the open items of
section 9.

9. Open items
=============

The chip is signed off: the sign-off command's release run ended SIGNOFF
PASS on release 2.0 (run 015) and, on the antenna ECO's configuration, on
release 1.2 (run 010), and ``signoff/pending`` is empty. These items stay
open outside the sign-off command's verdict:

- Release 1.2's antennas behind SRAM inputs are closed by its ECO. A stricter copy of the
  kit's antenna deck, which counts a diode or a driver only once the metal up
  to the layer in question joins it (the sign-off command's closing notes,
  section ihp-sg13g2), marked seven gate inputs on release 1.1's GDS at
  cumulative ratios of 200.7 to 249.7 against 200: three of the context state
  SRAM (249.7, 214.4, 209.7), two of the input FIFO RAM (220.9, 204.8) and two
  standard-cell inputs (201.8, 200.7). The ECO gave 59 gates a diode, every
  one of the seven among them, and the same deck finds no gate over a limit on
  release 1.2's GDS. Eight SRAM inputs selected by the ECO's rule had no room
  for a diode within 40 um (seven at the line buffer's west end, under the
  input FIFO RAM's halo, and one of the mask tail A); they keep release 1.1's
  wires at 155.0 to 183.1 by the ECO's figure, and the deck passes them.
  Release 2.0's antenna stage found room for all 68 gates it selected (73
  diodes), and the same deck finds no gate over a limit on its GDS (run
  015).
- The Liberty views have no arcs for the pins timed against ``clk_half``
  (section 8).
- The release run leaves out the kit's extra DRC rules, as the sign-off
  command does at a release of this size. Runs 008 and 009 ran them on the
  layout before the ECO and run 010's full run (commit 8cc26e3) on release
  1.2's GDS, and each passed. On release 2.0's GDS a DRC-only run at
  6da2e71 ran all 863 rules with density and passed (run 015).
