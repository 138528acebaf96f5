Release 2.0.1: release 2.0's layouts signed off
===============================================

Release 2.0.1 is the signed-off state of release 2.0's layouts. Its RTL, design descriptions, constraints, flow and sign-off configurations are those of release 2.0 (commit b8e476e, on which release 2.0's release runs ran; ``git diff b8e476e 796d50b`` touches none of ``rtl/``, ``constraints/``, ``flow/``, ``tools/``, ``design.json``, ``design_1g25.json`` or the grades' sign-off configurations), and both grades rebuild release 2.0's final DEFs byte for byte. What changed is the bench's replay case, the bench's reading of it, the reference model and our own checks. The release runs ran on commit 796d50b; the tag ``v2.0.1`` stands on the commit that lands this record, which changes only documents and run records after it.

The cause
---------

Release 2.0 met every target in both grades, but its release runs ended in SIGNOFF FAIL with 25 checks passed (record "Release 2.0", Release runs). The bench's ``vectors`` run replays a case written by the reference model (``tests/cases/mixed_ops.hex``, ``mixed_rows.hex``, ``mixed_words.hex``, from ``model/gen_cases.py``). Each read in the case carried the value the model expected, and the model's ``INFO`` was that of base-layer set 1, metal revision 1 (0x1107_0813), the value release 1.3 reads. Release 2.0 is on base-layer set 2 and reads 0x2007_0813, as the specification's Revision field gives, and the bench's own checker expects the design description's ``TXF_INFO``. So the replay's one ``INFO`` read failed with ``bench checker and model disagree on a read of 0010: bench 20070813, model 11070813``, and the four checks that need every run to pass failed with it: bench, gatesim, coverage and mutants. Release 2.0 ran those four checks on a stand-in description whose ``vectors`` run replayed a copy of the case written for set 2. The case was then held with the bench, and the copy was the only way round it.

The fix
-------

The case no longer holds a value that follows the base-layer set or the metal revision; a design description's ``TXF_INFO`` is the one thing that does (commits 88f0ddd and 796d50b).

* The generator writes every ``INFO`` read of a case with command bit 8 set (read from the description) and a value of 0. The mixed case was written again with its seed, 119 steps, 64 rows and 94 words unchanged; of its three files only the ``INFO`` read's line in ``mixed_ops.hex`` changed.
* The bench refuses any unknown command bit in a case, and bit 8 on anything but an OKAY read of ``INFO`` with no value. For such a read it reads ``INFO`` as every other run does, so the value is compared with the description's ``TXF_INFO`` by the same checker, and a run without the define fails. Every other read in the case stays compared with the value the case records. The bench prints the case and cycle it replays from.
* The reference model takes ``INFO`` from ``design.json`` (or the description it is given) and checks that its low 24 bits are the parameters it models; its worked examples gained a refusal of a description whose low bits differ (``make test-model``, 15 passed).
* The stand-in went: its description script, its two sign-off configurations, the copy of the case for set 2 and its make targets. The underrun flag's mutant and window tests run each grade's own description again. ``tb/pending`` keeps one row, the surviving control mutant.

What shows it
-------------

``make test-replay-revision`` (in ``make ci``) builds the bench's runs with our own simulator script on copies in the build folder:

* ``other_set``: the whole bench, ``vectors`` included, on a copy of the RTL whose revision field holds 0x30 under a description that states 0x3007_0813: all ten runs pass.
* ``stale_info``: the same RTL copy under a description that still states 0x2007_0813: every one of the ten runs fails on its ``INFO`` read, the replay's included (``MISMATCH vectors cycle 115: INFO reads 30070813, but the design description gives 20070813``).
* ``changed_read``, ``moved_flag``, ``recorded_info``: the unchanged RTL with copies of the case in which one other read value is changed, bit 8 is moved onto another read, and ``INFO``'s value is recorded as 0x3007_0813: the ``vectors`` run fails on each, with the message that names the cause.
* The same target runs the test with a bench copy whose replay skips its ``INFO`` read, and must see it report a failure, which it does (``stale_info`` on ``vectors`` is not refused as expected).

``make test-bench-info`` still sees the bench pass with the description's ``TXF_INFO``, and fail with release 1.2's base value 0x1007_0813 and without the define. In CI on commit 796d50b:

.. code-block:: text

   other_set     RTL REVISION 30, TXF_INFO 32'h3007_0813, vectors_mixed: BENCH PASS
   stale_info    RTL REVISION 30, TXF_INFO 32'h2007_0813, vectors_mixed: refused: MISMATCH vectors cycle 115: INFO reads 30070813, but the design description gives 20070813 (bench define TXF_INFO)
   changed_read  RTL REVISION 20, TXF_INFO 32'h2007_0813, vectors_mixed: refused: MISMATCH vectors cycle 95: bench checker and model disagree on a read of 0008: bench 00000010, model 00000011
   moved_flag    RTL REVISION 20, TXF_INFO 32'h2007_0813, vectors_mixed: refused: MISMATCH vectors cycle 85: replay step 2: a read of 0008 takes its value from the design description, which only an OKAY read of INFO with no value may
   recorded_info RTL REVISION 20, TXF_INFO 32'h2007_0813, vectors_mixed: refused: MISMATCH vectors cycle 115: bench checker and model disagree on a read of 0010: bench 20070813, model 30070813
   replay revision: PASS
   other_base  TXF_INFO 32'h1007_0813: refused, MISMATCH densest cycle 65: INFO reads 20070813, but the design description gives 10070813 (bench define TXF_INFO)
   missing     TXF_INFO not defined: refused, MISMATCH densest cycle 65: INFO read, but the design description gives no INFO value (bench define TXF_INFO)
   bench info: PASS

