Whole sign-off run from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ae11062, with ``build/`` linked to an empty folder. It rebuilt every stage from synthesis to the GDS (about 5 minutes at 4 threads), then ran the whole sign-off (``signoff run signoff/lenana_txf.toml --out build/lenana_txf/signoff/whole --record``, 22 minutes) and our own checks. This is the first run of the frozen RTL on the frozen outline with the finished power grid and the last scan stitch. The sign-off verdict::

   SIGNOFF PASS lenana_txf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lane_words_per_kcycle=1000 synth_cells=35460 die_area_um2=28231 core_area_um2=26789
   cell_area_um2=6486.1 wire_length_um=4.2103e+05 power_mw=109.78 period_ns=0.8889
   setup_slack_ns=0.1154 hold_slack_ns=0.009297 timed_endpoints=37736 exceptions=12
   excepted_endpoints=8 max_delays_ns=2.6667

The record check wrote the fourteen figures to ``runs/signoff.csv``, which later runs compare against.

A second run from a fresh clone, of commit 0d3807e (which adds that file and the failure tests of the scan shift and clock checks), used the release bars: ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt the same layout, gave the same figures, and passed with the record compared::

   SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed

Our own checks gave the same figures as below. Checks that are not applicable: no view is frozen or rebuilt, ASAP7 has no antenna rules, the macros are the kit's, and no fault is listed.

Worst items of the slack check
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +120.0 ps
     - ``u_gearbox.offset[0]`` to ``u_gearbox.upper_read``
   * - output setup, func, SS
     - +115.4 ps
     - ``u_lanes.lane_data[171]`` to ``lane_data[171]``
   * - hold, func, FF
     - +9.3 ps
     - ``u_fec_in.wr_data[399]`` to the write data of gearbox bank 6
   * - hold, func, SS
     - +30.9 ps
     - ``u_lanes.lane_valid[0]`` to the scan input of ``u_lanes.lane_data[129]``
   * - output hold, func, FF
     - +39.2 ps
     - ``u_csr.u_axi.rvalid`` to ``scan_out[7]``
   * - setup, shift, SS
     - +838.8 ps
     - ``core_rst_n`` to the core reset synchronizer
   * - hold, shift, FF
     - +9.3 ps
     - as in func

Other report lines
------------------

- ir: ``drop/VDD: 1.5676 % (at most 2), 11 mV at u_gearbox.g_bank[5].u_bank.u_ram``; ``drop/VSS: 1.3796 %``.
- clocks: port skew of ``core_clk`` 10.8 ps at SS against 44.4 ps; clock slew 58.1 ps at TT against 60 ps (``u_lanes.lane_data[138]``).
- routing: 0 opens, 0 shorts, 0 violations, no signal above M7; 421,033 um of wire.
- drc: 0 markers in the judged rules; the deck ran on 61 of the die's 304 windows, which the command draws. Two more draws on the same GDS (``signoff run signoff/lenana_txf.toml --only drc --seed 2`` and ``--seed 3``, each with its own out folder) passed too, with 0 judged markers in 61 windows each; the draws may overlap, so the whole die has not been checked.
- power: 109.8 mW at TT on the workload run, 83.3 mW of it in the SRAMs, whose power is only what their views state.
- mutants: both bars met; the one survivor (the table engine's busy flag) is on the pending list with the reason no port shows it.

Our own checks on the same build
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - ``make lane-window``: narrowest valid time before or after the lane clock
     - 416.3 ps (lane 0, after)
     - 424.6 ps (lane 1, after)
   * - ``make lane-window``: skew within a lane, worst lane
     - 14.8 ps
     - 9.4 ps
   * - ``make lane-window``: skew across lanes
     - 15.6 ps
     - 14.3 ps
   * - ``make clock-report``: ``core_clk`` latest insertion at the registers
     - 289.2 ps
     - 183.2 ps
   * - ``make clock-report``: ``core_clk`` skew at the registers
     - 41.4 ps
     - 33.5 ps
   * - ``make clock-report``: SRAM clock pins, mean against the registers
     - −15.8 ps
     - −9.2 ps

- ``make vt-mix``: SLVT 1.0% of 43,557 cells (LVT 5.8%, RVT 93.3%); taps, fill and decaps left out.
- ``make check-floorplan``: utilization 46.00%, die 150.228 by 187.920 um (ratio 1.2509), keep-out free of rows, cells and M1 to M6 shapes, 16 chains of 530 to 531 flops, no signal wire above M7.
- ``make scan-sim`` on the final netlist: 1,032 bits over 16 chains, 0 wrong.
- ``make xcheck`` and ``make xcheck-netlist``: control outputs known in 205 samples, 4 of them in reset.

The placement stage of the same build reported setup WNS +16.5 ps and TNS 0 at SS with ideal clocks (hold −5.2 ps before the tree and its repair). The flow's own final report gave +100.3 ps setup and +9.9 ps hold, 12,665 um² of cell and macro area, no global-route overflow, and 0 markers after detailed routing.
