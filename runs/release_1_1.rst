Release 1.1
===========

Release 1.1 is commit dedba6b, tagged ``v1.1``. It adds the 1.25 GHz grade (level ``lenana_txf_1g25``) beside the 1.125 GHz grade of release 1.0: the same RTL, outline, pins, keep-out, macro placement and power grid, with the core_clk period as the constraints' one parameter, the ECO stage's passes for scan shift and at FF alone, the lane pin buffer fix of the clock tree stage, and the south pin table made from release 1.0's layout. The commits after it change no design, constraint, flow or script file. They add this record, the lane window report of the new grade, the DRC draws and the README's release statement.

The release runs
----------------

In a fresh clone of commit dedba6b, with ``build/`` linked to an empty folder, both grades were built and signed off from synthesis to the GDS at the release bars, and their hand-off views were made, each grade in its own build folder.

``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release`` passed in 48 minutes::

   SIGNOFF PASS lenana_txf_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35539 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6638.5 wire_length_um=4.1678e+05 power_mw=122.69 period_ns=0.8
   setup_slack_ns=0.034703 hold_slack_ns=0.016817 timed_endpoints=37736 exceptions=12
   signoff passed

Its final DEF is byte for byte the one of the run of commit 2ec74c7 from which the README's 1.25 GHz table was taken (sha256 0b345585...), so every figure there holds for the release, and the record check passed against the rows of that run in ``runs/signoff.csv``.

``make signoff SIGNOFF_FLAGS=--release``, the 1.125 GHz grade, passed in 46 minutes, running beside the other::

   SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35460 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6601.5 wire_length_um=4.184e+05 power_mw=110.06 period_ns=0.8889
   setup_slack_ns=0.10109 hold_slack_ns=0.017319 timed_endpoints=37736 exceptions=12
   signoff passed

Its final DEF is release 1.0's (sha256 ba0e17a5...), so release 1.0 stands unchanged, and every figure equals the one of the closure and release 1.0 runs.

Our own checks passed in both runs: scan shift through all 16 chains of the final netlist (1,032 bits, 0 wrong), the four-state reset check on the RTL and the final netlist, the Vt mix, the lane window, the clock report at SS, FF and TT, the capture timing, the floorplan check, ``make worst-paths`` and ``make test-eco``, whose four failure cases failed as they must.

Worst paths
-----------

From ``make worst-paths``, which reads the sign-off command's own timing reports, the five worst setup and hold paths of each mode at its worst corner, in ps.

1.25 GHz::

   func setup, worst corner SS (SS 34.7, TT 84.4, FF 88.9 ps)
      34.7  u_slot_select.r1_first[0]$_DFF_P_/QN -> u_slot_select.r2_placed[13]$_DFF_P_/D
      41.5  u_slot_select.r1_first[1]$_DFF_P_/QN -> u_slot_select.r2_placed[11]$_DFF_P_/D
      49.0  u_slot_select.r1_pitch[5]$_DFF_P_/QN -> u_slot_select.r2_placed[7]$_DFF_P_/D
      52.8  u_slot_select.r1_first[2]$_DFF_P_/QN -> u_slot_select.r2_placed[15]$_DFF_P_/D
      56.5  u_slot_select.x1_pilots[49]$_DFF_P_/QN -> u_crossbar.g_slot[117].x2_partial[0][1]$_DFF_P_/D
   func hold, worst corner FF (SS 41.3, TT 28.0, FF 16.8 ps)
      16.8  fec_data[168] -> u_fec_in.wr_data[168]$_DFF_P_/D
      16.9  fec_data[159] -> u_fec_in.wr_data[159]$_DFF_P_/D
      16.9  fec_data[167] -> u_fec_in.wr_data[167]$_DFF_P_/D
      17.0  fec_data[165] -> u_fec_in.wr_data[165]$_DFF_P_/D
      17.0  fec_data[163] -> u_fec_in.wr_data[163]$_DFF_P_/D
   shift setup, worst corner SS (SS 746.6, TT 764.2, FF 772.7 ps)
     746.6  core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
    1547.5  cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
    2178.3  scan_lockup_6_58/Q -> u_csr.u_table.wdata[19]$_DFFE_PP_/SI
    2180.6  scan_lockup_7_75/Q -> u_csr.u_table.rdata[22]$_DFFE_PP_/SI
    2368.9  u_crossbar.l_slots[14]$_DFF_P_/QN -> scan_lockup_8_520/D
   shift hold, worst corner FF (SS 41.3, TT 28.0, FF 16.8 ps)
      16.8  fec_data[168] -> u_fec_in.wr_data[168]$_DFF_P_/D
      16.8  fec_data[159] -> u_fec_in.wr_data[159]$_DFF_P_/D
      16.9  fec_data[167] -> u_fec_in.wr_data[167]$_DFF_P_/D
      17.0  fec_data[165] -> u_fec_in.wr_data[165]$_DFF_P_/D
      17.0  fec_data[163] -> u_fec_in.wr_data[163]$_DFF_P_/D

