Closure: post-route repair and clock transition margins
=======================================================

The signed-off layout of commit ae11062 passed with thin margins in two places. Hold at FF was +9.3 ps at sign-off, on ``u_fec_in.wr_data[399]`` to the write data of gearbox bank 6, because the routing stage repairs hold to 15 ps on global routes and extraction then reads up to 6 ps less. The SRAMs' hold requirement is known only at typical, so that path had less in hand than any other. The clock slew at the lane launch registers was 58.1 ps at TT against the 60 ps limit, because one buffer drove each lane's 134 clock pins.

Two changes address these. A post-route ECO stage (``flow/eco.tcl``, ``make eco``) now sits between routing and the final views. It extracts the routed block, reports setup, hold by endpoint group and the slew, capacitance and fanout limits at SS and FF, and repairs on the extracted parasitics with the router's own post-route command, which routes each round and extracts again. It keeps the clock tree, the lane launch registers and the lane pin drivers as they are. The SRAM clock pins get 5 ps more hold uncertainty during the repair, so a repair to the register margin leaves the SRAM inputs the 20 ps that the specification derives (Budgets, hold margins). The stage then extracts again, judges the result against the constraints as they stand, checks for router markers and fails if anything is short. The clock stage now splits each lane strip south to north between two SLVT ``BUFx24`` buffers of 67 pins each.

The locked limits also gained the frozen outline as a goal on ``die_area_um2``; the file was copied unchanged.

The deciding run
----------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 6f9ae50, with ``build/`` linked to an empty folder, rebuilt every stage and ran the whole sign-off and our own checks in 37 minutes::

   SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35460 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6601.5 wire_length_um=4.184e+05 power_mw=110.06 period_ns=0.8889
   setup_slack_ns=0.10109 hold_slack_ns=0.017319 timed_endpoints=37736 exceptions=12
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed

The goals check read ``die_area_um2/min: 28231 (at least 28230)`` and ``die_area_um2/max: 28231 (at most 28232)``. The record check compared the figures with those of the ae11062 run and found each within its 2% band (hold moved by 8.0 ps of the 17.8 ps allowed). A ``--record`` run of the whole sign-off on the same layout then renewed ``runs/signoff.csv`` (SIGNOFF PASS, 28 checks, the record check writing instead of comparing), so later runs compare with this layout's figures.

The ECO stage of that build::

   eco before SS: setup 93.1 ps, hold at SRAM inputs 88.5 ps, at registers 34.6 ps, at output ports 97.9 ps
   eco before FF: setup 123.9 ps, hold at SRAM inputs 11.8 ps, at registers 9.9 ps, at output ports 24.1 ps
   eco: 1670 cells added
   eco after SS: setup 92.8 ps, hold at SRAM inputs 108.5 ps, at registers 43.3 ps, at output ports 97.9 ps
   eco after FF: setup 123.9 ps, hold at SRAM inputs 22.4 ps, at registers 17.7 ps, at output ports 29.1 ps
   eco after: 0 slew, capacitance and fanout violations

The router's repair kept two rounds. The route after it had no global-route overflow and 0 markers, and the antenna check found nothing. The register group holds every register data pin, so paths from the input ports count there too; the worst at FF, at sign-off, is ``fec_data[164]`` to ``u_fec_in.wr_data[164]``.

Before and after
----------------

"Before" is the clean run of ae11062 (sign-off and our own checks), with the ECO stage's own figures taken by running it once on that run's routed block. "After" is the clean run of 6f9ae50.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off setup slack, func, SS
     - +115.4 ps
     - +101.1 ps
   * - Sign-off hold slack, worst of SS, TT and FF
     - +9.3 ps (FF)
     - +17.3 ps (FF)
   * - Hold at SRAM inputs, FF, extracted (ECO report)
     - +9.8 ps
     - +22.4 ps (margin 20)
   * - Hold at registers, FF, extracted (ECO report)
     - +11.8 ps
     - +17.7 ps (margin 15)
   * - Sign-off clock slew at TT, register clock pins
     - 58.1 ps
     - 37.0 ps (limit 60)
   * - ``make clock-report``: worst clock pin at TT, registers and SRAMs
     - 58.7 ps, lane 1 launch register
     - 48.0 ps, gearbox bank 7 ``rclk`` (target 54)
   * - ``make lane-window``: narrowest window, SS / FF
     - 416.3 / 424.6 ps
     - 402.4 / 415.8 ps
   * - ``make lane-window``: skew within a lane, SS / FF
     - 14.8 / 9.4 ps
     - 16.6 / 14.7 ps
   * - ``make lane-window``: skew across lanes, SS / FF
     - 15.6 / 14.3 ps
     - 18.5 / 17.2 ps
   * - ``make clock-report``: ``core_clk`` latest insertion and skew at SS
     - 289.2 / 41.4 ps
     - 308.3 / 42.5 ps
   * - Placed cells besides taps, fill and decaps (``make vt-mix``)
     - 43,557
     - 44,691 (SLVT 0.7%)
   * - Cell area (sign-off)
     - 6,486.1 um²
     - 6,601.5 um²
   * - Wire length (sign-off)
     - 421,033 um
     - 418,400 um
   * - Power at TT on the workload (sign-off)
     - 109.8 mW
     - 110.1 mW
   * - Static drop, VDD / VSS (sign-off)
     - 1.57 / 1.38%
     - 1.57 / 1.38%

The narrowest lane window lost 14 ps, on the side after the clock edge. With two buffers a lane, the clock stage's estimate put each lane's mean data 4.0 to 4.6 ps ahead of its clock at SS, where it had been 2.8 to 6.0 ps behind; the lane clock delay comes in steps of about 20 ps, so the stage kept three buffers in each lane as before. The window stays 122 ps above its 280 ps limit and the skew 33 ps under its 50 ps limit.

Our own checks on the same build passed: scan shift on the final netlist (1,032 bits over 16 chains, 0 wrong), the four-state check on the RTL and the final netlist (205 samples), the Vt mix, the lane window, the clock report at SS, FF and TT, and the floorplan check (utilization 46.00%, ratio 1.2509, keep-out empty, 16 chains of 530 to 531 flops).

Failures seen
-------------

- ``make test-eco`` runs the ECO stage on the routed block with a repair that changes nothing. It failed as it must: ``eco: short of SRAM input hold at FF, register hold at FF``. It is a step of ``make signoff`` and passed in the run above.
- ``make clock-report`` on the ae11062 layout failed its new transition target: ``clock transition at TT: 58.7 ps at the clock pins (u_lanes.lane_data[138]$_DFF_P_/CLK), target 54.0 of 60: FAIL``. ``make test-clock-report`` now also requires this line to fail on the placed block.

Not checked
-----------

The sign-off command reports one hold slack for all endpoints, so the SRAM input and register figures above are the ECO stage's, on the flow's extraction; sign-off's extraction read the overall worst 0.4 ps below it. The SRAMs' SS and FF hold is not characterized, and the 20 ps margin is our estimate. The DRC deck ran on a drawn sample of 61 of the die's 304 windows.
