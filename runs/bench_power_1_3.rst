Bench and power report after release 1.3
=========================================

Release 1.3's RTL, layouts and views stay as released. After the tag ``v1.3`` the testbench changed in two ways, so that it can stay as it is while later base layers change the design: it takes the ``INFO`` value it expects from the design description of the build it checks, and it predicts the underrun flag in every cycle. This record also names the two cells behind the frozen check's ``cells_added`` and ``cells_removed``, and gives a first reading of where release 1.3's power goes. Both grades were then signed off again with the new bench on release 1.3's unchanged layouts.

INFO from the design description
--------------------------------

The bench held ``INFO`` = 0x1107_0813 in its text, so a build on another base-layer set would have needed a bench edit. Each design description now states the value as the bench define ``TXF_INFO`` (``"defines": {"TXF_INFO": "32'h1107_0813"}`` in the bench entry of ``design.json`` and ``design_1g25.json``), as the specification's Revision field prescribes for release 1.3 in both grades. The bench has no default: without the define it still builds, and every run that reads ``INFO`` fails. The sign-off passes the define, apostrophe and all, to the bench, coverage, mutant and gate-level builds, and all of them passed with it.

``make test-bench-info`` (``tests/cases/bench_info/run_info.py``) runs the ``densest`` run three times on the RTL. With the description as it is, it passes. With release 1.2's base value and with the define removed, it fails:

.. code-block:: text

   as_given    TXF_INFO 32'h1107_0813: BENCH PASS (('BENCH PASS', ()))
   other_base  TXF_INFO 32'h1007_0813: refused, MISMATCH densest cycle 65: INFO reads 11070813, but the design description gives 10070813 (bench define TXF_INFO)
   missing     TXF_INFO not defined: refused, MISMATCH densest cycle 65: INFO read, but the design description gives no INFO value (bench define TXF_INFO)
   bench info: PASS

The failing runs end with ``BENCH FAIL 3 mismatches`` and ``BENCH FAIL 1 mismatches, and the design description gives no INFO value (bench define TXF_INFO)``. The script itself fails when the description states the wrong value, since the first case then does not pass. ``make revision-sim`` now reads the netlist's value from the same define, where it used to read it from the bench's text.

The underrun flag in every cycle
--------------------------------

The bench used to infer a held word only from an empty lane slot seen seven cycles later, and left the flag open at start-up with the first word's row missing, in the cycles after ``ENABLE`` falls and in the seven cycles before a core reset. The interface document now gives the framer's cycle timing at the ports (Enable, idle and draining, Cycle timing) and the gearbox's readiness from the FEC handshakes alone (Rate schedule): the framer leaves idle at L = E + 2, offers its first word at L + 2 + max(q + 2, 4) with q = 128 div the pitch, offers its last word in the cycle that begins at E + 1 after ``ENABLE`` falls, and a data word whose first bit lies in row r is issued only from the cycle that begins two edges after row r + 1 was accepted. The specification's underrun section says how the set term meets each rule.

The bench now works out at every core edge whether the framer offers no word, issues one or holds one, and checks each issue cycle against the lanes seven cycles later. No value is left open. Each run prints its count:

.. list-table::
   :header-rows: 1

   * - Run
     - STATUS reads checked
     - Of them 1
     - Issue cycles issued / held / lost to a core reset
   * - ``workload``
     - 2
     - 0
     - 2316 / 0 / 0
   * - ``formats``
     - 1
     - 0
     - 432 / 156 / 0
   * - ``densest``
     - 22
     - 5
     - 1616 / 297 / 0
   * - ``cfgreset``
     - 18
     - 3
     - 1033 / 247 / 0
   * - ``resets``
     - 37
     - 13
     - 2459 / 504 / 86
   * - ``tables``
     - 1
     - 0
     - 235 / 0 / 0
   * - ``collide``
     - 1
     - 0
     - 140 / 0 / 0
   * - ``backpressure``
     - 45
     - 24
     - 5723 / 1637 / 0
   * - ``schedule``
     - 1
     - 0
     - 1036 / 0 / 0
   * - ``vectors``
     - 7
     - 4
     - 94 / 655 / 0

