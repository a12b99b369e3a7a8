.. ============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ============================================================================

=============================
Cottonwood-MRC design review
=============================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings 1 to 14 come from that review, findings 15
to 19 from a second reading of the plan, and findings 20 to 22 from the
sign-off run of the first frozen layout (run 007), and findings 23 to 25 from
a review of the register-bank clock gating planned for release 2.0. Findings 1
to 7 are serious, as are 15 to 17, 19 to 21 and 23 to 25.

The table gives each finding's failing case, its fix and the test or run that
covers it. The last column states whether that test exists in the project now and has
been run on the design; the runs are recorded in ``runs/``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 3 30 8 30 30 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Exists
   * - 1
     - One-port state SRAM: at page start every decision renormalizes and writes its state back while the read for a later decision needs the same port.
     - serious
     - Two-port 512x16 state SRAM, read ahead on port A, written back on port B, with a bypass of every later write.
     - Bench runs ``contexts`` and ``workload``, byte for byte against the model; placed timing of the state loop.
     - yes
   * - 2
     - Two 784 um mask macros and a center gap need 1,709 um of width against a 1,640 um core.
     - serious
     - Core of about 1,740 x 1,510 um with three macro rows along the south edge.
     - Floorplan check script in CI; first placement.
     - yes
   * - 3
     - On the turned FIFO macros the Metal4 supply pins run parallel to Metal5, so no via forms.
     - serious
     - TopMetal1 stripes with via stacks across the turned macros.
     - Supply check at the power grid stage in CI; sign-off grid and macros checks.
     - yes; grid and macros pass in run 008's sign-off
   * - 4
     - A new width and strip count are taken while the coder still codes the previous page's last strip.
     - serious
     - Setup words are held at the FIFO head until the previous page's end packet is written; the flat threshold is latched per block.
     - Bench runs ``pages`` and ``text``.
     - yes
   * - 5
     - With the strip count set too large the page never ends; set too small, the extra strips hang the chip.
     - serious
     - PAGE_END or the next PAGE_START closes a page; the end packet carries strips received and a short-page flag; pixels outside a page are dropped and counted.
     - Bench run ``short_tall``.
     - yes
   * - 6
     - scan_en falls while a delayed group edge is still on its way, so later groups take functional data or an extra edge.
     - serious
     - clk is held low one period around each scan_en edge; each group's scan enable passes that group's own delay taps.
     - Bench run ``scan`` (protocol on RTL); scan shift simulation of the final netlist at both corners.
     - yes; timed from run 008's extracted parasitics, both corners pass
   * - 7
     - Shift hold from group 0 to a D pin in group 3 misses by up to 16 ns.
     - serious
     - Paths to scan flops' D pins are cut in the shift SDC only (hold, and setup since run 007), with a proof that every scan enable is 1 there.
     - Sign-off timing in shift; the scan enable proof.
     - yes; run 008 shift setup +4.059 ns, hold +0.067 ns
   * - 8
     - A 7-byte color packet leaves an odd byte in a 16-bit FIFO word at page end.
     - minor
     - Every packet has an even length; a color packet is 8 bytes.
     - Case ``text`` (odd count of non-flat blocks); the bench's length check on every packet.
     - yes
   * - 9
     - SRAM input hold is 1.05 ns at real slews, not 0.85 ns.
     - minor
     - Hold buffers are sized from 1.05 ns less the early SRAM clock.
     - Hold at the SRAM pins at both corners after the clock tree.
     - yes; run 008's sign-off hold passes at both corners, SRAM pins included
   * - 10
     - A 2.4 ns stagger step less 0.3 ns of group skew leaves 0.1 ns of window margin.
     - minor
     - Steps of 2.4 to 2.6 ns, groups matched within 0.2 ns, 2.0 ns between the last edge of one group and the first of the next.
     - Shift-edge spread script on the routed clock arrivals.
     - yes; run 008: 25.0%, though its steps are 2.73 to 2.86 ns at fast
   * - 11
     - Output hold with a 0 ns minimum delay and 10 pF misses by 0.41 ns at the fast corner.
     - minor
     - About 0.5 ns of delay on out_data and out_valid.
     - Fast-corner hold on the output ports in sign-off.
     - yes; passes in run 008's sign-off
   * - 12
     - Reset released with clk stopped: the pixel side accepts words while the core is still in reset.
     - minor
     - pix_ready also waits for the core's release through a synchronizer.
     - Bench run ``reset_stopped``.
     - yes
   * - 13
     - A front end that stops pix_clk right after its last word leaves the last block inside the chip.
     - minor
     - The interface specification states the trailing pix_clk edges.
     - Bench run ``trailing``.
     - yes
   * - 14
     - The interleave of color and mask packets changes with out_ready.
     - minor
     - The interleave is free, each packet type keeps its order, and the page end packet comes last.
     - Bench runs ``workload`` and ``backpressure``.
     - yes
   * - 15
     - A LINE_WIDTH or STRIP_COUNT word sent before the next PAGE_START is held while its page stays open, so the FIFO fills and the port hangs.
     - serious
     - Such a word closes an open page when it reaches the FIFO head, then waits for the end packet.
     - Case ``short_tall`` (page B is closed by its successor's LINE_WIDTH).
     - yes
   * - 16
     - A page closed inside a strip leaves the strip's coding, its count and the block position undefined.
     - serious
     - The incomplete block is discarded, the strip is completed with flat white filler blocks, coded and counted, and the block position is cleared.
     - Case ``short_tall`` (page A is closed after 20 blocks and 30 pixels of a strip).
     - yes
   * - 17
     - The plan's DDR capture pairs the upper half of one pixel with the lower half of the next for an edge-aligned front end.
     - serious
     - The lower half is taken on the falling edge, the upper half with valid and tag on the next rising edge.
     - Every bench run (the front end launches per the interface waveform); sign-off port timing on both edges.
     - yes
   * - 18
     - Output hold is checked only with equal loads; 10 pF on out_clk and 2 pF on out_data delays the clock past the data.
     - minor
     - Output delays hold for any load from 0 to 10 pF per pin; the data delay is sized from the unequal-load case.
     - Own timing run with 10 pF on out_clk and no load on out_data and out_valid at the fast corner.
     - yes; run 008: +0.265 ns fast hold, +1.696 ns slow setup
   * - 19
     - The host cannot read the status bits or the dropped-pixel count.
     - serious
     - A STATUS_READ word returns a status packet with the status, the enables and the dropped count.
     - Bench runs ``config`` and ``short_tall``.
     - yes
   * - 20
     - Capture inputs race the late test clock: 83 inputs (``pix_data``, ``out_ready``) missed capture hold by up to 2.37 ns at slow, because the pixel and half-rate domains take ``clk`` through their test muxes 2 to 3 ns after the pin while inputs could change 0 ns after it.
     - serious
     - The tester applies inputs 5 to 15 ns after the ``clk`` edge in shift and capture, and the trees behind the test muxes are balanced to the core's within 1.2 ns.
     - Capture and shift hold and setup at both corners in the sign-off run; the scan shift simulation driving inputs 5 to 15 ns after the edge.
     - yes, run 008
   * - 21
     - Late groups miss the scan-out strobe: group 3's chain ends are clocked about 19.7 ns after the pin at slow and the 16 mA pad takes 4.9 ns into 10 pF, so ``out_data[6]`` missed the strobe by 1.35 ns.
     - serious
     - A retiming flop on the undelayed ``clk`` at every scan-out, beside the east pads; every chain is one flop longer.
     - Shift output setup at the slow corner in the sign-off run; the scan shift simulation through the retiming flops.
     - yes, run 008
   * - 22
     - Mixed-edge run inside chain 6 loses a capture: the falling-edge pixel capture flops followed a rising-edge flop, whose captured value was overwritten on the first unload edge before the falling flop sampled it.
     - minor
     - The falling-edge run heads chain 6 right after its lockup latch, never at the chain's end.
     - The scan shift simulation's load, capture and unload, with a captured value checked at every flop of every chain.
     - yes
   * - 23
     - A gated bank that still recirculates through its enable multiplexer holds its value whether its gate is stuck open or closed, so such mutants leave every packet unchanged and the locked bench can never catch them.
     - serious
     - A gated bank has no recirculating multiplexer: its flops load on every edge of their leaf gate, so the gate alone holds them.
     - The sign-off mutants check on the gated RTL with the locked bench; its gatesim and equivalence checks.
     - partly; the bench passes on the gated RTL, mutants not yet run on it to a verdict
   * - 24
     - The coder's byte buffer loads about once in eight decisions, but its enable follows the renormalization count at the end of the coder loop that sets the 8.33 ns clock, and a leaf gate clocked earlier than its flops plus its setup would make that loop miss 120 MHz at the slow corner.
     - serious
     - The gating rule also asks for enable slack at the slow corner with OCV and uncertainty of at least the gate's insertion delay plus its setup, taken after the clock tree (plan, section 4.4). The measured slack decides, not a fixed list of coder banks.
     - The generated list of banks with each enable's slack; setup at the slow corner at placement and in the sign-off run.
     - partly; the list of run 013 gives the coder's ungated banks 4.107 to 7.277 ns after the clock tree, so none fails the slack test, and the case's premise did not hold; no sign-off run yet
   * - 25
     - The SRAM clock gates are clock-gate wrappers too. One shift rule for every gate (SCE from shift_mode, proved 1) either fails at the eight SRAM gates or clocks the macros in shift, whose inputs come from shifting registers of other groups and would write them on every shift edge.
     - serious
     - Only the root and leaf gates take SCE from shift_mode. The SRAM gates keep GATE and SCE at 0 while scan_en is 1.
     - ``scripts/check_shift_enable.tcl`` under the shift case analysis and its bad input (an SRAM gate's SCE joined to shift_mode); the bench's check that no SRAM clock pin has an edge while scan_en is 1.
     - yes; proof and bad input run on release 1.2's stitched netlist
