.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run that decided something has a record beside this table. Setup slack is
at the slow corner in the func mode, hold at the fast corner. A dash means the
stage did not produce the figure.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - lane count from synthesis
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 503,041
   * - 002
     - first placement, design repair only, two lanes
     - placement
     - -2.626
     - -325.7
     - --
     - --
     - --
     - 635,775
   * - 002
     - timing repair at placement, four lanes
     - placement
     - +0.010
     - 0.000
     - --
     - --
     - --
     - 668,113
   * - 003
     - six root gates, registered control paths
     - scan stitching
     - +0.713
     - 0.000
     - --
     - --
     - --
     - 703,842
   * - 004
     - first pass to GDS
     - clock tree
     - +0.054
     - 0.000
     - -0.595
     - --
     - --
     - 759,446
   * - 004
     - first pass to GDS
     - routing
     - -0.629 (global route)
     - --
     - -0.646 (slow)
     - 0
     - 0
     - 763,490
   * - 005
     - first full sign-off run on run 004
     - sign-off
     - -0.201
     - --
     - -0.913 (slow)
     - 0
     - 0 (router)
     - 763,490
   * - 007
     - frozen RTL, kept registers, own capture branch, new chain order
     - clock tree
     - -0.247
     - -0.940
     - -0.248
     - --
     - --
     - 793,326
   * - 007
     - frozen RTL to GDS
     - routing
     - -0.509 (global route)
     - --
     - -0.206 (slow)
     - 0
     - 0
     - 794,616
   * - 007
     - full sign-off on run 007
     - sign-off
     - -1.874
     - -24.81
     - -0.127
     - 0
     - 37,570 (fill off grid)
     - 794,616
   * - 007
     - DRC on run 007 streamed again, fill on the grid
     - sign-off (drc)
     - --
     - --
     - --
     - --
     - 0
     - 794,616
   * - 008
     - retiming flops, test clock taps, pixel clock halves balanced
     - clock tree
     - -0.298
     - -0.908
     - -0.094
     - --
     - --
     - 787,060
   * - 008
     - retiming flops to detailed routing
     - routing
     - -1.112 (global route)
     - --
     - -0.086 (slow)
     - 0
     - 0
     - --
   * - 008
     - ECO stage on extracted parasitics, two rounds
     - ECO
     - +0.122 (flow extraction)
     - 0.000
     - +0.049
     - --
     - 0
     - 790,244
   * - 008
     - full sign-off on run 008, pending list empty
     - sign-off
     - +0.206
     - 0.000
     - +0.063
     - 0
     - 0
     - 790,244
   * - 008
     - release run of release 1.0 (22c331e)
     - sign-off (release)
     - +0.206
     - 0.000
     - +0.063
     - 0
     - 0
     - 790,244
   * - 009
     - clean rebuild at fa096bd, ``make signoff`` with the own checks
     - sign-off
     - +0.206
     - 0.000
     - +0.063
     - 0
     - 0
     - 790,244
   * - 009
     - release run of release 1.1 (e55b8d5)
     - sign-off (release)
     - +0.206
     - 0.000
     - +0.063
     - 0
     - 0
     - 790,244
   * - 010
     - antenna diode ECO on release 1.1's database, 59 diodes, three routing rounds
     - ECO
     - +0.119 (flow extraction)
     - 0.000
     - +0.051
     - --
     - 0
     - 790,565
   * - 010
     - full sign-off of the ECO's configuration with the kit's extra DRC rules (8cc26e3)
     - sign-off
     - +0.207
     - 0.000
     - +0.065
     - 0
     - 0
     - 790,565
   * - 010
     - release run of release 1.2 (fe780a6)
     - sign-off (release)
     - +0.207
     - 0.000
     - +0.065
     - 0
     - 0
     - 790,565
   * - 011
     - ``make signoff`` from a clean clone at 230b2bf (release 1.2's stage inputs)
     - sign-off
     - +0.207
     - 0.000
     - +0.065
     - --
     - 0
     - --
   * - 012
     - 150 leaf clock gates, banks without recirculating multiplexers (9711e6d)
     - placement
     - +0.250
     - 0.000
     - --
     - --
     - --
     - 632,663
   * - 013
     - gated tree read by class, leaf gates placed before repair, func hold
       repaired one corner at a time, routed with the ECO and antenna
       stages; sign-off failed on clocks, one slew and a gate simulation
       timeout
     - sign-off
     - +0.119
     - 0.000
     - +0.063
     - 0
     - 0
     - 708,846
   * - 014
     - half-rate branches balanced, divider buffered at its root, leaf gate
       pull limited, antenna stage with drive buffers and a far diode reach
       (a1473ee)
     - sign-off
     - +0.096
     - 0.000
     - +0.063
     - 0
     - 0
     - 707,741
   * - 015
     - T.88 flush (no second 0xFF after a final B of 0xFF); new layout from
       a clean clone; split-net wire ordering limited to its nets; four ECO
       rounds; release run of release 2.0 (6da2e71)
     - release
     - +0.267
     - 0.000
     - +0.078
     - 0
     - 0
     - 708,610
