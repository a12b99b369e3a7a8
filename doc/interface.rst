.. ============================================================================
.. interface.rst  Ports, words, packets and coding of Cottonwood-MRC
.. ============================================================================

==========================================
Cottonwood-MRC interface specification
==========================================

Cottonwood-MRC takes color pages from a scanner front end as 24-bit RGB pixels
in 8x8-block order, splits every block into a one-bit mask and two colors, codes
the mask of each page as one MQ arithmetic-coded segment over the ten-pixel
JBIG2 generic-region template, and sends block colors and coded mask bytes to
the host as one packet stream. This document gives everything that is seen at
the pins, fully enough to build a bench and a reference model from it.

1. Pins
=======

The chip has 32 signal pins and 20 supply pins. All signal pins are 3.3 V CMOS
through the kit's pad cells. The supply pins and their places are listed in the
integration notes.

.. table:: Signal pins

   ============== ===== ======== ==================================================
   Pin            Dir   Clock    Function
   ============== ===== ======== ==================================================
   clk            in    --       core clock, 120 MHz; tester clock in test mode
   rst_n          in    async    reset, active low
   test_mode      in    static   1 selects test mode
   scan_en        in    static   1 selects scan shift (with test_mode)
   irq            out   --       interrupt, active high, quasi-static
   pix_clk        in    --       pixel clock, up to 50 MHz, from the front end
   pix_data[11:0] in    pix_clk  pixel or configuration word, double data rate
   pix_tag        in    pix_clk  1 marks a configuration word
   pix_valid      in    pix_clk  a word is launched in this cycle
   pix_ready      out   pix_clk  the chip can take a word
   out_clk        out   --       forwarded output clock, 60 MHz (clk / 2)
   out_data[7:0]  out   out_clk  output stream byte
   out_valid      out   out_clk  out_data holds a byte
   out_ready      in    out_clk  the host can take a byte
   ============== ===== ======== ==================================================

``pix_clk`` runs at any frequency up to 50 MHz, at any ratio to ``clk``, and
may stop between words (section 2.2).

In test mode ``pix_data[7:0]`` are the scan inputs and ``out_data[7:0]`` the
scan outputs of chains 0 to 7 (section 11).

2. Pixel input port
===================

2.1 Transfers
-------------

A 25-bit word (24 data bits and the tag) is transferred in one ``pix_clk``
cycle. The front end launches ``pix_valid``, ``pix_tag`` and the lower half of
the word on ``pix_data`` at a rising edge, and the upper half at the following
falling edge. The chip samples the lower half at that falling edge and the upper
half, ``pix_valid`` and ``pix_tag`` at the next rising edge.

The waveform below shows word n launched at rising edge R0. Each launched value
changes 0 to 4.5 ns after its edge.

.. code-block:: text

                 R0          F0          R1          F1          R2
   pix_clk     __/~~~~~~~~~~~\___________/~~~~~~~~~~~\___________/~~
   pix_valid   ==X=== 1 (word n) ========X=== next word ==========X==
   pix_tag     ==X=== tag n =============X=== next word ==========X==
   pix_data    ==X= n[11:0] =X= n[23:12] X= (n+1)[11:0] X= ...
   chip takes              n[11:0] @F0   n[23:12], valid, tag @R1

A word launched at a rising edge is transferred when ``pix_valid`` is 1 and
``pix_ready``, as the front end samples it at that same edge, is 1. The front
end must not launch a word (it holds ``pix_valid`` at 0) at an edge where it
samples ``pix_ready`` low. ``pix_ready`` is driven from a register on the rising
edge of ``pix_clk`` and changes 0 to 11.0 ns after that edge, which leaves the
front end 9.0 ns before the next rising edge. ``pix_valid`` may stay high for
any number of cycles, so one word can be transferred in every cycle
(50 Mwords/s).

2.2 Trailing cycles
-------------------

The chip needs ``pix_clk`` to run for at least three rising edges after the
rising edge that launched the last word. A word launched with fewer trailing
edges can stay inside the chip until ``pix_clk`` runs again.

2.3 Timing at the pins
----------------------

