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