These are the sign-off bench's logs of the runs below, equal at 1.125 and 1.25 GHz, each line ending ``0 left open``. Reads are aimed into each window: 16 start-ups with the first data word's row missing at pitches 8 and 24 (``densest``), 8 disables that also clear (``backpressure``), 6 configuration resets (``cfgreset``) and 12 one-edge core resets around the first held cycle (``resets``). The tb README gives the details.

Three RTL variants, kept as diffs in ``tests/cases/underrun_windows``, set the flag where the old bench could not see it. ``make test-underrun-windows`` caught each of them, and the 16 underrun mutants stay caught (``make test-underrun-mutants``):

.. code-block:: text

   after_last_offered       Sets the flag in the first draining cycle, after the last offered one    caught by cfgreset, backpressure
   set_at_core_reset        A set in the cycle that ends at e2 wins over the core reset              caught by resets
   start_up_rows_missing    Sets the flag while the framer starts with the first word's row missing  caught by densest, cfgreset, resets, backpressure
   3 of 3 variants caught

Of the three, the old bench caught only ``start_up_rows_missing``. Every rule of the cycle timing held wherever the runs reached it, start-up lengths at ten pitches from 0 to 255 among them. Shifting the start-up length or the row rule by one edge in a copy of the bench gave hundreds of mismatches on the unchanged RTL.

Still not checked: no read can sample between E and E + 2 of a stop, because the slave answers the disabling write only as the drain ends (the first read samples at about E + 10, after a configuration reset at E + 6). No cycle after the one that begins at E + 1 can set the flag, so these reads still see all that the window left. The words of the last seven issue cycles before a core reset never reach the lanes and are not compared, although their held cycles still set the flag. A table access cut short by a configuration reset could delay leaving idle; no run enables in that case.

The frozen check's added and removed cell
-----------------------------------------

Release 1.3's frozen check reads ``cells_added`` 1 and ``cells_removed`` 1 in each grade. The check writes cell listings (``start.txt``, ``final.txt``) and netlists (``start.v``, ``final.v``) of its start and final layouts in its folder of each run. In the release runs the listings are equal line for line in every cell's name, master, place and orientation, and in the netlists exactly two cells differ in whether any of their pins is connected:

* ``revision_alt_0``, the ``TIEHIx1`` beside REVISION bit 0, unconnected in the base, now drives the bit's net;
* ``u_csr.g_revision[0].u_bit.g_low.u_tie``, the ``TIELOx1`` that drove it, is now unconnected.

That is the move of bit 0 from metal revision 0 to 1 that the Revision field prescribes. Neither cell was added, removed, moved or resized, so release 1.3 has no defect here. ``make metal-report`` now prints this comparison with a sign-off run and fails when the figures do not match the cells whose connection changed. ``make test-metal-report`` sees it fail on a copy of the check's netlist with one more cell cut off. The ECO reports of release 1.3 in ``runs/`` were generated again from the release runs with this note, and the release record says so. The runs below give the same figures and cells.

Where the power goes
--------------------

``make power-report`` reads the sign-off's power check (``power/instances.tsv``, ``activity/activity.tcl``, the SRAMs' Liberty) and the limits' per-macro figures, and counts idle cycles in a run of the workload on the RTL with a probe bound into the design. The reports in ``runs/`` come from release 1.3's release runs: `1.125 GHz <power_1_3_lenana_txf.rpt>`_ and `1.25 GHz <power_1_3_lenana_txf_1g25.rpt>`_. The runs below gave the same power figures and cycle counts.

.. list-table::
   :header-rows: 1

   * - mW at TT on the workload run
     - 1.125 GHz
     - 1.25 GHz
   * - Total (sign-off ``power_mw``)
     - 110.3
     - 122.7
   * - SRAMs, 12 macros
     - 83.3
     - 92.4
   * - of which clock pins
     - 60.5
     - 67.2
   * - of which the limits' per-macro figures
     - 21.0
     - 23.3
   * - Clock buffers, inverters and gates
     - 5.2
     - 6.1
   * - Register clock pins
     - 10.9
     - 12.2
   * - Registers, the rest
     - 3.7
     - 4.1
   * - Combinational logic
     - 7.3
     - 7.9

