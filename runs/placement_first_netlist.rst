Floorplan and placement of the first netlist
============================================

We ran ``make place`` on the netlists of the first complete RTL (34,177 cells and 8,301 flops at synthesis) with four threads. Synthesis was rerun a few times as the RTL settled, so each comparison below was made on one netlist. The floorplan took 2 s, the power grid under 1 s and the placement with its scan stitch and trial global route about 20 s. ``make check-floorplan`` passed every check on the result, and the sign-off command's early run passed its tap rule on the placed DEF.

.. image:: lenana_txf_place.png
   :width: 50%

Our scripts printed these lines on the last run::

   floorplan: cells 5618.7 um2, macros 6048.2 um2, die 149.148 x 186.300 um (ratio 1.2491)
   floorplan: PLL keep-out 124.290 139.725 149.148 186.300
   scan_swap: 8301 flops swapped to scan flops
   scan_stitch: 8301 flops in 16 chains of 518 to 519, 0.19% apart
   PASS utilization: (5621.6 cells + 6048.2 macros) / (25347.7 core less keep-out) = 46.04%

Placement density
-----------------

The core is large for its cells, because the outline follows from 46% utilization with the macros counted in. At the placer's density of 0.60 the datapath was packed into the middle third of the core, and the corners by gearbox pairs 0 and 3 stayed empty. At 0.45 the rotator and the input registers spread over the full height in bit order, as the floorplan intends. The figures below come from the same netlist, before the weak xp cells were barred from repair. Congestion is the share of global-routing cells whose demand exceeds what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - Density
     - WNS (ps)
     - Global route wire (um)
     - Congested cells
   * - 0.35
     - +14.4
     - 540,102
     - 0.7%
   * - 0.45
     - +19.2
     - 490,342
     - 1.5%
   * - 0.60
     - +3.9
     - 445,372
     - 1.3%

We took 0.45, which gave the best slack for 10% more wire than 0.60.

Order of the table memories
---------------------------

The schedule and pilot SRAMs stand in one column east of the south training memory. The worst global-routing cell lay over that column, where the training memory's nets cross it on M5 to M7. We compared the pilot SRAM on the south edge (first order) with the schedule SRAM there (second order) over three placement seeds, with the xp cells barred.

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS, pilot south (ps)
     - WNS, schedule south (ps)
     - Congested cells, pilot south
     - Congested cells, schedule south
   * - 1
     - +2.8
     - +20.2
     - 2.0%
     - 1.9%
   * - 2
     - +32.3
     - +23.1
     - 1.9%
     - 1.9%
   * - 3
     - +12.4
     - +17.1
     - 2.0%
     - 1.2%

The difference is near the seed noise, but the schedule on the south edge was steadier in slack and never more congested, so we kept it.

Power grid
----------

We estimated the static drop on the placed design with the grid's own M9 straps as sources, the statement of work's macro powers, the SS supply of 0.63 V and an input activity of 0.2. The worst node sat beside the north-east corner of gearbox pair 0, where a cluster of large buffers hung on a rail 4 um from the nearest M5 strap. Halving the M5 strap pitch took the drop well inside the 2% limit, with no change in congestion or slack.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - Worst drop, VDD
     - Worst drop, VSS
     - Congested cells
   * - 5.4 um
     - 2.40%
     - 1.81%
     - 1.9%
   * - 2.7 um
     - 1.18%
     - 0.94%
     - 1.8%

The same run showed 18 cells without a supply connection, the scan-out buffers among them, because the stitch and the repair add cells after the grid is built. The placement stage now connects them and fails on any supply pin left open.

What failed and what was not checked
------------------------------------

The first placement stopped on six unconstrained endpoints. Four were the forwarded lane clock ports, which carry generated clocks, and two were the first stages of the reset synchronizers, which only a set_max_delay bounds. The stage now traces each listed endpoint again and fails only on those without a timed path.

Barring the xp cells from repair, as synthesis does, cost slack on the first order (+36.9 ps before, +2.8 ps after on seed 1). Every slack here is at SS with ideal clocks and placement parasitics, and the SRAM paths rest on typical-only Liberty, so they are estimates. The drop figures rest on a guessed activity rather than the workload run. Hold (−5.0 ps before the clock tree), the clock tree, routing, the sign-off drop check and DRC were not run.
