.. ============================================================================
.. 001_classify_lanes.rst  Run record: first synthesis and the lane count
.. ============================================================================

==============================================
Run 001: first synthesis and CLASSIFY_LANES
==============================================

The segmenter's lane count was set from the first synthesis of the whole chip,
as the value whose instance count comes nearest the planned 31,000. Each value
was synthesized with ``make synth`` (flow/synth.tcl, slow-corner mapping, pads
and macros as black boxes) on the same RTL, with only the parameter changed in a
copy of the sources under build/.

.. table:: Synthesized instances by lane count

   ===== ========= ========== ============== =============
   Lanes Instances Flip-flops Cell area      From 31,000
   ===== ========= ========== ============== =============
   1     23,101    5,952      461,201 um2    -25.5%
   2     26,941    6,060      475,243 um2    -13.1%
   4     28,093    6,269      503,041 um2    -9.4%
   ===== ========= ========== ============== =============

The instance counts include the 52 pads and 8 macros. Four lanes come nearest,
so ``CLASSIFY_LANES`` is 4. That value is 9.4% below the plan; no value comes
within a few percent, and the design was neither padded nor cut to reach the
planned figure. With four lanes a block is classified in 16 cycles against 153.6
cycles of arrival.

The placed design holds more cells than the synthesized one: placement adds one
tie cell per tied pin (5,737 tie-high cells, mostly for the reset pins of flip-flops
without a reset) and the buffers of design repair. Those are counted in the
placement records, not here.

After the change the bench passed all twelve runs under the sign-off command's
bench check (``signoff run --only lock,design,bench``, 33 s, pixel rate 50.000
Mpixel/s).
