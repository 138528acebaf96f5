Speed grade 1.25 GHz: build and closure
=======================================

The 1.25 GHz grade is the same RTL, outline, pins, keep-out, macro placement and power grid as release 1.0, built as level ``lenana_txf_1g25`` at a ``core_clk`` period of 800 ps (``make ... GRADE=1g25``, build folder ``build/lenana_txf_1g25/``, sign-off configuration ``signoff/lenana_txf_1g25.toml`` over the specification's locked limits for the grade). The period is the constraints' one parameter, ``CORE_PERIOD_PS``, which each grade's sign-off configuration sets per mode and the make files export to every other session. Release 1.0's own build gives the same final DEF as before (sha256 ba0e17a5...) after every change below, rebuilt from synthesis in a clean checkout each time.

Reading the paths first
-----------------------

We resynthesized the frozen RTL at 800 ps (35,539 cells against 35,460 at 888.9 ps) and placed it with the 1.0 flow unchanged. At placement, with ideal clocks, the worst setup path was 16.5 ps short at SS, ``u_sequencer.phase[7]``::

   max_delay/setup group core_clk
   u_sequencer.phase[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  738.13  754.65  -16.52 (VIOLATED)

The release run of 1.0 had its worst paths in the same places (``u_slot_select.r1_pitch`` to ``r2_placed``, ``u_sequencer.repeat_count`` to ``phase``, the rotator and the lane outputs), and the tree stage's repair closed them: +15.9 ps setup and +14.6 ps hold after the tree, with 1.7% of the cells SLVT. Since the flow's own repair met the period with SLVT far under its 35% allowance, we forced no Vt and changed no RTL. The run then stopped three times, each on a fault that the faster clock exposed, and each fix below serves both grades.

What failed and what changed
----------------------------

1. **Lane pin buffers.** The tree stage stopped with ``cts: lane_ctl[1] is not driven by an inverter``. Timing-driven placement had put a ``BUFx3`` between the lane inverter and the pins ``lane_ctl[1]`` and ``lane_ctl[3]``. The stage now takes such a buffer out before it builds the lane branches, so every lane bit again leaves its launch register through one inverter (``cts: placement buffer rebuffer2940 taken off lane_ctl[1]``).

2. **Hold in scan shift.** The first whole sign-off of the grade passed every check but read hold at +13.8 ps at FF in scan shift, on AXI inputs into the configuration registers, below the 15 ps register margin of the specification (Budgets, hold margins). The ECO stage repaired the functional mode only, where these paths had +17.9 ps; in shift ``core_clk`` clocks the configuration domain through the test clock mux. The stage now gives scan shift a pass of its own.

3. **Pins.** The pin placer puts the 146 south-edge pins by connectivity, and at 800 ps it had moved 113 of them, so the grades would not have fitted one chip floorplan. The south pins of both grades now come from a table made once from release 1.0's final DEF (``make south-pins``).

4. **Hold at the FEC inputs.** With release 1.0's pins, sign-off read hold at +12.3 ps at FF, from ``fec_data[74]`` into ``u_fec_in.wr_data[74]``, where the ECO stage had judged every register at +17.7 ps or more. Port budgets count from the register nearest the mean clock arrival. The ECO session loads both corners and reads the constraints before extraction, so it picked another reference register than sign-off, which loads one corner a session after its parasitics. The stage now gives each mode a pass at FF alone, with the constraints read after extraction. On the 1.25 GHz layout that pass read +13.1 ps, added 1,251 cells and left +17.1 ps. On release 1.0's layout both FF passes find every margin met and change nothing.

The deciding run
----------------

``make signoff GRADE=1g25 SIGNOFF_FLAGS=--record`` on commit 2ec74c7, in the working checkout, rebuilt the ECO stage and the final views and ran the whole sign-off and our own checks. The record flag makes the record check write ``runs/signoff.csv`` instead of comparing; that check passes only from the next run on::

   SIGNOFF PASS lenana_txf_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35539 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6638.5 wire_length_um=4.1678e+05 power_mw=122.69 period_ns=0.8
   setup_slack_ns=0.034703 hold_slack_ns=0.016817 timed_endpoints=37736 exceptions=12

The ECO stage of that build::

   eco: 1240 cells added
   eco after FF: setup 82.9 ps, hold at SRAM inputs 23.4 ps, at registers 17.7 ps, at output ports 41.3 ps
   eco shift pass: every margin met, nothing repaired
   eco FF alone before FF: setup 82.9 ps, hold at SRAM inputs 23.4 ps, at registers 13.1 ps, at output ports 49.4 ps
   eco FF alone: 1251 cells added
   eco FF alone after FF: setup 82.9 ps, hold at SRAM inputs 25.5 ps, at registers 17.1 ps, at output ports 49.4 ps
   eco shift FF alone pass: every margin met, nothing repaired
   eco before SS: setup 31.3 ps, hold at SRAM inputs 107.0 ps, at registers 41.5 ps, at output ports 86.2 ps
   eco judged: every margin met

The five worst paths of each mode at its worst corner, from sign-off's own reports (``make worst-paths``), in ps::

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

The margin now sits in the slot selector, whose worst path runs from ``r1_first`` through 15 cells to ``r2_placed``. It had +82.1 ps in the first whole run of the grade, with the pin placer's own south pins, so about 47 ps of it moves with the placement. The lane outputs, which lose only half of the 88.9 ps, are no longer the worst. Hold is worst at the FEC inputs, whose capture registers sit behind the input clock gate and get their clock late.

The two grades
--------------

"1.125 GHz" is the clean run of commit 6f9ae50, whose layout release 1.0 and every build since give again (the run record "Closure: post-route repair and clock transition margins"). "1.25 GHz" is the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Sign-off setup slack, func, SS
     - +101.1 ps
     - +34.7 ps
   * - Sign-off hold slack, worst of SS, TT and FF and both modes
     - +17.3 ps (FF)
     - +16.8 ps (FF)
   * - Scan shift setup and hold (sign-off)
     - +832.9 / +17.8 ps
     - +746.6 / +16.8 ps
   * - Hold at registers and SRAM inputs, FF, extracted (ECO stage, FF alone)
     - +18.2 / +22.4 ps
     - +17.1 / +25.5 ps
   * - Cells added by the ECO stage
     - 1,670
     - 2,491
   * - ``make lane-window``: narrowest window, SS / FF
     - 402.4 / 415.8 ps
     - 359.4 / 374.1 ps
   * - ``make lane-window``: skew within a lane, SS / FF
     - 16.6 / 14.7 ps
     - 16.9 / 13.4 ps
   * - ``make lane-window``: skew across lanes, SS / FF
     - 18.5 / 17.2 ps
     - 18.8 / 18.0 ps
   * - ``make clock-report``: ``core_clk`` latest insertion and skew, SS
     - 308.3 / 42.5 ps
     - 305.7 / 36.3 ps
   * - ``make clock-report``: worst clock pin at TT
     - 48.0 ps
     - 47.1 ps
   * - ``make capture-timing``: setup (SS) and hold (FF)
     - +832.0 / +18.2 ps
     - +745.8 / +17.6 ps
   * - Placed cells besides taps, fill and decaps, and the SLVT share (``make vt-mix``)
     - 44,691, 0.7%
     - 45,149, 1.4%
   * - Leakage at TT (sign-off power)
     - 1.560 mW
     - 1.565 mW
   * - Power at TT on the workload (sign-off)
     - 110.1 mW, 83.3 mW in the SRAMs
     - 122.7 mW, 92.4 mW in the SRAMs
   * - Static drop, VDD / VSS (sign-off)
     - 1.57 / 1.38%
     - 1.74 / 1.53%
   * - Cells at synthesis, cell area, wire length (sign-off)
     - 35,460, 6,601.5 um², 418,400 um
     - 35,539, 6,638.5 um², 416,780 um

The faster grade costs 0.7 points of SLVT share and 0.004 mW of leakage at TT (0.3%), since the flow's repair picks SLVT only where a path needs it and moves the rest to RVT. The drop rises by 0.17 points on VDD with the SRAMs' scaled power and stays 0.26 points under its 2% limit. The insertion delay at SS is within 3 ps of the slower grade's and the lane strips keep their matching: the skew within a lane is within 0.3 ps of the slower grade's at SS.

Our own checks on the same build passed: scan shift through all 16 chains of the final netlist, the four-state reset check on the RTL and the final netlist, the Vt mix, the lane window, the clock report at SS, FF and TT, the capture timing, the floorplan check (utilization 46.02%, keep-out empty, chains balanced) and ``make test-eco``, whose four failure cases failed as they must.

Failures seen
-------------

- The first tree stage at 800 ps stopped on the buffered lane pins (item 1 above).
- The first whole sign-off of the grade passed but read scan shift hold at +13.8 ps (item 2), and the second, with release 1.0's pins, read +12.3 ps at the FEC inputs (item 4). Both were under our 15 ps margin though over sign-off's own bar.
- ``make test-eco`` shows each pass failing on the routed block with a repair that does nothing: ``eco: short of SRAM input hold at FF, register hold at FF``, ``eco: shift short of SRAM input hold at FF, register hold at FF``, ``eco: FF alone short of ...``, and with no setup path left timed, ``eco: no setup path timed at SS``.

Not checked
-----------

The record flag leaves the record check with nothing to compare in this run. The DRC deck ran on a drawn sample of 61 of the 304 windows (further draws are counted in the README). The SRAMs' SS and FF hold is not characterized, so the 20 ps margin at their inputs and every slack through them are estimates, and their power is the specification's scaled figure.
