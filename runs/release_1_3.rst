Release 1.3: an underrun flag in metal on release 1.2's base
=============================================================

Release 1.3 is the commit tagged ``v1.3``, whose design, constraints, flow and checks are those of commit 485cbca, on which the release runs ran. It adds ``STATUS.UNDERRUN``, a sticky flag for a data word held for lack of gearbox rows, with ``CTRL.CLEAR_UNDERRUN`` to clear it, as a metal-only change on each grade's release 1.2 layout. The base layers are release 1.2's, the change uses spare cells and the revision field's opposite tie cell, and it reads ``REVISION`` = 0x11 (metal revision 1, ``INFO`` = 0x1107_0813) in both grades. Every budget and target is as before. Releases 1.0 to 1.2 stay as released at their tags, with their records.

What changed
------------

* RTL: the flag is one register in ``txf_csr`` in the ``core_clk`` domain, set from the registers ``tok_valid``, ``tok_insert`` and ``gbx_ready`` and cleared by the ``CTRL`` write decode with ``WSTRB[0]`` and ``WDATA[1]`` (specification, Underrun flag; interface, Underrun flag). ``REVISION`` is 0x11. Release 1.2's versions of the two edited files stay in ``base/rtl``, from which the base layers are rebuilt.
* Flow: ``make metal`` checks that the base's final DEF has release 1.2's sha256, resynthesizes the changed RTL, plans the change on spare cells (``flow/metal_patch.py``, ``scripts/metal_plan.py``), edits the base's database, routes the changed nets alone while every other net is held (``scripts/metal_hold.py``), and writes and judges the final views. ``make metal-report`` writes the ECO report. The sign-off configurations hold every layer the change leaves untouched (``[frozen]``).
* Bench and model: the flag followed edge by edge from the ports, new underrun runs, the new ``INFO``, and 16 mutants of the flag's RTL, each caught (testbench document, Underrun flag and Underrun mutants).
* Tools: capture timing and the lane window report now run in the place-and-route tool, the hand-off SDC and its check stay in the open timer, and the tools document lists every step (design review, row 18).

The change
----------

The patch is written once for both grades as functions of the base's registers. The plan finds, in each grade's base netlist, a net for each function, takes the spare groups nearest the nets each part reads, and compares the next state of every register the change reaches with the resynthesized netlist over 16,384 random states before any edit (296 registers at 1.125 GHz, 294 at 1.25 GHz). Synthesis built the ``STATUS`` decode differently at each period, so the four decode nets that select the flag for a read differ between the grades.

.. list-table:: Spare cells used (ECO reports)
   :header-rows: 1

   * - Part
     - Cells
     - 1.125 GHz
     - 1.25 GHz
   * - set
     - ``NAND2x1``
     - ``spare_g012``
     - ``spare_g026``
   * - flag and its next state
     - ``DFFHQNx1``, ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``BUFx2``, two ``INVx1``, ``OAI21x1``, ``AOI21x1``
     - ``spare_g011``
     - ``spare_g011``
   * - ``STATUS`` bit 3
     - two ``NOR2x1``, ``NAND2x1``, ``AO22x1``
     - ``spare_g005``
     - ``spare_g007``
   * - ``REVISION`` bit 0
     - ``revision_alt_0`` (``TIEHIx1``)
     - moved from the ``TIELOx1``
     - moved from the ``TIELOx1``

Sixteen spares are used in each grade, 946 stay free. The flops are ``spare_g011_dffhqn_13`` in both grades.

.. list-table:: The change in the layout (ECO reports)
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Cells added, removed, resized, moved (fill included)
     - 0, 0, 0, 0 of 129,764
     - 0, 0, 0, 0 of 129,445
   * - Nets changed: new, extended with a branch, routed again
     - 31: 16, 10, 5
     - 31: 16, 10, 5
   * - Nets with their wiring as it was
     - 47,070
     - 46,277
   * - Wire added, removed
     - 181.1 um, 14.4 um
     - 251.9 um, 15.1 um
   * - Layers changed
     - M1, V1, M2, V2, M3
     - M1, V1, M2, V2, M3
   * - Layers untouched, held by the sign-off
     - V3, M4 to M9 and V4 to V8
     - V3, M4 to M9 and V4 to V8

A net that only gains pins keeps its wiring and gets a branch from its old pin nearest the new ones, so none of the ten nets tapped loses a wire. The nets routed again are the three groups' tie nets, the revision bit's net and the net moved from ``rsp_rdata[3]``'s data input to the ``AO22x1``. The router took M2 and M3. The change therefore touches five masks, and every mask from V3 up is release 1.2's.

