First routed block
==================

We took the block from the clock tree through ``make gds`` (``flow/route.tcl``, ``flow/final.tcl`` and ``flow/gds.py``) several times, first at commit a5d729a and last at b83998a. The last run also took in a new netlist, after the FEC input change of commit ad06d12. From placement to GDS takes about 2 min with four threads: 45 s for the tree and its repair, 30 s for routing (8 s of it detailed routing), 10 s for fill and the views, and 40 s for the GDS merge. Global routing ended with no overflow each time, and the tightest gcell stayed near 120% of what the detailed router can fill, beside the schedule and pilot SRAMs. Timing repair on the global routes added about 720 hold buffers at first and 311 once the lane pins were left out of it. Slacks below come from the final stage with extracted parasitics, setup at SS and hold at both corners.

.. image:: lenana_txf_route.png
   :width: 50%

The picture shows the routed DEF of 2537f9a without the supply nets, drawn by OpenROAD's ``save_image``.

Lane window
-----------

The lane window and skew report (``scripts/lane_window.tcl``) failed on the first routed block. The window itself was wide, but each lane clock ran 84 ps ahead of its data at SS::

   lane    before    after     skew  worst before     worst after
   0        337.1    469.1     86.1  lane_data[91]    lane_data[79]
   3        334.1    473.2     89.0  lane_data[388]   lane_data[385]
   lane window SS: FAIL

A lane bit leaves through its flop's clock-to-output (75 ps at SS) and the output inverter (58 ps), while the lane clock passes only the INVx2 of ``txf_lane_clock``. The clock stage now adds BUFx4 cells between that inverter and the pin until the clock's rising edge, less half a period, meets the lane's mean data arrival at SS. Four buffers did it in every lane, and because the buffers scale with the corner as the flops do, FF came out within 8 ps as well. The window is then nearly even on both sides.

Lane data paths
---------------

Two later runs widened the lane skew again. In the first, the hold repair on global routes put a BUFx2 between the launch register and the pin inverter of 95 of lane 0's 128 data bits, which delayed those bits by 32 ps. Those lane pins met hold by over 100 ps at each corner. The repair saw misses there because a session with both corners mixes them in a generated clock's latency, as the sign-off notes warn. The lane pins are now left out of hold repair in the flow sessions (``set_false_path -hold`` there, not in the constraints), and the lane window report checks their hold one corner at a time. Without those buffers the lane skew at SS fell to 25 to 34 ps.

In the second, on the new netlist, the lane window failed at SS::

   lane    before    after     skew  worst before     worst after
   2        385.5    384.3     61.9  lane_data[278]   lane_data[330]
   lane window SS: FAIL

Timing repair had sized the launch registers and pin inverters of the lanes into all three flavours (SDFHx1 in L, R and SL, INVx2 in SL, L and R), and the data arrivals of lane 0 spread from 367.8 to 421.6 ps. The clock stage now gives every launch register SDFHx1_ASAP7_75t_L and every pin driver INVx3_ASAP7_75t_L, under dont_touch, before the tree is built. Each lane then needed three delay buffers on its clock, and the skew fell to 14 to 26 ps at SS.

Trial routes of these changes showed the worst hold at FF up to 12 ps lower after extraction than on the global routes, on a scan input (``scan_in[4]`` to ``u_crossbar.l_slots[9]``), so the hold margin of repair went from 10 to 15 ps.

Port buffers
------------

The sign-off command failed ``electrical`` on the first block because 67 inputs (the AXI addresses, data, strobes and handshakes) drove logic straight from their pins. ``buffer_ports -inputs`` in the clock stage cured those, and the next run named the four outputs that the synchronized reset gates (``axi_arready``, ``axi_awready``, ``axi_bvalid``, ``axi_rvalid``). They now get a buffer at their pins too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - a5d729a
     - be8ec60
     - b83998a
   * - WNS at SS (ps)
     - +29.2
     - +77.9
     - +95.1
   * - worst hold at SS / FF (ps)
     - +24.3 / +3.7
     - +28.5 / +4.6
     - +36.8 / +8.8
   * - lane skew at SS, worst lane / across lanes (ps)
     - 89.0 / 94.1
     - 46.7 / 50.2
     - 26.6 / 27.6
   * - lane skew at FF, worst lane / across lanes (ps)
     - 50.1 / 53.9
     - 20.1 / 23.8
     - 15.1 / 20.0
   * - narrowest lane window at SS (ps)
     - 334.1
     - 382.9
     - 397.4
   * - ``core_clk`` insertion at the registers, SS / FF (ps)
     - 268.0 / 167.0
     - 268.1 / 167.4
     - 277.2 / 175.2
   * - ``core_clk`` skew at the registers, SS / FF (ps)
     - 27.3 / 21.2
     - 27.6 / 21.2
     - 39.6 / 26.2
   * - cells (without taps and fill), SLVT share
     - 41,268, 2.2%
     - 41,294, 2.3%
     - 41,568, 0.5%
   * - hold buffers
     - 3,431
     - 3,458
     - 3,438
   * - router markers after fill
     - 1
     - 1
     - 1

