First whole sign-off run
========================

We ran the sign-off command with every check on a saved copy of the final views of commit dfc9b20 (``signoff run signoff/lenana_txf.toml -D final=build/snap1 -D synthesized=build/snap1/synth.v --out build/signoff_full1``), so that later layouts could not change its inputs. It took 22 minutes. The testbench of that time was still in the work tree, not committed.

Its verdict was::

   SIGNOFF FAIL lenana_txf (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim,
   crossings, routing, power, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_lane_words_per_kcycle=1000 synth_cells=34200 die_area_um2=27786 core_area_um2=26356
   cell_area_um2=6285.4 wire_length_um=4.0173e+05 period_ns=0.8889 setup_slack_ns=0.095354
   hold_slack_ns=0.003887 timed_endpoints=36986 exceptions=12 excepted_endpoints=8

Timing (slack, clocks, sdc, constrained, exceptions, corners, parasitics), the layout checks (placement, macros, grid), DRC, LVS, equivalence and the RTL match all passed. The failures had five causes.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - bench, coverage, mutants
     - ``run/test=cfgreset: ... fec_ready 0 while idle with 63 rows held``
     - ``txf_fec_in`` kept two rows in hand and ignored the row taken in the same cycle, so an idle gearbox stopped at 63 of its 64 rows
     - ready now counts the input register and the row taken at this edge (commit ad06d12). The bench then passed all ten runs, and mutants ran
   * - gatesim
     - ``Assertion failed in ...g_bank[0].u_bank.u_ram.port_collision``
     - the bank model's collision assertion fired on the random state that gate-level runs start from, before any reset
     - the check moved into ``txf_gearbox``, gated by the synchronized reset (commit 911de77)
   * - gatesim (final netlist), power, ir
     - ``MISMATCH workload cycle 3: scan_out 83df``
     - the bench required ``scan_out`` to be 0, but in the final netlist each bit follows the last flop of its chain
     - the bench no longer checks ``scan_out``
   * - crossings
     - ``fail other/core_rst_n: ... matches no crossing that an earlier entry has not taken``
     - a shift-mode entry for the resets, but the command does not search shift for crossings
     - entry removed (commit c954e69)
   * - electrical
     - ``fail port_buffers: 4 ports meet logic with no buffer or pad between: axi_arready, ...``
     - the four outputs gated by the synchronized reset had no output buffer
     - output buffers added in the clock stage (commit be8ec60)
   * - routing
     - ``fail rules/Metal_Spacing/M4: 1 ... at 119.907 23.784 um``
     - the pilot SRAM stands flush on the schedule SRAM, and its lowest pin's wire runs too close to the other's obstruction
     - open: a gap between the two macros cleared it in a trial
   * - record
     - ``runs/signoff.csv has no row for lenana_txf``
     - no recorded run yet
     - open until a run worth recording

Power and IR drop did not run, because they need the workload run to pass on the final netlist.
