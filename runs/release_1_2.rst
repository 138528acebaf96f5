Release 1.2: spare cells and a metal-programmable revision
===========================================================

Release 1.2 is commit 20db2f1, tagged ``v1.2``. It gives both grades spare cells and a revision field that a metal-only change can move, so that its base layers can serve later fixes in metal alone. It adds no other function and moves no budget or target. Releases 1.0 and 1.1 stay as released at their tags, with their records.

What changed
------------

* RTL: ``INFO`` bits 31:24 are ``REVISION``, 0x10 on this base (base-layer set 1, metal revision 0 in Gray code), stated once in ``txf_csr``. Each bit comes from its own kit tie cell (``txf_tie``), which synthesis keeps as a cell of its own like the clock gates. Latency, throughput and every other register, table and port are unchanged. The bench, the reference model and its generated mixed case expect ``INFO`` = 0x1007_0813.
* Layout: a spare stage after the first global placement and the scan stitch places 74 groups of 13 RVT spares and one tie cell each in both grades, and the opposite tie cell beside each revision bit (specification, Spare cells and Revision field). Spares are kept from every repair, the tree and the ECO passes, and fixed once legalized.
* Checks: ``make spare-report`` writes the spare-cell report of each grade and checks it (in ``make signoff`` and ``make handoff``), ``make revision-sim`` reads ``INFO`` in a simulation of the final netlist with revision nets moved to their opposite cells (in ``make signoff``, and on the placed netlist in ``make ci``), and ``make picture-spares`` draws the groups. Each has a test that must fail on a bad input.

What failed on the way
----------------------

The first whole sign-off runs with spares (commit d682c5f, both grades) ended in SIGNOFF FAIL, for two faults of the spare stage:

* Each group's tie cell and its net were both named ``spare_gNNN_tie``. A Verilog module may not hold a net and an instance of one name, so every reader of the final netlist in the sign-off command stopped (``Cannot add cell `\spare_g000_tie' because a signal with the same name was already created``): rtl, structure, crossings, equiv, power, ir and the gate-level simulation, and the parasitics check found the 74 nets without parasitics. The nets are now ``spare_gNNN_low``.
* The spare flops' clock pins were left floating, since the stage tied only pins of signal use and a flop's clock pin has clock use. The constraint check failed on ``74 registers are clocked in no mode``. A flop with its clock tied off fails the same way, so the spare flops now hang on ``core_clk`` and the tree builder gives them leaves. A kept flop refuses the tree builder's move of its clock pin (ODB-0370), so the flops are kept from repair from the tree stage on.

The revision read on the placed netlist failed in CI (``bit 0: 0 of its two tie cells drive a net that is read``), because the layout writes an instance on one line and the script did not read a first pin with no space before it. The first bench run of the new field failed in the vectors run, because the reference model's ``INFO`` had no ``REVISION``. Both are fixed.

The deciding runs
-----------------

