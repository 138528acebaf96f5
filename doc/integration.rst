Lenana-TXF integration notes
============================

Lenana-TXF is the transmit framer of one polarization. It takes 512-bit FEC codeword rows on its west edge and sends one 128-slot symbol word every 888.9 ps on four source-synchronous lanes with forwarded clocks on its east edge, and software configures it over AXI4-Lite. It is one flat ASAP7 hard block, ``lenana_txf``, with twelve SRAM macros inside, and the chip places two instances of it, one for each polarization.

The behaviour at the ports is given in the interface, and the reasons behind the numbers in the specification. Unless a figure says otherwise, it comes from the clean run, commit ae11062, which is ``make signoff`` from a clean checkout of that commit, recorded in the run record "Whole sign-off run from a clean checkout". Every figure names its run, so it can be found and refreshed after a new run.

The block
---------

.. image:: ../runs/lenana_txf_layout.png
   :width: 360
   :alt: placed block with macros, PLL keep-out and pins

The picture is drawn by ``make picture-layout`` from the final layout of the clean run, commit ae11062, without wires. The eight gearbox banks stand in four back-to-back pairs on the west side, the two training SRAMs sit at the centre of the south and north edges, and the schedule and pilot SRAMs stand together on the south edge, east of centre. The dark box in the northeast corner is the PLL keep-out.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 150.228 by 187.920 um (28,231 um²), origin at the lower left corner
   * - Core
     - inset 2.16 um from each side of the outline
   * - PLL keep-out
     - x from 125.190 to 150.228 um, y from 140.940 to 187.920 um (25.038 by 46.980 um), in the northeast corner
   * - Signal layers
     - M1 to M7
   * - Supply layers at the pins
     - M8 and M9

The keep-out has no rows, cells or taps, and no metal of the block on M1 to M6, the power grid included. In the clean run, commit ae11062, no signal wire crosses it on M7 either, but M7 is not blocked there, so a later run may use it. The block's M8 and M9 supply straps do cross the keep-out. If the PLL needs M7 to M9 clear as well, the block must change.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M8 and M9 only. Each net has 17 horizontal M8 straps and 14 vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, and each ``VSS`` strap runs 3.2 um below or west of its ``VDD`` neighbour. The straps cover the whole core, the keep-out included.

Signal pins
~~~~~~~~~~~

The counts below are taken from the final DEF of the clean run, commit ae11062. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - Position
   * - West
     - M4
     - ``fec_data[511:0]``, ``fec_valid``, ``fec_ready``
     - 514
     - y from 3.180 to 184.764 um, bit 0 southmost, ``fec_valid`` and ``fec_ready`` between bits 255 and 256
   * - East
     - M4
     - ``lane_data[511:0]``, ``lane_ctl[15:0]``, ``lane_valid[3:0]``, ``lane_fclk[3:0]``
     - 536
     - y from 3.132 to 137.820 um, below the keep-out, lane 0 southmost
   * - South, west part
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - x from 3.084 to 55.404 um
   * - South, east part
     - M5
     - the AXI4-Lite ports, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 112
     - x from 123.468 to 140.940 um

Each lane takes a quarter of the east edge below the keep-out. Its 128 data, four control and one valid pin are spread evenly over that span, and its clock pin sits in the middle of them.

.. list-table::
   :header-rows: 1

   * - Lane
     - Data, control and valid pins (y)
     - ``lane_fclk`` pin (y)
   * - 0
     - 3.132 to 36.588 um
     - 19.980 um
   * - 1
     - 36.876 to 70.332 um
     - 53.724 um
   * - 2
     - 70.572 to 104.076 um
     - 87.468 um
   * - 3
     - 104.316 to 137.820 um
     - 121.212 um

Two instances on one die
~~~~~~~~~~~~~~~~~~~~~~~~

Both instances are the same block, so the floorplan sets them apart by orientation alone. The table shows where each group of pins and the keep-out end up. The DEF name of each orientation is in parentheses.

.. list-table::
   :header-rows: 1

   * - Orientation
     - FEC pins
     - Lane pins
     - South-edge pins
     - Bit 0 and lane 0
     - Keep-out
   * - R0 (N)
     - west
     - east
     - south, test ports west of the AXI ports
     - south end
     - northeast
   * - MX (FS)
     - west
     - east
     - north, test ports west of the AXI ports
     - north end
     - southeast
   * - MY (FN)
     - east
     - west
     - south, test ports east of the AXI ports
     - south end
     - northwest
   * - R180 (S)
     - east
     - west
     - north, test ports east of the AXI ports
     - north end
     - southwest
   * - R90 (W)
     - south
     - north
     - east, test ports south of the AXI ports
     - east end
     - northwest
   * - R270 (E)
     - north
     - south
     - west, test ports north of the AXI ports
     - west end
     - southeast