More than half of the block's power goes into SRAM clock pins that toggle in every cycle, whether the macro is enabled or not. The training SRAMs are enabled in 1.3% of the workload's cycles, the schedule SRAM in 2.6% and the pilot SRAM in 18.3%, and together their clocks take 12.1 mW at 1.125 GHz. Gating each SRAM clock with its enable would save about 28.7 mW at 1.125 GHz and 31.9 mW at 1.25 GHz over the workload run. Only 13.5 and 15.0 mW of that falls while the framer runs, because the gearbox banks are idle mostly during the table loads and the fill before the framer starts, and once it runs they read in every cycle and write in 91% of them. Gating the registers of more than 64 flops would save 6.8 and 7.7 mW, 3.9 and 4.4 mW while running. The largest single saving is the table engine's 512-flop row buffer (``u_csr.u_table.row_write``, 0.92 mW at 1.125 GHz), which takes a new value in 58 of the 3,605 cycles, followed by registers of the slot selector and the pilot unit that change in at most 30 cycles of the run (``m_fine_below``, ``x1_pilot_slot``, ``head``). Leakage is 1.56 mW, almost all in the SRAMs' views, so another threshold voltage mix would gain little.

These savings are estimates from the workload's activity: a gate and its enable are taken to cost nothing, only the leaf clock buffers are credited, and the limits' per-macro figures stay as they are. The register clock pins' share is estimated from each cell type's energy per clock transition, read off its flops whose data never toggle.

Sign-off with the new bench
---------------------------

The deciding runs were ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g25 SIGNOFF_FLAGS=--record``, each in a clean clone of commit fde05bc with an empty build folder. Each rebuilt release 1.2's base layers to their recorded sha256, made the metal change, and gave final DEFs equal byte for byte to release 1.3's. Both ended with **SIGNOFF PASS lenana_txf: 29 passed** and **SIGNOFF PASS lenana_txf_1g25: 29 passed** (not applicable: antenna, rebuilt, levels, faults, and record, whose 14 figures each run wrote to ``runs/signoff.csv`` without comparing them), and with ``signoff passed`` for our own checks, the power report and its test among them. The final DEFs were 024517a5b986d7fc2f49f4b625181ffdb4eb67a779aca77b1c1fe27225a55db7 and 0bac706b4d5a769ea40be436b1e30d335464b94d06c6fb171e25e856d7da8dbc, and the bases 6ae0692e... and 95384cd0..., as in release 1.3. The renewed ``runs/signoff.csv`` is equal to release 1.3's, since every recorded figure came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - setup slack, func SS
     - +92.6 ps
     - +28.6 ps
   * - hold slack, FF
     - +17.8 ps
     - +15.9 ps
   * - shift setup slack, SS
     - +833.7 ps
     - +710.3 ps
   * - power at TT, workload run
     - 110.32 mW
     - 122.69 mW
   * - bench, coverage
     - 14 of 14 items; 600 of 600 lines, 257 of 257 branches
     - 14 of 14 items; 600 of 600 lines, 257 of 257 branches
   * - mutants
     - 30 of 30; control 19 of 20
     - 30 of 30; control 19 of 20
   * - frozen
     - 0 changes in every item; cells_added 1, cells_removed 1, nets_rerouted 31
     - 0 changes in every item; cells_added 1, cells_removed 1, nets_rerouted 31

Every figure equals release 1.3's release run. The one control mutant that survives is the table engine's early busy release, on ``signoff/pending`` as before.

A first pair of runs, on commit c3fb606, passed the sign-off in both grades, 29 checks each, but ``make power-report`` and its test failed in both: the probed workload run did not get the new define, and the bench's ``INFO`` read failed it (``MISMATCH workload cycle 65: INFO read, but the design description gives no INFO value``). Commit fde05bc passes the bench defines to that run.

CI
--

``.ci/run`` passed in a clean clone of commit fde05bc, with an empty HOME and the environment cleared but for PATH and PDK_ROOT, in 775 s (``ci passed``). Its new steps ran the bench against a wrong ``TXF_INFO``, the 16 underrun mutants and the three window variants. It passed again on commit e6e9738, which adds this record and the README's statement, in 498 s.
