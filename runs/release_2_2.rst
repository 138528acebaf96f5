Release 2.2: the register-file derivative
=========================================

Release 2.2 adds the register-file derivative, level ``lenana_txf_regfile``: the 1.125 GHz block with the same function, clocks, modes, constraints, pins and pin edges, keep-out rule, layers and targets, with its training, schedule and pilot stores on register files and narrow SRAMs. It has 19 macros of three types against the grade's 12 of four, in an outline of 141.156 by 176.580 um (24,925.3 um²), on base-layer set 4, and reads ``INFO`` = 0x4007_0813. The speed grades and the compact derivative keep their layouts.

What changed
------------

* The three store wrappers pick their macros by the define ``TXF_REGFILE_MEMORIES`` of the derivative's design description (``design_regfile.json``), which also defines ``TXF_REVISION`` as 8'h40. Each training half is four ``fakeregfile_64x64`` on one address, the schedule one ``fakeregfile_128x64`` and the pilot two ``fakeram7_256x32`` on one address. Every macro clock pin has a gate of its own, 36 in all, and each port's enable drives its gate and its pin from one net. The wrappers behave at their ports cycle for cycle as before, and the units above them do not change. The other levels define nothing, so their netlists stay as released.
* Two new behavioural models (``rtl/models/fakeregfile_128x64.sv``, ``rtl/models/fakeram7_256x32.sv``), the derivative's sign-off configuration with their ``[[macro]]`` entries, and its locked limits.
* One set of layout scripts serves the four levels. The derivative's macros, outline, training bank pairs, table column, south pin moves and the bound of four SRAM gates on one tree net are settings of its level (``flow/levels/lenana_txf_regfile.tcl``), and the scripts find every object by query. The report scripts take each level's macros from its design description.
* The held bench, its README and the mixed replay case are unchanged and pass under the derivative. ``make wrapper-mutants GRADE=regfile`` runs the held bench on 12 mutants of the changed wrappers: 9 are killed and 3, which no port can show, are listed in ``tb/pending``.
* The specification has a section Register-file derivative, and its review added rows 39 to 47 to the design review. The trials are in ``runs/regfile_trial.rst``.
* ``make cell-kinds`` counts the standard cells of a layout by kind. CI runs the derivative's lock, design description and bench, its flow through placement with the early sign-off on that DEF, its floorplan check and its wrapper mutants (``make ci-regfile``).

Release runs
------------

Each ran in a clean clone with an empty build folder, at four threads. The register-file derivative's and the 1.125 GHz grade's runs took commit 09b0122, and the 1.25 GHz grade's and the compact derivative's commit ffb090b, which adds one line to ``tools/README.rst`` and changes nothing that a run reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Final DEF sha256
     - Time
   * - ``make signoff GRADE=regfile SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf_regfile: 29 passed (frozen, antenna, rebuilt, levels and faults not applicable), our own checks ``signoff passed``, the wrapper mutants among them
     - 490f87797c85862773e2082f5f0aaabf8c04003c415e686daf51366263ada618, the trial layout's
     - 21.1 min
   * - ``make handoff GRADE=regfile`` in the derivative's clone
     - every view with its check passing (LEF read-back with 1,196 signal pins, the four plain SDCs against the working constraints and their failure test, 16 scan chains of 530 to 531 flops, lane window, spare report)
     - the same layout
     - 18.3 min
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf: 29 passed, our own checks ``signoff passed``
     - 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c, release 2.0's
     - 19.5 min
   * - ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf_1g25: 29 passed, our own checks ``signoff passed``
     - 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17, release 2.0's
     - 34.4 min
   * - ``make signoff GRADE=compact SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS lenana_txf_compact: 29 passed, our own checks ``signoff passed``
     - 40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489, release 2.1's
     - 30.9 min

The derivative's ``record`` check passed against the row of ``runs/signoff.csv`` written by a whole run with ``--record`` on the trial layout in the working build, the same final DEF. Every figure of the two grades' runs equals release 2.0.1's, and every figure of the compact derivative's equals release 2.1's. The compact derivative's first run in a clean clone of ffb090b rebuilt the same final DEF, but its sign-off run was killed when the machine ran out of memory, with two whole sign-off runs, a hand-off and two DRC draws at once. The run above was made again in a new clean clone with less beside it.