In every orientation the keep-out stays at the lane edge, at the lane 3 end, next to the edge that had no pins. So once the orientation is chosen for the FEC and lane edges, the keep-out corner is fixed, and the PLL site must lie under it. For example, with the FEC on the west and the I/O on the east, one instance goes in R0 and the other in MX. Stacked with the MX instance above, their keep-outs meet at the east end of the shared edge. Stacked the other way, they sit at the top and bottom corners of the pair. Which one fits depends on where the PLL sites are. Note that a mirror also reverses the bit order along an edge, so in MX ``fec_data[0]`` and lane 0 are at the north end.

The rotations by 90 degrees (R90, R270 and the mirrored MXR90 and MYR90) turn the M4 pin edges, the M5 pins and the M8 and M9 straps across their layers' preferred directions. The chip router would then reach every pin against its preferred direction, and the chip's M8 and M9 straps could not continue the block's. We expect only R0, MX, MY and R180 to be used.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - south edge, M5, x = 140.556 um
     - 888.9 ps (1.125 GHz), 5.0 ns in scan shift
     - transmit PLL
     - datapath, sequencer, all 12 SRAMs and the lane launch registers, and in scan shift the configuration domain too
   * - ``cfg_clk``
     - south edge, M5, x = 133.452 um
     - 1777.8 ps
     - divided 2:1 from the same PLL, rising edges aligned with every other ``core_clk`` rising edge
     - AXI4-Lite slave and configuration registers
   * - ``lane_fclk[3:0]``
     - east edge, M4, see Signal pins
     - 888.9 ps
     - ``core_clk`` through one inverter in each lane's launch strip
     - the receiver of each lane

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths, with no synchronizer, because both clocks come from one PLL. The chip must therefore deliver every rising edge of ``cfg_clk`` within 20 ps of the matching ``core_clk`` edge at our pins. The constraints add these 20 ps to the uncertainty between the two clocks in both directions, which gives 45 ps for setup and 28 ps for hold on the crossing paths (25 ps and 8 ps everywhere else). A larger offset is not covered by the sign-off. The design review (row 13) shows how a 40 ps offset breaks a hold-repaired crossing path by 32 ps while block sign-off stays clean.

Inside the block the two trees end close together. The figures below come from ``make clock-report`` on the layout of the clean run, commit ae11062, and count from the clock pins.

.. list-table::
   :header-rows: 1

   * - Clock arrival at the registers
     - SS
     - FF
   * - ``core_clk``, mean
     - 262.8 ps
     - 162.5 ps
   * - ``core_clk``, latest (limit 350 ps)
     - 289.2 ps
     - 183.2 ps
   * - ``core_clk``, skew (limit 80 ps)
     - 41.4 ps
     - 33.5 ps
   * - ``cfg_clk``, mean
     - 253.1 ps
     - 148.0 ps
   * - SRAM clock pins, mean against the ``core_clk`` registers
     - −15.8 ps
     - −9.2 ps

Forwarded lane clocks
~~~~~~~~~~~~~~~~~~~~~

Each ``lane_fclk[i]`` is ``core_clk`` through one inverter, placed in the middle of lane i's launch strip and clocked from the same branch as the lane's launch registers. It therefore rises half a period (444.4 ps) after the ``core_clk`` edge that launches the lane's data. The receiver samples lane i on the rising edge of ``lane_fclk[i]``. At our pins, ``lane_data``, ``lane_ctl`` and ``lane_valid`` of lane i must be valid 280 ps before that edge and stay valid 280 ps after it. The skew between the pins of one lane must stay within 50 ps (with the clock edge shifted by half a period), and the skew across lanes within 200 ps.

The figures below come from ``make lane-window`` on the layout of the clean run, commit ae11062. The window is the narrowest valid time before and after the rising edge of the lane's clock at the pins.

.. list-table::
   :header-rows: 1

   * - Lane
     - Before, SS
     - After, SS
     - Skew, SS
     - Before, FF
     - After, FF
     - Skew, FF
   * - 0
     - 423.8 ps
     - 416.3 ps
     - 13.7 ps
     - 435.5 ps
     - 425.3 ps
     - 8.9 ps
   * - 1
     - 419.7 ps
     - 418.6 ps
     - 14.8 ps
     - 436.2 ps
     - 424.6 ps
     - 9.4 ps
   * - 2
     - 421.1 ps
     - 419.9 ps
     - 13.0 ps
     - 435.9 ps
     - 425.5 ps
     - 8.8 ps
   * - 3
     - 420.3 ps
     - 419.4 ps
     - 14.5 ps
     - 434.6 ps
     - 426.2 ps
     - 8.2 ps
   * - across lanes
     -
     -
     - 15.6 ps
     -
     -
     - 14.3 ps

