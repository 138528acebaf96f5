Release 2.0: clock gating on new base layers
============================================

Release 2.0 is the commit tagged ``v2.0``, whose design, constraints, flow and checks are those of commit b8e476e, on which the release runs ran. It gates the clock of every SRAM port and of the register banks that idle, as release 1.3's power reports gave the reason (``runs/power_1_3_lenana_txf.rpt``: 60.5 mW of the block's 110.3 mW in SRAM clock pins that toggled in every cycle, although the training, schedule and pilot SRAMs were enabled in 1.3%, 2.6% and 18.3% of the cycles). The cells change, so the layout is new in both grades, on base-layer set 2 (``INFO`` = 0x2007_0813). The outline, pins and their order, the PLL keep-out, the macro placement and the power grid are release 1.3's. Releases 1.0 to 1.3 stay as released at their tags, with their records.

What changed
------------

* Plan and review. The specification gained a Clock gating section: which clocks are gated and on what enable, where each gate sits in the tree, the enable timing at SS in both grades and hold at FF, the gates in scan shift and capture, resets, and what catches a wrong enable. It was read through its cases before the RTL, which added rows 19 to 27 of the design review, each with the run that covers it. The main findings were that a register losing its hold multiplexer needs its exact old load condition as its enable, that the tree step as written would have cut every SRAM gate off its macro, and that the kit's smallest gate is slower than the SRAM clock buffer it replaces.
* RTL. Every SRAM clock pin has a ``txf_clock_gate`` of its own, on the macro's own enable, except the gearbox read clocks, which open on ``held`` ≥ 2 because the read enable waits for the late fire decision; the gearbox asserts that every read finds them open. Row window B, the rotator, mapper, slot selector and crossbar stage registers are gated on their stage's valid, and the pilot ring and head rows, schedule queue entries and the table engine's row buffer on their exact load conditions in place of their hold multiplexers. With release 1.0's two gates that makes 43. ``REVISION`` is 0x20. The lane launch registers and the forwarded lane clocks are not gated (specification, Clock gating).
* Flow. The tree step takes each SRAM gate's clock pin off ``core_clk``, moves the gate into the channel in front of its macro pin, gives it ``ICGx4``, and hangs it after the tree is built on the input net of the free leaf buffer nearest the pin, or one level up when that leaves it nearer 0 to 50 ps early. It stops when a macro pin is not on a gate of its own or stays more than 15 ps behind its neighbour registers. The metal stage of release 1.3 and the base check are gone: the sign-off and our own checks read the base's final views.
* Checks. The power report knows the 43 gates and checks each against the RTL run's enabled cycles (117 checks), and the running-window configurations measure the power from the workload's first lane word to its last. ``make function-set2`` runs the sign-off's function checks on a stand-in description (see Open).

What failed on the way
----------------------

* The first layouts of the gated RTL, at commit 334d2e2, failed the sign-off's RTL check with an error, not a mismatch: ``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``. The pilot ring and head and the schedule queue were arrays written through one index under four gated clocks, which the check's reader took for a memory it cannot map. Each row became a register of its own generate block, read through a wire array (commit b24e7e5), and the check then passed (6 of 6 items). Those sign-off runs were stopped once the error was seen, and their layouts were not used further.
* The same first layout at 1.25 GHz closed at only 9.8 ps of setup at SS after the post-route stage, on the read-offset loop into a bank's read address, through a ``BUFx2`` at 136 ps of slew that the hold passes had loaded. The SRAM gates then sat wherever placement had put them, and four of the 20 macro pins were clocked 0.1 to 6.5 ps after their neighbour registers.
* With the RTL fix, the tree step stopped at 1.125 GHz: ``cts: u_training.u_north.u_ram/clk is 22.7 ps behind its neighbour registers at SS``. Moving each SRAM gate into the channel in front of its macro pin kept the gate's output short, but the pin then read 16.8 ps late from both tree levels. The timer had kept the arrivals from before the move, so the move up was judged on stale figures. The step now judges it from the upper net's arrival plus the gate's measured delay (commit a236f16). With the gates at their pins every macro read 18 to 39 ps late from its leaf's input net and moved one level up, to between 10.4 ps after and 21.5 ps before its neighbour registers at 1.125 GHz, as the step expects it. The clock report of the final views puts the SRAM clock pins' mean 13.0 ps after the registers' mean at SS (1.25 GHz: 7.0 ps), within the tree's spread, and the SRAM inputs keep 22.2 and 26.8 ps of hold at FF.
* The held bench's ``vectors`` run fails on release 2.0 in every check that runs it, on the ``INFO`` that its held replay case records for base-layer set 1 (see Not run or open).