Timing counts at the pins against the ``pix_clk`` pin. The table gives the
window after the edge in which each signal changes, set by the front end for
the inputs and by the chip for ``pix_ready``.

.. table:: Pixel port timing

   ===================== ============== ============ ============
   Signal                Edge           Minimum (ns) Maximum (ns)
   ===================== ============== ============ ============
   pix_data              rise and fall  0.0          4.5
   pix_valid, pix_tag    rise           0.0          4.5
   pix_ready             rise           0.0          11.0
   ===================== ============== ============ ============

3. Input words
==============

3.1 Pixel words
---------------

A word with ``pix_tag`` at 0 is a pixel. Bits 23:16 are red, 15:8 green and 7:0
blue. Pixels arrive in 8x8-block order within 8-line strips: the blocks of a
strip left to right, and inside a block its eight rows top to bottom, each left
to right. A strip of a line width W holds W/8 blocks.

3.2 Configuration words
-----------------------

A word with ``pix_tag`` at 1 is a configuration word. Bits 23:20 are the
operation code and bits 19:0 the argument. Words with other codes are ignored.

.. table:: Configuration words

   ==== ============== ================ ======================================================
   Code Name           Argument         Action
   ==== ============== ================ ======================================================
   1    LINE_WIDTH     bits 12:0        line width in pixels, 8 to 5,120, a multiple of 8
   2    STRIP_COUNT    bits 11:0        strips per page, 1 to 4,095
   3    FLAT_THRESHOLD bits 7:0         contrast below which a block is flat
   4    PAGE_START     --               opens a page
   5    PAGE_END       --               closes the open page
   6    IRQ_ENABLE     bits 3:0         interrupt enable for status bits 3:0
   7    STATUS_CLEAR   bits 3:0         clears the status bits written as 1
   8    STATUS_READ    --               sends a status packet
   ==== ============== ================ ======================================================

Bits above the argument are ignored. A LINE_WIDTH outside its range or not a
multiple of 8, and a STRIP_COUNT of 0, are ignored and set status bit 3.

.. table:: Settings after reset

   ============== ========
   Setting        Value
   ============== ========
   line width     5,120
   strip count    877
   flat threshold 32
   irq enable     0
   status         0
   dropped count  0
   ============== ========

4. Pages
========

4.1 Opening and closing
-----------------------

A page is opened by PAGE_START. The line width and strip count in force at that
moment belong to the page until it closes. The page is closed by the first of:

- its last strip, when the strips received reach the strip count (a full page),
- PAGE_END,
- PAGE_START, LINE_WIDTH or STRIP_COUNT reaching the head of the input FIFO
  while the page is open, whether or not its argument is valid.

Words are taken from the input FIFO in stream order. PAGE_START, LINE_WIDTH,
STRIP_COUNT and, outside an open page, STATUS_READ are held at the head of the
FIFO until the previous page's end packet has been written to the output FIFO.
Held that way, a word never acts on a page that is still being coded. If such a
word reaches the head while a page is open, it first closes that page, as
PAGE_END would, and is then held. A setup sequence of LINE_WIDTH, STRIP_COUNT
and PAGE_START after an unfinished page therefore closes the page at its first
word, so the port waits only for that page's end packet.

4.2 Closing a page early
------------------------

A page closed by a word before its strip count is reached is a short page, and
the page end packet carries the short-page flag, even where filler blocks bring
the strips received up to the strip count. At an early close:

- an incomplete block (1 to 63 of its pixels received) is discarded,
- a strip of which any pixel was received is completed with filler blocks, and
  that strip is coded and counted in the strips received,
- the block position returns to the first pixel of a strip.

The discarded pixels are not counted as dropped. A page that received only part
of one block therefore codes one strip of filler blocks.

A filler block is flat, its mask bits are all 0, and both its colors are
white (255, 255, 255). Each filler block has a color packet with the filler
flag set. A page closed at a strip boundary gets no filler blocks. A page that
received no pixel closes with 0 strips and codes no mask segment.

4.3 Words outside a page
------------------------