The narrowest side at our pins is 416.3 ps at SS, so the chip's wiring from our pins to the receiver may take up to 136.3 ps of difference between a lane's data and its clock before the 280 ps are lost, if the receiver needs them at its own pins.

Scan shift
~~~~~~~~~~

In scan shift ``test_mode`` and ``scan_en`` are both high and ``core_clk`` runs at 200 MHz. The test clock mux then clocks the configuration domain from ``core_clk`` too, so ``cfg_clk`` reaches no register and shift has one clock. ``test_mode`` also holds both synchronized resets inactive. In functional use both test inputs must be low.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active-low inputs. Each goes only into its own two-flop synchronizer, clocked in its own domain, which both asserts and releases on that clock. Assertion is synchronous as well, because every functional register has a synchronous reset, so the domain's clock must run while its reset is low. The wire from each pin to its synchronizer is bounded to one period of its clock.

Counting the rising edges at which the input is sampled low as e0, e1 and so on, the synchronized reset is low from e1. From just after e1 every ready and AXI valid output of the domain is low, so no handshake completes at e2 or later, and the domain's logic is reset at e2. The lane launch registers are reset at e2 too. On release the synchronized reset rises two edges after the input rises, and the domain's ports may accept a transfer from the next edge on. The interface, Resets, gives the full rules.

Each domain may be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domain
   * - ``core_rst_n``
     - ``fec_ready`` and ``lane_valid`` low, ``lane_data`` and ``lane_ctl`` zero, the gearbox emptied and the read position returned to the start of the next accepted row
     - register accesses work as usual and ``STATUS.CORE_RESET`` reads 1. Table accesses end with SLVERR and no effect, and a table access already under way when the core reset comes ends with SLVERR, leaving the row wholly old or wholly new
   * - ``cfg_rst_n``
     - AXI readies and valids low, registers back to their reset values, which clears ``ENABLE``. A transaction accepted before the reset was seen gets no response
     - the framer drains as after a disable and returns to idle, and the gearbox keeps its rows and read position. Words in flight keep the configuration they started with

If ``ENABLE`` is still 1 when a core reset ends, the framer leaves idle and starts a new superframe. The stored rows are gone by then, and the first row accepted after the reset starts a new bit stream, so the FEC side must restart its stream with that row.

A bring-up that follows these rules runs as below.

1. Start ``core_clk`` and ``cfg_clk`` with aligned edges, with ``test_mode`` and ``scan_en`` low, and hold both resets low for at least one rising edge of each clock.
2. Release both resets, in either order.
3. Wait for ``STATUS.CORE_RESET`` to read 0, then load every schedule entry, pilot row and training row that the framer will use, because the tables come up with unknown contents.
4. Write ``PILOT_PITCH`` and ``PILOT_LAST_ROW`` where their reset values (16 and 255) do not suit, then set ``CTRL.ENABLE``.

Port budgets
------------

These are the budgets that sign-off checked, from the constraints of the functional and scan shift modes. Input and output delays count from the mean arrival of the port's clock at the block's registers in the final tree (see Clocks for the figures), not from the clock pin. So for ``fec_data``, the outside has 400 ps from the moment the block's registers see ``core_clk`` on average, and the block keeps 888.9 − 400 − 25 = 463.9 ps. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Left in the block
   * - ``fec_data``, ``fec_valid`` (in), ``fec_ready`` (out)
     - ``core_clk``
     - 400 ps
     - 0 ps
     - 463.9 ps
   * - AXI4-Lite inputs and outputs
     - ``cfg_clk``
     - 890 ps
     - 0 ps
     - 862.8 ps
   * - ``lane_data``, ``lane_ctl``, ``lane_valid`` of lane i (out)
     - ``lane_fclk[i]`` at its pin
     - valid 280 ps before the rising edge
     - held 280 ps after it
     - data within −156.4 to +139.4 ps of the clock at the pins
   * - ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 400 ps
     - 0 ps
     - 463.9 ps
   * - ``scan_in``, ``scan_out``, scan shift
     - ``core_clk`` at 5.0 ns
     - 2000 ps
     - 0 ps
     - 2975 ps
   * - ``core_rst_n``
     - none
     - at most 888.9 ps from the pin to its synchronizer
     - no hold check
     -
   * - ``cfg_rst_n``
     - none
     - at most 1777.8 ps from the pin to its synchronizer
     - no hold check
     -
   * - ``test_mode``, ``scan_en``
     - none
     - constant, 0 in functional use and 1 in scan shift
     -
     -

In scan shift every port sits on ``core_clk``, and the functional ports keep their functional budgets so that the paths behind them stay timed. The lane outputs take the FEC budget there, because their window is only checked in the functional mode.