``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--record`` ran on commit 9775cc9 in the working checkout, side by side at four threads each. Each rebuilt its grade from synthesis to the GDS, ran the whole sign-off and our own checks, and renewed its rows of ``runs/signoff.csv``::

    SIGNOFF PASS lenana_txf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenana_txf_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed on both builds (``signoff passed`` at the end of each ``make signoff``): the worst paths, the scan shift simulation of the final netlist (1,032 bits over 16 chains, none wrong), the four-state reset check on the RTL and the final netlist, the Vt mix, the lane window, the clock report, the capture timing, the floorplan check, the ECO stage's failure test, the revision read and the spare report. The commits after 9775cc9 change no design, constraint, flow or script file, and the release runs below rebuilt the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, release 1.1
     - 1.125 GHz, release 1.2
     - 1.25 GHz, release 1.1
     - 1.25 GHz, release 1.2
   * - Setup slack, func, SS
     - +101.1 ps
     - +98.9 ps
     - +34.7 ps
     - +28.6 ps
   * - Hold slack, both modes, FF
     - +17.3 ps
     - +17.8 ps
     - +16.8 ps
     - +15.9 ps
   * - Hold at registers / SRAM inputs, FF, ECO stage
     - +18.2 / +22.4 ps
     - +18.2 / +22.4 ps
     - +17.1 / +25.5 ps
     - +15.4 / +22.1 ps
   * - ``core_clk`` latest insertion / skew at the registers, SS
     - 308.3 / 42.5 ps
     - 304.9 / 34.3 ps
     - 305.7 / 36.3 ps
     - 295.4 / 27.4 ps
   * - Worst clock pin transition, TT
     - 48.0 ps
     - 46.3 ps
     - 47.1 ps
     - 45.7 ps
   * - Narrowest lane window, SS / FF
     - 402.4 / 415.8 ps
     - 384.5 / 406.7 ps
     - 359.4 / 374.1 ps
     - 362.4 / 374.5 ps
   * - Clock network power, TT
     - 5.08 mW
     - 5.15 mW
     - 5.93 mW
     - 6.12 mW
   * - Power at TT, workload
     - 110.1 mW
     - 110.3 mW
     - 122.7 mW
     - 122.7 mW
   * - Leakage at TT
     - 1.561 mW
     - 1.561 mW
     - 1.565 mW
     - 1.564 mW
   * - Static drop VDD / VSS
     - 1.57 / 1.38%
     - 1.57 / 1.38%
     - 1.74 / 1.53%
     - 1.74 / 1.53%
   * - SLVT share
     - 0.7% of 44,691
     - 0.9% of 46,160
     - 1.4% of 45,149
     - 1.4% of 45,371
   * - Test capture setup SS / hold FF
     - +832.0 / +18.2 ps
     - +832.9 / +18.2 ps
     - +745.8 / +17.6 ps
     - +707.9 / +15.5 ps

The 1.25 GHz grade's worst setup path is still the slot selector's, from ``r1_first`` to ``r2_placed``, 6.1 ps shorter of slack than in release 1.1 on a placement that the spares changed throughout. Its worst hold is now a scan input port (``scan_in[5]``) in both modes, at +15.9 ps. No target moved nearer its limit than that, and no item went to ``signoff/pending``.

