Runs
====

Slacks are in the functional mode. Setup is at SS, and hold at SS before the clock tree and at the worse of SS and FF from the tree on. Before the clock tree slacks are taken with ideal clocks and estimated parasitics, and from the final views on with extracted parasitics. Overflow is the global router's, in tracks, and DRC counts the router's markers after fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - `First netlist placement <placement_first_netlist.rst>`_
     - placement
     - +27.7
     - 0
     - −5.0
     - 0
     - not run
     - 12,056
   * - `First clock trees <clock_tree_first.rst>`_
     - clock tree
     - +31.8
     - 0
     - +9.5
     - —
     - not run
     - 12,369
   * - `First routed block <routed_block_first.rst>`_, commit a5d729a
     - final views, GDS
     - +29.2
     - 0
     - +3.7
     - 0
     - 1
     - 12,448
   * - `First routed block <routed_block_first.rst>`_, commit be8ec60
     - final views, GDS
     - +77.9
     - 0
     - +4.6
     - 0
     - 1
     - 12,466
   * - `First routed block <routed_block_first.rst>`_, commit 0d8faf6
     - final views, GDS
     - +97.3
     - 0
     - +9.1
     - 0
     - 1
     - 12,458
   * - `First routed block <routed_block_first.rst>`_, commit 2537f9a
     - final views, GDS
     - +97.5
     - 0
     - +9.3
     - 0
     - 1
     - 12,458
   * - `First routed block <routed_block_first.rst>`_, commit b83998a
     - final views, GDS
     - +95.1
     - 0
     - +8.8
     - 0
     - 1
     - 12,474
   * - `Static drop over the gearbox <power_grid_drop.rst>`_, wider M5 and denser M8 and M9
     - final views, GDS
     - +86.6
     - 0
     - +10.9
     - 0
     - 0
     - 12,648
   * - `Whole sign-off from a clean checkout <signoff_clean.rst>`_, commit ae11062
     - final views, GDS, SIGNOFF PASS
     - +100.3
     - 0
     - +9.9
     - 0
     - 0
     - 12,665
   * - `Release run from a clean checkout <signoff_clean.rst>`_, commit 0d3807e
     - final views, GDS, SIGNOFF PASS at the release bars
     - +100.3
     - 0
     - +9.9
     - 0
     - 0
     - 12,665
   * - `Closure: post-route repair and clock transition margins <closure_eco.rst>`_, commit 6f9ae50
     - ECO stage, final views, GDS, SIGNOFF PASS at the release bars
     - +92.7
     - 0
     - +17.7
     - 0
     - 0
     - 12,780
   * - `First release run <release_candidate.rst>`_, commit e4b7cfb
     - ECO stage, final views, GDS, hand-off views, SIGNOFF PASS at the release bars
     - +92.7
     - 0
     - +17.7
     - 0
     - 0
     - 12,780
   * - `Release 1.0 <release_1_0.rst>`_, commit 3c677fb (tag v1.0)
     - ECO stage, final views, GDS, hand-off views, SIGNOFF PASS at the release bars
     - +92.7
     - 0
     - +17.7
     - 0
     - 0
     - 12,780
   * - `Speed grade 1.25 GHz <grade_1g25.rst>`_, first whole run, commit 54d2cf0, pin placer's south pins
     - ECO stage (functional), final views, GDS, sign-off 28 checks passed, the record check with nothing to compare
     - +58.5
     - 0
     - +17.9
     - 0
     - 0
     - 12,747
   * - `Speed grade 1.25 GHz <grade_1g25.rst>`_, commit 2ec74c7, release 1.0's pins, ECO passes for scan shift and at FF alone
     - ECO stage, final views, GDS, SIGNOFF PASS (28 checks, recording)
     - +31.1
     - 0
     - +18.5
     - 0
     - 0
     - 12,817
   * - `Release 1.1 <release_1_1.rst>`_, commit dedba6b (tag v1.1), 1.25 GHz grade
     - ECO stage, final views, GDS, hand-off views, SIGNOFF PASS at the release bars
     - +31.1
     - 0
     - +18.5
     - 0
     - 0
     - 12,817
   * - `Release 1.1 <release_1_1.rst>`_, commit dedba6b (tag v1.1), 1.125 GHz grade
     - ECO stage, final views, GDS, hand-off views, SIGNOFF PASS at the release bars
     - +92.7
     - 0
     - +17.7
     - 0
     - 0
     - 12,780
   * - `Release 1.2 <release_1_2.rst>`_, commit 9775cc9, 1.125 GHz grade with spare cells and the revision field
     - ECO stage, final views, GDS, SIGNOFF PASS (28 checks, recording)
     - +83.4
     - 0
     - +18.2
     - 1
     - 0
     - 12,929
   * - `Release 1.2 <release_1_2.rst>`_, commit 9775cc9, 1.25 GHz grade with spare cells and the revision field
     - ECO stage, final views, GDS, SIGNOFF PASS (28 checks, recording)
     - +22.9
     - 0
     - +17.6
     - 1
     - 0
     - 12,862
   * - `Release 1.3 <release_1_3.rst>`_, commit 1a85601, 1.125 GHz grade, metal revision 1 on release 1.2's base
     - metal change judged at every margin, final views, GDS, SIGNOFF PASS (29 checks with the frozen check, recording)
     - +79.2
     - 0
     - +18.2
     - n/a (changed nets only)
     - 0
     - 12,929
   * - `Release 1.3 <release_1_3.rst>`_, commit 1a85601, 1.25 GHz grade, metal revision 1 on release 1.2's base
     - metal change judged at every margin, final views, GDS, SIGNOFF PASS (29 checks with the frozen check, recording)
     - +22.9
     - 0
     - +17.6
     - n/a (changed nets only)
     - 0
     - 12,862
   * - `Bench after release 1.3 <bench_power_1_3.rst>`_, commit fde05bc, 1.125 GHz grade, release 1.3's layout rebuilt
     - release 1.3's final DEF byte for byte, SIGNOFF PASS (29 checks, recording) with the new bench, power report
     - +79.2
     - 0
     - +18.2
     - n/a (changed nets only)
     - 0
     - 12,929
   * - `Bench after release 1.3 <bench_power_1_3.rst>`_, commit fde05bc, 1.25 GHz grade, release 1.3's layout rebuilt
     - release 1.3's final DEF byte for byte, SIGNOFF PASS (29 checks, recording) with the new bench, power report
     - +22.9
     - 0
     - +17.6
     - n/a (changed nets only)
     - 0
     - 12,862
   * - `Release 2.0 <release_2_0.rst>`_, first layouts of the clock-gated RTL, commit 334d2e2, 1.125 GHz grade
     - final views; the sign-off's RTL check stopped on an unmapped memory ($mem_v2), run stopped
     - +89.9
     - 0
     - +17.1
     - 3
     - 0
     - 13,011
   * - `Release 2.0 <release_2_0.rst>`_, first layouts of the clock-gated RTL, commit 334d2e2, 1.25 GHz grade
     - final views, 9.8 ps of setup left after the post-route stage; not signed off
     - +9.8
     - 0
     - +17.6
     - 6
     - 0
     - 13,030
   * - `Release 2.0 <release_2_0.rst>`_, deciding run, commit 8a66258, 1.125 GHz grade, new base layers
     - SIGNOFF OPEN (24 passed, recording; bench, coverage, mutants and gatesim open on the held replay case), stand-in function checks and our own checks passed, power 77.70 mW
     - +85.1
     - 0
     - +17.5
     - 4
     - 0
     - 13,046
   * - `Release 2.0 <release_2_0.rst>`_, deciding run, commit 8a66258, 1.25 GHz grade, new base layers
     - SIGNOFF OPEN (24 passed, recording; the same four open), stand-in function checks and our own checks passed, power 86.28 mW
     - +45.8
     - 0
     - +17.1
     - 1
     - 0
     - 12,942
   * - `Release 2.0.1 <release_2_0_1.rst>`_, release run, commit 796d50b, 1.125 GHz, release 2.0's layouts
     - SIGNOFF PASS (29 passed, release bars), our own checks and hand-off passed, power 77.70 mW, final DEF release 2.0's
     - +94.2
     - 0
     - +17.0
     - —
     - 0
     - 13,046
   * - `Release 2.0.1 <release_2_0_1.rst>`_, release run, commit 796d50b, 1.25 GHz, release 2.0's layouts
     - SIGNOFF PASS (29 passed, release bars), our own checks and hand-off passed, power 86.28 mW, final DEF release 2.0's
     - +50.7
     - 0
     - +16.5
     - —
     - 0
     - 12,942
   * - `Compact derivative, first trial <compact_trial.rst>`_, working tree before commit 5acd764, outline 135.324 by 169.020 um
     - sign-off run: SIGNOFF FAIL (27 passed; port skew of ``fec_ready`` 47.0 ps, no recorded figures), clock report failed (68.6 ps at TT), power 78.42 mW
     - +64.4
     - 0
     - +17.9
     - 1
     - 0
     - 13,133
   * - `Compact derivative, third trial <compact_trial.rst>`_, commit 6074343, twin drivers for the SRAM gates
     - GDS; clock report passed (42.7 ps at TT), sign-off clocks passed (port skew 18.2 ps)
     - +62.5
     - 0
     - +18.2
     - 3
     - 0
     - 12,951
   * - `Release 2.1 <release_2_1.rst>`_, release run, commit 31bd648, compact derivative
     - SIGNOFF PASS (29 passed, release bars), our own checks and hand-off passed, power 77.85 mW
     - +67.4
     - 0
     - +17.4
     - —
     - 0
     - 12,951
   * - `Release 2.1 <release_2_1.rst>`_, release run, commit 31bd648, 1.125 GHz, release 2.0's layout
     - SIGNOFF PASS (29 passed, release bars), our own checks passed, power 77.70 mW, final DEF release 2.0's
     - +94.2
     - 0
     - +17.0
     - —
     - 0
     - 13,046
   * - `Release 2.1 <release_2_1.rst>`_, release run, commit 31bd648, 1.25 GHz, release 2.0's layout
     - SIGNOFF PASS (29 passed, release bars), our own checks passed, power 86.28 mW, final DEF release 2.0's
     - +50.7
     - 0
     - +16.5
     - —
     - 0
     - 12,942
   * - `Register-file derivative, first run <regfile_trial.rst>`_, working tree before commit f890689, one clock gate per store
     - clock tree stage: stopped, a gate drove more than one macro clock pin
     - —
     - —
     - —
     - —
     - —
     - —
   * - `Register-file derivative, second run <regfile_trial.rst>`_, working tree before commit f890689, a gate per macro clock pin
     - GDS; floorplan check failed (north training banks 0.028 um above the core)
     - +45.6
     - 0
     - +17.0
     - 0
     - 0
     - not read
   * - `Register-file derivative, trial layout <regfile_trial.rst>`_, commit f890689 (scripts), outline 141.156 by 176.580 um
     - sign-off run: SIGNOFF FAIL on ``record`` alone (28 passed, no row yet), then SIGNOFF PASS with ``--record``; our own checks and hand-off passed, power 85.67 mW
     - +100.2
     - 0
     - +17.8
     - 0
     - 0
     - 11,764
   * - `Release 2.2 <release_2_2.rst>`_, release run, commit 09b0122, register-file derivative
     - SIGNOFF PASS (29 passed, release bars), our own checks and hand-off passed, power 85.67 mW, final DEF the trial layout's
     - +100.2
     - 0
     - +17.8
     - —
     - 0
     - 11,764
   * - `Release 2.2 <release_2_2.rst>`_, release run, commit 09b0122, 1.125 GHz, release 2.0's layout
     - SIGNOFF PASS (29 passed, release bars), our own checks passed, power 77.70 mW, final DEF release 2.0's
     - +94.2
     - 0
     - +17.0
     - —
     - 0
     - 13,046
   * - `Release 2.2 <release_2_2.rst>`_, release run, commit ffb090b, 1.25 GHz, release 2.0's layout
     - SIGNOFF PASS (29 passed, release bars), our own checks passed, power 86.28 mW, final DEF release 2.0's
     - +50.7
     - 0
     - +16.5
     - —
     - 0
     - 12,942
   * - `Release 2.2 <release_2_2.rst>`_, release run, commit ffb090b, compact derivative, release 2.1's layout
     - SIGNOFF PASS (29 passed, release bars), our own checks passed, power 77.85 mW, final DEF release 2.1's; an earlier run in another clean clone had its sign-off run killed for lack of memory
     - +67.4
     - 0
     - +17.4
     - —
     - 0
     - 12,951
   * - `Clock sinks and lane windows <clock_sinks.rst>`_, commit a54b8ce, the four levels' released layouts
     - final stage, rebuilt byte for byte (99e4da57, 6cce147d, 40d99de9, 490f8779); clock report over every ``core_clk`` sink passed in each level (skew at SS 46.0, 29.8, 32.9 and 39.4 ps), its new failure test passed in each; lane window report; release runs of b625965 (1.125 GHz) and 15d0ae7 (the other three): SIGNOFF PASS (29 passed) and our own checks passed in each level, final DEFs unchanged
     - —
     - —
     - —
     - —
     - —
     - —