Before and after
----------------

Release 1.3's figures come from its release runs (commit 485cbca, record "Release 1.3"), the running windows from ``--only power`` runs of the window configurations on those runs' final views, and release 2.0's from the release runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.3
     - 1.125 GHz, 2.0
     - 1.25 GHz, 1.3
     - 1.25 GHz, 2.0
   * - Power on the workload run (TT), mW
     - 110.32
     - 77.70
     - 122.69
     - 86.28
   * - Power over the running window, mW
     - 117.19
     - 103.56
     - 130.29
     - 115.12
   * - Workload energy, nJ
     - 353.5
     - 249.0
     - 353.8
     - 248.8
   * - Setup slack, func SS, ps
     - +92.6
     - +94.2
     - +28.6
     - +50.7
   * - Hold slack, func FF, ps
     - +17.8
     - +17.0
     - +16.2
     - +16.5
   * - Setup slack, shift SS, ps
     - +833.7
     - +830.9
     - +710.3
     - +696.5
   * - ``core_clk`` insertion at SS, latest register, ps
     - 304.9
     - 313.5
     - 295.4
     - 284.2
   * - ``core_clk`` skew at SS, clock report, ps
     - 34.3
     - 46.0
     - 27.4
     - 21.5
   * - Narrowest lane window, SS, ps
     - 378.9
     - 384.6
     - 350.3
     - 348.0
   * - Static drop, VDD
     - 1.57%
     - 1.14%
     - 1.74%
     - 1.27%
   * - Cells at synthesis
     - 35,522
     - 34,071
     - 35,557
     - 34,159
   * - Placed cells (logic, spares, ties)
     - 46,160
     - 47,270
     - 45,371
     - 45,937
   * - Cell area, um²
     - 6,750.5
     - 6,867.1
     - 6,682.9
     - 6,763.0
   * - Clock gates
     - 2
     - 43
     - 2
     - 43
   * - SLVT share
     - 0.9%
     - 0.8%
     - 1.4%
     - 1.4%
   * - Wire length, um
     - 416,264
     - 423,620
     - 415,009
     - 426,206

Release 2.0's netlist has the 43 gates and no longer the hold multiplexers of the rows that the gates now load. The skew at 1.125 GHz rose by 11.7 ps with the gated subtrees, within the limit of 80.

Power
-----

``make power-report`` on each grade's release run gives ``runs/power_2_0_lenana_txf.rpt`` and ``runs/power_2_0_lenana_txf_1g25.rpt``, each with 117 checks passed, among them every gate against the RTL run's enabled cycles and every SRAM gate open whenever its port is enabled. Release 1.3's reports, made the same way, are ``runs/power_1_3_*.rpt``. By group, at 1.125 GHz (1.25 GHz in parentheses), in mW at TT on the whole workload run:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 2.0
     - Change
   * - SRAM clock pins
     - 60.52 (67.25)
     - 31.98 (35.54)
     - −28.53 (−31.70)
   * - SRAMs otherwise, and the limits' per-macro figures
     - 22.74 (25.13)
     - 22.76 (25.12)
     - 0.0
   * - Clock buffers, inverters and mux
     - 5.14 (6.10), 235 (292) cells
     - 4.04 (4.70), 326 (350) cells
     - −1.11 (−1.40)
   * - Clock gates
     - 0.01 (0.01), 2 cells
     - 0.30 (0.29), 43 cells
     - +0.29 (+0.27)
   * - Register clock pins
     - 10.94 (12.17)
     - 7.09 (7.90)
     - −3.85 (−4.27)
   * - Registers otherwise
     - 3.67 (4.14)
     - 4.08 (4.68)
     - +0.42 (+0.54)
   * - Combinational logic
     - 7.30 (7.89)
     - 7.44 (8.06)
     - +0.14 (+0.17)
   * - Total (``power_mw``)
     - 110.32 (122.69)
     - 77.70 (86.28)
     - −32.62 (−36.41), −29.6% (−29.7%)

