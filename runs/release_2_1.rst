Release 2.1: the compact derivative
===================================

Release 2.1 adds the compact derivative, level ``lenana_txf_compact``: the 1.125 GHz block with the same RTL, function, clocks, modes, constraints, pins and pin edges, keep-out rule, layers, macros and targets, in an outline of 135.324 by 169.020 um (22,872.5 um², 1.249 times as tall as wide) against the grades' 28,231 um². It is laid out on base-layer set 3 and reads ``INFO`` = 0x3007_0813. The speed grades keep release 2.0's layouts.

What changed
------------

* The derivative's design description (``design_compact.json``) defines ``TXF_REVISION`` as 8'h30, which ``txf_csr`` takes in place of its 0x20, and states 0x3007_0813 as the bench's ``TXF_INFO``. Synthesis, the equivalence reference, the four-state check and the power report's workload run take the define from the description. The held bench, its README and the mixed replay case are unchanged, and the bench passes under the derivative's description, the first new layout to rely on the bench holding for any base-layer set.
* One set of layout scripts serves the three levels. The derivative's outline, its south pin moves and a bound of four SRAM clock gates on one tree net are settings of its level (``flow/levels/lenana_txf_compact.tcl``), and the scripts find every object by query. The speed grades set none of them, and their final DEFs are release 2.0's, byte for byte.
* The specification has a section Compact derivative, and the plan's review added rows 28 to 38 to the design review. The trials at the planned outline are in ``runs/compact_trial.rst``.
* The floorplan check holds each level to its own targets, and ``make test-check-floorplan`` shows it failing on a layout under another level's. ``make picture-congestion`` draws a congestion map from the placement stage's route guides, and ``make test-congestion-map`` shows it refusing a broken guide file.
* CI runs the derivative's lock, design description and bench, its flow through placement with the early sign-off on that DEF, and its floorplan check (``make ci-compact``).

Release runs
------------

Each ran in a clean clone of commit 31bd648 with an empty build folder, at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Final DEF sha256
     - Time
   * - ``make signoff GRADE=compact SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf_compact: 29 passed (frozen, antenna, rebuilt, levels and faults not applicable), our own checks ``signoff passed``
     - 40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489
     - 29.9 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf: 29 passed, our own checks ``signoff passed``
     - 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c, release 2.0's
     - 32.1 min
   * - ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf_1g25: 29 passed, our own checks ``signoff passed``
     - 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17, release 2.0's
     - 16.8 min
   * - ``make handoff GRADE=compact`` in the derivative's clone
     - every view with its check passing (LEF read-back with 1,196 signal pins, the four plain SDCs against the working constraints and their failure test, 16 scan chains of 530 to 531 flops, lane window, spare report)
     - the same layout
     - 8.2 min

The derivative's ``record`` check passed against the row of ``runs/signoff.csv`` written by a whole run with ``--record`` on the same layout (commit 845bb44, which rebuilt the same final DEF, 40d99de9...), and the speed grades' against their release 2.0 rows. Every figure of the 1.125 GHz grade's run equals release 2.0.1's.

