Building Lenana-TXF
===================

Every target takes ``GRADE=1g125`` (the default, 1.125 GHz, level ``lenana_txf``), ``GRADE=1g25`` (1.25 GHz, level ``lenana_txf_1g25``) or ``GRADE=compact`` (the compact derivative, level ``lenana_txf_compact``), which sets the design description (``design.json``, ``design_1g25.json``, ``design_compact.json``), the constraints' core_clk period (``CORE_PERIOD_PS``), the sign-off configuration (``signoff/LEVEL.toml``), the level's own layout settings where it has any (``flow/levels/LEVEL.tcl``) and the build folder (``build/LEVEL/``). For example, ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--release`` rebuilds and signs off the 1.25 GHz grade, and ``make handoff GRADE=1g25`` writes its views.

The tools the project needs are the sign-off command ``signoff`` (the project's sign-off, where only SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/ <../tools/README.rst>`_, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3. The ASAP7 platform is read from ``$FLOW_HOME/platforms/asap7``.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the test command: the function sign-off (lock, design, bench, mutants, coverage), the 1.25 GHz grade's lock, design description and bench at its period (``make ci-grade``), the compact derivative's lock, design description and bench, its flow through placement with the early sign-off on that DEF and its floorplan check (``make ci-compact``), the same for the register-file derivative with the held bench on its wrapper mutants (``make ci-regfile``), the flow through placement, equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off on the placed DEF, the floorplan check, the four-state reset check, the revision read on the placed netlist (``make ci-revision``), the bench against a wrong ``TXF_INFO``, the underrun flag's mutants and window variants, the replay across base-layer sets (``make test-replay-revision``), the reference model's examples with the committed case (``make test-model``), and the failure demonstrations of our own checks
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make eco``, ``make final``, ``make gds``
     - the flow, one stage each, each leaving a database and a DEF under ``build/LEVEL/``; ``make eco`` repairs the routed block on its extracted parasitics, in the functional mode, in scan shift and at FF alone with the budgets read as sign-off reads them, and fails if a hold margin, a limit or a router marker is left
   * - ``make south-pins``
     - remakes the table of south-edge pins (``flow/south_pins.txt``) from a final DEF; the committed table was made from release 1.0's
   * - ``make equiv``, ``make scan-sim``, ``make xcheck``, ``make xcheck-netlist``, ``make vt-mix``, ``make lane-window``, ``make clock-report``, ``make capture-timing``, ``make check-floorplan``
     - our own checks of the targets that the sign-off command does not measure
   * - ``make test-check-floorplan``, ``make test-xcheck``, ``make test-vt-mix``, ``make test-scan-sim``, ``make test-clock-report``, ``make test-clock-report-sram``, ``make test-scan-chains``, ``make test-lef-readback``, ``make test-handoff-sdc``, ``make test-eco``, ``make test-capture-timing``, ``make test-worst-paths``
     - each of our own checks run on a bad input, on which it must fail: a floorplan that breaks each target, RTL whose write response has no reset, a layout with 40% SLVT, a netlist whose scan chain is cut at one flop, the placed block before its clock tree (clock report and capture timing), the final layout with the gate of one SRAM clock pin fed from near the root of the tree (clock report, which must pass again without it; in CI this builds the 1.125 GHz grade through its final stage), a chain list with two flops swapped, an abstract without the keep-out, a hand-off SDC with one budget changed, the ECO stage with a repair that does nothing (in each of its passes) or that leaves no setup path timed, and a small hand-written sign-off output whose timing reports are broken or disagree with its figures; the lane window report failed on the first routed block (run record `First routed block <../runs/routed_block_first.rst>`_)
   * - ``make revision-sim``, ``make test-revision-sim``
     - the revision field as a metal-only change would move it, on the final netlist: ``INFO`` read over AXI with the netlist as it is (whose value is the bench define ``TXF_INFO`` of the grade's design description), with the net of the next metal revision's bit moved to its opposite tie cell (``revision_alt_<i>``), and with all eight bits moved, each of which must read as the Lenana-TXF specification (Revision field) predicts. ``REVISION_NETLIST`` picks another netlist, and ``REVISION_FLAGS=--add-opposite`` adds the opposite cells to the synthesized netlist, which has none. The test target must see the check fail on a tie cell cut off its net, two tie nets swapped, a tie net folded into a constant, a read that is never accepted, a netlist that does not build and one that does not exist. ``make signoff`` runs the check on the final netlist, and ``make ci`` runs both targets on the placed netlist (``make ci-revision``), which already holds the opposite cells.
   * - ``make spare-report``, ``make test-spare-report``
     - the spare-cell report of the final layout (``build/<level>/final/spares.rpt``, also in ``make handoff`` as ``<level>_spares.rpt``): every spare and tie cell with its master, place and group, the revision field's tie cells with their opposite cells, the spares' count, area, share of the logic area, power and reach, with checks that every spare data input is on its group's tie cell and every spare flop is clocked by ``core_clk``, no spare is in a scan chain, every output is open, every spare is kept from repair and fixed, none lies in the PLL keep-out, a macro's halo or a lane strip, and the share stays within 1% to 2%. ``make signoff`` runs it. The test target must see it fail on the placed block after a hook (tests/cases/spares_bad) has broken each of these.
   * - ``make drc-draw DRC_SEED=N``, ``make drc-windows DRC_SEEDS="2 3 ..."``, ``make test-drc-windows``
     - one more draw of the sign-off command's DRC deck (``signoff run signoff/LEVEL.toml --only drc --seed N``, out folder ``build/LEVEL/signoff/drc_draws/seedN/``), and our own tally of the windows that the whole sign-off run's draw and the seeds' draws covered, per draw and in all, with the map of windows never drawn and the logic cells they hold (``build/LEVEL/drc_windows.rpt``); the test shows the tally refusing a draw whose drc check did not pass and one without window clips
   * - ``make handoff``
     - the hand-off views in ``build/LEVEL/handoff/``, named after the level: GDS, the LEF abstract with the PLL keep-out and its read-back, Liberty, SPEF and plain SDC of both modes at SS and FF (each SDC timed against the working constraints), the final netlist with its traced scan chains, the lane window report and the spare-cell report
   * - ``make picture``, ``make picture-layout``, ``make picture-spares``
     - the layout pictures in ``runs/``, routed, without wires, and the spare groups over the logic
   * - ``make picture-congestion``, ``make congestion-map``, ``make test-congestion-map``
     - the congestion map of the placed block from the placement stage's route guides (``scripts/congestion_map.py``), into ``runs/LEVEL_congestion.png`` or ``build/LEVEL/place/congestion.png``; the test must see it refuse a guide file with one broken line
   * - ``make signoff``
     - every stage from a clean checkout to the GDS, then the whole sign-off run and our own checks
   * - ``make power-report``, ``make test-power-report``
     - where the whole sign-off run's workload power goes (``build/LEVEL/power/power_2_0_LEVEL.rpt``): each SRAM's clock pins, other pins, leakage and the limits' per-macro figure, with the share of cycles each is enabled and clocked; each of the 43 clock gates with what it drives, its enabled share against its SRAM's enables or its registers' new values, and checks that the sign-off's activity of every gated clock matches the enabled cycles of an RTL run of the workload with a probe bound in (``scripts/power_probe.sv``) and that every SRAM gate is open whenever its port is enabled; the clock network and the registers by unit; the combinational logic by unit; leakage by threshold voltage; and, as an estimate, what still idles behind or without gates. Its shares must add up to the sign-off's ``power_mw`` within 0.1 mW. ``POWER_SIGNOFF`` picks another sign-off folder and ``POWER_RUNS=1`` copies the report into ``runs/``. The test must see it refuse 14 inputs made from the real ones (``tests/cases/power_bad``), among them a per-instance table with one SRAM missing, shares 0.15 mW off and an SRAM gate enabled in one cycle fewer than its port. ``make signoff`` runs both.
   * - ``make test-bench-info``, ``make test-underrun-mutants``, ``make test-underrun-windows``
     - the bench against a wrong design description and wrong RTL: the run that reads ``INFO`` must pass with the description's ``TXF_INFO`` and fail with release 1.2's base value and without the define; every run on each of the underrun flag's 16 mutants (``tests/cases/underrun_mutants``) and 3 window variants (``tests/cases/underrun_windows``), each of which some run must catch. ``make ci`` runs all three.
   * - ``make test-replay-revision``, ``make test-model``
     - the replay case across base-layer sets: the whole bench on a copy of the RTL whose revision field holds 0x30 must pass under a description stating 0x3007_0813 and fail in every run under 0x2007_0813, the replay's ``INFO`` read included, and the ``vectors`` run must fail on copies of the case with another read's value changed, the read-from-description mark moved to another read, and ``INFO``'s value recorded (``tests/cases/replay_revision/run_replay.py``); the target must see the test fail with a bench whose replay skips its ``INFO`` read. ``make test-model`` runs the reference model's worked examples and compares the case generator's output with ``tests/cases/mixed_*.hex``.
   * - ``make worst-paths``
     - the five worst setup and hold paths of each mode at its worst corner, read from the whole sign-off run's own timing reports into ``build/LEVEL/signoff/worst_paths.rpt``, as ``make signoff`` does after its sign-off run, with every corner's worst slack compared to the run's figures. It builds nothing and fails when there is no run.
   * - ``make wrapper-mutants GRADE=regfile``, ``make test-wrapper-mutants GRADE=regfile``
     - the held bench on each mutant of the register-file derivative's memory wrappers (``tests/cases/wrapper_mutants/*.patch``, applied to a copy of the RTL), every run of the description's bench until one fails; it fails when the design as it stands fails a run or a mutant survives that ``tests/cases/wrapper_mutants/survivors.tsv`` does not list with its reason, and when a listed one is killed. The test must see it fail on a mutant that changes a comment only. ``make signoff GRADE=regfile`` runs the first.
   * - ``make cell-kinds``, ``make test-cell-kinds``
     - standard-cell count and area of the final DEF by kind (logic, scan, revision, port buffers, repair, hold buffers, clock tree, spares), with every instance sorted by the step that named it; an instance of no known step fails the report. ``CELL_KINDS_DEF`` picks another DEF. The test must see it refuse ``tests/cases/cell_kinds_bad``.
   * - ``signoff run signoff/LEVEL_running.toml --only power --out DIR``
     - the sign-off's power check over the running window of the workload (its first to last lane word), with ``-D final=FOLDER -D synthesized=NETLIST`` for another release's final views


Each stage reruns only when the content of its inputs changes. ``build/`` may be a link to a cache folder.

Rebuilding a release
--------------------

Check out the commit that the release runs used and run ``make signoff SIGNOFF_FLAGS=--release`` for each level of the release (``GRADE=1g25`` and, from release 2.1, ``GRADE=compact``, and from release 2.2, ``GRADE=regfile``) with an empty build folder. Each release's own RTL, flow and checks rebuild it, and the final DEFs' sha256 hashes below are what to compare with. The last such rebuilds were release 1.3's from fde05bc, and release 2.0's layouts from 796d50b, from 31bd648 and again in release 2.2. The releases and their records are listed in the README, and every run is in the `run table <../runs/runs.rst>`_.

.. list-table::
   :header-rows: 1

   * - Release
     - Release runs on
     - 1.125 GHz
     - 1.25 GHz
     - Compact
     - Register-file
   * - 2.2
     - 09b0122 (register-file, 1.125 GHz), ffb090b (1.25 GHz, compact)
     - ``99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c``
     - ``6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17``
     - ``40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489``
     - ``490f87797c85862773e2082f5f0aaabf8c04003c415e686daf51366263ada618``
   * - 2.1
     - 31bd648
     - ``99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c``
     - ``6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17``
     - ``40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489``
     - none
   * - 2.0.1
     - 796d50b
     - ``99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c``
     - ``6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17``
     - none
     - none
   * - 2.0
     - b8e476e
     - ``99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c``
     - ``6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17``
     - none
     - none
   * - 1.3
     - 485cbca
     - ``024517a5b986d7fc2f49f4b625181ffdb4eb67a779aca77b1c1fe27225a55db7``
     - ``0bac706b4d5a769ea40be436b1e30d335464b94d06c6fb171e25e856d7da8dbc``
     - none
     - none
   * - 1.2
     - 3bf88de
     - ``6ae0692ea382a63f144532a0c67fb937fa868478010fa89f8729fb9091b04142``
     - ``95384cd049ac58a8700d08f61933e5e194327538b84f5547288da287a68d3a2f``
     - none
     - none
   * - 1.1
     - dedba6b
     - ``ba0e17a5a5f81ac84752578bf9df9993323c782cf72dffe37f068ffbd8bb555c``
     - ``0b345585794977b1e2bac3259f95a2e2af87c8642bca3d07ecbb89978116c843``
     - none
     - none
   * - 1.0
     - 3c677fb
     - ``ba0e17a5a5f81ac84752578bf9df9993323c782cf72dffe37f068ffbd8bb555c``
     - none
     - none
     - none

Release 1.1 kept release 1.0's layout of the 1.125 GHz grade, releases 2.0.1, 2.1 and 2.2 kept release 2.0's layouts of both grades, and release 2.2 kept release 2.1's layout of the compact derivative.

Repository layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - the specification, the interface (ports, registers, tables, rules), the design review, and the `integration notes <integration.rst>`_ for the chip team that places two instances
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file, and ``rtl/models/`` with our own SRAM models
   * - ``tb/``, ``model/``, ``tests/``
     - the top-level testbench with the pending list, the Python reference model and the test inputs
   * - ``constraints/``
     - the SDC of the functional, scan shift and capture modes, with the core_clk period as their one parameter
   * - ``flow/``
     - floorplan, power grid, placement, scan, clock tree, routing, post-route repair and final stages, with ``flow/levels/`` holding a level's own settings
   * - ``scripts/``
     - our own checks and reports
   * - ``tools/``
     - everything that names the four build tools
   * - ``signoff/``
     - the sign-off configuration of each level over a shared part, the specification's locked limits of each level, and the running-window power configurations of the grades
   * - ``runs/``
     - the run table, run records, reports and layout pictures

