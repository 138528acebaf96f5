Clock sinks and lane windows on the released layouts
====================================================

The statement of work bounds the ``core_clk`` tree at 350 ps of insertion delay and 80 ps of skew and excludes no sink. Until commit a54b8ce the clock report sorted the SRAM clock pins into a kind of their own, printed their figures and judged both limits on the registers alone, so a spread over all sinks above 80 ps would have passed it. Its SRAM kind was also short: it took the timer's register clock pins, and a two-port macro's write clock has setup and hold checks but no clock-to-output arc, so it is not one of them. The report left out the ``wclk`` of every gearbox register file and, in the register-file derivative, of every training register file: 12 of 20 SRAM clock pins were counted in the grades and the compact derivative, 19 of 36 in the register-file derivative.

The clock tree step has no bound of its own on how far ahead it leaves a macro: it moves an SRAM gate one level up when that leaves the macro nearer the window of 0 to 50 ps ahead of its neighbour registers, and it stops only on a macro more than 15 ps behind them. The take-back of a move that left a macro more than 50 ps ahead, described in the record of the first clock trees, is no longer in the step. The specification (Clock gating, Place in the tree) now says so, and the clock report is what bounds every macro clock pin.

Change
------

Commit a54b8ce: the report takes every macro input on a clock net as an SRAM clock pin, prints the registers, the SRAM clock pins and all sinks apart with their earliest and latest pins, and judges insertion and skew on all sinks together at SS, FF and TT. It fails, instead of passing over them, on a macro with no pin on a clock net, a macro clock pin that ``core_clk`` does not reach and a register clock pin that no clock reaches.

Runs
----

The flow ran from synthesis to the final stage for all four levels in a new build folder, at 4 threads each, with the scripts of commit c812b5e (a54b8ce changes none of the flow's inputs). Every final DEF equals its release byte for byte: 99e4da57 (1.125 GHz grade), 6cce147d (1.25 GHz grade), 40d99de9 (compact derivative) and 490f8779 (register-file derivative). ``make clock-report GRADE=…`` of commit a54b8ce then read each level's final DEF with its extracted SPEF.

.. list-table::
   :header-rows: 1

   * - ``core_clk``, SS / FF, ps
     - 1.125 GHz grade
     - 1.25 GHz grade
     - Compact derivative
     - Register-file derivative
   * - Sinks: registers + SRAM clock pins
     - 8,423 + 20
     - 8,424 + 20
     - 8,411 + 20
     - 8,415 + 36
   * - All sinks: latest (limit 350)
     - 313.5 / 193.9
     - 292.6 / 178.2
     - 285.3 / 179.2
     - 296.7 / 185.1
   * - All sinks: skew (limit 80)
     - 46.0 / 28.5
     - 29.8 / 19.3
     - 32.9 / 28.0
     - 39.4 / 27.6
   * - Registers alone: skew
     - 46.0 / 28.5
     - 21.5 / 19.3
     - 32.9 / 28.0
     - 39.4 / 27.6
   * - SRAM clock pins: earliest to latest
     - 289.5–307.1 / 173.9–187.0
     - 270.9–292.6 / 163.4–176.0
     - 263.9–274.5 / 156.2–166.7
     - 266.8–284.9 / 160.5–177.1
   * - Result, SS, FF and TT
     - PASS
     - PASS
     - PASS
     - PASS

Every SRAM clock pin lies within the registers' spread except in the 1.25 GHz grade, where the write clock of gearbox bank 6 is the latest sink at SS (292.6 ps against 284.2 ps for the latest register), which takes the skew over all sinks from 21.5 to 29.8 ps. Every level meets both limits over all sinks, so each layout stays as released; the release runs below signed each off again unchanged. The report's lines at SS, as printed:

.. code-block:: text

   core_clk at SS over all 8443 sinks (8423 registers, 20 SRAM clock pins): insertion 313.5 ps of 350, skew 46.0 ps of 80: PASS
   core_clk at SS over all 8444 sinks (8424 registers, 20 SRAM clock pins): insertion 292.6 ps of 350, skew 29.8 ps of 80: PASS
   core_clk at SS over all 8431 sinks (8411 registers, 20 SRAM clock pins): insertion 285.3 ps of 350, skew 32.9 ps of 80: PASS
   core_clk at SS over all 8451 sinks (8415 registers, 36 SRAM clock pins): insertion 296.7 ps of 350, skew 39.4 ps of 80: PASS

Failure test
------------

``make test-clock-report-sram`` (in CI, on the 1.125 GHz grade) sources ``tests/cases/clock_sram_early/move_gate.tcl`` into each corner's session of the report: it feeds the gate in front of the first macro clock pin in name order (``u_gearbox.g_bank[0].u_bank.u_ram/wclk``) from the net of the ``core_clk`` port's first buffer, six levels up. The report must then fail at SS and FF with that pin as the earliest sink while the registers alone stay within 350 and 80 ps, and pass again without the hook. Run by hand on every level's final layout at a54b8ce, it passed in each:

.. list-table::
   :header-rows: 1

   * - With the hook, all sinks, SS / FF
     - 1.125 GHz grade
     - 1.25 GHz grade
     - Compact derivative
     - Register-file derivative
   * - Moved pin's arrival
     - 105.4 / 60.6 ps
     - 103.4 / 59.3 ps
     - 107.0 / 62.2 ps
     - 105.1 / 60.8 ps
   * - Skew (limit 80)
     - 210.4 / 135.2 ps
     - 191.5 / 120.9 ps
     - 181.0 / 119.4 ps
     - 194.4 / 126.7 ps

The placed block's test (``make test-clock-report``) still fails as before, now on all sinks at SS, FF and TT.

Release runs with the new report
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` with each level's ``GRADE``, each in a clean clone with an empty build folder, 4 threads: the 1.125 GHz grade on commit b625965, the other three on commit 15d0ae7 (which changes only the interface's wording after b625965). Each rebuilt its released final DEF byte for byte, gave SIGNOFF PASS with 29 checks passed, and passed every one of our own checks, the clock report over all sinks with the figures above among them. ``.ci/run`` in clean clones with an empty HOME passed on b625965 (16 min 57 s) and 15d0ae7 (16 min 39 s), ``make test-clock-report-sram`` on the 1.125 GHz grade's final layout among its steps.

Lane windows
------------

``make lane-window GRADE=…`` on the same final DEFs gave the narrowest side of each level's lane windows, from which the integration notes (Clocks) derive the ``core_clk`` high phase of 45% to 55%. At that range the clock edge moves by 44.4 ps at 1.125 GHz and 40 ps at 1.25 GHz, and each side must keep 280 ps plus the uncertainty, 25 ps before the edge and 8 ps after it.

.. list-table::
   :header-rows: 1

   * - Narrowest side, ps
     - 1.125 GHz grade
     - 1.25 GHz grade
     - Compact derivative
     - Register-file derivative
   * - Before the edge, SS / FF
     - 408.8 / 428.2
     - 370.4 / 386.8
     - 395.4 / 422.5
     - 411.1 / 429.0
   * - After the edge, SS / FF
     - 384.6 / 408.9
     - 348.0 / 369.9
     - 388.3 / 409.7
     - 383.9 / 405.4
   * - Left at 45% to 55%, SS (worse side)
     - 52.2 (after)
     - 20.0 (after)
     - 46.0 (before)
     - 51.5 (after)