CI (``.ci/run`` in a clean clone of 0a49039, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed in 970 s, with the derivative's steps (``ci-regfile``: lock, design and bench, placement, the early run, the floorplan check and the wrapper mutants with their failure test) and the cell report's failure test among them. An earlier CI run, on f890689 while two sign-off runs shared the machine, passed in 1,349 s.


The derivative against the 1.125 GHz grade
-------------------------------------------

The grade's figures are those of its release run above (release 2.0's layout). Slacks that touch a macro rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade
     - Register-file derivative
     - Source
   * - Macros, count and area
     - 12, 6,048.2 um²
     - 19, 4,728.4 um²
     - design descriptions; ``make cell-kinds``
   * - Die and core area, um²
     - 28,230.8 and 26,788.7
     - 24,925.3 and 23,571.4
     - sign-off figures
   * - Starting utilization of the core less the keep-out
     - 45.52%
     - 45.94%
     - ``make check-floorplan``
   * - Standard cells, count and area
     - 47,270, 6,867.1 um²
     - 47,797, 6,905.8 um²
     - ``make cell-kinds`` (below)
   * - Wire length, um
     - 423,620
     - 444,099
     - sign-off figure
   * - Worst global routing cell (route stage)
     - 120% at (31.9, 75.2) um, 2.7% of the die above 100%, no overflow
     - 120% at (74.1, 123.1) um, 3.6% of the die above 100%, no overflow
     - the router's report
   * - Setup slack at SS, hold slack at FF, functional mode
     - +94.2 and +17.0 ps
     - +100.2 and +17.8 ps
     - sign-off
   * - ``core_clk`` insertion and skew at the registers, SS
     - 313.5 and 46.0 ps
     - 296.7 and 39.4 ps
     - ``make clock-report``
   * - Clock transition at the clock pins, TT
     - 41.7 ps
     - 53.5 ps
     - ``make clock-report``
   * - Narrowest lane window, SS and FF
     - 384.6 and 408.9 ps
     - 383.9 and 405.4 ps
     - ``make lane-window``
   * - Static drop, VDD and VSS
     - 1.14% and 1.01%
     - 1.17% and 1.02%
     - sign-off
   * - Power on the workload at TT
     - 77.7 mW
     - 85.7 mW
     - sign-off
   * - of it, SRAM clock pins
     - 31.98 mW
     - 32.78 mW
     - ``make power-report``
   * - of it, the limits' per-macro figures
     - 21.0 mW
     - 27.0 mW
     - ``make power-report``
   * - Spares
     - 75 groups, 975 spares, 1.60%
     - 69 groups, 897 spares, 1.46%
     - ``make spare-report``
   * - SLVT share
     - 0.8%
     - 0.8%
     - ``make vt-mix``

The derivative draws 8.0 mW more than the grade: 6.0 mW from the limits' figures of its seven more macros, 0.8 mW in SRAM clock pins, since an access now clocks four training banks or two pilot halves where it clocked one macro, 0.9 mW of the macros' own leakage and other pins, and 0.3 mW in the clock network and logic. The specification's estimate was 85.4 mW. The power report (``runs/power_2_2_lenana_txf_regfile.rpt``, as the release run generated it) gives each of the 19 macros and each of the 59 gates. Its first line names the macro Liberty files as ``macro0.lib`` to ``macro3.lib``, a fixed text of the script at that commit, while the run read six (``macro0.lib`` to ``macro5.lib``); the script now names the files it finds. The clock transition at TT comes closest to our limit of 54 ps (53.5 ps, at the gearbox's row window gate), against 60 ps in the statement of work.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.125 GHz grade, cells
     - um²
     - Derivative, cells
     - um²
   * - Logic
     - 34,489
     - 5,737.7
     - 33,928
     - 5,652.1
   * - Scan and revision
     - 27
     - 2.1
     - 27
     - 2.1
   * - Port buffers
     - 597
     - 51.2
     - 598
     - 48.4
   * - Repair
     - 3,183
     - 232.5
     - 4,180
     - 358.2
   * - Hold buffers
     - 7,603
     - 647.2
     - 7,772
     - 659.0
   * - Clock tree
     - 321
     - 88.0
     - 326
     - 86.4
   * - Spares
     - 1,050
     - 108.3
     - 966
     - 99.6
   * - All standard cells
     - 47,270
     - 6,867.1
     - 47,797
     - 6,905.8

Runs that failed on the way
---------------------------

Two runs failed before the trial layout (``runs/regfile_trial.rst``). With one clock gate per store, the clock tree stage refused a gate that drives more than one macro clock pin, since its scripts hang every SRAM gate beside its one pin. With a gate on every pin, the next run routed cleanly but our floorplan check found the north half's outer banks 0.028 um above the core, placed from the inner pair's row and rounded up onto their pin track. Each north row is now snapped on its own, and the third run is the trial layout, which the release run rebuilt.