The spares cost, per grade, 106.8 um² (1.61% and 1.62% of the logic's area), 0.10 uW of leakage and about 0.1 mW in all at TT, nearly all of it in the 74 flops' clock pins. The clock network drew 0.07 mW (1.125 GHz) and 0.19 mW (1.25 GHz) more than in release 1.1, and the skew at the registers came out lower; one spare flop, at a grid point far from other registers, is the latest register of the 1.125 GHz tree at every corner (304.9 ps at SS, against 308.3 ps for the latest register of release 1.1). Both changes also carry the new placement, so they are not the spares' alone.

Five worst paths, 1.125 GHz (``make worst-paths``, slacks and arrivals in ps)::

    func setup, worst corner SS (SS 98.9, TT 121.1, FF 126.7 ps)
       slack  arrival cells  group        start pin -> end pin
        98.9   1011.1    21  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
       102.2    983.4    14  core_clk     u_sequencer.tok_valid$_DFFE_PP_/QN -> u_pilot.pilot_symbols[52]$_DFF_P_/D
       108.2    981.6    17  core_clk     u_sequencer.tok_bits[0]$_DFFE_PP_/QN -> u_gearbox.gbx_ready$_DFF_P_/D
       110.4    987.9    20  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D
       111.0    393.1     1  lane_fclk2   u_lanes.lane_data[327]$_DFF_P_/QN -> lane_data[327]

    func hold, worst corner FF (SS 41.7, TT 27.8, FF 17.8 ps)
       slack  arrival cells  group        start pin -> end pin
        17.8    188.3     0  core_clk     u_lanes.lane_data[481]$_DFF_P_/QN -> u_lanes.lane_data[479]$_DFF_P_/SI
        17.9    187.3     0  core_clk     u_lanes.lane_data[32]$_DFF_P_/QN -> u_lanes.lane_data[29]$_DFF_P_/SI
        17.9    187.9     0  core_clk     u_lanes.lane_data[227]$_DFF_P_/QN -> u_lanes.lane_data[226]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[160]$_DFF_P_/QN -> u_lanes.lane_data[157]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[91]$_DFF_P_/QN -> u_lanes.lane_data[88]$_DFF_P_/SI

    shift setup, worst corner SS (SS 833.8, TT 852.4, FF 861.2 ps)
       slack  arrival cells  group        start pin -> end pin
       833.8     32.0     1  path delay   core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
      1723.6     30.2     1  path delay   cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
      2363.7    388.2     0  core_clk     u_crossbar.l_slots[25]$_DFF_P_/QN -> scan_lockup_7_458/D
      2364.1    388.0     0  core_clk     u_crossbar.l_slots[13]$_DFF_P_/QN -> scan_lockup_6_493/D
      2366.5    385.5     0  core_clk     u_crossbar.l_slots[44]$_DFF_P_/QN -> scan_lockup_8_497/D

    shift hold, worst corner FF (SS 41.7, TT 27.8, FF 17.8 ps)
       slack  arrival cells  group        start pin -> end pin
        17.8    188.3     0  core_clk     u_lanes.lane_data[481]$_DFF_P_/QN -> u_lanes.lane_data[479]$_DFF_P_/SI
        17.9    187.3     0  core_clk     u_lanes.lane_data[32]$_DFF_P_/QN -> u_lanes.lane_data[29]$_DFF_P_/SI
        17.9    187.9     0  core_clk     u_lanes.lane_data[227]$_DFF_P_/QN -> u_lanes.lane_data[226]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[160]$_DFF_P_/QN -> u_lanes.lane_data[157]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[91]$_DFF_P_/QN -> u_lanes.lane_data[88]$_DFF_P_/SI

Five worst paths, 1.25 GHz::

    func setup, worst corner SS (SS 28.6, TT 83.5, FF 88.0 ps)
       slack  arrival cells  group        start pin -> end pin
        28.6    964.8    12  core_clk     u_slot_select.r1_first[2]$_DFF_P_/QN -> u_slot_select.r2_placed[14]$_DFF_P_/D
        38.9    954.2    15  core_clk     u_slot_select.r1_first[2]$_DFF_P_/QN -> u_slot_select.r2_placed[13]$_DFF_P_/D
        39.8    957.6    24  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
        50.8    941.7    23  core_clk     u_sequencer.u_fetch.queue[2][18]$_DFFE_PP_/QN -> u_sequencer.phase[5]$_DFFE_PP_/D
        50.8    956.6    23  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D

    func hold, worst corner FF (SS 42.1, TT 27.0, FF 15.9 ps)
       slack  arrival cells  group        start pin -> end pin
        15.9    210.2     2  core_clk     scan_in[5] -> u_crossbar.l_slots[116]$_DFF_P_/SI
        17.6    193.4     4  cfg_clk      axi_awaddr[3] -> u_csr.u_axi.req_addr[3]$_DFFE_PP_/D
        17.9    186.4     0  core_clk     u_lanes.lane_data[329]$_DFF_P_/QN -> u_lanes.lane_data[328]$_DFF_P_/SI
        18.0    187.6     0  core_clk     u_lanes.lane_data[95]$_DFF_P_/QN -> u_lanes.lane_data[94]$_DFF_P_/SI
        18.0    188.2     0  core_clk     u_lanes.lane_data[220]$_DFF_P_/QN -> u_lanes.lane_data[218]$_DFF_P_/SI

    shift setup, worst corner SS (SS 710.3, TT 741.0, FF 757.3 ps)
       slack  arrival cells  group        start pin -> end pin
       710.3     57.7     1  path delay   core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
      1546.2     30.0     1  path delay   cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
      2184.7   3036.0     6  core_clk     scan_lockup_6_63/Q -> u_csr.u_table.wstrb[2]$_DFFE_PP_/SI
      2371.2    378.4     0  core_clk     u_crossbar.l_slots[2]$_DFF_P_/QN -> scan_lockup_7_451/D
      2375.3   2835.2     0  core_clk     scan_lockup_7_451/Q -> u_csr.u_axi.write_ready$_SDFF_PP0_/SI

    shift hold, worst corner FF (SS 42.1, TT 26.9, FF 15.9 ps)
       slack  arrival cells  group        start pin -> end pin
        15.9    210.2     2  core_clk     scan_in[5] -> u_crossbar.l_slots[116]$_DFF_P_/SI
        17.9    186.4     0  core_clk     u_lanes.lane_data[329]$_DFF_P_/QN -> u_lanes.lane_data[328]$_DFF_P_/SI
        18.0    187.6     0  core_clk     u_lanes.lane_data[95]$_DFF_P_/QN -> u_lanes.lane_data[94]$_DFF_P_/SI
        18.0    188.2     0  core_clk     u_lanes.lane_data[220]$_DFF_P_/QN -> u_lanes.lane_data[218]$_DFF_P_/SI
        18.0    185.9     0  core_clk     u_lanes.lane_data[459]$_DFF_P_/QN -> u_lanes.lane_data[457]$_DFF_P_/SI


Release runs
------------

In a fresh clone of commit 3bf88de, with ``build/`` linked to an empty folder, ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release`` and ``make signoff SIGNOFF_FLAGS=--release`` ran side by side (63 minutes each, the rebuild from synthesis included), then ``make handoff GRADE=1g25`` and ``make handoff``::

    SIGNOFF PASS lenana_txf_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared each grade's figures with the rows that the deciding runs wrote, and our own checks passed on both builds (``signoff passed``). Each grade's final DEF is byte for byte the one of its deciding run, so every figure above holds for the release:

.. list-table::
   :header-rows: 1

   * - Grade
     - Final DEF, sha256
   * - 1.125 GHz
     - ``6ae0692ea382a63f144532a0c67fb937fa868478010fa89f8729fb9091b04142``
   * - 1.25 GHz
     - ``95384cd049ac58a8700d08f61933e5e194327538b84f5547288da287a68d3a2f``

These DEFs are the base from which a later metal-only change starts. The worst-path reports and the spare reports of the release builds equal those of the deciding runs line for line.

Hand-off
--------

``make handoff`` and ``make handoff GRADE=1g25`` in the same checkout wrote each grade's GDS, LEF abstract and its read-back, Liberty at SS and FF, SPEF, plain SDC of both modes at SS and FF with their check against the working constraints, the final netlist, the traced scan chains, the lane window report and the spare-cell report, and every check passed. The lane window reports are committed as generated (``runs/lane_window_1_2.rpt``, ``runs/lane_window_1g25_1_2.rpt``), and so are the spare-cell reports (``runs/spares_lenana_txf.rpt``, ``runs/spares_lenana_txf_1g25.rpt``), from which a metal-only change picks its cells. The plain SDC of the shift mode at SS takes its ``core_clk`` reference from a spare flop (``spare_g001_dffhqn_13``), the register nearest the mean clock arrival, which is as valid as any other register's.

CI
--

``.ci/run`` in a clean clone of the tagged commit 20db2f1, with an empty HOME and ``env -i``, ended in ``ci passed`` after 29 minutes: the function sign-off (lock, design, bench, mutants, coverage), the 1.25 GHz grade's lock, design description and bench, the flow through placement, the equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off, the floorplan check, the four-state reset check, the revision read on the placed netlist with its failure test, and the failure tests of our other checks, the spare report's among them.

That CI run had FLOW_HOME set in its environment. A later CI run, on commit 5cfa335 with FLOW_HOME cleared as well, failed two failure tests, those of the clock report and the capture timing, and only because their scripts read the platform's place from FLOW_HOME (``can't read "::env(FLOW_HOME)"``), not on their bad inputs. Since commit 9438b02 the Makefile exports its default, and ``.ci/run`` in a clean clone of that commit, with ``env -i``, an empty HOME and no FLOW_HOME, passed in 29 minutes (``ci passed``). On the replaced machine, the same passed on commit 64399d5, which adds the DRC draws' records, in 10 minutes, the lock check among its steps.

