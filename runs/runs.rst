Runs
====

Slacks are at SS in the functional mode. Before the clock tree they are taken with ideal clocks and estimated parasitics. Overflow is the global router's, in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - `First netlist placement <placement_first_netlist.rst>`_
     - placement
     - +27.7
     - 0
     - −5.0
     - 0
     - not run
     - 12,056
