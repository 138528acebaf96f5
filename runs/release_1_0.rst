Release 1.0
===========

Release 1.0 is commit 3c677fb, tagged ``v1.0``. It holds the frozen RTL of commit db08d61 on the frozen outline, the post-route ECO stage and the two clock buffers a lane of the closure run, the hand-off views of ``make handoff``, the test capture mode's timing report and the integration notes. The commits after it change no design, constraint, flow or script file. They add this record, the lane window report below, the DRC draws and the README's release statement, and update the DRC draw count of the integration notes.

The release run
---------------

In a fresh clone of commit 3c677fb, with ``build/`` linked to an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis to the GDS, ran the whole sign-off at the release bars and our own checks, and passed in 49 minutes. ``make handoff`` followed in the same clone. CI (``.ci/run`` in a clean clone, with an empty HOME) passed on the same commit.

::

   SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35460 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6601.5 wire_length_um=4.184e+05 power_mw=110.06 period_ns=0.8889
   setup_slack_ns=0.10109 hold_slack_ns=0.017319 timed_endpoints=37736 exceptions=12
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   signoff passed

The final DEF is byte for byte the one of the closure run of commit 6f9ae50 and of the first release run of commit e4b7cfb (sha256 ba0e17a5...). Every figure of the sign-off run and of our own checks equals theirs, so the README's targets table, which names the closure run, holds for the release. The record check compared the figures with ``runs/signoff.csv``, renewed from that layout by a ``--record`` run.

The test capture mode, which the sign-off command does not judge, was timed by ``make capture-timing`` in the same run::

   capture SS setup: 832.0 ps, core_rst_n to u_core_reset_sync.stage1_n$_DFF_P_/D: PASS
   capture SS hold: 43.3 ps, u_sequencer.tok_sf_start$_DFFE_PP_/QN to u_slot_select.r1_info[8]$_DFF_P_/D: PASS
   capture TT hold: 28.1 ps, u_lanes.lane_data[461]$_DFF_P_/QN to u_lanes.lane_data[465]$_DFF_P_/SI: PASS
   capture FF hold: 18.2 ps, fec_data[164] to u_fec_in.wr_data[164]$_DFF_P_/D: PASS
   capture timing: PASS

The hand-off
------------

``make handoff`` in the same clone wrote every view into ``build/lenana_txf/handoff/`` in 22 minutes, and each check passed::

   lane window: PASS
   handoff: PLL keep-out 125.190 140.940 150.228 187.920 added to the abstract on M1 to M6, M8 and M9 left open but for the supply pins
   lef readback: PASS, 1196 signal pins
   handoff sdc lenana_txf.func.SS.sdc at SS: PASS      (and func FF, shift SS, shift FF)
   scan chains: PASS, 8488 flops in 16 chains of 530 to 531

The views are the GDS, the LEF abstract and its read-back, the Liberty models at SS and FF, the final netlist with its scan chains, the SPEF at SS and FF, the plain SDC of each mode and corner with its comparison against the working constraints (all 40 figures equal to 0.0 ps), the scan chain description and the per-lane window report. The report is committed as ``runs/lane_window_release.rpt``, as ``make lane-window`` wrote it. Within the same target, ``make test-handoff-sdc`` ran the comparison on an SDC whose FEC input budget is 100 ps off and failed as it must (``fec setup 155.521 82.312 -73.209 FAIL``; the case was cut from an earlier layout, hence not exactly 100 ps).

Compared with the README
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (clean run, 6f9ae50)
     - Release run, 3c677fb
   * - Setup slack, func, SS
     - +101.1 ps
     - +101.1 ps
   * - Hold slack, worst, FF
     - +17.3 ps
     - +17.3 ps
   * - Hold at SRAM inputs and at registers, FF (ECO stage)
     - +22.4 / +17.7 ps
     - +22.4 / +17.7 ps
   * - Worst clock pin at TT (``make clock-report``)
     - 48.0 ps
     - 48.0 ps
   * - Narrowest lane window, SS / FF
     - 402.4 / 415.8 ps
     - 402.4 / 415.8 ps
   * - Skew within a lane and across lanes, SS
     - 16.6 / 18.5 ps
     - 16.6 / 18.5 ps
   * - ``core_clk`` latest insertion and skew at the registers, SS
     - 308.3 / 42.5 ps
     - 308.3 / 42.5 ps
   * - Test capture, setup (SS) and hold (FF)
     - +832.0 / +18.2 ps
     - +832.0 / +18.2 ps
   * - Static drop, VDD / VSS
     - 1.57 / 1.38%
     - 1.57 / 1.38%
   * - Power at TT, workload
     - 110.1 mW
     - 110.1 mW
   * - Outline
     - 28,231 um²
     - 28,231 um²
   * - Scan shift, final netlist
     - 1,032 bits, 0 wrong
     - 1,032 bits, 0 wrong

DRC draws
---------

The sign-off DRC deck runs on a drawn sample of 61 of the die's 304 windows in each run. On the same layout, ``signoff run signoff/lenana_txf.toml --only drc --seed N``, each with its own out folder, passed for seeds 2 to 9 with 0 judged markers (8 draws besides the release run's own). The draws overlap. Placing each window by the centre of its contents, we count 189 distinct windows over the nine draws, and the count grew by only 8 over the last two draws, so the draws may favour some windows. About 115 windows, over a third of the die, have not been through the deck. This count is our own estimate, not a figure of the sign-off command.

Open and not signed off
-----------------------

Nothing that the sign-off command judges is open. One item stays on ``signoff/pending``, with the bars met: the control mutant that lets the table engine drop its busy flag early survives, because no port shows it. What rests on estimates or was not run is listed in the README: the SRAMs' typical-only views and the 20 ps hold margin derived from them, the DRC deck's drawn windows, and the empty SRAM cells of the GDS.