Release runs repeated on another machine
----------------------------------------

After the machine was replaced, both release runs were repeated from an empty build folder in a checkout of commit 9438b02, whose design, constraints, flow and scripts are those of 3bf88de (the commits between add the DRC draw targets, the FLOW_HOME export and records): ``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release``, side by side at four threads each, 33 minutes each::

    SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lenana_txf_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks passed on both (``signoff passed``), and each final DEF has the sha256 given above, so the rebuild is bit for bit the release. The DRC draws below ran on these two builds.

DRC draws
---------

The sign-off DRC deck runs on a drawn sample of 61 of the die's 304 windows in each run, and ``--seed N`` draws another sample. The draws favour windows with many cells. On each grade's release 1.2 layout the whole sign-off run gave the default draw, and ``make drc-draw DRC_SEED=N`` (``signoff run signoff/LEVEL.toml --only drc --seed N``, each in its own out folder) ran seeds 2 to 20, two draws side by side, about 7 minutes each. Every draw passed with 0 judged markers. ``make drc-windows DRC_SEEDS="2 3 ... 20"`` then placed each window clip on the 16 by 19 grid by its via layers, which a clip keeps inside its box, and counted the windows drawn and the logic cells of those never drawn, from the final DEF (all cells but taps, fill, decaps, spares with their tie cells, and macros). This count is our own, not a figure of the sign-off command. The reports are committed as generated: ``runs/drc_windows_lenana_txf.rpt`` and ``runs/drc_windows_lenana_txf_1g25.rpt``, with each draw's new windows, the map and the list of windows never drawn.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows drawn at least once
     - New windows in the last three draws
     - Never drawn
   * - 1.125 GHz (sha256 6ae0692e...)
     - default and seeds 2 to 20
     - 229 of 304
     - 3, 1, 3
     - 75 windows holding 621 of the 45,124 logic cells (1.4%); 54 of them hold no logic cell, and none holds more than 68
   * - 1.25 GHz (sha256 95384cd0...)
     - default and seeds 2 to 20
     - 230 of 304
     - 3, 1, 3
     - 74 windows holding 452 of the 44,335 logic cells (1.0%); 53 of them hold no logic cell, and none holds more than 53