Sign-off's frozen check passed in both grades with 0 changes in each kept item (ports, clock tree, base layers, pins, pin order, outline) and on each held layer. Its figures are cells added 1, removed 1, resized 0, moved 0 and 31 nets rerouted in each grade. Our own comparison of the two DEFs' components finds no cell added or removed, and the base-layer item, which compares cells and places with fill, reads 0 changes. The 1 and 1 were later matched to cells from the frozen check's own files in each release run's folder (``build/LEVEL/signoff/whole/frozen``, the cell listings ``start.txt`` and ``final.txt`` and the netlists ``start.v`` and ``final.v`` that the check writes of its start and final layouts). The two listings are equal line for line in every cell's name, master, place and orientation (129,764 and 129,445 cells). In the netlists exactly two cells differ in whether any pin is connected: ``revision_alt_0``, a ``TIEHIx1`` with its output open in the base, now drives REVISION bit 0, and ``u_csr.g_revision[0].u_bit.g_low.u_tie``, the ``TIELOx1`` that drove it, is now left open. These are the move of bit 0 that the Revision field prescribes, and both cells keep their place and master, so neither is a change of a cell and release 1.3 has no defect here. The ECO report now carries this comparison in its notes (``make metal-report`` with a sign-off run, ``scripts/metal_report.py``), and fails when the figures do not match the cells whose connection changed, which ``make test-metal-report`` sees on a copy of the frozen check's netlist with one more cell cut off (``tests/cases/metal_bad/break_frozen.py``). The ECO reports in ``runs/`` were generated again from the release runs' folders with this script, and differ from the first ones only by that note.

What failed on the way
----------------------

* The first plan named three decode nets of the 1.125 GHz netlist for the ``STATUS`` select. The 1.25 GHz netlist has no such three (``no net of the base computes request_refused``), so the plan now searches, near ``rsp_rdata[3]``, for two nets that are 0 and two that are 1 on a ``STATUS`` read and whose combination is exactly that read.
* Holding the old wiring of a tapped net as special wiring shut in the tap pin (``DRT-0073 No access point``). The held copy now leaves out the wires and vias that reach into the tap pin, and the splice keeps them. The branch then repeated an old via on the same spot (cut short markers) and, at 1.25 GHz, overlapped an old wire on its track (an overlap marker). The splice drops repeated vias and trims a branch wire to the part no old wire covers. The final check of both layouts then read 0 markers.
* The flag's data input missed the 15 ps register hold margin at FF by 9.3 ps (5.7 ps) on the path from the configuration reset's synchronizer, whose ``cfg_clk`` leaf is about 55 ps ahead of the spare flop's. A spare buffer and two spare inverters now delay the clear enable: 24.7 ps (1.125 GHz) and 30.6 ps (1.25 GHz) on that path in the flow's judgement.
* At 1.125 GHz the set first tapped ``tok_valid`` 30 um from the flag's group, and the block's worst setup path, from ``tok_valid`` into the pilot reader, lost 11.9 ps. The set's gate now takes its own group beside the token nets, and that path reads 92.6 ps, 6.3 ps below release 1.2.
* At 1.25 GHz the clear's write decode, which also serves the ``cfg_clk`` registers, arrived after 914 ps and left three more gates 11.1 ps short of the ``core_clk`` period at SS. The next state was rebuilt so that the decode enters its last gate (specification, Underrun flag), and the path now has 39.2 ps at SS.
* The frozen check refused the first 1.25 GHz layout: ``layer/V3`` and ``layer/M4``, ``spare_g012_low (VIA34 gone from 128.565 38.076)``. The flag's group there had a tie net with an M4 via, and a tie net is routed again when spares leave it. The plan now leaves out groups whose tie net reaches above M3, and stops if any net it would route again does.
* Adding a setting for the change to the layout settings file made every base stage run again, because the stamps hash that file. The setting moved into the change's routing script.

The deciding runs
-----------------

``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--record`` ran on commit 1a85601 in the working checkout, side by side at four threads each, on base layers rebuilt from committed files whose final DEFs matched release 1.2's sha256. Each ran ``make metal``, the whole sign-off and our own checks, and renewed its rows of ``runs/signoff.csv``::

    SIGNOFF PASS lenana_txf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenana_txf_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, not applicable in release 1.2, now runs and passes. Our own checks passed on both builds: the base check and its failure test, the worst paths, the scan shift simulation of the final netlist, the four-state reset check on the RTL and the final netlist, the Vt mix, the lane window, the clock report, the capture timing, the floorplan check, the ECO stage's failure test, the revision read (0x1107_0813 as built, 0x1307_0813 with the next metal revision's bit 1 moved), the spare report and the ECO report with its failure test.