The WNS rose because the lane outputs were the worst setup paths until their clock moved later. Insertion and skew come from ``scripts/clock_report.tcl``, as the latest late arrival and the spread of late arrivals over the register clock pins. On b83998a the SRAM clock pins arrive 19 ps (SS) and 12 ps (FF) ahead of the registers' mean, and the configuration registers 4 ps and 12 ps ahead.

Scan enable slew
----------------

On 0d8faf6 the sign-off command failed ``electrical`` at SS in both modes, on the scan enable tree::

   fail slew/func/SS: 10 pins over; worst rebuffer406/A 0.3266 ns (at most 0.32), rebuffer459/A 0.3265 ns (at most 0.32)

Our own sessions read 29 ps there, because ``scan_en`` is held at 0 by case analysis and the timer then gives its net ideal edges, so repair never saw the tree. With the case analysis taken off, our timer read 334.6 ps at the same pin. The routing stage now repairs slew and load on the global routes with ``scan_en`` free and a 10 ps margin, and the final stage checks the limits the same way. Two buffers and five resizes cleared it, with no change in slack.

Lane clock slew
---------------

On 2537f9a the sign-off command failed ``clocks`` on six lane registers, by a fraction of a picosecond::

   fail slew/func/TT: 60.227 ps (at most 60), u_lanes.lane_data[276]$_DFF_P_/CLK; 6 of 8305 pins over

Each lane buffer drives its 133 launch registers and the lane clock inverter alone, and the LVT launch registers that the lane paths now use load it a little more. The lane buffers are now BUFx24 in SLVT, four cells in all (commit b83998a). Their registers then come up to 19 ps before the registers' mean at SS, which takes the skew at the registers from 31.5 to 39.6 ps, still inside 80 ps.

Router marker
-------------

One metal spacing marker on M4 stays after every route, between the net on ``rd_out[0]`` of the pilot SRAM and the schedule SRAM below it::

   violation type: Metal Spacing
       srcs: net:_5208_ inst:u_sequencer.u_fetch.u_sram.u_ram
       bbox = (119.8950, 23.7600) - (119.9190, 23.8080) on Layer M4

The floorplan stacks the pilot SRAM flush on the schedule SRAM, and ``rd_out[0]`` lies 48 nm above the pilot's bottom edge, so any wire that leaves it is too close to the schedule SRAM's obstruction. The router warns of it (DRT-9934). In a scratch copy of the flow with the pilot SRAM 1.08 um (two rows) higher, the route ended with no marker, WNS +56.9 ps and hold +5.2 ps. That gap belongs in the macro placement.

Sign-off
--------

The groups below ran on the final DEF and GDS of each commit, each in its own output folder. The timing groups take 10 to 20 min because ``clocks`` times both modes at three corners.

.. list-table::
   :header-rows: 1

   * - Groups
     - Layout
     - Verdict
   * - slack, electrical, clocks
     - a5d729a
     - slack and clocks passed, electrical failed on 67 input ports (setup +44.0 ps, hold +3.5 ps)
   * - slack, electrical, clocks
     - dfc9b20
     - slack and clocks passed, electrical failed on 4 output ports (setup +95.4 ps, hold +3.9 ps)
   * - slack, electrical, clocks
     - be8ec60
     - all three passed (setup +92.0 ps, hold +3.6 ps)
   * - placement, macros, grid, routing
     - be8ec60
     - placement, macros and grid passed, routing failed on the one M4 marker
   * - antenna, drc, lvs
     - be8ec60
     - drc and lvs passed, antenna not applicable (the kit has no antenna rules)
   * - slack, electrical, clocks
     - 0d8faf6
     - slack passed, electrical failed on the scan enable slew, clocks stopped when the layout was replaced
   * - placement, macros, grid, routing
     - 0d8faf6
     - placement, macros and grid passed, routing failed on the one M4 marker
   * - slack, electrical, clocks
     - 2537f9a
     - slack and electrical passed, clocks failed on the lane clock slew at TT (setup +113.2 ps, hold +8.9 ps)
   * - placement, macros, grid, routing
     - 2537f9a
     - placement, macros and grid passed, routing failed on the one M4 marker
   * - drc, lvs
     - 2537f9a
     - both passed
   * - slack, electrical, clocks
     - b83998a
     - all three passed (setup +111.6 ps, hold +7.6 ps)
   * - drc, lvs
     - b83998a
     - both passed

The sign-off command's DRC ran on 57 of the die's 285 windows. Its LVS takes the SRAMs as black boxes from their LEF pins, because the kit ships no layout for them and the GDS merge leaves them as empty cells. The final netlists of be8ec60, 2537f9a and b83998a were also proved equal to the RTL by the equivalence checker, with scan shift held off and the SRAMs compared at their pins, which covers the SRAM clocks that the clock stage moves onto the tree.

Not checked
-----------

The SS and FF SPEF files hold the same values, because the kit has one set of extraction rules. Every slack that touches an SRAM rests on its typical-only Liberty and is an estimate. Placement, macros, grid and routing were not run again on b83998a, whose router marker is the same. Power, IR drop and the full sign-off were not run.