At these budgets the clean run, commit ae11062, signed off with a setup slack of +115.4 ps at SS (on ``lane_data[171]``) and a hold slack of +9.3 ps at FF in the functional mode, and +838.8 ps setup and +9.3 ps hold in scan shift.

Scan
----

Every functional flip-flop is a scan flop in one of 16 chains, from ``scan_in[c]`` to ``scan_out[c]``, balanced within 5%. The chains shift on ``core_clk`` in the scan shift mode described under Clocks. ASAP7 scan flops (``SDFHx1`` to ``SDFHx4``) have only an inverted output, so each flop stores the complement of its scan input, and a chain with an odd number of flops returns its input inverted. The flops of the configuration domain are in chains 6, 7 and 8, each with one lockup latch where the chain passes between the configuration and core clock branches. A lockup latch adds neither a cycle nor an inversion.

The table comes from the chain list of the clean run, commit ae11062, which the scan shift simulation of the final netlist passed with 1,032 bits over the 16 chains and none wrong.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 11, 13, 15
     - 530
     - true
   * - 6, 8
     - 530, with a lockup latch
     - true
   * - 1, 3, 5, 9, 10, 12, 14
     - 531
     - inverted
   * - 7
     - 531, with a lockup latch
     - inverted

The block has 8,488 scan flops in all. The chain description in the hand-off (``lenana_txf.scan_chains.txt``) lists them. Only the shift mode has constraints. Capture, with ``test_mode`` high and ``scan_en`` low, has none of its own and was not timed.

Power
-----

The block's static drop is its own, from its M8 and M9 pins inward, at the workload's average power. The chip grid's drop up to those pins comes on top, so the chip's supply budget for each instance must leave the block its share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, VDD
     - 1.57% (11 mV), worst at gearbox bank 5, limit 2%
     - clean run, commit ae11062
   * - Static drop, VSS
     - 1.38%, limit 2%
     - clean run, commit ae11062
   * - Power at TT on the workload
     - 109.8 mW, 83.3 mW of it in the SRAMs
     - clean run, commit ae11062

Against the block's 2% limit, 0.43% is left on VDD and 0.62% on VSS. The SRAM power is only what their views state. The sign-off power check adds the per-macro powers below, from the specification's locked limits, to each macro's Liberty internal power, and the drop analysis uses the sum.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Power assumed for drop analysis
   * - ``fakeregfile_64x64``
     - gearbox banks
     - 8
     - 1.5 mW each
   * - ``fakeram7_64x256``
     - training words
     - 2
     - 3.0 mW each
   * - ``fakeram_256x64``
     - pilot sequence
     - 1
     - 1.8 mW
   * - ``fakeram7_128x64``
     - rate schedule
     - 1
     - 1.2 mW

The gearbox banks draw the most, and the worst drop sits over them. The run record "Static drop over the gearbox" explains how the grid was sized for them.

Hand-off views
--------------

``make handoff`` writes the views to ``build/lenana_txf/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
   * - ``lenana_txf.gds``
     - the routed layout, with the kit's cells merged
   * - ``lenana_txf.lef``
     - the abstract, with the keep-out as an obstruction on M1 to M6. ``lef_readback.rpt`` reports on reading it back
   * - ``lenana_txf_SS.lib``, ``lenana_txf_FF.lib``
     - timing models, each written in a session with only that corner loaded and with the constraints read without their driving cells
   * - ``lenana_txf.v``
     - the final netlist, with the scan chains
   * - ``lenana_txf.SS.spef``, ``lenana_txf.FF.spef``
     - parasitics of the final layout at each corner
   * - ``lenana_txf.func.SS.sdc``, ``lenana_txf.func.FF.sdc``, ``lenana_txf.shift.SS.sdc``, ``lenana_txf.shift.FF.sdc``
     - plain SDC of each mode and corner, generated from the final layout, with the port budgets as numbers counted from the mean clock arrival at that corner
   * - ``lenana_txf.scan_chains.txt``
     - the scan chain description
   * - ``lane_window.rpt``
     - window and skew of each lane at SS and FF, from ``make lane-window``

Estimates and gaps
------------------

The SRAMs have typical Liberty only. Their delays carry a 10% derate each way at SS and FF alike, so every slack through an SRAM is an estimate, and so is their share of the power.

The kit has no layout for its SRAMs, so the four SRAM masters are empty cells in the block's GDS. The merge of the clean run, commit ae11062, reported "201 cells from the kit, 4 left empty". The keep-out is not in the GDS either, only in the LEF abstract.

The sign-off DRC deck checks a sample of the die's windows that it draws in each run, 61 of the 304 in the clean run, commit ae11062. Two more draws on the same layout passed as well, but they may overlap the first, so part of the die has never been through the deck. ASAP7 has no antenna rules, so no antenna check was run.

The drop is static, at the average power of the workload run. Peak current and current density were not judged.
