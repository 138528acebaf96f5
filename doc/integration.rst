Lenana-TXF integration notes
============================

Lenana-TXF is the transmit framer of one polarization. It takes 512-bit FEC codeword rows on its west edge and sends one 128-slot symbol word every 888.9 ps on four source-synchronous lanes with forwarded clocks on its east edge, and software configures it over AXI4-Lite. It is one flat ASAP7 hard block, ``lenana_txf``, with twelve SRAM macros inside, and the chip places two instances of it, one for each polarization. The block comes in two speed grades, 1.125 GHz and 1.25 GHz, on the same outline and pins, since release 2.1 also as a compact derivative of the 1.125 GHz grade in a smaller outline, and since release 2.2 as a register-file derivative on other memory macros. This page describes the 1.125 GHz grade, Speed grades gives what differs at 1.25 GHz, and Compact derivative and Register-file derivative what differs in each derivative.

The behaviour at the ports is given in the interface, and the reasons behind the numbers in the specification. Release 2.0 is a new layout on new base layers with clock gating, and the section Release 2.0 below gives what that changes for the chip, as the section Release 1.3 does for that release's metal-only change. Unless a figure says otherwise, it comes from the release 1.2 run, commit 3bf88de, which is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, recorded in the run record "Release 1.2". That run rebuilt the block from synthesis to GDS and passed sign-off and our own checks. Every figure names its run, so it can be found and refreshed after a new run.

The block
---------

.. image:: ../runs/lenana_txf_layout.png
   :width: 360
   :alt: placed block with macros, PLL keep-out and pins

The picture is drawn by ``make picture-layout`` from the final layout of the release 1.2 run, commit 3bf88de, without wires. The eight gearbox banks stand in four back-to-back pairs on the west side, the two training SRAMs sit at the centre of the south and north edges, and the schedule and pilot SRAMs stand together on the south edge, east of centre. The dark box in the northeast corner is the PLL keep-out.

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

The keep-out has no rows, cells or taps, and no metal of the block on M1 to M6, the power grid included. The layout's routing blockage there covers M1 to M6 only, so the block's router may use M7 over the keep-out in a later run. In the release 1.2 run, commit 3bf88de, no signal wire of the block enters it on any layer, in either grade. The block's M8 and M9 supply straps do cross the keep-out. If the PLL needs M7 to M9 clear as well, the block must change.

Note that the LEF abstract does not show the keep-out as free. It obstructs the whole outline on M1 to M7, the keep-out included, and the keep-out once more on M1 to M6 (see Hand-off views).

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M8 and M9 only. Each net has 17 horizontal M8 straps and 14 vertical M9 straps, 1.6 um wide at a pitch of 10.8 um, and each ``VSS`` strap runs 3.2 um below or west of its ``VDD`` neighbour. The straps cover the whole core, the keep-out included.

Signal pins
~~~~~~~~~~~

