.. ============================================================================
.. 002_placement.rst  Run record: first placements of the full chip
.. ============================================================================

==============================================
Run 002: first placements of the full chip
==============================================

The full chip was placed on the planned floorplan with ``make place
place-timing`` (four threads): pad ring by name, eight macros placed by query,
pad-fed power grid, scan replacement, global placement and repair. Timing is at
the slow corner in the func mode with 5% derates, 0.25 ns setup uncertainty,
ideal clocks and placement parasitics.

.. image:: images/002_place.png
   :width: 420

1. Without timing repair
========================

The first placement (two lanes) ran design repair only. Setup missed by 2.626
ns with 198 failing endpoints:

.. code-block:: text

   -2.626   25  u_segmenter.fill_slot -> u_input_fifo.buffer_word
   -2.344    7  u_mq_coder.u_interval.decision_bit -> u_interval.qe_after_lps
   -1.580    4  u_mq_coder.u_code_register.code -> u_mq_coder.count
   -0.399    8  u_config_registers.dropped -> u_config_registers.dropped

The paths were long because design repair had built fanout trees of the
smallest buffer (``sg13g2_buf_1``, 0.4 ns a level) on every wide control net;
the worst path passed eleven of them. No cell on these paths had been sized.

2. With timing repair
=====================

Placement now runs ``repair_timing`` after design repair, with a 0.1 ns margin
and sizing before buffering. On four lanes it resized and buffered only the
failing cones.

.. table:: Placed timing before and after

   ============================ ============= ==================
   Figure                       Design repair With timing repair
   ============================ ============= ==================
   lanes                        2             4
   cells placed                 36,612        37,949
   utilization                  56.79%        56.69%
   setup WNS (ns)               -2.626        +0.010
   setup TNS (ns)               -325.7        0.000
   ============================ ============= ==================

The die is 2,459 um square and the core 1,738.6 x 1,512.0 um at 53.87% starting
utilization (594,062 um2 of cells after scan replacement and 822,015 um2 of
macros).

3. Open
=======

The remaining worst paths (0.01 to 0.06 ns of slack) are the input FIFO read
path through the segmenter's ready logic and the 24-bit dropped-pixel counter.
Both are being shortened in the RTL, so that no path leans on timing repair.
Hold was not checked at this stage, since clocks are ideal.