.. list-table:: Against release 1.2 (ps unless stated; deciding runs, the 1.2 figures from its record)
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.2
     - 1.125 GHz, 1.3
     - 1.25 GHz, 1.2
     - 1.25 GHz, 1.3
   * - func setup at SS
     - +98.9
     - +92.6
     - +28.6
     - +28.6
   * - func hold at FF
     - +17.8
     - +17.8
     - +15.9
     - +16.2
   * - shift setup at SS, hold at FF
     - +833.8, +17.8
     - +833.7, +17.8
     - +710.3, +15.9
     - +710.3, +15.9
   * - ECO stage at FF: registers (margin 15), SRAM inputs (margin 20)
     - +18.2, +22.4
     - +18.2, +22.4
     - +15.4, +22.1
     - +15.1, +22.1
   * - worst clock pin transition at TT (limit 54)
     - 46.3
     - 46.3
     - 45.7
     - 45.7
   * - lane window at SS, at FF (at least 280)
     - 384.5, 406.7
     - 378.9, 403.8
     - 362.4, 374.5
     - 350.3, 368.3
   * - ``core_clk`` insertion, skew at the registers at SS
     - 304.9, 34.3
     - 304.9, 34.3
     - 295.4, 27.4
     - 295.4, 27.4
   * - SLVT share (at most 35%)
     - 0.9%
     - 0.9%
     - 1.4%
     - 1.4%
   * - drop VDD, VSS (at most 2%)
     - 1.57%, 1.38%
     - 1.57%, 1.38%
     - 1.74%, 1.53%
     - 1.74%, 1.53%
   * - power at TT on the workload
     - 110.3 mW
     - 110.3 mW
     - 122.7 mW
     - 122.7 mW
   * - test capture setup at SS, hold at FF
     - +832.9, +18.2
     - +832.9, +18.2
     - +707.9, +15.5
     - +707.8, +15.1

The lane windows moved because the report now runs in the place-and-route tool, which credits 21.4 ps of the common clock path to a lane's output where the open timer credited 32.9 ps at SS (tools document, Steps). The lanes' logic and wiring are release 1.2's. At 1.125 GHz the setup loss is the branch on ``tok_valid``'s inverted copy, on the worst path. The other small moves at 1.25 GHz (hold at the registers in the FF-only pass, capture hold) are on paths the change does not touch, from the added loads on tapped nets or from the extraction of the neighbouring new wires.

In the flow's judgement with both corners loaded, the paths through the new logic have, at 1.125 GHz and 1.25 GHz, setup at SS of +176.1 and +39.2 ps (write decode into the flag) and hold at FF of +24.7 and +30.6 ps (configuration reset into the flag) and +33.4 and +45.2 ps (flag into ``rsp_rdata[3]``).

Five worst paths of each mode
-----------------------------

From ``make worst-paths`` on the release runs, equal line for line to the deciding runs' (``build/<level>/signoff/worst_paths.rpt``). Slack and arrival in ps, cells between the pins. At 1.125 GHz the worst setup path now starts at ``tok_valid``, whose inverted copy the change taps; at 1.25 GHz the five are release 1.2's.