The counts below are taken from the final DEF of the clean run, commit 6f9ae50. No pin moved from the layout of commit ae11062, and the 1.25 GHz grade and both grades of release 1.2 have every pin in the same place (their PINS sections equal release 1.1's). The north edge has no pins.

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

Speed grades
------------

The block comes in two speed grades, built from the same RTL with the same outline, pins, keep-out, macro placement and power grid, so either one drops into the same place in the chip floorplan. The south-edge pins of both grades stand where the pin placer put them in release 1.0, from a table in the flow. The grades differ in their clocks and in everything that follows from the faster clock. Budgets that the chip or the receiver sees in absolute time are the same in both: the port budgets, the uncertainty and the 20 ps ``cfg_clk`` offset, the lane window and skew limits, the clock tree limits, the hold margins and the drop limit.

.. list-table::
   :header-rows: 1

   * - Grade
     - 1.125 GHz
     - 1.25 GHz
   * - Level and sign-off configuration
     - ``lenana_txf``
     - ``lenana_txf_1g25``
   * - Build
     - ``make ...``, ``build/lenana_txf/``
     - ``make ... GRADE=1g25``, ``build/lenana_txf_1g25/``
   * - ``core_clk`` and ``lane_fclk[3:0]``
     - 888.9 ps
     - 800 ps
   * - ``cfg_clk``
     - 1777.8 ps
     - 1600 ps
   * - Lane clock after its lane's data
     - 444.4 ps
     - 400 ps
   * - Reset bounds from the pin (``core_rst_n``, ``cfg_rst_n``)
     - 888.9 and 1777.8 ps
     - 800 and 1600 ps
   * - Time left inside the block for FEC inputs and ``fec_ready``
     - 463.9 ps
     - 375 ps
   * - Time left inside the block for AXI4-Lite
     - 862.8 ps
     - 685 ps
   * - SRAM power assumed for drop analysis (regfile, training, pilot, schedule)
     - 1.5, 3.0, 1.8 and 1.2 mW
     - 1.667, 3.333, 2.0 and 1.333 mW
   * - Hand-off views
     - ``lenana_txf.*``, ``lenana_txf_SS.lib``, ``lenana_txf_FF.lib``
     - ``lenana_txf_1g25.*``, ``lenana_txf_1g25_SS.lib``, ``lenana_txf_1g25_FF.lib``

Both abstracts and both Liberty models describe the cell ``lenana_txf``, so the chip picks a grade by the files it reads. Scan shift runs at 200 MHz in both grades, and the scan chains have the same ports and lengths, though the flops in each chain follow the grade's own placement.

The figures of both grades below come from the release 1.2 runs, ``make signoff SIGNOFF_FLAGS=--release`` for each grade from a clean checkout of commit 3bf88de, and our own checks on the same builds (run record "Release 1.2"). Both grades carry the spare cells and the revision field of release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off setup slack, func, SS
     - +98.9 ps, in the sequencer
     - +28.6 ps, in the slot selector
   * - Sign-off hold slack, both modes, FF
     - +17.8 ps, at a lane register's scan input
     - +15.9 ps, from ``scan_in[5]``
   * - Hold at registers and SRAM inputs, FF, extracted
     - +18.2 / +22.4 ps
     - +15.4 / +22.1 ps
   * - Narrowest lane window, SS / FF
     - 384.5 / 406.7 ps
     - 362.4 / 374.5 ps
   * - Skew within a lane and across lanes, SS
     - 19.9 / 19.9 ps
     - 13.4 / 18.5 ps
   * - ``core_clk`` latest insertion and skew at the registers, SS
     - 304.9 / 34.3 ps
     - 295.4 / 27.4 ps
   * - Worst clock pin transition at TT
     - 46.3 ps
     - 45.7 ps
   * - Power at TT on the workload
     - 110.3 mW, 83.3 mW in the SRAMs
     - 122.7 mW, 92.4 mW in the SRAMs
   * - Static drop, VDD / VSS
     - 1.57 / 1.38%
     - 1.74 / 1.53%
   * - Placed cells (spares and their ties included), SLVT share
     - 46,160, 0.9%
     - 45,371, 1.4%
   * - Test capture setup (SS) and hold (FF)
     - +832.9 / +18.2 ps
     - +707.9 / +15.5 ps

At 800 ps the lane clock rises 400 ps after its lane's data, so at our pins the 1.25 GHz grade leaves the chip's wiring 82.4 ps of difference between a lane's data and its clock (362.4 − 280), against 104.5 ps at 1.125 GHz. The port budgets count from the mean register clock arrival of the grade's own tree, so the plain hand-off SDC of each grade holds its own numbers and must not be mixed with the other's.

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
     - ``core_clk`` through one inverter and three delay buffers in each lane's launch strip
     - the receiver of each lane

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths, with no synchronizer, because both clocks come from one PLL. The chip must therefore deliver every rising edge of ``cfg_clk`` within 20 ps of the matching ``core_clk`` edge at our pins. The constraints add these 20 ps to the uncertainty between the two clocks in both directions, which gives 45 ps for setup and 28 ps for hold on the crossing paths (25 ps and 8 ps everywhere else). A larger offset is not covered by the sign-off. The design review (row 13) shows how a 40 ps offset breaks a hold-repaired crossing path by 32 ps while block sign-off stays clean.

The chip must also deliver ``core_clk`` at our pin with its high phase between 45% and 55% of the period. Each lane clock rises on the falling edge of ``core_clk``, and the constraints and the lane window report take exactly half a period, so each 1% of duty-cycle error moves the lane window by 8.9 ps at 1.125 GHz and 8.0 ps at 1.25 GHz, a longer high phase toward the side after the edge. At 5% the narrowest sides at SS, less the 280 ps and the uncertainty (25 ps before the edge, 8 ps after it), keep 20.0 ps in the 1.25 GHz grade (after: 348.0 − 40 − 288), 46.0 ps in the compact derivative (before: 395.4 − 44.4 − 305), 51.5 ps in the register-file derivative (after: 383.9 − 44.4 − 288) and 52.2 ps in the 1.125 GHz grade (after: 384.6 − 44.4 − 288). The windows are from ``make lane-window`` on each level's released final DEF.

Inside the block the two trees end close together. The figures below come from ``make clock-report`` of commit a54b8ce on each level's released final DEF (99e4da57, 6cce147d, 40d99de9 and 490f8779, rebuilt byte for byte), SS / FF, and count from the clock pins. They are late arrivals with the constraints' derates, so the insertion reads at its longest. The limits hold over every ``core_clk`` sink: the registers, gated ones included, and every SRAM clock pin, read and write clocks alike (20 in the grades and the compact derivative, 36 in the register-file derivative). The port budgets count from a register near the constraints' own mean, which reads lower (264.1 ps for ``core_clk`` at SS in release 1.2, see Port budgets and Hand-off views).

.. list-table::
   :header-rows: 1

   * - Clock arrival, SS / FF
     - 1.125 GHz grade
     - 1.25 GHz grade
     - Compact derivative
     - Register-file derivative
   * - ``core_clk``, latest sink (limit 350 ps)
     - 313.5 / 193.9 ps
     - 292.6 / 178.2 ps
     - 285.3 / 179.2 ps
     - 296.7 / 185.1 ps
   * - ``core_clk``, skew over all sinks (limit 80 ps)
     - 46.0 / 28.5 ps
     - 29.8 / 19.3 ps
     - 32.9 / 28.0 ps
     - 39.4 / 27.6 ps
   * - ``core_clk`` registers, mean
     - 287.2 / 177.7 ps
     - 273.9 / 169.9 ps
     - 265.8 / 163.2 ps
     - 271.0 / 167.6 ps
   * - SRAM clock pins, mean against the ``core_clk`` registers
     - +13.2 / +4.0 ps
     - +7.9 / −0.7 ps
     - +4.4 / −0.7 ps
     - +4.8 / +1.0 ps
   * - ``cfg_clk`` registers, mean
     - 291.4 / 172.1 ps
     - 259.3 / 151.3 ps
     - 257.6 / 150.2 ps
     - 259.4 / 151.1 ps

Every clock transition keeps a tenth of its limit in hand, as the specification derives under Budgets. Each lane strip has two clock buffers, one for its south half and one for its north half, because a single buffer for all 134 clock pins of a strip gave 58.7 ps at TT. The first two rows come from the clock report of the release 1.2 run, commit 3bf88de.

.. list-table::
   :header-rows: 1

   * - Clock transition
     - Worst
     - Kept below
     - Limit
   * - Clock pins at TT (rclk of gearbox bank 7)
     - 46.3 ps
     - 54 ps
     - 60 ps
   * - Any pin of a tree, at SS, the worst corner
     - 67.9 ps
     - 288 ps
     - 320 ps
   * - Register clock pins at TT, sign-off's clock slew check
     - 34.7 ps
     -
     - 60 ps

Sign-off's check covers the 8,565 register clock pins only, the 74 spare flops among them. The clock report covers the SRAM clock pins as well, and its worst pin is one of them. The spare flops are leaves of the ``core_clk`` tree like any register, and one of them (``spare_g070_dffhqn_13``, at a grid point far from other registers) is the latest register at every corner. With them the clock network draws 5.15 mW at TT on the workload, against 5.08 mW in release 1.1, and the skew at the registers is 34.3 ps at SS against 42.5 ps; the layouts differ elsewhere too, so that change is not the spares' alone.

Forwarded lane clocks
~~~~~~~~~~~~~~~~~~~~~

Each ``lane_fclk[i]`` is ``core_clk`` through one inverter in lane i's launch strip, followed by delay buffers up to the pin. The inverter hangs on one of the strip's two clock buffers, which also clock the lane's launch registers and are both fed from the same leaf of the tree. The delay buffers (three in every lane in the release 1.2 run, commit 3bf88de) were added until the clock's rising edge, less half a period, met the lane's mean data arrival at SS. So at the pins the clock rises half a period (444.4 ps) after the lane's data changes, in the middle of the data eye, for a ``core_clk`` high phase of exactly half the period (see Clocks for the range that integration must keep). The receiver samples lane i on the rising edge of ``lane_fclk[i]``. At our pins, ``lane_data``, ``lane_ctl`` and ``lane_valid`` of lane i must be valid 280 ps before that edge and stay valid 280 ps after it. The skew between the pins of one lane must stay within 50 ps (with the clock edge shifted by half a period), and the skew across lanes within 200 ps.

The figures below come from ``make lane-window`` on the layout of the release 1.2 run, commit 3bf88de. The window is the narrowest valid time before and after the rising edge of the lane's clock at the pins.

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
     - 423.5 ps
     - 409.6 ps
     - 11.1 ps
     - 437.2 ps
     - 420.2 ps
     - 12.0 ps
   * - 1
     - 417.3 ps
     - 400.8 ps
     - 13.5 ps
     - 434.4 ps
     - 414.9 ps
     - 12.8 ps
   * - 2
     - 415.1 ps
     - 384.5 ps
     - 19.9 ps
     - 430.9 ps
     - 406.7 ps
     - 15.4 ps
   * - 3
     - 430.3 ps
     - 401.1 ps
     - 18.5 ps
     - 439.0 ps
     - 417.7 ps
     - 13.6 ps
   * - across lanes
     -
     -
     - 19.9 ps
     -
     -
     - 15.6 ps

The narrowest side at our pins is 384.5 ps at SS (after the edge, lane 2), so the chip's wiring from our pins to the receiver may take up to 104.5 ps of difference between a lane's data and its clock before the 280 ps are lost, if the receiver needs them at its own pins.

Scan shift
~~~~~~~~~~

In scan shift ``test_mode`` and ``scan_en`` are both high and ``core_clk`` runs at 200 MHz. The test clock mux then clocks the configuration domain from ``core_clk`` too, so ``cfg_clk`` reaches no register and shift has one clock. ``test_mode`` also holds both synchronized resets inactive. In functional use both test inputs must be low.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active-low inputs. Each goes only into its own two-flop synchronizer, clocked in its own domain, which both asserts and releases on that clock. Assertion is synchronous as well, because every functional register has a synchronous reset, so the domain's clock must run while its reset is low. The wire from each pin to its synchronizer is bounded to one period of its clock.

The interface, Resets, gives the edges at which each domain's reset acts and its ports resume, and the power-up rule that bring-up step 1 keeps.

Each domain may be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domain
   * - ``core_rst_n``
     - ``fec_ready`` and ``lane_valid`` low, ``lane_data`` and ``lane_ctl`` zero, the gearbox emptied and the read position returned to the start of the next accepted row
     - register accesses work as usual and ``STATUS.CORE_RESET`` reads 1. A table access ends as the interface, Table accesses, gives for a core reset
   * - ``cfg_rst_n``
     - AXI readies and valids low, registers back to their reset values, which clears ``ENABLE``. A transaction accepted before the reset was seen gets no response
     - the framer drains as after a disable and returns to idle, and the gearbox keeps its rows and read position. Words in flight keep the configuration they started with

If ``ENABLE`` is still 1 when a core reset ends, the framer leaves idle and starts a new superframe. The stored rows are gone by then, and the first row accepted after the reset starts a new bit stream, so the FEC side must restart its stream with that row.

A bring-up that follows these rules runs as below.

1. Start ``core_clk`` and ``cfg_clk`` with aligned edges, with ``test_mode`` and ``scan_en`` low. At power-up, hold both resets low together for at least four ``cfg_clk`` periods (7.12 ns at 1.125 GHz, 6.4 ns at 1.25 GHz), then release them in either order.
2. Wait for ``STATUS.CORE_RESET`` to read 0, then load every schedule entry, pilot row and training row that the framer will use, because the tables hold unknown values after power-up.
3. Write ``PILOT_PITCH`` and ``PILOT_LAST_ROW`` where their reset values (16 and 255) do not suit, then set ``CTRL.ENABLE``.

Port budgets
------------

These are the budgets that sign-off checked, from the constraints of the functional and scan shift modes. Input and output delays count from the clock arrival at a reference register of the port's clock, the one whose arrival is nearest the mean over that clock's registers in the final tree, and not from the clock pin. So for ``fec_data``, the outside has 400 ps from the moment the reference register sees ``core_clk``, and the block keeps 888.9 − 400 − 25 = 463.9 ps. The plain SDC in the hand-off writes these budgets out as numbers for each corner (see Hand-off views). Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF, in both modes.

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

At these budgets the release 1.2 run, commit 3bf88de, signed off with a setup slack of +98.9 ps at SS (register to register in the sequencer) and a hold slack of +17.8 ps at FF (into the scan input of a lane register, see below) in the functional mode, and +833.8 ps setup and +17.8 ps hold in scan shift. The worst setup slack at an output is +111.0 ps at SS, on ``lane_data[327]``. The functional mode times the scan inputs (``SI``) although ``scan_en`` is 0 there, because the scan flop's Liberty has one setup and one hold check on ``SI`` with no condition on ``SE``. That is pessimistic, and the same paths are timed for real in scan shift.

Hold is closed by a repair on the extracted parasitics of the routed block. It works to 15 ps of hold slack at every register and 20 ps at every SRAM input, at SS and FF, and the flow stops if either is left short. The specification derives both margins under Budgets. The repair of the release 1.2 run, commit 3bf88de, added 1,230 cells in its functional pass and 916 in its scan shift pass, and left the figures below. Sign-off reads the worst register hold at FF 0.4 ps lower, at +17.8 ps.

.. list-table::
   :header-rows: 1

   * - Worst hold slack after the repair
     - SS
     - FF
     - Margin
   * - SRAM inputs
     - 106.0 ps
     - 22.4 ps
     - 20 ps
   * - Registers
     - 42.0 ps
     - 18.2 ps
     - 15 ps

The SRAM figures rest on their typical timing views (see Estimates and gaps).

Scan
----

Every functional flip-flop is a scan flop in one of 16 chains, from ``scan_in[c]`` to ``scan_out[c]``, balanced within 5%. The chains shift on ``core_clk`` in the scan shift mode described under Clocks. ASAP7 scan flops (``SDFHx1`` to ``SDFHx4``) have only an inverted output, so each flop stores the complement of its scan input, and a chain with an odd number of flops returns its input inverted. The flops of the configuration domain are in chains 6, 7 and 8, each with one lockup latch where the chain passes between the configuration and core clock branches. A lockup latch adds neither a cycle nor an inversion.

The table comes from the chain description that ``make handoff`` traced in the final netlist of the release 1.2 run, commit 3bf88de. The scan shift simulation of that netlist passed with 1,032 bits over the 16 chains and none wrong. The 74 spare flops are plain flops outside the chains (see Spare cells and the revision field).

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

The block has 8,488 scan flops in all. The chain description in the hand-off (``lenana_txf.scan_chains.txt``) lists them. Capture, with ``test_mode`` high and ``scan_en`` low, runs on the shift clock and budgets, and its constraints are the shift mode's with ``scan_en`` low. The sign-off command judges only the functional and shift modes, so capture is timed by our own report (``make capture-timing``). On the layout of the release 1.2 run, commit 3bf88de, it met setup by 832.9 ps (SS) and hold by 18.2 ps (FF), with the flow's extraction.

Spare cells and the revision field
----------------------------------

Both grades carry spare cells for a later metal-only fix, and ``INFO`` bits 31:24 (``REVISION``) tell software which base-layer set and metal revision it runs on. The specification (Spare cells, Revision field) describes both. This base read ``REVISION`` = 0x10 (base-layer set 1, metal revision 0) in release 1.2, and release 1.3 reads 0x11 (metal revision 1) in both grades. A metal revision moves one tie net per step, from a bit's tie cell to the opposite tie cell beside it (``revision_alt_<i>``), and ``make revision-sim`` reads ``INFO`` in a simulation of the final netlist with those nets moved.

``make handoff`` puts the spare-cell report (``<level>_spares.rpt``) with the views. It lists every spare and tie cell with its master, place and group, the revision tie cells with their opposite cells, and the figures below. A fix frees the spares it needs from ``dont_touch``, takes their inputs off the group's tie net and wires them in metal. The spare flops already hang on leaves of the ``core_clk`` tree, so only their data inputs move. They have no reset pin, so a flop that needs one takes the synchronized reset through a spare gate on its data input. Spare flops have no scan and stay outside the 16 chains, so a register added from them is not scanned, and the chain description stays valid.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Groups, spares and tie cells
     - 74 groups, 962 spares, 74 tie cells
     - 74 groups, 962 spares, 74 tie cells
   * - Area, share of the logic's cell area
     - 106.8 um², 1.61% of 6,643.7 um²
     - 106.8 um², 1.62% of 6,576.1 um²
   * - Power of the spares at TT (leakage, in all)
     - 0.10 uW, 102.2 uW
     - 0.10 uW, 113.3 uW
   * - Clock network at TT on the workload, release 1.1 in brackets
     - 5.15 mW (5.08 mW)
     - 6.12 mW (5.93 mW)
   * - Worst distance from a logic cell to its nearest group
     - 16.8 um
     - 15.8 um
   * - Lane clock buffers to their nearest group
     - 10.4 to 11.1 um
     - 10.4 to 11.1 um
   * - Placed utilization, with and without the spares
     - 49.7%, 49.3%
     - 49.4%, 49.0%
   * - Placed cells: logic, spares and their ties, taps, fill, decaps
     - 45,124, 1,036, 4,471, 27,993, 51,128
     - 44,335, 1,036, 4,471, 28,137, 51,454

The figures come from ``make spare-report`` and the sign-off power check on the layouts of the release 1.2 runs, commit 3bf88de. Almost all of the spares' power is the flops' clock pins, since every other spare input is tied. The clock network's figure holds the 74 spare flops' clock pins and whatever the tree added for them, but the layouts of the two releases differ elsewhere too, so the difference is not the spares' alone. Starting utilization is unchanged at 46% of the frozen outline, since the spares come in after the floorplan.

Compact derivative (release 2.1)
--------------------------------

A floorplan with less room can take the compact derivative, ``lenana_txf_compact``, instead of the 1.125 GHz grade. It has the grade's RTL, behaviour, clocks, modes, port budgets, lane window and pin order, in a smaller outline with its own layout, on base-layer set 3. Its views come from ``make handoff GRADE=compact`` and are named after the level (``lenana_txf_compact.gds``, ``.lef``, ``_SS.lib`` and so on). Its figures below come from its release run, ``make signoff GRADE=compact SIGNOFF_FLAGS=--release`` from a clean checkout (the run record "Release 2.1").

.. list-table::
   :header-rows: 1

   * - What
     - 1.125 GHz grade
     - Compact derivative
   * - Outline
     - 150.228 by 187.920 um (28,231 um²)
     - 135.324 by 169.020 um (22,872.5 um²)
   * - PLL keep-out, from the northeast corner
     - 25.038 by 46.980 um
     - 22.554 by 42.255 um
   * - Lane pins, east edge below the keep-out
     - 0.252 um a pin on M4
     - 0.225 um a pin on M4
   * - FEC pins, west edge
     - 0.354 um a pin on M4
     - 0.317 um a pin on M4
   * - ``INFO``
     - 0x2007_0813
     - 0x3007_0813: ``REVISION`` 0x30, base-layer set 3 and metal revision 0
   * - Power at TT on the workload
     - 77.7 mW
     - 77.8 mW
   * - Static drop, VDD and VSS
     - 1.14% and 1.01%
     - 1.17% and 1.03%

The pins keep their edges, layers and order, but not their coordinates, so the chip's routes to the block must be drawn for the derivative's LEF. The FEC and lane pins spread evenly over their edges as in the grades. The south pins stand in three groups: the test pins at x 3.1 to 21.8 um as in the grades, the scan pins at x 46.0 to 47.9 um (moved with the south training SRAM) and the AXI4-Lite, clock and reset pins at x 108.6 to 126.1 um, at the same distance from the east edge as in the grades. The supply pins are the M8 and M9 straps at the grades' pitch.

Register-file derivative (release 2.2)
--------------------------------------

A chip that keeps fewer macro types can take the register-file derivative, ``lenana_txf_regfile``, instead of the 1.125 GHz grade. It has the grade's behaviour, clocks, modes, port budgets, lane window and pin order. Its training, schedule and pilot stores stand on register files and narrow SRAMs (19 macros against 12), in an outline of its own on base-layer set 4. Its views come from ``make handoff GRADE=regfile`` and are named after the level. Its figures below come from its release run, ``make signoff GRADE=regfile SIGNOFF_FLAGS=--release`` from a clean checkout (the run record "Release 2.2").

.. list-table::
   :header-rows: 1

   * - What
     - 1.125 GHz grade
     - Register-file derivative
   * - Outline
     - 150.228 by 187.920 um (28,231 um²)
     - 141.156 by 176.580 um (24,925.3 um²)
   * - PLL keep-out, from the northeast corner
     - 25.038 by 46.980 um
     - 23.526 by 44.145 um
   * - Macros
     - 12: eight ``fakeregfile_64x64``, ``fakeram7_128x64``, ``fakeram_256x64``, two ``fakeram7_64x256``
     - 19: sixteen ``fakeregfile_64x64``, ``fakeregfile_128x64``, two ``fakeram7_256x32``
   * - Lane pins, east edge below the keep-out
     - 0.252 um a pin on M4
     - 0.238 um a pin on M4, on average
   * - FEC pins, west edge
     - 0.354 um a pin on M4
     - 0.332 um a pin on M4, on average
   * - ``INFO``
     - 0x2007_0813
     - 0x4007_0813: ``REVISION`` 0x40, base-layer set 4 and metal revision 0
   * - Power at TT on the workload
     - 77.7 mW
     - 85.7 mW
   * - Static drop, VDD and VSS
     - 1.14% and 1.01%
     - 1.17% and 1.02%

The per-macro powers of the drop analysis are 1.5 mW for each 64x64 register file, 1.2 mW for the 128x64 one and 0.9 mW for each 256x32 SRAM, 27.0 mW in all against the grade's 21.0 mW, and the chip's supply budget for each instance must take the higher workload power. The pins keep their edges, layers and order, but not their coordinates, so the chip's routes to the block must be drawn for the derivative's LEF. The south pins stand in three groups: the test pins at x 3.1 to 21.8 um as in the grades, the scan pins at x 49.0 to 50.9 um (moved with the south training store) and the AXI4-Lite, clock and reset pins at x 114.4 to 131.9 um, at the same distance from the east edge as in the grades. In test the derivative has 36 SRAM clock gates against the grade's 20, each with ``scan_en`` as its test enable, and the same 16 chains on the same ports.

Release 2.0
-----------

Release 2.0 is a new layout of both grades on new base layers (base-layer set 2), so every mask changes and the chip takes all of release 2.0's views: GDS, LEF abstract, Liberty, netlist, SPEF and plain SDC, from its hand-off. The outline, pins and their order, the PLL keep-out, the macro placement and the power grid are release 1.3's, so the chip floorplan does not change. The behaviour at the ports and registers is release 1.3's too.

.. list-table::
   :header-rows: 1

   * - What
     - Release 1.3
     - Release 2.0
   * - ``INFO``
     - 0x1107_0813
     - 0x2007_0813: ``REVISION`` 0x20, base-layer set 2 and metal revision 0
   * - Power at TT on the workload, 1.125 / 1.25 GHz
     - 110.3 / 122.7 mW
     - 77.7 / 86.3 mW
   * - Power at TT while the framer sends words, 1.125 / 1.25 GHz
     - 117.19 / 130.29 mW
     - 103.56 / 115.12 mW
   * - Static drop, VDD, 1.125 / 1.25 GHz
     - 1.57% / 1.74%
     - 1.14% / 1.27%
   * - Clock gates
     - 2
     - 43: one on each of the 20 SRAM clock pins, 23 on register banks
   * - ``STATUS.UNDERRUN``
     - a spare flop outside the scan chains
     - a scan flop in chain 6 (1.125 GHz), synthesized with the rest

The power figures are the sign-off's, on the workload run and on its running window (from the first lane word to the last), from the release 2.0 runs and from the same power check on release 1.3's final views. The drop at the block's pins falls with the power, so the chip's supply budget for each instance may shrink by the same share, while the per-macro powers of the drop analysis (Power, below) stay as before.

The timing views change with the gates. ``core_clk`` now reaches the SRAMs and 23 register banks through integrated clock gates, and the Liberty views of the hand-off are made from the gated tree, so the insertion and the port budgets of each grade are its own (Clocks, Port budgets). The gates need no SDC line of their own: the timer propagates the clock through them and checks their enables. Nothing at the pins depends on a gate, and the forwarded lane clocks and the lane launch registers are not gated.

In test, ``scan_en`` is the test enable of every gate. In scan shift every gate passes the clock, so every chain shifts as before. In capture every gate follows its functional enable. ``scan_en`` reaches the gates untimed, since it is constant in every mode, so the tester must settle it at every gate while the shift clock is low, before the next rising edge (2.5 ns at 200 MHz). The faults on the pins of the 20 SRAM gates are not observable in capture, because the SRAMs are black boxes there (specification, Clock gating). The 16 chains have the same ports and are balanced as before, and their flops follow release 2.0's placement, so the chain description of the hand-off must be taken anew.

Release 1.3
-----------

Release 1.3 is metal revision 1 on release 1.2's base layers, in both grades. Masks V3 and M4 to M9 with V4 to V8, and every layer below M1, are release 1.2's, and so are every cell, its place, the pins, the outline and the clock tree. The change draws on five masks: M1, V1, M2, V2 and M3. A chip that has taped out release 1.2 takes release 1.3 as a new set of these five masks. The GDS, LEF abstract, Liberty, netlist, SPEF and plain SDC of each grade must still be taken from release 1.3's hand-off, because the netlist and the timing of the register read changed.

Software sees two new bits and a new ``INFO``:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``STATUS`` bit 3, ``UNDERRUN``
     - sticky, 1 once a data word was held for lack of gearbox rows, 0 after a core reset (interface, Underrun flag)
   * - ``CTRL`` bit 1, ``CLEAR_UNDERRUN``
     - write 1 with ``WSTRB[0]`` set to clear ``UNDERRUN``, reads 0
   * - ``INFO``
     - 0x1107_0813: ``REVISION`` 0x11, base-layer set 1 and metal revision 1

The flag's register is a spare flop, ``spare_g011_dffhqn_13`` in both grades, on a leaf of the ``core_clk`` tree. It is not in a scan chain, so the 16 chains and their description are as in release 1.2, and patterns with one capture cycle cannot test the faults of its next-state gates (specification, Underrun flag). It has no reset pin: the core domain's synchronized reset clears it through its data input. Its paths to and from the configuration domain are synchronous 2:1 paths, timed like the block's other ``core_clk`` and ``cfg_clk`` paths, so the 20 ps limit on the offset between the two clocks at the pins applies to them as well.

Release 1.3's ``make handoff`` put the ECO report (``<level>_metal.rpt``) with the views. It gives each spare used with its master, place and function, the nets changed with their added wire and layers, the spares left by group and master, and the sign-off frozen check's figures. The spare-cell report marks the used spares. For the next metal revision, ``make revision-sim`` shows that moving bit 1 of ``REVISION`` reads ``INFO`` = 0x1307_0813.

Timing at the block's edges and the lane windows are unchanged by the change itself. The lane window report now runs in the place-and-route tool and reads 2.9 to 12.1 ps narrower for that reason: 378.9 ps at SS and 403.8 ps at FF at 1.125 GHz, and 350.3 and 368.3 ps at 1.25 GHz, against at least 280 (run record "Release 1.3").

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
     - release 1.2 run, commit 3bf88de
   * - Static drop, VSS
     - 1.38% (9.7 mV), limit 2%
     - release 1.2 run, commit 3bf88de
   * - Power at TT on the workload
     - 110.3 mW, 83.3 mW of it in the SRAMs
     - release 1.2 run, commit 3bf88de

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

``make handoff`` writes the views to ``build/lenana_txf/handoff/`` (``build/lenana_txf/metal/handoff/`` in release 1.3), and ``make handoff GRADE=1g25`` those of the 1.25 GHz grade to ``build/lenana_txf_1g25/handoff/``, with ``lenana_txf_1g25`` in place of ``lenana_txf`` in each file name. The abstract, the plain SDC, the scan chain description and the lane window report each have a check, and the target fails if any step fails. The figures in this section come from ``make handoff`` on the final layout of the release 1.2 run, commit 3bf88de. Its DEF has the SHA-256 hash 6ae0692e…, which the headers of the plain SDC and the lane window report give. ``make handoff GRADE=1g25`` in the same checkout gave the 1.25 GHz grade's views, from a DEF with the hash 95384cd0….

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
   * - ``lenana_txf.gds``
     - the routed layout, with the kit's standard cells merged
   * - ``lenana_txf.lef``, ``lef_readback.rpt``
     - the abstract, and the report on reading it back against the final DEF
   * - ``lenana_txf_SS.lib``, ``lenana_txf_FF.lib``
     - timing models of the functional mode at SS and FF
   * - ``lenana_txf.v``
     - the final netlist, with the scan chains and the cells of the post-route repair
   * - ``lenana_txf.SS.spef``, ``lenana_txf.FF.spef``
     - parasitics of the final layout. The two files are identical, because one set of extraction rules serves both corners
   * - ``lenana_txf.func.SS.sdc``, ``lenana_txf.func.FF.sdc``, ``lenana_txf.shift.SS.sdc``, ``lenana_txf.shift.FF.sdc``, ``sdc_check.rpt``
     - plain SDC of each mode and corner, and the report that times each of them against the working constraints
   * - ``lenana_txf.scan_chains.txt``
     - the scan chain description, traced in the final netlist
   * - ``lane_window.rpt``
     - window and skew of each lane at SS and FF, from ``make lane-window``, with a verdict for every figure. Its figures are those under Forwarded lane clocks
   * - ``lenana_txf_spares.rpt``
     - every spare and tie cell with its master, place and group, and the revision field's tie cells with their opposite cells, from ``make spare-report``, with its checks. Its figures are those under Spare cells and the revision field

Plain SDC
~~~~~~~~~

Each file holds SDC commands with literal values and object lists only. It needs neither the helper procedures of our working constraints nor any timer variable. It is meant for the routed block with the SPEF of its own corner, every clock propagated and the timer's reconvergence pessimism removal on, as in our own sessions. The commands are grouped as clocks, case analysis of the test inputs, uncertainty, derates, drivers and loads, port budgets by interface and the reset exceptions, and every case value and reset exception carries its reason in a comment. In the shift files every port budget counts from ``core_clk`` at 5.0 ns, and ``cfg_clk`` is declared only so that its pin still counts as a clock input.

The working constraints count each port budget from a reference register (see Port budgets), which a plain file cannot look up. The generator therefore sources the working constraints on the final layout at the file's corner, reads the timer's arrivals at the reference register back and folds them into the numbers. Each ``-max`` value takes the late arrival and each ``-min`` value the early one, added to an input budget and subtracted from an output budget. The header of each file gives the mean register arrival, the reference pin and both of its arrivals.

.. list-table::
   :header-rows: 1

   * - File
     - Clock
     - Mean
     - Reference pin
     - Early
     - Late
   * - ``func.SS``
     - ``core_clk``
     - 264.132 ps
     - ``u_csr.u_table.row_write[423]$_DFFE_PP_/CLK``
     - 243.095 ps
     - 285.166 ps
   * - ``func.SS``
     - ``cfg_clk``
     - 260.267 ps
     - ``u_csr.rsp_rdata[8]$_DFFE_PP_/CLK``
     - 241.614 ps
     - 278.913 ps
   * - ``func.FF``
     - ``core_clk``
     - 164.196 ps
     - ``u_csr.u_table.row_write[436]$_DFFE_PP_/CLK``
     - 151.940 ps
     - 176.452 ps
   * - ``func.FF``
     - ``cfg_clk``
     - 154.343 ps
     - ``u_csr.u_axi.req_write$_DFFE_PP_/CLK``
     - 143.841 ps
     - 164.813 ps
   * - ``shift.SS``
     - ``core_clk``
     - 264.218 ps
     - ``spare_g001_dffhqn_13/CLK``
     - 243.437 ps
     - 284.999 ps
   * - ``shift.FF``
     - ``core_clk``
     - 164.043 ps
     - ``u_gearbox.r1_window_high[223]$_DFF_P_/CLK``
     - 151.915 ps
     - 176.173 ps

For example, ``lenana_txf.func.SS.sdc`` sets the FEC inputs to ``-max 685.166`` (400 + 285.166) and ``-min 243.0948`` (0 + 243.095), and ``fec_ready`` to ``-max 114.834`` (400 − 285.166) and ``-min -243.0948``. A reference pin can be a spare flop's, as in ``shift.SS``, since the spare flops are registers on the tree like any other. The lane outputs take no arrival, because their budgets count from ``lane_fclk[i]`` at its own pin. The resets keep their functional bounds from the pin in both modes (888.9 ps and 1777.8 ps, with ``-ignore_clock_latency``), and no hold check. Because the arrivals belong to this layout, a file is valid only on this layout and with its own corner's SPEF, and it must be made again after any change to the block.

Each file was then timed on its own, in a session without the sign-off installation on its path, and its worst setup and hold slack for each port group (FEC, AXI, lanes, scan) and from register to register was held against the working constraints' on the same layout. All 40 figures agreed to 0.0 ps, within the check's tolerance of 0.5 ps (``sdc_check.rpt``).

LEF abstract
~~~~~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 150.228 by 187.920 um, the size of the die in the final DEF. The read-back (``lef_readback.rpt``) found the pins below, with every signal pin of the final DEF in the LEF on the same edge and layer, none missing and none extra, and it passed.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
   * - Signal
     - west
     - M4
     - 514
   * - Signal
     - east
     - M4
     - 536
   * - Signal
     - south
     - M5
     - 146
   * - ``VDD`` (power), ``VSS`` (ground)
     - the straps of Supply pins
     - M8 and M9
     - 17 M8 and 14 M9 shapes each

The abstract writer obstructs every layer that the block uses over the whole outline. So M1 to M7, and the six threshold-voltage implant layers, each carry one obstruction from (0, 0) to (150.228, 187.920). M8 and M9 carry nothing but the supply straps, which are pins, so the flow takes their whole-outline obstruction out. M1 to M6 carry the keep-out as a second rectangle, which the flow adds because the writer leaves out the floorplan's routing blockages, and which the read-back checks on each of those layers.

For routing over the block, the chip router will put no wire over it on M1 to M7, and may route on M8 and M9 between the block's straps. The chip's supply reaches the block through the M8 and M9 pin shapes. The keep-out is obstructed on M1 to M6, as the statement of work asks, so no chip wire on those layers enters it either. It is not shown as free space, because the whole-outline obstruction covers it too, and M7, which the block's layout leaves open over the keep-out, is closed in the abstract. If the chip is to place the PLL itself inside the keep-out, it needs an abstract with the keep-out cut out of the obstructions, which this flow does not write.

Liberty models
~~~~~~~~~~~~~~

Each model is written from the final layout and the SPEF of its corner, in a session with only that corner loaded, because with both corners loaded the fast model took the slow corner's clock-to-output. Both models cover the functional mode only, with the functional constraints read without their driving cells, because the model would otherwise count our assumed input driver into every arc. ``test_mode``, ``scan_en``, ``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_bresp[0]`` and ``axi_rresp[0]`` have no arcs. Every other FEC, AXI and scan input has setup and hold arcs to its clock, every other output a clock-to-output arc, each ``lane_fclk[i]`` a combinational arc from ``core_clk``, and each reset a setup arc only. ``core_clk`` and ``cfg_clk`` carry their insertion delay, minimum period and minimum pulse width. The models' area attribute (12,651.9 um² at 1.125 GHz) is not the outline's area, so the chip floorplan must take the block's size from the LEF.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

The description gives the shift conditions (``scan_en`` and ``test_mode`` high, ``core_clk`` at 200 MHz), then a line for each chain with its ports, flops, lockup latches, the inverters on its way and whether ``scan_out`` returns ``scan_in`` true or inverted, and then every stop of every chain with its cell, clock domain and instance. Each chain was traced in the final netlist from its ``scan_in`` through the SI pins, lockup latches, buffers and inverters to its ``scan_out``, and the SE pin of every flop back to ``scan_en``. The trace matched the scan stitch's list on all 16 chains, and the check passed.

Estimates and gaps
------------------

The SRAMs have typical Liberty only. Their delays carry a 10% derate each way at SS and FF alike, so every slack through an SRAM is an estimate, and so is their share of the power.

The kit has no layout for its SRAMs, so the four SRAM masters are empty cells in the block's GDS. The merge of the release 1.2 run, commit 3bf88de, reported "212 cells from the kit, 4 left empty" at 1.125 GHz. The keep-out is not drawn in the GDS either, and it appears only in the LEF abstract.

The sign-off DRC deck checks a sample of the die's windows that it draws in each run, 61 of the 304, with a preference for windows with many cells. On each grade's release 1.2 layout the default draw and 19 further draws with ``--seed`` (seeds 2 to 20) passed, and by our own count covered 229 (1.125 GHz) and 230 (1.25 GHz) of the 304 windows. The draws stopped at the limit of 20 while still adding windows, so 75 and 74 windows, holding 1.4% and 1.0% of the logic cells and lying mostly over the SRAMs or in the PLL keep-out, have never been through the deck (run record "Release 1.2", DRC draws). On release 1.3's layouts the default draw and seeds from 2 on, until every window holding wiring of the metal change had been drawn (seed 5 at 1.125 GHz, seed 11 at 1.25 GHz), passed as well (run record "Release 1.3", DRC draws over the change). ASAP7 has no antenna rules, so no antenna check was run.

The drop is static, at the average power of the workload run. Peak current and current density were not judged.

The kit has one set of extraction rules for the slow and the fast corner, so the wire parasitics are the same at SS and FF and only the cells differ.

Scan capture, with ``test_mode`` high and ``scan_en`` low, is timed by our own report and not by the sign-off command, and no hand-off view covers it.