The draws stopped at the limit of 20, not because three draws in a row added no window: seed 17 added none in both grades, and seeds 18 to 20 added 3, 1 and 3. So not every window has been through the deck, and the count had not settled. Placed against the macros' places in the final DEF and their sizes in the kit's LEF, the windows never drawn are at 1.125 GHz (at 1.25 GHz): 42 (41) at least half over an SRAM, 11 (10) at least half in the PLL keep-out, 12 (11) in the die's edge rows and columns, 2 (3) partly over an SRAM or the keep-out, and 8 (9) elsewhere, which hold 68 (35) logic cells. Windows over an SRAM or the keep-out hold few shapes, which is why the draws pass them by. The maps are in the reports.

Scan-in paths in the functional mode
------------------------------------

The functional hold list of release 1.1 named scan-in paths, such as ``u_lanes.lane_data[161]`` into ``u_lanes.lane_data[160]/SI``, although ``scan_en`` is held at 0 there. The kit's scan flop (``SDFHx1``) has three setup and three hold checks on ``SI``: two carry a condition on ``SE`` (``D*SE`` and ``!D*SE``) and one has none. Case analysis on ``SE`` = 0 disables the two conditional checks, and the timer keeps the unconditional one, which times ``SI`` whatever the enable. On the 1.125 GHz layout of this release, ``report_edges`` on that pin lists the conditional hold checks as "Disabled by constant" and the default one as active. The functional mode therefore checks these paths although the flop ignores ``SI`` there, which is pessimistic: a hold miss on ``SI`` in the functional mode cannot upset the design. The same paths are real in scan shift, where they are timed and met. We leave the constraints as they are, because a false path on every ``SI`` pin in the functional mode would need its own proof and would hide nothing that the shift mode does not time.
