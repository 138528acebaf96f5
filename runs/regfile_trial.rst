Register-file derivative: trials at the planned outline
=======================================================

We took the register-file derivative (``make ... GRADE=regfile``) from synthesis to the final layout at the outline that the statement of work's rule gives, 141.156 by 176.580 um (24,925.3 um², from the first netlist's 5,687.2 um² of cells and 4,728.4 um² of macros at 46% starting utilization; the trial layout's netlist has 5,688.5 um², which gives the same die), each run with four threads in two to three minutes. Every macro and pin took its place by the rules of the specification's section Register-file derivative. Slacks below are in the functional mode with scan flops, clock gates, 5% OCV and the 25 ps setup and 8 ps hold uncertainty, at placement with ideal clocks and from the clock tree on with propagated clocks.

Runs that failed on the way
---------------------------

The first run had one clock gate per store, so each training half's gate drove the eight clock pins of its four banks. It stopped in the clock tree stage, whose scripts hang every SRAM gate beside the one clock pin it drives and refuse any other::

    Error: cts.tcl, 109 cts: the gate u_pilot.u_sram.u_gate.u_icg drives more than u_pilot.u_sram.g_half\[0\].u_ram/clk

One gate per store would also have clocked both ports of every bank on each access. The wrappers now give every macro clock pin a gate of its own, 36 in all (specification, Register-file derivative, Clock gates).

The second run placed and routed the derivative with no fault the flow saw: placement at +15.4 ps, the clock tree stage at +39.4 ps of setup and +14.1 ps of hold slack, global routing with no overflow at 19.8% of the tracks, detailed routing with no violation, and the post-route repair's margins met (+45.9 ps of setup at SS, 17.0 ps of register hold and 23.3 ps of SRAM input hold at FF). Our floorplan check failed it, however::

    FAIL macros: 19 macros, orientations and channels of 6 um, no pin edge facing the die edge or keep-out within 10 um
         u_training.u_north.g_bank[0].u_ram leaves the core

The north half's outer banks were placed from the inner pair's snapped row plus one bank and the gap, and the placer rounds a macro up onto its M4 pin track, so they ended 0.028 um above the core. Each north row is now snapped down onto the track grid on its own.

The trial layout
----------------

The third run is the layout that the rest of this record reads, and the commit f890689 builds it. The placement's worst path runs from the gearbox's shift register to the rotator (``u_gearbox.r1_shift[6]`` to ``u_rotator.r2_coarse[9]``, +29.5 ps, ideal clocks). After the clock tree the worst slacks were +45.0 ps of setup and +13.8 ps of hold, before the post-route repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial layout
   * - Worst setup at placement, ideal clocks
     - +29.5 ps
   * - Worst setup and hold after the clock tree
     - +45.0 and +13.8 ps
   * - Global routing after the route stage's repair
     - 20.0% of the tracks, no overflow on any layer; the router's tightest cell at 120% of what detailed routing can fill, at (74.1, 123.1) to (76.4, 125.4) um, with 3.6% of the die above 100%
   * - Detailed routing
     - no violation
   * - Post-route repair at SS and FF: setup, register hold, SRAM input hold
     - +89.1, 17.5 and 22.5 ps, every margin met
   * - SRAM clock gates, twin drivers for their feeds
     - 36, 6 twins with at most four gates each
   * - Standard cells (``make cell-kinds``)
     - 47,797 cells, 6,905.8 um², of which 7,772 hold buffers and 4,180 repair cells

Our congestion map of the placed block (``make picture-congestion GRADE=regfile``, ``runs/lenana_txf_regfile_congestion.png``) reads a 99th percentile of 89% horizontal and 72% vertical, against 80% and 78% in the compact derivative. Its worst cells, up to 144% horizontal, lie in a column 0.57 um wide along the west pin faces of the training banks (x 62.1 to 62.7 um), where the map counts every pin's guide as a track. The router, whose report is the measure, found no overflow there. The layout picture (``make picture-layout GRADE=regfile``, ``runs/lenana_txf_regfile_layout.png``) shows the gearbox pairs on the west, each training half as two pairs on its edge, and the schedule with the pilot halves above it in the column east of the south half.

The whole sign-off run on the trial layout (``make signoff-run GRADE=regfile`` in the working build) passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the level yet::

    figures: ... synth_cells=34097 die_area_um2=24925 core_area_um2=23571 cell_area_um2=6905.8 wire_length_um=4.441e+05 power_mw=85.666 ... setup_slack_ns=0.10024 hold_slack_ns=0.017833 ...

Its worst setup path at SS runs within the sequencer (``u_sequencer.repeat_count[5]`` to ``u_sequencer.phase[7]``, +100.2 ps) and its worst hold paths at FF end on scan inputs of neighbouring lane launch registers (+17.8 ps), as in the grades. The static drop was 1.17% on VDD and 1.02% on VSS, both at gearbox bank 5. The worst node at a training bank drops 0.40% (north bank 1), so the denser training halves did not set the drop. Power on the workload run was 85.7 mW, against our estimate of 85.4 mW and the limit of 88.0 mW.

Our own checks on the same layout all passed: scan shift (1,031 bits over 16 chains), the four-state check on RTL and netlist, Vt mix (0.8% SLVT of 47,797 cells), lane window (narrowest 383.9 ps at SS and 405.4 ps at FF, in-lane skew at most 16.4 ps, across lanes 25.5 ps), clock report (insertion at most 296.7 ps and skew 39.4 ps at SS at the registers, the 19 macros' clock pins within 18.1 ps of each other, and clock transition 53.5 ps at TT against our limit of 54 ps), capture timing (+835.5 ps setup at SS, +18.2 ps hold at FF), floorplan check, the ECO stage's test, revision simulation (0x4007_0813, and 0x4107_0813 and 0xbf07_0813 with bits moved), spares (69 groups, 897 spares, 1.46% of the logic area, reach 17.8 um), the power report and its failure test, and the wrapper mutants (9 of 12 killed, 3 listed survivors).

The clock transition of 53.5 ps at TT, at the clock pin of the gearbox's row window gate (``u_gearbox.u_high_gate``), leaves 0.5 ps of our own margin under 54 ps and 6.5 ps under the limit of 60 ps. It is the thinnest margin of the trial.

The outline is now fixed at 141.156 by 176.580 um in the level's settings.

What was not run
----------------

No DRC draws beyond the sign-off's own were run on the trial. The trial used the typical-only macro views, as every level does.