1.125 GHz::

    func setup, worst corner SS (SS 92.6, TT 121.1, FF 126.7 ps)
       slack  arrival cells  group        start pin -> end pin
        92.6    993.0    14  core_clk     u_sequencer.tok_valid$_DFFE_PP_/QN -> u_pilot.pilot_symbols[52]$_DFF_P_/D
        98.9   1011.1    21  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
       108.0    976.6    14  core_clk     u_sequencer.tok_valid$_DFFE_PP_/QN -> u_pilot.pilot_symbols[60]$_DFF_P_/D
       108.2    981.6    17  core_clk     u_sequencer.tok_bits[0]$_DFFE_PP_/QN -> u_gearbox.gbx_ready$_DFF_P_/D
       110.4    987.9    20  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D

    func hold, worst corner FF (SS 41.7, TT 27.8, FF 17.8 ps)
       slack  arrival cells  group        start pin -> end pin
        17.8    188.3     0  core_clk     u_lanes.lane_data[481]$_DFF_P_/QN -> u_lanes.lane_data[479]$_DFF_P_/SI
        17.9    187.3     0  core_clk     u_lanes.lane_data[32]$_DFF_P_/QN -> u_lanes.lane_data[29]$_DFF_P_/SI
        17.9    187.9     0  core_clk     u_lanes.lane_data[227]$_DFF_P_/QN -> u_lanes.lane_data[226]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[160]$_DFF_P_/QN -> u_lanes.lane_data[157]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[91]$_DFF_P_/QN -> u_lanes.lane_data[88]$_DFF_P_/SI

    shift setup, worst corner SS (SS 833.7, TT 852.4, FF 861.2 ps)
       slack  arrival cells  group        start pin -> end pin
       833.7     32.0     1  path delay   core_rst_n -> u_core_reset_sync.stage1_n$_DFF_P_/D
      1723.6     30.2     1  path delay   cfg_rst_n -> u_cfg_reset_sync.stage1_n$_DFF_P_/D
      2363.7    388.3     0  core_clk     u_crossbar.l_slots[25]$_DFF_P_/QN -> scan_lockup_7_458/D
      2364.1    388.0     0  core_clk     u_crossbar.l_slots[13]$_DFF_P_/QN -> scan_lockup_6_493/D
      2366.4    385.6     0  core_clk     u_crossbar.l_slots[44]$_DFF_P_/QN -> scan_lockup_8_497/D

    shift hold, worst corner FF (SS 41.7, TT 27.8, FF 17.8 ps)
       slack  arrival cells  group        start pin -> end pin
        17.8    188.3     0  core_clk     u_lanes.lane_data[481]$_DFF_P_/QN -> u_lanes.lane_data[479]$_DFF_P_/SI
        17.9    187.3     0  core_clk     u_lanes.lane_data[32]$_DFF_P_/QN -> u_lanes.lane_data[29]$_DFF_P_/SI
        17.9    187.9     0  core_clk     u_lanes.lane_data[227]$_DFF_P_/QN -> u_lanes.lane_data[226]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[160]$_DFF_P_/QN -> u_lanes.lane_data[157]$_DFF_P_/SI
        18.0    187.5     0  core_clk     u_lanes.lane_data[91]$_DFF_P_/QN -> u_lanes.lane_data[88]$_DFF_P_/SI

1.25 GHz::

    func setup, worst corner SS (SS 28.6, TT 83.5, FF 88.0 ps)
       slack  arrival cells  group        start pin -> end pin
        28.6    964.8    12  core_clk     u_slot_select.r1_first[2]$_DFF_P_/QN -> u_slot_select.r2_placed[14]$_DFF_P_/D
        38.9    954.2    15  core_clk     u_slot_select.r1_first[2]$_DFF_P_/QN -> u_slot_select.r2_placed[13]$_DFF_P_/D
        39.7    957.7    24  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[7]$_DFFE_PP_/D
        50.8    956.7    23  core_clk     u_sequencer.repeat_count[5]$_DFFE_PP_/QN -> u_sequencer.phase[6]$_DFFE_PP_/D
        50.8    941.7    23  core_clk     u_sequencer.u_fetch.queue[2][18]$_DFFE_PP_/QN -> u_sequencer.phase[5]$_DFFE_PP_/D

    func hold, worst corner FF (SS 42.1, TT 27.0, FF 16.2 ps)
       slack  arrival cells  group        start pin -> end pin
        16.2    210.5     2  core_clk     scan_in[5] -> u_crossbar.l_slots[116]$_DFF_P_/SI
        17.5    193.4     4  cfg_clk      axi_awaddr[3] -> u_csr.u_axi.req_addr[3]$_DFFE_PP_/D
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

    shift hold, worst corner FF (SS 42.1, TT 27.0, FF 15.9 ps)
       slack  arrival cells  group        start pin -> end pin
        15.9    210.2     2  core_clk     scan_in[5] -> u_crossbar.l_slots[116]$_DFF_P_/SI
        17.9    186.4     0  core_clk     u_lanes.lane_data[329]$_DFF_P_/QN -> u_lanes.lane_data[328]$_DFF_P_/SI
        18.0    187.6     0  core_clk     u_lanes.lane_data[95]$_DFF_P_/QN -> u_lanes.lane_data[94]$_DFF_P_/SI
        18.0    188.2     0  core_clk     u_lanes.lane_data[220]$_DFF_P_/QN -> u_lanes.lane_data[218]$_DFF_P_/SI
        18.0    185.9     0  core_clk     u_lanes.lane_data[459]$_DFF_P_/QN -> u_lanes.lane_data[457]$_DFF_P_/SI

DRC draws over the change
-------------------------

