.. ============================================================================
.. integration.rst  Notes for board and chip integration
.. ============================================================================

=================================
Cottonwood-MRC integration notes
=================================

Cottonwood-MRC is delivered as a complete chip: a square die with 13 pads on
each side, seal ring and fill. This document gives what a board or package
designer and a test engineer need beyond the interface specification.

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

Every side has at least one core supply pair. The five ``vdd`` and five ``vss``
pads feed the core ring and nothing else; the ``iovdd`` and ``iovss`` pads feed
the pad ring.

2. Pads and board loads
=======================

.. table:: Pad cells

   ================ ========================== ==================
   Pins             Cell                       Note
   ================ ========================== ==================
   inputs           sg13g2_IOPadIn             3.3 V input
   outputs          sg13g2_IOPadOut16mA        16 mA push-pull
   core supply      sg13g2_IOPadVdd, IOPadVss  1.2 V core
   I/O supply       sg13g2_IOPadIOVdd, IOVss   3.3 V pad ring
   ================ ========================== ==================

Timing is specified with any board load from 0 to 10 pF on each output pin, and
with the inputs driven by a 16 mA output pad of the same kind. ``out_clk`` and
the data it clocks should still be routed with matched lengths, because the
output hold budget is held against the clock at the pin.

3. Clocks and reset
===================

``clk`` (120 MHz) and ``pix_clk`` (50 MHz) are independent. ``out_clk`` is
``clk`` divided by two and is forwarded with the data. ``rst_n`` may be asserted
at any time and must stay low for at least two cycles of the slowest running
clock. ``pix_clk`` must run three rising edges past the last word that the front
end launches (interface specification, section 2.2). ``irq`` is quasi-static and
must be synchronized by the host.

4. Test protocol
================

Test mode uses the tester clock on ``clk`` at 25 MHz (40 ns). The tester drives
inputs 5 to 15 ns after the rising edge of ``clk``, while ``clk`` is high, and
strobes outputs 10 ns before the next rising edge.

.. table:: Test mode pins

   ============== =================================================
   Pin            In test mode
   ============== =================================================
   test_mode      1 for the whole test
   scan_en        1 for shift, 0 for capture
   pix_data[7:0]  scan inputs of chains 0 to 7
   out_data[7:0]  scan outputs of chains 0 to 7
   rst_n          drives every reset directly (synchronizers bypassed)
   ============== =================================================

``clk`` must be held low for one full period (40 ns) before and after every edge
of ``scan_en``, because the four shift groups are clocked up to 18 ns apart and
each group's scan enable follows its own delayed clock. Chains 2g and 2g + 1
form shift group g. The scan stage writes the chain list of the layout
(``scan_chains.txt``): every chain's flip-flops in shift order and its count of
shift cycles. The chain that holds the twelve falling-edge pixel capture
flip-flops shifts one cycle fewer than it has flip-flops.

5. Hand-off views
=================

The flow writes the GDS, the final DEF and database, the synthesized netlist and
the chain list into ``build/flow``, and the sign-off run writes the final netlist
it reads from the database. The constraints of each mode are in
``constraints/``. Abstract views for a higher level (LEF, Liberty at the three
corners, SPEF) are not written by the flow yet. The run records state which
database a view came from and whether it is signed off.