1.125 GHz::

   func setup, worst corner SS (SS 101.1, TT 125.6, FF 130.0 ps)
     101.1  u_slot_select.r1_pitch[2]$_DFF_P_/QN -> u_slot_select.r2_placed[7]$_DFF_P_/D
     107.1  u_sequencer.repeat_count[2]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
     107.7  u_rotator.r2_shift[4]$_DFF_P_/QN -> u_rotator.m_word[510]$_DFF_P_/D
     110.4  u_slot_select.r1_pitch[2]$_DFF_P_/QN -> u_slot_select.r2_placed[5]$_DFF_P_/D
     111.9  u_rotator.r2_shift[4]$_DFF_P_/QN -> u_rotator.m_word[443]$_DFF_P_/D
   func hold, worst corner FF (SS 42.5, TT 27.8, FF 17.3 ps)
      17.3  fec_data[164] -> u_fec_in.wr_data[164]$_DFF_P_/D
      17.9  u_lanes.lane_data[161]$_DFF_P_/QN -> u_lanes.lane_data[160]$_DFF_P_/SI
      17.9  u_lanes.lane_data[358]$_DFF_P_/QN -> u_lanes.lane_data[353]$_DFF_P_/SI
      18.0  u_lanes.lane_data[45]$_DFF_P_/QN -> u_lanes.lane_data[48]$_DFF_P_/SI
      18.0  u_lanes.lane_data[289]$_DFF_P_/QN -> u_lanes.lane_data[288]$_DFF_P_/SI
   shift setup, worst corner SS (SS 832.9, TT 851.8, FF 860.9 ps)
     832.9  core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
    1725.3  cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
    2189.4  scan_lockup_6_58/Q -> u_csr.u_table.row_write[2]$_DFFE_PP_/SI
    2364.2  u_crossbar.l_slots[75]$_DFF_P_/QN -> scan_lockup_8_528/D
    2364.9  u_crossbar.l_slots[96]$_DFF_P_/QN -> scan_lockup_7_448/D
   shift hold, worst corner FF (SS 42.5, TT 27.8, FF 17.8 ps)
      17.8  fec_data[164] -> u_fec_in.wr_data[164]$_DFF_P_/D
      17.9  u_lanes.lane_data[161]$_DFF_P_/QN -> u_lanes.lane_data[160]$_DFF_P_/SI
      17.9  u_lanes.lane_data[358]$_DFF_P_/QN -> u_lanes.lane_data[353]$_DFF_P_/SI
      18.0  u_lanes.lane_data[45]$_DFF_P_/QN -> u_lanes.lane_data[48]$_DFF_P_/SI
      18.0  u_lanes.lane_data[289]$_DFF_P_/QN -> u_lanes.lane_data[288]$_DFF_P_/SI

Scan shift's setup is led by the reset pins' one-period bound, and its shift paths have over 2 ns in hand.

The hand-off
------------

``make handoff GRADE=1g25`` and ``make handoff`` in the same clone wrote each grade's views into its own ``build/LEVEL/handoff/`` (22 minutes each, side by side), and every check passed. For the 1.25 GHz grade::

   lane window: PASS
   handoff: PLL keep-out 125.190 140.940 150.228 187.920 added to the abstract on M1 to M6, M8 and M9 left open but for the supply pins
   lef readback: PASS, 1196 signal pins
   handoff sdc lenana_txf_1g25.func.SS.sdc at SS: PASS      (and func FF, shift SS, shift FF)
   scan chains: PASS, 8488 flops in 16 chains of 530 to 531

The 1.25 GHz views are named ``lenana_txf_1g25.*`` (``lenana_txf_1g25_SS.lib`` and ``lenana_txf_1g25_FF.lib`` for Liberty), and all 40 figures of its plain SDC agreed with the working constraints to 0.000 ps. Its per-lane window report is committed as ``runs/lane_window_1g25_release.rpt``, as ``make lane-window`` wrote it. Within each target, ``make test-handoff-sdc`` failed on the SDC with one budget changed, as it must. For the 1.125 GHz grade the same checks passed, its plain SDC agreed to 0.000 ps in all 40 figures, and its lane window report equals release 1.0's (``runs/lane_window_release.rpt``) line for line but for the header's commit and paths.

CI
--

``.ci/run`` in a clean clone of commit dedba6b, with an empty HOME and ``env -i``, passed in 21 minutes (``ci passed``): the function sign-off, the 1.25 GHz grade's lock, design description and bench at 0.8 ns, the flow through placement, equivalence, the scan shift simulation, the early sign-off and the failure cases of our own checks.

DRC draws
---------

