Lenana-TXF design review
========================

The plan was reviewed against the statement of work before design work began, by reading it through concrete cases: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading added the cases from row 12 on, a reading of release 1.1 added rows 16 and 17, and one of release 1.2 row 18. The clock gating plan of release 2.0 was read through its own cases before its RTL, which added rows 19 to 27. The compact derivative's plan (specification, Compact derivative) was read against the statement of work by a reviewer who had no part in it, through lane pins against tracks, macros and channels against the new outline, the rotator's and crossbar's wires against the tracks, the drop, the lane strips and the SRAM inputs' hold buffers, which added rows 28 to 38. The register-file derivative's plan (specification, Register-file derivative) was read the same way by another reviewer with no part in it, through macros and channels against the outline, pin access of the 19 macros, the training and pilot reads at SS, hold at the macro inputs, the drop, the clock tree with its added gates, power and the wrappers' mutants, which added rows 39 to 47. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Every bench run named here passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - QPSK without pilots gives offsets 0, 256, 0, 256 and advances 0, 1, 0, 1. If row window A loaded from a copy of the advance one cycle behind the loop, word 2 would send row 0 bits 0 to 255 again and row 1 would never be sent. 16QAM without pilots hides it.
     - serious
     - A's enable is the advance registered on the same edge as the loop's own advance bit. Only the shift amount is a delayed copy.
     - bench runs ``formats`` (QPSK, 8QAM and 16QAM at pitch 0, 12 and 20) and ``vectors`` (a case from the reference model)
   * - 2
     - With G0, G1, G2 before R1, a token reached R1 two cycles after G0 while its window and shift were valid one cycle after. 16QAM then QPSK sent bits 2816 to 3071 twice.
     - serious
     - A word's window and shift amount are valid in the cycle after its G0, and its token passes G0 to R1 through one register.
     - bench run ``formats``, with a slow source so that bubbles fall between data words
   * - 3
     - The 1RW pilot SRAM gives 16 symbols a cycle. W = 20 allowed pitch 7 (19 pilots a word), so the pilot memory could not keep up.
     - serious
     - The densest pitch is max(ceil(128 / (W − 1)), 8), a lower pitch is refused with SLVERR, and W stays within 9 to 19.
     - bench run ``densest``: one word per cycle at pitch 8 (the floor for W = 19), and pitch 7 and 1 refused
   * - 4
     - At pitch 12 a reset of the configuration domain returned the pitch to its default while a word with 117 data symbols was in the mapper, so the word left with three symbols lost.
     - serious
     - Core-domain shadow copies, loaded when the framer leaves idle and held through draining. Writes to them while enabled or draining end with SLVERR.
     - bench run ``cfgreset``
   * - 5
     - A registered ready loaded before the reset was seen completed a transfer while the logic behind it was being reset, and the row was lost.
     - serious
     - Every ready and AXI valid is gated by its domain's synchronized reset, and the logic behind it is reset one cycle later.
     - bench run ``resets``, with a monitor of each synchronizer that fails any ready or AXI valid from the edge the reset is seen
   * - 6
     - The table macros have no write mask. A staging register merged a partial write into the wrong entry, and a write of only the first word of an entry stored nothing.
     - serious
     - Every table write is a read-modify-write of its row, merged under WSTRB, with no staging register.
     - bench run ``tables``
   * - 7
     - At 147 by 184 um the north training SRAM facing east put 505 of its 521 pins against the PLL keep-out.
     - serious
     - Both training SRAMs sit at the centre of the south and north edges, facing east toward the crossbar. No macro's pin edge faces the keep-out or the die edge, and each has a channel of at least 6 um.
     - ``make check-floorplan`` in CI (orientation, 6 um channels, pin edges against the die edge and keep-out), and the congestion figures of the first placement record
   * - 8
     - The latency count did not fix its start, so a word wholly in row A counted 8 cycles and the spare stages would have taken it to 11.
     - minor
     - Latency is counted from the edge that starts the word's G0 cycle and is 7 cycles, fixed.
     - the ``latency`` assertion in ``txf_lanes``, live in every bench run
   * - 9
     - During an underrun the reader re-read row p+1 every cycle, including the cycle in which that row was written.
     - minor
     - A row is read only from the cycle after its write, and a data token fires only when its upper row was read in the previous cycle.
     - bench run ``backpressure`` (one row every other cycle, long stalls) and the ``bank_ports_apart`` assertion in ``txf_gearbox``
   * - 10
     - The write of ``ENABLE`` and an AXI read of a schedule entry completed at one edge, and the sequencer's first fetch and the table read drove one 1RW port together.
     - minor
     - The AXI slave serves one transaction at a time, a write before a read, and the framer leaves idle only when no table access is in progress.
     - bench run ``collide``
   * - 11
     - The pipeline registers alone are 6,200 flip-flops, and with early SRAM clocks few hold buffers are needed, so the placed count may land near 35,000 against the planned 48,000.
     - minor
     - The first synthesis gives the real count. W is set within 9 to 19 to come nearest 48,000, and otherwise the planned size is corrected. The design is never padded.
     - the run record of the first synthesis and the window trial, which set W to 19
   * - 12
     - A reset that asserts asynchronously reaches the D inputs of synchronous-reset registers at any time in the cycle, so the enable register can go metastable while the core domain reads it without a synchronizer. A configuration reset alone could then upset the core domain.
     - serious
     - Both reset synchronizers assert and release on their clock through plain flops. The ready and AXI valid outputs are gated by the synchronized reset, a register output, and the logic behind them is reset one cycle later.
     - bench run ``resets``, and the crossing check of the whole sign-off run
   * - 13
     - The offset between ``core_clk`` and ``cfg_clk`` at the pins had no limit. A 40 ps offset breaks a hold-repaired crossing path by 32 ps while block sign-off stays clean.
     - serious
     - Integration must keep the two edges within 20 ps at our pins, and the constraints add 20 ps to the uncertainty between the two clocks for setup and hold in both directions.
     - ``constraints/func.sdc`` (45 ps setup and 28 ps hold between the two clocks) and the slack check of the whole sign-off run
   * - 14
     - After a disable with 30 rows stored and a read offset of 100, the fate of the stored bits was not defined, so the FEC side could misalign every later codeword.
     - serious
     - Disable and a configuration reset keep the rows and the read position, and the next enable resumes at the next unread bit. Only a core reset discards them. ``fec_ready`` stays high while idle until the gearbox is full.
     - bench runs ``cfgreset`` and ``schedule`` (resume at the next unread bit, idle gearbox filling to 64 rows)
   * - 15
     - A table write cut off by a core reset could change the row and still answer SLVERR, with the outcome of a configuration reset not given at all.
     - minor
     - A table write runs in the core domain from a complete copy of the request, so either reset leaves the row wholly old or wholly new. A core reset during the access answers SLVERR.
     - bench run ``collide`` (table writes cut off by each reset, row read back)
   * - 16
     - The functional mode's hold list names scan-in paths, such as ``u_lanes.lane_data[161]`` into ``u_lanes.lane_data[160]/SI``, although ``scan_en`` is held at 0 there, so a reader may take a path that cannot upset the design for the block's worst.
     - minor
     - None in the design or constraints. The scan flop's Liberty has one hold and one setup check on ``SI`` with no condition on ``SE``, which case analysis cannot disable, so the functional mode times these paths pessimistically. They are timed for real in scan shift.
     - release 1.2 record (Scan-in paths in the functional mode), with the timer's arcs on one such pin
   * - 17
     - The DRC deck of each sign-off run checks a drawn sample of 61 of the 304 windows, and the draws of release 1.1 had not stopped adding windows when they ended.
     - minor
     - On each new layout, further draws run until three in a row add no window or 20 have run, and the windows never drawn are listed with the logic they hold.
     - release 1.2 record (DRC draws): default and seeds 2 to 20 on each grade's layout, all passed, 229 and 230 of 304 windows drawn, the limit of 20 reached while still adding windows; ``make drc-draw``, ``make drc-windows`` and the reports they wrote
   * - 18
     - The tools document's table of steps left out the lane window report, the capture timing, the hand-off SDC and its check. These ran in the open timer although the place-and-route tool takes the same commands, and no failure of that tool was recorded to justify it.
     - minor
     - Capture timing and the lane window report run in the place-and-route tool. The hand-off SDC and its check stay in the open timer, because the check fails in the place-and-route tool on all four views, which time a port delay given against a reference pin otherwise. The tools document records that failure and lists every step with its tool.
     - tools document (Steps, Log excerpts); the lane window reports of release 1.3, whose windows read 2.9 to 11.5 ps narrower in the place-and-route tool because it credits less of the common clock path
   * - 19
     - The plan allowed any gate's enable to be 1 in more cycles than needed, and also removed the hold multiplexer of the ring, head, queue and row buffer. A ring row gated on ``ring_pending`` alone would take SRAM row 2 at every superframe start, and a queue entry gated on ``push`` alone would copy each entry into all four.
     - moderate
     - Only SRAM and valid gates may open in extra cycles. A register that loses a hold multiplexer has its old load condition, exactly, as its gate's enable (``ring_pending`` and ``ring_slot`` = i, ``head_first``, ``head_second``, ``push`` and ``write_ptr`` = i, a merge of a write).
     - bench runs ``workload`` (16 pilot rows through the ring), ``formats`` and ``densest`` (ring and head), ``schedule`` (queue), ``tables`` and ``collide`` (row buffer, partial writes read back); sign-off mutants
   * - 20
     - The tree step took every SRAM clock pin off its net before the tree and hung it on a new buffer from ``core_clk`` afterwards. With gates in the RTL that would have cut all 20 gates off their macros and clocked the macros ungated again, which no bench and no pre-route check would notice.
     - moderate
     - The tree step takes each SRAM gate's clock pin off ``core_clk`` and leaves the macro pins on the gates. It stops when a macro pin is not driven by a gate of its own.
     - tree step log (one line for each of the 20 macro pins, naming its gate); sign-off equivalence on the final netlist; the power report's gate checks
   * - 21
     - The smallest gate is slower than release 1.3's SRAM clock buffer (31.6 against 20.8 ps at SS), so the SRAM clock lead falls by 11 to 22 ps and can turn negative, and the script reverted a move up the tree without an error. Hold at the SRAM inputs, 20.4 ps at the worst training data pin in release 1.3, loses the same.
     - moderate
     - The flow gives the SRAM gates ``ICGx4``. The tree step stops when a macro pin is left more than 15 ps after its neighbour registers, and the post-route repair adds hold buffers at the SRAM inputs to their 20 ps margin.
     - tree step lead lines; sign-off hold at SS and FF with the 20 ps SRAM margin checked by the post-route stage; sign-off setup on the read-offset loop in both grades
   * - 22
     - The enable setup figures used 30 ps for the gate's setup, where the kit gives 45 to 57 ps at SS, and claimed every enable came from registers. ``u_fec_in.u_in_gate`` is enabled from ``fec_valid`` and had the least enable slack, 109 ps at 1.25 GHz.
     - minor
     - The specification uses the kit's figure (687 and 598 ps for a register-driven enable) and names the one enable from a port.
     - sign-off setup at SS in both grades, which checks every gate enable; capture timing
   * - 23
     - The power estimate for the register gates counted the ungated lane registers and took the slot selector's registers and row window B as idle whenever they hold their value, while their gates open on the stage valids. The running-window target could not be checked, because no release 1.3 figure for it was given.
     - minor
     - Each gate's own closed share is given, the estimate is about 5.1 mW over the whole run and 1.8 mW while running, and the running window of release 1.3 is measured: 117.19 and 130.29 mW.
     - release 1.3 running-window runs; the power report and running-window runs of release 2.0
   * - 24
     - A mutant that widens an SRAM or valid gate's enable (``held`` ≥ 2 made ≥ 1, a valid stuck at 1) changes only power, and an assertion comparing a macro's ``ce`` with a gate enabled by that same ``ce`` checks nothing.
     - minor
     - Every enable is a register output, the macro's own ``ce`` or an exact decode, so only ``held`` ≥ 2 and the decodes are new logic. The gearbox asserts that the read clocks are open in every read. The survivors that no port can show are listed.
     - sign-off mutants; the gearbox assertion in every bench run
   * - 25
     - Nothing observes the pins of the 20 SRAM gates in capture, since the macros are black boxes there, and ``scan_en`` is never timed in any mode.
     - minor
     - The specification lists these faults as untested by scan and states the tester's rule for ``scan_en`` (settled at every test-enable pin while the shift clock is low).
     - scan shift simulation; capture timing
   * - 26
     - The worst setup path of release 1.3 at 1.25 GHz (``r1_first`` to ``r2_placed``, 28.6 ps) ends in a register that moves behind ``u_slot_select.u_r1_gate``, so it depends on that gate's subtree.
     - minor
     - The specification names the path, and the tree step's and post-route stage's setup reports are read for it before routing.
     - sign-off setup at SS at 1.25 GHz; clock report
   * - 27
     - The plan said every enable is 0 in core reset and that a configuration reset reaches the gates only through the table engine. The enables follow the old state until the second edge of a core reset, and a configuration reset also acts through ``ENABLE``, as a disable does.
     - minor
     - The specification says both.
     - bench runs ``cfgreset`` and ``resets``
   * - 28
     - The statement of work's 46% starting utilization needs a die of about 26,600 um², so no outline within the derivative's 23,000 um² can meet it, while the plan said the derivative keeps every target.
     - serious
     - The derivative's locked limits bound its outline at 23,000 um², and the specification gives it its own starting utilization of 56.5%. The floorplan check holds each level to its own target.
     - ``make check-floorplan GRADE=compact`` (56.50%, 22,872.5 um²); ``make test-check-floorplan`` fails the grade's layout under the derivative's targets and the derivative's under the grade's
   * - 29
     - The plan named no sign-off configuration for the new level and no CI step for it.
     - moderate
     - ``signoff/lenana_txf_compact.toml`` includes the derivative's locked limits, and ``make ci`` runs its lock, description and bench, its flow through placement with the early run on that DEF, and its floorplan check (``ci-compact``).
     - ``make ci``; the release run of the derivative
   * - 30
     - The rotator's cyclic shift crosses any horizontal cut through its 16 um channel with about 1,020 wires, against about 750 usable tracks of M3, M5 and M7 there, and only M6 runs east to west over the macros.
     - moderate
     - The specification states the shortfall, and the outline was judged on the congestion map and the router's report before detailed routing. The wires that do not fit run over the banks and the training SRAMs, so the macros stay in place.
     - the compact trials (router: no overflow at 22.4%, map: channel at about 50%, 99th percentile 80%); detailed routing without violations; sign-off routing and DRC
   * - 31
     - The odd banks' 568 SRAM inputs face the rotator's channel, which runs near 80% after repair, so their hold buffers may not find room beside the pins, and the gap of two rows between the schedule and pilot SRAMs is walled by their blockages.
     - moderate
     - No blockage was added: the post-route repair places the buffers and its judgement fails the stage when an SRAM input keeps less than 20 ps of hold. The gap stays as in the grades, so that a wire leaving the pilot SRAM's lowest pin clears the schedule SRAM.
     - the ECO stage's judgement (SRAM input hold at FF); sign-off hold and placement
   * - 32
     - A rule of the plan moved any ``core_clk`` port register more than 25 ps after the port registers' mean one level up the tree, which could reach lane launch registers and spread a lane beyond its 50 ps skew.
     - serious
     - The rule was dropped. The late register hung from the same overloaded tree net as the SRAM gates, and bounding the gates per net brought it to 18.2 ps. The lane strips keep their own buffers, which the tree and every repair leave alone.
     - sign-off port skew; ``make lane-window GRADE=compact`` at SS and FF
   * - 33
     - The plan quoted the clock transition at TT only, and put a BUFx24 on an 83 um net whose delay is mostly in the wire.
     - moderate
     - The limit is the specification's 60 ps at TT (our target 54 ps), which the sign-off reads at TT too, and the clock report also gives SS and FF. The BUFx24 left 60.1 ps, so the SRAM gates are now grouped four to a net by bank pair, each group with a twin of the driver.
     - ``make clock-report GRADE=compact`` at SS, FF and TT; the compact trials
   * - 34
     - The plan's trial said every margin was met while the same layout failed the port skew and the clock transition, and it gave no figures of hold, scan shift, the lane window or the SLVT share.
     - moderate
     - The trial record gives each trial's result, what failed and what was not read, and the release run gives every target.
     - ``runs/compact_trial.rst``; the release 2.1 record
   * - 35
     - The plan gave the derivative its own ``REVISION`` without saying what sets it, and a per-level value is at odds with one RTL and with equivalence.
     - moderate
     - The derivative's design description defines ``TXF_REVISION`` as 8'h30, which ``txf_csr`` takes in place of 0x20, and synthesis, the equivalence reference, the sign-off's RTL runs and the bench read it from that description. The grades define nothing.
     - bench run ``densest`` under the derivative's description (``INFO`` 0x3007_0813); sign-off equivalence and RTL check; ``make revision-sim GRADE=compact``
   * - 36
     - The plan's drop scaled the grades' 1.14% by the density to 1.4%, while the trial measured 1.17%, and it did not say which macro powers the run used.
     - minor
     - The specification names the limits' per-macro powers (21.0 mW in all) and why the drop rose less than the density: the worst nodes sit at the gearbox banks, whose power and distance to the M9 straps are as in the grades.
     - sign-off drop of the release run
   * - 37
     - The plan gave 28.9 um between the north training SRAM and the keep-out, and did not say where the keep-out is measured from.
     - minor
     - 28.48 um, and the keep-out is measured from the die's northeast corner.
     - ``make check-floorplan GRADE=compact`` (keep-out 112.770, 126.765 to 135.324, 169.020)
   * - 38
     - The plan's rule for the moved south pins left groups without a rule, so groups moved by different amounts could overlap or share an M5 track.
     - minor
     - The specification gives the three groups with their spans: the test pins stay, the scan pins move by 7.452 um and the configuration, clock and reset pins by 14.904 um, each group as a whole, so its pins keep their spacing of two tracks and the groups stay apart.
     - ``make check-floorplan GRADE=compact`` (pins on their edges and in order); sign-off routing and LVS, which a shared track would fail
   * - 39
     - The plan gave no rule for how a bench must exercise the changed wrappers. A bench that writes whole rows and reads each back at once misses two banks exchanged on one side when their fields hold equal data, an address bit crossed on one port when few rows are used, a write enable that ignores ``we``, and a read enable that ignores ``we``, which no port can show.
     - serious
     - The bench is held unchanged in this job. The specification names the cases a bench must cover, and ``make wrapper-mutants GRADE=regfile`` runs the held bench on 12 mutants of the three wrappers: banks or halves exchanged on the read side and on both sides, an address bit crossed on a read and a write port, a lost write enable on a training bank and a pilot half, a mask bit tied low, a port clocked by the other port's gate, a pilot gate on the wrong enable, a read enable stuck high and the schedule reading in write cycles. Nine are killed. The three survivors (banks exchanged on both sides, a read enable stuck high behind its gate, the schedule reading in write cycles) are listed in ``tb/pending`` with the reason that no port shows them.
     - ``make wrapper-mutants GRADE=regfile`` in CI (``ci-regfile``) and in ``make signoff GRADE=regfile``; ``make test-wrapper-mutants`` sees it fail on a mutant that changes a comment only
   * - 40
     - Each port was enabled twice, by its gate and by its enable pin, so a mutant of one is masked by the other and could never be killed.
     - moderate
     - Each port's enable is computed once (``write``, ``read``, or ``ce`` for a pilot half) and drives both the gate and the pin, so a fault on that net reaches both. A mutant of the pin alone behind a closed gate stays masked, which the listed survivor of bank 0's read enable shows.
     - ``make wrapper-mutants GRADE=regfile`` (the gate and pin mutants killed); sign-off ``mutants`` on the derivative
   * - 41
     - The drop estimate scaled the grade's worst node beside the gearbox, where nothing changed, and missed the training halves, which now hold 6.0 mW in 973 um², 3.2 times the density of one 64x256 macro.
     - moderate
     - The specification calls the scaled 1.7% a guide only and measures the drop on the trial layout before the grid is kept.
     - sign-off ``ir`` on the trial layout: 1.17% on VDD and 1.02% on VSS, both at gearbox bank 5; the worst node at a training bank drops 0.40% (north bank 1)
   * - 42
     - The power estimate seemed to add the limits' per-macro figures, given for the drop analysis, to the Liberty power, which would count two bases.
     - moderate
     - The specification states the basis: the sign-off's power adds the limits' figure to each macro's Liberty power, as release 2.0's power report shows (21.0 mW of the grade's 77.7 mW), so the estimate of 85.4 mW uses that one basis and is marked as an estimate from typical-only views.
     - sign-off ``power`` on the trial layout: 85.7 mW against the limit of 88.0 mW; ``make power-report GRADE=regfile``
   * - 43
     - The plan stated neither the hold need at the 1,412 timed macro inputs (a 50 ps hold time, 8 ps of uncertainty and the 20 ps margin) nor whether the hold buffers fit.
     - moderate
     - The specification gives the need of about 78 ps per input, the clock scripts' aim of 0 to 50 ps of early clock at every macro pin, and that the channels of at least 16 um hold the buffers.
     - the post-route repair's judgement on the trial (SRAM input hold at FF and SS) and ``make cell-kinds GRADE=regfile`` (hold buffers)
   * - 44
     - The training read's distance was stated as about 60 um, but the far banks of the south half are up to about 94 um (Manhattan) from the die's centre, and the plan gave no path budget.
     - minor
     - The specification gives the distances, the budget of about 635 ps after the macro's 218 ps clock-to-output with OCV and uncertainty, and marks it as an estimate.
     - sign-off ``slack`` and ``make worst-paths GRADE=regfile`` on the trial
   * - 45
     - The plan said every channel is at least 16 um and counted the gaps between the training pairs and between the schedule and pilot as four and two rows, while the gearbox pairs stand 15.1 um apart and the gaps are 2.16 and 1.08 um, where a partial row could strand cells.
     - minor
     - The specification gives the channels in front of pins (at least 16 um) apart from the gaps where no pin faces, in um, and notes that the tap cells' 1.08 um halo leaves no row in the two narrow gaps.
     - ``make check-floorplan GRADE=regfile``; the trial's DEF has no row and no cell in either gap
   * - 46
     - The plan's lane pitch of 0.238 um did not match its span of 30.2 um for 134 pins, and the FEC pitch of 0.332 um is not a multiple of the M4 track.
     - minor
     - The specification gives the spans and the mean pitches, each pin on a track: the 128 data pins of a lane over 30.2 um, and the FEC pins at 0.332 um on average.
     - ``make check-floorplan GRADE=regfile`` (pins on their edges and in order); sign-off ``placement`` and ``routing``
   * - 47
     - The plan said one gate per store would save three gates a half (it saves seven), and the bound of four gates on one tree net has no bound on their span.
     - minor
     - The count is corrected. The span is left to the clock report's transition check at TT, which failed the compact derivative's long net before the bound.
     - ``make clock-report GRADE=regfile`` on the trial (transition at every clock pin and gate)