CI (``.ci/run`` in a clean clone of 31bd648, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed in 812 s, with the derivative's steps (``ci-compact``: lock, design and bench, placement, the early run and the floorplan check) and the congestion map's failure test among them.

The derivative against the 1.125 GHz grade
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade (release 2.0.1's layout)
     - Compact derivative
     - Source
   * - Die, um²
     - 28,231
     - 22,872.5 (limit 23,000 at release 2.1, now 22,872 to 22,873)
     - sign-off goal
   * - Starting utilization
     - 45.52%
     - 56.50%
     - ``make check-floorplan``
   * - Setup slack at SS, ps
     - +94.2
     - +67.4
     - sign-off
   * - Hold slack at FF, ps
     - +17.0
     - +17.4
     - sign-off
   * - Register and SRAM input hold at FF, ps (margins 15 and 20)
     - 17.5 and 22.2
     - 18.2 and 25.3
     - ECO stage's judgement
   * - ``core_clk`` insertion and skew at SS, ps (limits 350 and 80)
     - 313.5 and 46.0
     - 285.3 and 32.9
     - ``make clock-report``
   * - ``core_clk`` insertion and skew at FF, ps
     - 193.9 and 28.5
     - 179.2 and 28.0
     - ``make clock-report``
   * - Clock transition at the clock pins at TT, ps (target 54)
     - 41.7
     - 42.7
     - ``make clock-report``
   * - ``core_clk`` port skew at SS, ps (at most 44.4)
     - 21.5
     - 18.2
     - sign-off clocks
   * - Narrowest lane window, SS and FF, ps (at least 280)
     - 384.6 and 408.9
     - 388.3 and 409.7
     - ``make lane-window``
   * - Skew within a lane, SS and FF, ps (limit 50)
     - 18.5 and 13.7
     - 14.2 and 13.1
     - ``make lane-window``
   * - Skew across lanes, SS and FF, ps (limit 200)
     - 27.8 and 17.0
     - 17.7 and 14.2
     - ``make lane-window``
   * - Test capture, setup at SS and hold at FF, ps
     - +830.0 and +17.5
     - +826.2 and +17.9
     - ``make capture-timing``
   * - Static drop, VDD and VSS (limit 2%)
     - 1.14% and 1.01%
     - 1.17% and 1.03%
     - sign-off
   * - Power on the workload at TT, mW (limit 88.0)
     - 77.7
     - 77.8
     - sign-off; ``runs/power_2_1_lenana_txf_compact.rpt``
   * - SLVT share
     - 0.8% of 47,270
     - 1.4% of 46,644
     - ``make vt-mix``
   * - Spare cells
     - 75 groups, 975 spares, 1.60%, reach 16.2 um
     - 62 groups, 806 spares, 1.34%, reach 20.8 um
     - ``make spare-report``
   * - ``INFO``, as built and with the next revision's bit and all eight bits moved
     - 0x2007_0813, 0x2107_0813, 0xdf07_0813
     - 0x3007_0813, 0x3107_0813, 0xcf07_0813
     - bench; ``make revision-sim``
   * - Coverage, mutants
     - 597 of 597 lines, 245 of 245 branches; 30 of 30, 19 of 20 in control
     - the same
     - sign-off
   * - Wire length, um
     - 423,620
     - 442,690
     - sign-off figure

The derivative's worst setup path at SS runs from the gearbox's read offset to the read address of bank 5 (+67.4 ps), the read-offset loop that the specification names, and its worst hold paths at FF end on scan inputs of neighbouring lane launch registers (+17.7 ps) and, in scan shift, on ``fec_data[95]`` (+17.4 ps), as in the grades (``make worst-paths``).

Cells and global routing
------------------------

Both columns come from the release runs' final DEFs: the 1.125 GHz grade's from the run of 31bd648 (99e4da57..., release 2.0's layout) and the derivative's from the run of 0101b10 below (40d99de9..., the same DEF as the run of 31bd648), counted by ``make cell-kinds``. Logic is what synthesis made, with the tie cells that placement adds for constant pins (among them the 512 write-mask ties of the gearbox banks). Scan holds the lockup latches and scan-out buffers of the stitch, and revision the opposite tie cells of ``INFO``. Repair counts the placement and routing repairs' buffers and remapped gates, and the clock tree every tree buffer, lane branch buffer and delay buffer. Spares include their tie cells. Taps, fillers and decaps are left out.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.125 GHz grade, cells
     - um²
     - Compact derivative, cells
     - um²
   * - Logic
     - 34,489
     - 5,737.7
     - 34,383
     - 5,730.2
   * - Scan and revision
     - 27
     - 2.1
     - 29
     - 2.6
   * - Port buffers
     - 597
     - 51.2
     - 597
     - 49.9
   * - Repair
     - 3,183
     - 232.5
     - 3,268
     - 228.7
   * - Hold buffers
     - 7,603
     - 647.2
     - 7,189
     - 606.9
   * - Clock tree
     - 321
     - 88.0
     - 310
     - 82.4
   * - Spares
     - 1,050
     - 108.3
     - 868
     - 89.5
   * - All standard cells
     - 47,270
     - 6,867.1
     - 46,644
     - 6,790.3

The derivative has 414 fewer hold buffers and 182 fewer spares, the latter from its smaller area.

The router's own measure of the worst global routing cell, from the route stage's last global route, is a cell at 120% of what detailed routing can fill in the 1.125 GHz grade, at (31.9, 75.2) to (34.2, 77.5) um, with 2.7% of the die above 100%, and at 119% in the derivative, at (100.3, 4.6) to (102.6, 6.8) um, with 2.6% of the die above 100%. Neither has overflow on any layer, and they use 17.1% and 23.1% of the tracks. Detailed routing cleared both.

Worst paths of the derivative
-----------------------------

The five worst paths of each mode at the corner where each check is tightest, from ``make worst-paths`` in the run of 0101b10 (the same report, line for line, as in the run of 31bd648). Slack and arrival are in ps, and cells are those between the start and end pin.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Cells
     - Start pin
     - End pin
   * - func setup, SS
     - 67.4
     - 20
     - ``u_gearbox.offset[0]``
     - ``u_gearbox.g_bank[5].u_bank.u_ram/raddr_in[4]``
   * -
     - 68.9
     - 20
     - ``u_gearbox.offset[0]``
     - ``u_gearbox.g_bank[4].u_bank.u_ram/raddr_in[4]``
   * -
     - 77.0
     - 15
     - ``u_slot_select.r1_first[2]``
     - ``u_slot_select.r2_placed[13]``
   * -
     - 87.7
     - 23
     - ``u_sequencer.repeat_count[6]``
     - ``u_sequencer.phase[7]``
   * -
     - 98.5
     - 1
     - ``u_lanes.lane_data[137]``
     - ``lane_data[137]`` (against ``lane_fclk1``)
   * - func hold, FF
     - 17.7
     - 0
     - ``u_lanes.lane_data[220]``
     - ``u_lanes.lane_data[217]/SI``
   * -
     - 17.8
     - 0
     - ``u_lanes.lane_data[351]``
     - ``u_lanes.lane_data[350]/SI``
   * -
     - 17.8
     - 0
     - ``u_lanes.lane_data[98]``
     - ``u_lanes.lane_data[97]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[32]``
     - ``u_lanes.lane_data[30]/SI``
   * -
     - 18.0
     - 0
     - ``u_fec_in.wr_data[113]``
     - ``u_fec_in.wr_data[58]/SI``
   * - shift setup, SS
     - 827.3
     - 1
     - ``core_rst_n``
     - ``u_core_reset_sync.stage1_n/D``
   * -
     - 1720.7
     - 1
     - ``cfg_rst_n``
     - ``u_cfg_reset_sync.stage1_n/D``
   * -
     - 2211.4
     - 5
     - ``scan_lockup_7_61``
     - ``u_crossbar.l_slots[17]/SI``
   * -
     - 2222.6
     - 3
     - ``scan_lockup_6_48``
     - ``u_csr.u_table.pilot/SI``
   * -
     - 2310.2
     - 0
     - ``u_crossbar.l_slots[86]``
     - ``scan_lockup_3_524/D``
   * - shift hold, FF
     - 17.4
     - 4
     - ``fec_data[95]``
     - ``u_fec_in.wr_data[95]/D``
   * -
     - 17.7
     - 0
     - ``u_lanes.lane_data[220]``
     - ``u_lanes.lane_data[217]/SI``
   * -
     - 17.8
     - 4
     - ``fec_data[180]``
     - ``u_fec_in.wr_data[180]/D``
   * -
     - 17.8
     - 0
     - ``u_lanes.lane_data[351]``
     - ``u_lanes.lane_data[350]/SI``
   * -
     - 17.8
     - 0
     - ``u_lanes.lane_data[98]``
     - ``u_lanes.lane_data[97]/SI``

The reset inputs lead the shift mode's setup list because their paths are timed against one functional period by a maximum delay, not against the shift clock. The first scan-chain path comes at +2,211 ps.

The fixed outline
-----------------

The derivative's locked limits now hold its die area between 22,872 and 22,873 um², as the grades' hold theirs, where release 2.1 held it at most 23,000 um². ``signoff run --only lock`` passes for all three levels. A release run from a clean clone of commit 0101b10, which takes the new limits, with an empty build folder (``make signoff GRADE=compact SIGNOFF_FLAGS=--release``, four threads) gave SIGNOFF PASS lenana_txf_compact, 29 passed, with the goal ``die_area_um2`` = 22,872 among them, the final DEF 40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489 again, byte for byte, and our own checks ``signoff passed``. Every figure of that run equals the run of 31bd648's.

DRC draws
---------

The design review's rule for a new layout (row 17) runs further draws until three in a row add no window or 20 have run. The default draw of the whole run and seeds 2 to 20 (``make drc-draw GRADE=compact``, run straight by the sign-off command three at a time in the working build, on the same final DEF, 40d99de9...) all passed with no judged marker. By our own count (``make drc-windows``) they drew 191 of the derivative's 238 windows, and the last three added 2, 0 and 0, so the limit of 20 was reached just as the draws stopped adding. The 47 windows never drawn hold 544 of 45,776 logic cells (1.2%), and 35 of them hold no logic cell, since they lie over the macros and the keep-out (``runs/drc_windows_lenana_txf_compact_2_1.rpt``, as generated). No new draws were run on the speed grades, whose layouts are release 2.0's.

What stays open
---------------

* The control mutant 90 (the table engine's early busy release) survives in every level, as before. The bars are met.
* DRC is sample-based, as above.
* The SRAMs' timing and power come from typical-only views, so slacks that touch them and the power are estimates.
* The running-window power target is not set for the derivative, and was not run on it.
* The congestion map is our own estimate from the route guides. It leaves out the power straps and counts a pin's guide as a track, so it reads higher than the router, which reported no overflow.