Worst paths
-----------

The five worst paths of each mode at the corner where each check is tightest (``make worst-paths GRADE=regfile``). Slack is in ps, and cells are those between the start and end pin.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Cells
     - Start pin
     - End pin
   * - func setup, SS
     - 100.2
     - 21
     - ``u_sequencer.repeat_count[5]``
     - ``u_sequencer.phase[7]/D``
   * -
     - 114.7
     - 1
     - ``u_lanes.lane_data[437]``
     - ``lane_data[437]`` (against ``lane_fclk3``)
   * -
     - 115.6
     - 1
     - ``u_lanes.lane_data[438]``
     - ``lane_data[438]`` (against ``lane_fclk3``)
   * -
     - 115.9
     - 1
     - ``u_lanes.lane_data[393]``
     - ``lane_data[393]`` (against ``lane_fclk3``)
   * -
     - 116.0
     - 1
     - ``u_lanes.lane_data[445]``
     - ``lane_data[445]`` (against ``lane_fclk3``)
   * - func hold, FF
     - 17.8
     - 0
     - ``u_lanes.lane_data[31]``
     - ``u_lanes.lane_data[29]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[418]``
     - ``u_lanes.lane_data[415]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[39]``
     - ``u_lanes.lane_data[43]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[175]``
     - ``u_lanes.lane_data[176]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[423]``
     - ``u_lanes.lane_data[424]/SI``
   * - shift setup, SS
     - 835.9
     - 1
     - ``core_rst_n``
     - ``u_core_reset_sync.stage1_n/D``
   * -
     - 1726.4
     - 1
     - ``cfg_rst_n``
     - ``u_cfg_reset_sync.stage1_n/D``
   * -
     - 2168.2
     - 5
     - ``scan_lockup_5_25``
     - ``u_crossbar.l_slots[2]/SI``
   * -
     - 2170.1
     - 6
     - ``scan_lockup_6_42``
     - ``u_csr.u_table.rdata[21]/SI``
   * -
     - 2181.7
     - 5
     - ``scan_lockup_7_76``
     - ``u_core_reset_sync.stage1_n/SI``
   * - shift hold, FF
     - 17.8
     - 0
     - ``u_lanes.lane_data[31]``
     - ``u_lanes.lane_data[29]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[418]``
     - ``u_lanes.lane_data[415]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[39]``
     - ``u_lanes.lane_data[43]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[175]``
     - ``u_lanes.lane_data[176]/SI``
   * -
     - 17.9
     - 0
     - ``u_lanes.lane_data[423]``
     - ``u_lanes.lane_data[424]/SI``

The worst setup path runs within the sequencer, and the worst macro path is not among the five. The reset inputs lead the shift mode's setup list because a maximum delay of one functional period times them. The worst hold paths end on scan inputs of neighbouring lane launch registers, as in the grades.

Layout
------

.. image:: lenana_txf_regfile_layout.png
   :width: 360

The final layout without wires (``make picture-layout GRADE=regfile``): the gearbox pairs on the west, each training half as two back-to-back pairs on its edge, and the schedule with the pilot halves above it east of the south half. The congestion map of the placed block is ``runs/lenana_txf_regfile_congestion.png``.

DRC draws
---------

The design review's rule for a new layout (row 17) runs further draws until three in a row add no window or 20 have run. The default draw of the whole run and seeds 2 to 20 (``make drc-draw GRADE=regfile``, run straight by the sign-off command two or three at a time in the working build, on the same final DEF, 490f8779...) all passed with no judged marker. By our own count (``make drc-windows``) they drew 216 of the derivative's 270 windows, and the last three added 4, 1 and 3, so the limit of 20 was reached while the draws still added windows. The 54 windows never drawn hold 1,131 of 46,831 logic cells (2.4%) (``runs/drc_windows_lenana_txf_regfile_2_2.rpt``, as generated). No new draws were run on the other levels, whose layouts are as released.

What stays open
---------------

* Three wrapper mutants survive the held bench and are listed in ``tb/pending``: training banks exchanged on both their write and read data, a training bank's read enable stuck high behind its closed gate, and the schedule reading in write cycles, whose data no unit samples. The bench is held unchanged, so the last has no test.
* The control mutant 90 survives in every level, as before.
* DRC is sample-based, as above.
* The macros' timing and power come from typical-only views, so slacks that touch them, the 20 ps hold margin at their inputs and the power are estimates.
* The running-window power target is set for the speed grades only, and was not run on the derivative.
* The congestion map is our own estimate, which counts pin guides as tracks and reads high along the training banks' pin faces. The router reported no overflow.