The sign-off DRC deck runs on a drawn sample of 61 of the die's 304 windows in each run, and ``--seed N`` draws another sample. The draws favour windows with many cells, so a window inside an SRAM or the keep-out, which holds few shapes, is seldom drawn. On each released layout we ran ``signoff run signoff/LEVEL.toml --only drc --seed N --out FOLDER``, one draw at a time, and placed each drawn window on the 16 by 19 grid by the extent of its clipped layers, or, where no layer spans the window, by the centre of its contents. This count is our own, not a figure of the sign-off command. Every draw passed with 0 judged markers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows drawn at least once
     - New windows in the last three draws
     - Never drawn
   * - release 1.0, 1.125 GHz (sha256 ba0e17a5...)
     - default and seeds 2 to 15
     - 209 of 304
     - 4, 3, 2
     - 95 windows holding 2.0% of the logic cells; 55 lie mostly or partly inside SRAMs, 13 in the keep-out and 27 are windows with few cells, most of them at the die's edges
   * - release 1.1, 1.25 GHz (sha256 0b345585...)
     - default and seeds 2 to 14
     - 212 of 304
     - 5, 4, 2
     - 92 windows holding 2.5% of the logic cells; 56 lie mostly or partly inside SRAMs, 11 in the keep-out and 25 are windows with few cells, most of them at the die's edges

The counts were still growing when we stopped, so not every window has been through the deck and the count has not settled. The windows never drawn are marked below with a dot (row 0 is the south edge, column 0 the west edge), and listed as (column, row).

Release 1.0, 1.125 GHz::

   18 #.....#.........
   17 .#........##....
   16 ##.#..#..####...
   15 .#.###...###.#..
   14 ##.###...#####..
   13 #..#############
   12 ##.#############
   11 ##.#############
   10 ################
    9 ###############.
    8 ################
    7 ##.#############
    6 ##..#######..###
    5 ###########..###
    4 .#####....#.####
    3 ##.###...##..###
    2 ##.##....#######
    1 ##.##.....#.####
    0 #.#......##..#.#

   (1,0) (3,0) (4,0) (5,0) (6,0) (7,0) (8,0) (11,0) (12,0) (14,0) (2,1) (5,1) (6,1) (7,1) (8,1) (9,1) (11,1) (2,2) (5,2) (6,2) (7,2) (8,2) (2,3) (6,3) (7,3) (8,3) (11,3) (12,3) (0,4) (6,4) (7,4) (8,4) (9,4) (11,4) (11,5) (12,5) (2,6) (3,6) (11,6) (12,6) (2,7) (15,9) (2,11) (2,12) (1,13) (2,13) (2,14) (6,14) (7,14) (8,14) (14,14) (15,14) (0,15) (2,15) (6,15) (7,15) (8,15) (12,15) (14,15) (15,15) (2,16) (4,16) (5,16) (7,16) (8,16) (13,16) (14,16) (15,16) (0,17) (2,17) (3,17) (4,17) (5,17) (6,17) (7,17) (8,17) (9,17) (12,17) (13,17) (14,17) (15,17) (1,18) (2,18) (3,18) (4,18) (5,18) (7,18) (8,18) (9,18) (10,18) (11,18) (12,18) (13,18) (14,18) (15,18)

Release 1.1, 1.25 GHz::

   18 #.....#.........
   17 ..........##....
   16 ##.#..#..#####..
   15 .#.##....###.#..
   14 ######....##.#.#
   13 #...############
   12 ##.#############
   11 ##.#############
   10 ################
    9 ################
    8 ################
    7 ##.############.
    6 ##..#######..###
    5 ###########..###
    4 .######...#.####
    3 ##.###...##..###
    2 ##.###...#######
    1 ##.##.....#.####
    0 #.##.#...##..###

   (1,0) (4,0) (6,0) (7,0) (8,0) (11,0) (12,0) (2,1) (5,1) (6,1) (7,1) (8,1) (9,1) (11,1) (2,2) (6,2) (7,2) (8,2) (2,3) (6,3) (7,3) (8,3) (11,3) (12,3) (0,4) (7,4) (8,4) (9,4) (11,4) (11,5) (12,5) (2,6) (3,6) (11,6) (12,6) (2,7) (15,7) (2,11) (2,12) (1,13) (2,13) (3,13) (6,14) (7,14) (8,14) (9,14) (12,14) (14,14) (0,15) (2,15) (5,15) (6,15) (7,15) (8,15) (12,15) (14,15) (15,15) (2,16) (4,16) (5,16) (7,16) (8,16) (14,16) (15,16) (0,17) (1,17) (2,17) (3,17) (4,17) (5,17) (6,17) (7,17) (8,17) (9,17) (12,17) (13,17) (14,17) (15,17) (1,18) (2,18) (3,18) (4,18) (5,18) (7,18) (8,18) (9,18) (10,18) (11,18) (12,18) (13,18) (14,18) (15,18)

Open and not signed off
-----------------------

Nothing that the sign-off command judges is open in either grade. One item stays on ``signoff/pending``, with the bars met: the control mutant that lets the table engine drop its busy flag early survives, because no port shows it. What rests on estimates or was not run is listed in the README: the SRAMs' typical-only views and the margins and powers derived from them, the DRC deck's drawn windows, the capture mode timed by our own report only, and the empty SRAM cells of the GDS.
