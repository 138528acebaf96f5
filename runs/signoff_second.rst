Second whole sign-off run
=========================

The second run read a saved copy of the final views of commit 2d60f35, the first routed block with the crossbar window at 19 (``signoff run signoff/lenana_txf.toml -D final=build/snap2 -D synthesized=build/snap2/synth.v --out build/signoff_full2``). It took 14 minutes. Against the first run, the bench, gate-level runs, coverage, mutants, electrical, routing, power and DRC now pass::

   SIGNOFF FAIL lenana_txf (not signed off): 26 passed; failed: crossings, ir, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35460 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6484.2 wire_length_um=4.1921e+05 power_mw=109.72 period_ns=0.8889
   setup_slack_ns=0.096715 hold_slack_ns=0.009967 timed_endpoints=37736

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - crossings
     - ``stage 1 of 2 (u_cfg_reset_sync.stage1_n) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_cfg_reset_sync.stage2_n``
     - the scan stitch ended chain 8 on the configuration reset synchronizer's first stage, because that flop was the only one of its clock domain in its strip, so it formed the last segment alone
     - such a segment now moves to the front of its chain (commit a6c282e); the flop is now the first of chain 8
   * - ir
     - ``drop/VDD: 2.6089 % (at most 2), 18.3 mV at u_gearbox.g_bank[3].u_bank.u_ram`` and ``drop/VSS: 2.3229 %``
     - the gearbox regfiles and the dense west columns draw their current through the thin M5 straps, while the east half stays under 6 mV
     - open, see the power grid record
   * - record
     - ``runs/signoff.csv has no row for lenana_txf``
     - no recorded run
     - the whole run from a clean checkout records it

The mutants check passed its bars with two control survivors, in the table engine's busy flag and in the reload of the drain counter. They are listed as open in the pending list until the bench catches them.