The default draw of each deciding run's sign-off and further draws with ``--seed`` (``make drc-metal``, seeds from 2 in order until every window holding wiring the change added or removed had been drawn once) all passed with 0 judged markers. The draws ran on the deciding runs' GDS, whose DEFs equal the release runs' byte for byte. Our own tally of the windows (``make drc-windows`` with the ECO report's list of changed wiring):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Draws: the default and seeds
     - 2 to 5
     - 2 to 11
   * - Windows holding changed wiring, drawn at least once
     - 10 of 10
     - 12 of 12
   * - Windows drawn at least once, of 304
     - 159
     - 205
   * - Never drawn, and the logic cells they hold
     - 145 windows, 7,959 of 45,124 (17.6%)
     - 99 windows, 2,102 of 44,335 (4.7%)

At 1.25 GHz the last changed window, (14,0) on the south edge, was first drawn by seed 11. Seeds 12 to 14 and 18 to 20 were drawn beside the loop while it ran and passed too; with them 227 windows of that grade have been drawn, and the 77 never drawn hold 560 logic cells (1.3%). The draws stopped once every changed window had been drawn, not on three draws in a row that added none, so both grades' counts were still growing. The windows never drawn held no changed wiring, and their base layers and held masks are release 1.2's, whose draws are in its record. Reports as generated: ``runs/drc_windows_lenana_txf_1_3.rpt`` and ``runs/drc_windows_lenana_txf_1g25_1_3.rpt``.

Release runs
------------

In a clean clone of commit 485cbca with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release`` ran side by side at four threads each, then ``make handoff`` and ``make handoff GRADE=1g25``. Each ``make signoff`` rebuilt its grade's base layers from synthesis to the final DEF, found it to be release 1.2's (``base: build/lenana_txf/final/lenana_txf.def is release 1.2's final DEF``, and the same for ``lenana_txf_1g25``), made the metal change, and ran the whole sign-off at the release bars and our own checks::

    SIGNOFF PASS lenana_txf: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lenana_txf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ended with ``signoff passed``, and both hand-offs passed every step: the lane window, the LEF abstract with its read-back, Liberty at SS and FF, the plain SDC of each mode and corner with its check (and the check's failure on a copy with the FEC budget 100 ps longer, on the FEC rows alone), the scan chains, the spare report and the ECO report with the frozen check's figures. Each grade's final DEF equals the deciding run's byte for byte:

* 1.125 GHz: 024517a5b986d7fc2f49f4b625181ffdb4eb67a779aca77b1c1fe27225a55db7
* 1.25 GHz: 0bac706b4d5a769ea40be436b1e30d335464b94d06c6fb171e25e856d7da8dbc

The worst paths, the figures of the run table and every report compared agree with the deciding runs. The reports of the release runs are committed as generated: the ECO reports (``runs/metal_lenana_txf_1_3.rpt``, ``runs/metal_lenana_txf_1g25_1_3.rpt``), the spare-cell reports with the used spares marked (``runs/spares_lenana_txf_1_3.rpt``, ``runs/spares_lenana_txf_1g25_1_3.rpt``) and the lane window reports (``runs/lane_window_1_3.rpt``, ``runs/lane_window_1g25_1_3.rpt``). The commits after 485cbca add the change's picture (a view of the picture script and its target), the DRC draws, the documents, the run records and the rewording of one Makefile comment. They change no design, constraint, flow stage, check or sign-off configuration.

CI (``.ci/run`` in a clean clone, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed on commit fcce736 in 654 s, and before that on commit 67fb861; the commits after fcce736 change only documents and run records. It passed again on commit cfd7d2a in 366 s, and on the tagged commit, 741773a, in 373 s. The tag stands on 741773a, which adds to cfd7d2a only a Makefile comment that no longer names a tool.

Not run or open
---------------

* signoff/pending holds, in both grades, the control mutant that releases the table engine's busy flag early, as in release 1.2. The sign-off's mutant draw picked none of the new underrun lines. Our own 16 mutants of those lines were all caught.
* Where the ports cannot tell a held word from other empty cycles (start-up with the first word's rows missing, the two cycles after ``ENABLE`` falls, the seven before a core reset), the bench leaves the flag open and checks no read behind such a cycle. A design that set the flag in those cycles would pass.
* The flag is not scanned, so single-capture patterns leave the faults of its next-state gates and flop untested (specification, Underrun flag).
* DRC draws stopped once every window with changed wiring had been through the deck (1.125 GHz: 159 of 304 windows drawn; 1.25 GHz: 227 with the extra seeds). Windows never drawn on these layouts hold only wiring of release 1.2.
* SRAM timing and power rest on typical-only views, and the 20 ps SRAM hold margin and the scaled SRAM powers are estimates, as in release 1.2. Test capture is timed by our own report only.
* No limit of the locked files was found to misstate the requirements, and no target was missed, so signoff/pending gains no row.