The SRAM gates saved 28.5 mW at 1.125 GHz against the 28.7 mW that release 1.3's report estimated, with the gates and their enables taken as free; the 0.2 mW between them is about what the 20 SRAM gates draw themselves (0.01 mW each at the gearbox, following their ungated input clock). The register gates took the register clock pins down by 3.85 mW and the clock buffers by 1.11 mW, 5.0 mW together against the 5.1 mW that the plan's review corrected the estimate to (release 1.3's report had 6.8 mW, counting idle cycles in which a valid-gated register still loads). What the gates and their enables cost: 43 gate cells, 0.30 mW in the gates themselves, 91 more clock buffers and inverters than release 1.3 (the subtrees below the register gates) at less power, since most of them idle with their gate, and the enables, whose logic is a few gates from registers (the combinational logic rose by 0.14 mW and the registers' own power by 0.42 mW, with the rest of the layout). A too-wide enable costs 0.11 mW (0.13 mW), nearly all at row window B, whose gate opens whenever two rows are held. The report lists what still idles: the slot selector's pitch-dependent registers and the crossbar's group selects hold their value in 99% of the running cycles behind gates that open on every valid, about 1.4 mW in all, and the ungated lane launch registers 0.36 mW.

Over the running window (from the first lane word to the last), by the sign-off's power check in ``signoff/lenana_txf_running.toml`` and ``signoff/lenana_txf_1g25_running.toml``, release 1.3's final views read 117.19 and 130.29 mW and release 2.0's 103.56 and 115.12 mW, 11.6% lower in both grades against the 10% asked. While the framer runs the gearbox banks read in every cycle and write in 91% of them, so the banks' clocks, which take most of the SRAM clock power, gain little there, and the margin over the 10% is 1.9 and 2.1 mW.

The deciding runs
-----------------

``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--record``, each in a clean clone of commit 8a66258 with an empty build folder, built each grade from synthesis to GDS and ran the whole sign-off, the stand-in function checks and our own checks:

.. code-block:: text

   SIGNOFF OPEN lenana_txf (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lenana_txf_1g25 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  bench        14 of 14 items passed        (lenana_txf_set2, and the same for lenana_txf_1g25_set2)
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   signoff passed                                  (our own checks, both grades)

They renewed ``runs/signoff.csv``. The final DEFs had the sha256 hashes 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c (1.125 GHz) and 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17 (1.25 GHz), equal byte for byte to those of the working builds from which the running-window power was measured, since the flow repeats exactly at its fixed thread count. The stand-in's coverage was 100% of 597 lines and 245 branches in both grades, and its mutants 30 of 30 and 19 of 20 in control, the survivor being the table engine's early busy release of earlier releases.

Layout
------

.. image:: lenana_txf_layout.png
   :width: 360

.. image:: lenana_txf_1g25_layout.png
   :width: 360

The final layouts without their wires (``make picture-layout``), 1.125 GHz first. The macros, the PLL keep-out and the pins stand where release 1.3 had them. The routed blocks are in ``lenana_txf_route.png`` and ``lenana_txf_1g25_route.png``, and the spare groups in ``lenana_txf_spares.png`` and ``lenana_txf_1g25_spares.png`` (``make picture``, ``make picture-spares``).

Five worst paths of each mode
-----------------------------

From ``make worst-paths`` on the deciding runs, which reads each run's own timing reports and checks every corner's worst slack against the run's figures (both passed). Slacks and arrivals in ps; cells are those between the start and end pin.

1.125 GHz:

.. code-block:: text

   func setup, worst corner SS (SS 94.2, TT 122.4, FF 128.0 ps)
      slack  arrival cells  group        start pin -> end pin
       94.2   1019.4    23  core_clk     u_sequencer.tok_bits[0]$_DFFE_PP_/QN -> u_gearbox.held[6]$_DFF_P_/D
       95.6   1000.4    16  core_clk     u_slot_select.r1_first[1]$_DFF_P_/QN -> u_slot_select.r2_placed[13]$_DFF_P_/D
       96.0    996.4    22  core_clk     u_sequencer.repeat_count[0]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
       98.0   1016.3    23  core_clk     u_sequencer.tok_bits[0]$_DFFE_PP_/QN -> u_gearbox.held[5]$_DFF_P_/D
      102.7   1002.0    22  core_clk     u_sequencer.repeat_count[0]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D

   func hold, worst corner FF (SS 44.4, TT 27.8, FF 17.0 ps)
      slack  arrival cells  group        start pin -> end pin
       17.0    195.0     0  core_clk     u_fec_in.wr_data[457]$_DFF_P_/QN -> u_fec_in.wr_data[454]$_DFF_P_/SI
       17.9    190.5     0  core_clk     u_lanes.lane_data[292]$_DFF_P_/QN -> u_lanes.lane_data[293]$_DFF_P_/SI
       18.0    188.4     0  core_clk     u_lanes.lane_data[410]$_DFF_P_/QN -> u_lanes.lane_data[408]$_DFF_P_/SI
       18.0    190.8     0  core_clk     u_gearbox.r1_window_low[365]$_DFF_P_/QN -> u_gearbox.r1_window_low[141]$_DFF_P_/SI
       18.0    191.1     0  core_clk     u_lanes.lane_data[283]$_DFF_P_/QN -> u_lanes.lane_data[282]$_DFF_P_/SI

   shift setup, worst corner SS (SS 830.9, TT 850.2, FF 859.7 ps)
      slack  arrival cells  group        start pin -> end pin
      830.9     33.7     1  path delay   core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
     1721.4     32.0     1  path delay   cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
     2206.5   3022.8     4  core_clk     scan_lockup_6_104/Q -> u_csr.u_table.rdata[21]$_DFFE_PP_/SI
     2338.2   2873.2     0  core_clk     scan_lockup_5_526/Q -> u_csr.u_axi.req_wdata[17]$_DFFE_PP_/SI
     2351.7    399.9     0  core_clk     u_crossbar.l_slots[13]$_DFF_P_/QN -> scan_lockup_7_495/D

   shift hold, worst corner FF (SS 44.4, TT 27.8, FF 17.0 ps)
      slack  arrival cells  group        start pin -> end pin
       17.0    195.0     0  core_clk     u_fec_in.wr_data[457]$_DFF_P_/QN -> u_fec_in.wr_data[454]$_DFF_P_/SI
       17.9    190.5     0  core_clk     u_lanes.lane_data[292]$_DFF_P_/QN -> u_lanes.lane_data[293]$_DFF_P_/SI
       18.0    188.4     0  core_clk     u_lanes.lane_data[410]$_DFF_P_/QN -> u_lanes.lane_data[408]$_DFF_P_/SI
       18.0    190.8     0  core_clk     u_gearbox.r1_window_low[365]$_DFF_P_/QN -> u_gearbox.r1_window_low[141]$_DFF_P_/SI
       18.0    191.1     0  core_clk     u_lanes.lane_data[283]$_DFF_P_/QN -> u_lanes.lane_data[282]$_DFF_P_/SI

1.25 GHz:

.. code-block:: text

   func setup, worst corner SS (SS 50.7, TT 83.5, FF 88.0 ps)
      slack  arrival cells  group        start pin -> end pin
       50.7    947.0    23  core_clk     u_sequencer.repeat_count[6]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
       59.8    926.1    22  core_clk     u_gearbox.offset[1]$_DFFE_PP_/QN -> u_gearbox.held[6]$_DFF_P_/D
       61.9    935.9    23  core_clk     u_sequencer.repeat_count[6]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D
       65.1    934.6    15  core_clk     u_slot_select.r1_pitch[0]$_DFF_P_/QN -> u_slot_select.r2_placed[13]$_DFF_P_/D
       65.3    933.9    20  core_clk     u_gearbox.offset[1]$_DFFE_PP_/QN -> u_gearbox.g_bank[2].u_bank.u_ram/raddr_in[0]

   func hold, worst corner FF (SS 43.5, TT 26.5, FF 16.5 ps)
      slack  arrival cells  group        start pin -> end pin
       16.5    182.4     0  core_clk     u_sequencer.repeat_count[6]$_DFFE_PP_/QN -> u_sequencer.u_fetch.g_queue[3].entry_q[2]$_DFF_P_/SI
       16.8    205.3     4  core_clk     fec_data[292] -> u_fec_in.wr_data[292]$_DFF_P_/D
       16.8    181.2     0  core_clk     u_lanes.lane_data[99]$_DFF_P_/QN -> u_lanes.lane_data[98]$_DFF_P_/SI
       17.0    179.1     0  core_clk     u_gearbox.r1_window_high[191]$_DFF_P_/QN -> u_gearbox.r1_window_high[145]$_DFF_P_/SI
       17.1    179.8     4  cfg_clk      axi_awvalid -> u_csr.u_axi.write_ready$_SDFF_PP0_/D

   shift setup, worst corner SS (SS 696.5, TT 731.8, FF 751.1 ps)
      slack  arrival cells  group        start pin -> end pin
      696.5     67.7     1  path delay   core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
     1549.5     27.3     1  path delay   cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
     2182.0   3025.7     5  core_clk     scan_lockup_7_68/Q -> u_csr.u_table.rdata[17]$_DFFE_PP_/SI
     2187.0   3027.4     5  core_clk     scan_lockup_6_64/Q -> u_crossbar.l_slots[85]$_DFF_P_/SI
     2357.3   2841.2     0  core_clk     scan_lockup_5_519/Q -> u_csr.u_axi.req_wdata[20]$_DFFE_PP_/SI

   shift hold, worst corner FF (SS 43.5, TT 26.9, FF 16.5 ps)
      slack  arrival cells  group        start pin -> end pin
       16.5    182.4     0  core_clk     u_sequencer.repeat_count[6]$_DFFE_PP_/QN -> u_sequencer.u_fetch.g_queue[3].entry_q[2]$_DFF_P_/SI
       16.8    181.2     0  core_clk     u_lanes.lane_data[99]$_DFF_P_/QN -> u_lanes.lane_data[98]$_DFF_P_/SI
       16.8    205.4     4  core_clk     fec_data[292] -> u_fec_in.wr_data[292]$_DFF_P_/D
       17.0    179.1     0  core_clk     u_gearbox.r1_window_high[191]$_DFF_P_/QN -> u_gearbox.r1_window_high[145]$_DFF_P_/SI
       17.1    205.8     4  core_clk     fec_data[276] -> u_fec_in.wr_data[276]$_DFF_P_/D

The worst hold paths end on the scan inputs of neighbouring flops, which the functional mode times with ``scan_en`` at 0 because the scan flop's Liberty gives the ``SI`` checks no condition (design review, row 16). Shift's worst setup paths are the two reset inputs' budgets into their synchronizers.

DRC draws
---------

The sign-off's deck checks a drawn sample of 61 of the 304 windows in each run. On release 2.0's layouts, besides the release runs' own draws, ``make drc-draw`` (or its ``signoff run --only drc --seed N`` directly, so that several draws in one checkout did not race on the stage stamps) ran seeds 2 to 20 in each grade's release clone, all passed with 0 judged markers. ``make drc-windows`` counts 220 of 304 windows drawn in each grade after the 20 draws, the limit of the design review's rule for a new layout (row 17), still adding windows in the last three draws (3, 1 and 2 at 1.125 GHz, 4, 1 and 2 at 1.25 GHz). The 84 windows never drawn hold 771 of 46,220 and 845 of 44,859 logic cells, most of them over an SRAM or in the PLL keep-out. Three of the first draws were lost to two draw loops racing on the stage stamps in one checkout and were run again. Tallies as generated: ``runs/drc_windows_lenana_txf_2_0.rpt``, ``runs/drc_windows_lenana_txf_1g25_2_0.rpt``. The lane window and spare-cell reports of the hand-off are in ``runs/lane_window_2_0.rpt``, ``runs/lane_window_1g25_2_0.rpt``, ``runs/spares_lenana_txf_2_0.rpt`` and ``runs/spares_lenana_txf_1g25_2_0.rpt``, as generated.

Release runs
------------

In clean clones of commit b8e476e with empty build folders (the commits after it change documents, run records and two of our own bench tests, which now use the stand-in description):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF FAIL lenana_txf (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff GRADE=1g25 SIGNOFF_FLAGS=--release
   SIGNOFF FAIL lenana_txf_1g25 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults

Each rebuilt its grade's final DEF of the deciding run byte for byte (99e4da57... and 6cce147d...). The four failed checks are those that replay the held case, open on ``tb/pending``; the ``record`` check passed against the renewed ``runs/signoff.csv``. In the same runs the stand-in function checks passed 4 of 4 in both grades, and our own checks all passed (``make signoff`` then reports ``signoff failed: signoff-run`` alone). ``make handoff`` and ``make handoff GRADE=1g25`` in the same clones then gave each grade's views with every check passing: the LEF read-back, the four plain SDCs against the working constraints and their failure test, the scan chains (8,489 flops in 16 chains of 530 to 531), the lane window report and the spare-cell report. CI (``.ci/run`` in a clean clone, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed on commit da8fd07 in 887 s. It had failed on commit db17b51 in one step, ``test-underrun-windows``, which refused to judge its variants while the unchanged RTL failed the held case's run; the test and ``test-underrun-mutants`` now run the stand-in description's bench. CI passed again on the tagged commit, 90097ee, in 704 s.

Not run or open
---------------

* Open on ``tb/pending``, in both grades: the held replay case (``tests/cases/mixed_ops.hex``, held with the bench) records ``INFO`` as base-layer set 1 read it, 0x1107_0813, and the held bench fails its ``vectors`` run where the design description's ``TXF_INFO`` differs, with ``bench checker and model disagree on a read of 0010: bench 20070813, model 11070813``. Release 2.0 reads 0x2007_0813, as the specification's Revision field prescribes for new base layers, and the locked files allow neither a new case name nor another ``TXF_INFO`` in the held runs. So the bench and gatesim checks fail on that run, and coverage and mutants, which need every run to pass, cannot judge. ``make function-set2`` stands in with the same bench and runs on a description of our own whose ``vectors`` run replays the same case made for set 2 (``tests/cases/mixed_set2_*``, from ``model/gen_cases.py --suffix _set2``; the two cases differ in that read alone), and all four checks pass there in both grades. The release runs therefore end in SIGNOFF FAIL at the release bars with only these four checks failing.
* Open as before: the table engine's early busy release survives the bench (a control mutant that no port shows), with the bars met.
* Not checked: a too-wide gate enable changes only power, so no bench run can catch a mutant that widens one (the stand-in's draw held one, ``u_training.word_read`` stuck at 1, which the sign-off set aside by its rule for a RAM's idle pins); the power report compares each gate's enabled cycles with its work on the workload alone. The pins of the 20 SRAM gates and the ``held`` ≥ 2 compare are not observable in capture, and ``scan_en`` is not timed to the gates' test enables in any mode (integration notes, Release 2.0, give the tester's rule). The running-window margin over the 10% target is 1.9 and 2.1 mW; the power report names about 1.4 mW more in the slot selector and crossbar that a gate on a change of the pitch could save, which would need its own review.
* Estimates: the SRAMs' timing and power rest on typical-only views and the limits' per-macro figures, and activity comes from a run without cell delays, so glitch power is left out.