Runs before
-----------

Release 2.0's release runs, in clean clones of commit b8e476e (record "Release 2.0"):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF FAIL lenana_txf (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff GRADE=1g25 SIGNOFF_FLAGS=--release
   SIGNOFF FAIL lenana_txf_1g25 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, rebuilt, levels, faults

Release runs
------------

In clean clones of commit 796d50b with empty build folders, on a machine whose cache held nothing from earlier runs, with the sign-off command at version 1.6d:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lenana_txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff passed
   make signoff GRADE=1g25 SIGNOFF_FLAGS=--release
   SIGNOFF PASS lenana_txf_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff passed

``signoff passed`` is the Makefile's own line after every one of our own checks passed (the GDS, the worst paths, the scan shift simulation, the four-state reset check on the RTL and on the final netlist, the Vt mix, the lane window, the clock report, the capture timing, the floorplan check, the ECO stage's failure test, the revision read on the final netlist, the spare-cell report, the power report and its failure test). The final DEFs have the sha256 hashes

* 1.125 GHz: 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c
* 1.25 GHz: 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17

those of release 2.0's deciding and release runs, byte for byte. No ``--record`` run was needed: the ``record`` check passed 16 of 16 items against ``runs/signoff.csv`` as release 2.0's deciding runs renewed it. The bench passed 14 of 14 items, gatesim 20 of 20, coverage reached 597 of 597 lines and 245 of 245 branches with the four written exclusions, and mutants caught 30 of 30 drawn over all modules and 19 of 20 in control logic, in both grades. The mutants check set three mutants aside by its rule, without proof, and drew others in their place: an SRAM address bit inverted at every access (17) and ``u_sequencer.w_move`` stuck at 1 (23) over all modules, and ``u_training.word_read`` stuck at 1 (98) in control; it proved one more, ``u_pilot.ring_issue`` stuck at 1 (109), changes no output. The survivor is 90, the table engine's early busy release of earlier releases.

Every figure of the release runs equals release 2.0's (report.json of each run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Setup slack, func SS / TT / FF, ps
     - +94.2 / +122.4 / +128.0
     - +50.7 / +83.5 / +88.0
   * - Hold slack, func SS / TT / FF, ps
     - +44.4 / +27.8 / +17.0
     - +43.6 / +26.5 / +16.5
   * - Setup slack, shift SS, ps
     - +830.9
     - +696.5
   * - Power on the workload run (TT), mW
     - 77.70
     - 86.28
   * - Workload energy, nJ
     - 249.0
     - 248.8
   * - Static IR drop, worst rail
     - 1.14%
     - 1.27%
   * - Placed cells
     - 47,270
     - 45,937
   * - Cells at synthesis
     - 34,071
     - 34,159
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0

``make handoff`` and ``make handoff GRADE=1g25`` in the same clones then gave each grade's views with every check passing (exit status 0): the LEF read-back (1,196 signal pins), the four plain SDCs against the working constraints and their failure test, the scan chains (8,489 flops in 16 chains of 530 to 531), the lane window report and the spare-cell report (75 groups, 975 spares, 1.60%; 77 groups, 1,001 spares, 1.67%). The lane window and spare-cell reports are identical to release 2.0's committed ones (``runs/lane_window_2_0.rpt``, ``runs/spares_lenana_txf_2_0.rpt`` and their 1.25 GHz twins), and the power reports differ from release 2.0's only in the verdict and the bench commit in their headers.

CI (``.ci/run`` in a clean clone, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed on commit 796d50b in 726 s, its function sign-off (lock, design, bench, coverage, mutants) among its steps with the same verdicts.

What stays open
---------------

* One control mutant survives the bench (90): the table engine drops its busy flag as it returns to idle, before the configuration domain drops its request. No port shows it, since the AXI slave serves one transaction at a time and the bench may not look inside the design. The bars are met; it is the one row of ``tb/pending``.
* DRC: the sign-off's deck checks a drawn sample of 61 of the 304 windows in each run. The layouts are release 2.0's, whose 20 draws a grade covered 220 windows, the 84 never drawn holding 1.7% and 1.9% of the logic cells (record "Release 2.0", DRC draws); no further draws were run for release 2.0.1.
* As in release 2.0: the SRAMs' timing and power rest on their typical-only views; a too-wide clock-gate enable changes only power, which the power report checks on the workload alone; the running-window power target is met by 1.9 and 2.1 mW; the pins of the 20 SRAM gates are not observable in capture, and ``scan_en`` is not timed to the gates' test enables.
* Not run for release 2.0.1: the running-window power runs, the DRC draws beyond each release run's own and the layout pictures, since the layouts are byte for byte release 2.0's; their figures are release 2.0's runs'.