A pixel word outside an open page is dropped. The dropped count (24 bits, it
stops at its largest value) is incremented and status bit 2 is set. PAGE_END
outside an open page is ignored.

5. Segmentation
===============

5.1 Luma and threshold
----------------------

Each pixel's luma is

.. code-block:: text

   Y = (77 * R + 150 * G + 29 * B) >> 8        (0 to 255)

For each block, ``min`` and ``max`` are the smallest and largest luma of its 64
pixels. The block is flat when ``max - min`` is less than the flat threshold that
was in force when the block's first pixel entered the chip's block buffer (a
FLAT_THRESHOLD word applies from the first block that starts after it).

5.2 Classes and colors
----------------------

In a block that is not flat, the block threshold is ``T = (min + max + 1) >> 1``.
A pixel with ``Y < T`` is foreground and gets mask bit 1; any other pixel is
background and gets mask bit 0. In a flat block every mask bit is 0.

Each color is an 8-bit average per channel, rounded:

.. code-block:: text

   average = (sum + (count >> 1)) / count        (integer division)

where sum and count are over the pixels of the class. In a flat block both
colors are the average over all 64 pixels. In a block that is not flat, the
foreground color averages the foreground pixels and the background color the
background pixels. A class without pixels (only possible when ``max == min`` and
the block is not flat, which happens with a threshold of 0) takes the other
class's color.

5.3 Mask word
-------------

Bit ``8 * r + c`` of a block's 64-bit mask word is the pixel in row r, column c
of the block (bit 0 is the top left pixel).

6. Mask coding
==============

6.1 Decisions
-------------

The mask of a page is coded in raster order: lines 0 to 8S - 1 for S strips, each
from x = 0 to W - 1. Each pixel is one decision, coded with its context:

.. code-block:: text

   CX = p(x-1, y)      << 0
      | p(x-2, y)      << 1
      | p(x+2, y-1)    << 2
      | p(x+1, y-1)    << 3
      | p(x,   y-1)    << 4
      | p(x-1, y-1)    << 5
      | p(x-2, y-1)    << 6
      | p(x+1, y-2)    << 7
      | p(x,   y-2)    << 8
      | p(x-1, y-2)    << 9

This is the JBIG2 generic-region template 2 with its adaptive pixel at its
nominal place (2, -1), without typical prediction. A pixel outside the page
(x < 0, x >= W, y < 0) is 0. Line y - 1 and y - 2 of the first two lines of a
strip come from the previous strip of the same page.

6.2 MQ encoder
--------------

The coder is the MQ encoder of ITU-T T.88 (JBIG2), Annex E, with the standard
47-state probability table. All 1,024 contexts start each page at state index 0
with MPS 0. One segment is coded per page. Its steps are:

.. code-block:: text

   INITENC:  A = 0x8000; C = 0; CT = 12; B = 0 (the byte before the segment)
   ENCODE(D, CX):
       q = Qe[I[CX]]
       A = A - q
       if D == MPS[CX]:
           if A & 0x8000 == 0:
               if A < q: A = q
               else:     C = C + q
               I[CX] = NMPS[I[CX]]
               RENORME
           else:
               C = C + q
       else:
           if A < q: C = C + q
           else:     A = q
           if SWITCH[I[CX]]: MPS[CX] = 1 - MPS[CX]
           I[CX] = NLPS[I[CX]]
           RENORME
   RENORME:
       repeat: A = A << 1; C = C << 1; CT = CT - 1; if CT == 0: BYTEOUT
       until A & 0x8000 != 0
   BYTEOUT:
       if B == 0xFF:
           emit B; B = C >> 20; C = C & 0xFFFFF; CT = 7
       else if C < 0x8000000:
           emit B; B = C >> 19; C = C & 0x7FFFF; CT = 8
       else:
           B = B + 1
           if B == 0xFF:
               C = C & 0x7FFFFFF; emit B; B = C >> 20; C = C & 0xFFFFF; CT = 7
           else:
               emit B; B = (C >> 19) & 0xFF; C = C & 0x7FFFF; CT = 8
   FLUSH (after the page's last decision):
       T = C + A; C = C | 0xFFFF; if C >= T: C = C - 0x8000
       C = C << CT; BYTEOUT; C = C << CT; BYTEOUT
       emit B; if B != 0xFF: emit 0xFF; emit 0xAC

``emit`` appends a byte to the segment, except the very first emit of a page,
which writes the byte before the segment and is dropped. A is a 16-bit and C a
28-bit register, B an 8-bit register. The segment is the emitted bytes in
order, ending with 0xFF 0xAC. A final B of 0xFF is the first byte of the
marker.

7. Output stream
================

7.1 Packets
-----------

The output is a stream of bytes grouped into packets. A packet starts with a
header byte, whose bits 7:5 give the type and bits 4:0 a length, followed by its
payload. Every packet has an even number of bytes.

.. table:: Packet types

   ==== ========== ============ =========================================================
   Type Name       Length field Payload
   ==== ========== ============ =========================================================
   1    page start 5            0, width[12:8], width[7:0], strips[11:8], strips[7:0]
   2    color      7            flags, fg red, fg green, fg blue, bg red, bg green, bg blue
   3    mask       n, 1 to 15   n coded bytes, then one 0 byte when n is even
   4    page end   3            flags, strips[11:8], strips[7:0]
   5    status     5            status, irq enable, dropped[23:16], [15:8], [7:0]
   ==== ========== ============ =========================================================

The color flags are bit 0 (flat) and bit 1 (filler block). The page end flags
are bit 0 (short page). In the page end packet, strips is the number of strips
received and coded. In the status packet, status and irq enable take bits 3:0
of their bytes, and bits 7:4 are 0.

The coded bytes of a page's segment are carried in mask packets in order. A mask
packet is sent once 15 coded bytes are waiting, and the rest (1 to 15 bytes) in
one last mask packet after the segment's last byte.

7.2 Order
---------

Within a page the page start packet comes first and the page end packet last.
Color packets are in block order, mask packets in segment order and status
packets in read order. A status packet for a STATUS_READ inside an open page
comes after that page's start packet and before its end packet. The interleave
of color, mask and status packets between those two is free, and depends on the
output's backpressure.
A STATUS_READ outside a page is held like PAGE_START (section 4.1), so its
packet follows the previous page's end packet, shows that page's page_done, and
precedes anything later.

The coding of a strip starts once it is known whether the strip ends its page:
at once for the strip that reaches the strip count, and otherwise when the word
after the strip's last pixel reaches the head of the input FIFO (the next
strip's first pixel, or a word that closes the page). A front end that pauses at
a strip boundary therefore delays that strip's mask packets until it goes on.

8. Output port
==============

``out_clk`` is the core clock divided by two. ``out_data`` and ``out_valid`` are
launched at the rising edge of ``out_clk`` and the host samples them at the next
rising edge. A byte is transferred at each rising edge of ``out_clk`` at which
``out_valid`` and ``out_ready`` are both 1. Once ``out_valid`` is 1, it and
``out_data`` hold until the byte is transferred. ``out_ready`` is launched by the
host at the rising edge of ``out_clk``. The table gives the window after the
``out_clk`` rising edge at the pin in which each signal changes.

.. table:: Output port timing

   ===================== ============ ============ ============
   Signal                Against      Minimum (ns) Maximum (ns)
   ===================== ============ ============ ============
   out_data, out_valid   out_clk rise 0.0          9.17
   out_ready             out_clk rise 0.0          7.5
   ===================== ============ ============ ============

The output windows hold for any board load from 0 to 10 pF on each output pin
separately, out_clk included.

9. Status and interrupt
=======================

.. table:: Status bits

   === ============= ========================================================
   Bit Name          Set when
   === ============= ========================================================
   0   page_done     a page end packet is written
   1   short_page    a page closes early
   2   dropped       a pixel word outside a page is dropped
   3   setting_error a LINE_WIDTH or STRIP_COUNT word is ignored
   === ============= ========================================================

A status bit stays set until STATUS_CLEAR clears it. Clearing bit 2 also clears
the dropped count. When a bit is set in the same cycle that it is cleared, it
stays set. ``irq`` is 1 while any status bit and its enable bit are both 1; it is
driven from a register on ``clk``, and the host synchronizes it.

10. Resets
==========

``rst_n`` is asynchronous. When it is low, every domain is in reset: the
settings return to the values of section 3.2, the status and dropped count are
cleared, both FIFOs are emptied, any open page is abandoned without an end
packet, ``pix_ready`` and ``out_valid`` are 0 and ``irq`` is 0.

The core domain leaves reset two rising edges of ``clk`` after ``rst_n``
rises. The pixel and output domains leave reset two rising edges of their own
clock after the core domain has left it. A domain whose clock is stopped stays
in reset while the others run. Outside test mode ``out_clk`` is held low while
the core domain is in reset.

.. table:: What each domain's reset does

   ============== ============ ====================================================
   Domain         Clock        While in reset
   ============== ============ ====================================================
   core           clk          page control, segmenter, coder and packetizer idle;
                               input FIFO read side and output FIFO write side empty
   pixel          pix_clk      ``pix_ready`` is 0; input FIFO write side empty
   output         clk / 2      ``out_valid`` is 0; output FIFO read side empty
   ============== ============ ====================================================

``pix_ready`` rises at the first ``pix_clk`` rising edge after the pixel domain
has left reset. A word can be transferred at the first rising edge of
``pix_clk`` at which ``pix_ready`` is 1, and a byte at the first rising edge of
``out_clk`` at which ``out_valid`` is 1. After reset the first packet of the
stream is the first page start or status packet.

11. Scan and test mode
======================

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1,
every flip-flop is clocked from ``clk`` and the reset synchronizers are
bypassed, so ``rst_n`` drives every reset directly.

While ``test_mode`` and ``scan_en`` are both 1, the clocks of the eight SRAM
macros are stopped, and no clock pin of any macro in the table below has an
edge. This keeps the random chain data away from the macros' enables and keeps
the macros out of the shift power. With ``scan_en`` at 0, in capture as in
functional use, the macros are clocked with the units that hold them.

.. table:: SRAM clock pins stopped in shift

   ================= ================================= ============
   Instance          Kit macro                         Clock pins
   ================= ================================= ============
   u_mask_a_main     RM_IHPSG13_1P_512x64_c2_bm_bist   A_CLK
   u_mask_b_main     RM_IHPSG13_1P_512x64_c2_bm_bist   A_CLK
   u_mask_a_tail     RM_IHPSG13_1P_256x64_c2_bm_bist   A_CLK
   u_mask_b_tail     RM_IHPSG13_1P_256x64_c2_bm_bist   A_CLK
   u_line_buffer     RM_IHPSG13_1P_256x64_c2_bm_bist   A_CLK
   u_context_state   RM_IHPSG13_2P_512x16_c2_bm_bist   A_CLK, B_CLK
   u_input_fifo_ram  RM_IHPSG13_2P_256x32_c2_bm_bist   A_CLK, B_CLK
   u_output_fifo_ram RM_IHPSG13_2P_256x16_c2_bm_bist   A_CLK, B_CLK
   ================= ================================= ============

11.1 Scan chains
----------------

Full scan uses eight chains of equal length (within one flip-flop). Chain k
takes its scan input from ``pix_data[k]`` through a negative-level lockup latch
on ``clk`` and drives ``out_data[k]`` while ``test_mode`` and ``scan_en`` are
both 1. The chains form four shift-clock groups of two chains (chains 2g and
2g + 1 in group g). In shift, group g is clocked g delay steps of 2.4 to 2.6 ns
(fast corner) after group 0, so no 2 ns window holds the edges of more than one
group. The whole stagger is about 18 to 20 ns at the slow corner.

Every chain ends on a retiming flip-flop on the undelayed ``clk``, so every
scan output changes a few ns after the rising edge of ``clk`` whatever its
group. The retiming flip-flop holds 0 outside shift. The twelve flip-flops that
take ``pix_data[11:0]`` on the falling edge of ``pix_clk`` also shift on the
falling edge, and they head their chain right behind its lockup latch.

A chain of N scan flip-flops loads in N shift cycles and is N + 1 stages long
with its retiming flip-flop:

* A rising-edge head takes the bit applied in the cycle before. The bit applied
  in the cycle that raises ``scan_en`` is the first one taken.
* A falling-edge head takes the bit applied in the same cycle, so that chain's
  bits come one cycle later. The bit of the ``scan_en`` cycle is not taken, and
  the bit of the last shift cycle is.
* On unload, the strobe in the cycle that raises ``scan_en`` shows the retiming
  flip-flop, which holds 0 after capture, and the strobe in shift cycle c shows
  the flip-flop at order N - c. A bit applied at ``pix_data[k]`` reaches
  ``out_data[k]`` N + 1 shift cycles later.

The scan chain document (Cottonwood-MRC scan chains) and the shift order file
beside it, both generated from the final layout, give every chain's lockup
latch, its flip-flops in shift order, its retiming flip-flop, its load and
unload counts and each group's clock arrivals.

In test mode ``out_clk`` is the clock of shift group 2, the group of the
output domain: it follows ``clk``, two stagger steps later while ``scan_en`` is
1.

11.2 Tester timing
------------------

The tester's timing is given below against the ``clk`` pin. Inputs must change
while ``clk`` is high, clear of the rising edge, which reaches the pixel and
half-rate domains late through their test clock muxes, and of the falling edge
at 20 ns, which opens the scan-in lockup latches and, in capture, clocks the
upper half of the pixel port.

.. table:: Tester timing in shift and capture

   ============================== ==================================
   Item                           Value
   ============================== ==================================
   ``clk`` period                 40 ns (25 MHz), 50% duty cycle
   Inputs applied                 5 to 15 ns after the rising edge
   Outputs strobed                10 ns before the next rising edge
   Strobed in shift               ``out_data[7:0]`` only
   Strobed in capture             every output
   ``clk`` held low               one full period before and after
                                  every edge of ``scan_en``
   ============================== ==================================

In shift ``out_valid``, ``pix_ready`` and ``irq`` follow the shifting
flip-flops and carry no data, so they are not strobed.

11.3 Test sequence
------------------

Test mode is entered and left with ``clk`` and ``pix_clk`` stopped low:
``test_mode`` changes, and ``clk`` starts one period later. ``pix_clk`` stays
stopped for the whole test. ``rst_n`` is a tester input in test mode and clears
every flip-flop at once while it is 0. It must be 1 for the whole of every
shift, or the chains are cleared. A pattern runs as follows:

1. With ``clk`` low, ``scan_en`` rises, and ``clk`` stays low for one more
   period (the dead cycle).
2. Load: one shift cycle per flip-flop of the longest chain, while the
   previous pattern's captured values are unloaded.
3. ``clk`` stays low for one period, ``scan_en`` falls, and ``clk`` stays low
   for one more period.
4. Capture: one ``clk`` cycle with ``scan_en`` at 0. Rising-edge flip-flops
   capture on its rising edge and the falling-edge pixel flip-flops at 20 ns.
5. Steps 1 and 2 follow with the next pattern.

12. Order of requests on shared resources
=========================================

The table gives the outcome wherever two requests meet on one resource.

.. table:: Conflicts and their outcome

   ============================================== =======================================================
   Case                                           Outcome
   ============================================== =======================================================
   FLAT_THRESHOLD between pixels of a block       applies from the next block
   IRQ_ENABLE, STATUS_CLEAR inside a page         act at once, in stream order
   status event and STATUS_CLEAR in one cycle     the bit stays set
   STATUS_CLEAR of bit 0 between a page's close   free: the bit may be cleared before or after
   and its end packet                             the end packet sets it
   STATUS_READ inside a page                      snapshot when decoded; packet place free (section 7.2)
   PAGE_START etc. during an open page            closes the page, then held (section 4.1)
   color and mask packets of one page             interleave free, each type in order
   context state read and write on one context    the read returns the value written (bypass)
   mask buffer half read while written            cannot happen; halves alternate by strip
   input FIFO full                                ``pix_ready`` falls; no word is lost
   output FIFO full                               the packetizer, coder and segmenter stall
   ============================================== =======================================================
