Compact derivative: trials at the planned outline
==================================================

We took the compact derivative (``make ... GRADE=compact``) from synthesis to GDS three times before fixing its outline, each run with four threads in about two and a half minutes. The outline came from the frozen netlist's 5,681.1 um² of cells and 6,048.2 um² of macros at 56.5% starting utilization: 135.324 by 169.020 um, 22,872.5 um². Every macro and pin took its place by the speed grades' rules. Slacks below are in the functional mode with scan flops, clock gates, 5% OCV and the 25 ps setup and 8 ps hold uncertainty, at placement with ideal clocks and from the clock tree on with propagated clocks.

First trial
-----------

The first trial ran on the working tree before commit 5acd764, whose south pin moves were set for an estimated width of 135.216 um. Placement ended at −168.2 ps. The worst paths ran from the table engine's state register to its 32 read data registers through a chain of INVx1 buffers that timing-driven placement had put on the select, with 209 ps of slew::

    u_csr.u_table.state[1]$_DFFE_PP_/QN     88.92   88.92
    rebuffer2132/Y (INVx1_ASAP7_75t_R)     110.47  492.97  fanout 17, slew 209.44
    rebuffer2133/Y (INVx1_ASAP7_75t_R)     131.35  624.32
    u_csr.u_table.rdata[23]$_DFFE_PP_/D             989.73  slack -168.18

The clock tree stage's repair resized that chain and ended at +26.2 ps, against +18.6 ps for the 1.125 GHz grade at the same stage. Global routing ended with no overflow at 22.5% of the tracks, detailed routing with no violation, and the post-route repair met every margin (+64.6 ps of setup at SS, 17.9 ps of register hold and 22.2 ps of SRAM input hold at FF). The whole sign-off run on it passed 27 checks and failed two::

    FAIL  clocks   port_skew/func/SS/core_clk: 0.04695 ns (at most 0.044445), u_fec_in.ready_q$_DFF_P_/CLK at 0.2984, mean 0.2514
    ERROR record   runs/signoff.csv has no row for lenana_txf_compact

Our clock report failed as well, with 68.6 ps of clock transition at TT at the write gate of gearbox bank 6 against our limit of 54 ps. The static drop was 1.17% on VDD and 1.03% on VSS, and the workload power 78.4 mW.

Cause and fix
-------------

Both faults came from one tree net. The SRAM gates hang on the input net of the free leaf buffer nearest their macro. In the narrower core the three leaves beside gearbox banks 2 to 7 shared one input net, so that net carried 12 SRAM gates and three buffers over 83 um of the height from one BUFx12f. Its far end had the slow transition, and ``u_fec_in.ready_q``, which sits at the west edge under bank 6, hung from a buffer at that end.

The second trial froze the outline, moved the south pins for the real width, and gave that net a BUFx24. The transition at the gate fell only to 60.1 ps on the extracted wires, since the wire's resistance dominates. The third trial (commit 6074343) bounds the SRAM gates on one tree net to four. The net's loads are cut by height into groups of four gates, and each group but the driver's own gets a twin of the driver on the same input net, at the group's centre, so each load keeps its level of the tree::

    cts: clkbuf_4_0_0_core_clk_twin0 takes 5 loads of clknet_4_0_0_core_clk, 4 of them SRAM gates, at 29.3 77.7
    cts: clkbuf_4_0_0_core_clk_twin2 takes 5 loads of clknet_4_0_0_core_clk, 4 of them SRAM gates, at 24.3 157.7

The speed grades set no bound, and their final DEFs stayed 99e4da57... and 6cce147d... with the new scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - Second trial (BUFx24)
     - Third trial (twins)
   * - Worst setup at placement, ps
     - −168.2
     - not read
     - +46.1
   * - Worst setup and hold after the clock tree, ps
     - +26.2 and +13.7
     - not read
     - +49.4 and +13.9
   * - Global routing, usage and overflow
     - 22.5%, none
     - not read
     - 23.1%, none
   * - Post-route repair at SS and FF: setup, register hold, SRAM hold, ps
     - +64.6, 17.9, 22.2
     - not read
     - +62.7, 18.2, 25.3
   * - Clock transition at the clock pins at TT, ps (clock report)
     - 68.6
     - 60.1
     - 42.7
   * - ``core_clk`` port skew at SS, ps (sign-off, at most 44.4)
     - 47.0
     - not run
     - 18.2
   * - ``core_clk`` insertion and skew at SS, ps (clock report)
     - not read on its layout
     - 290.8 and 37.9
     - 285.3 and 32.9

The placement slack of the third trial differs from the first because the frozen outline is the same but the south pins moved by up to 0.11 um, which changed the placement.

Congestion
----------

``make picture-congestion`` draws the map of the placed block (``runs/lenana_txf_compact_congestion.png``, and ``runs/lenana_txf_congestion.png`` for the 1.125 GHz grade) from the placement stage's route guides. Each gcell shows the larger of its horizontal and vertical usage, counting one track for every net that a guide takes through the gcell, against the tracks that the DEF gives less the macros' M1 to M4 and the keep-out. It leaves out the power straps and counts a pin's one-gcell guide as a track, so it reads higher than the router's own figures on M2 and M3.

.. list-table::
   :header-rows: 1

   * - Level
     - Horizontal, 99th percentile
     - Vertical, 99th percentile
     - Gcells over 90%
     - Router's usage
   * - compact derivative, third trial
     - 80%
     - 78%
     - 225 of 70,152
     - 22.4%, no overflow
   * - 1.125 GHz grade, release 2.0's flow
     - 88%
     - 73%
     - 292 of 86,527
     - 16.3%, no overflow

The worst gcells of both maps stand in the column at the pin edge of the training SRAMs, where their M4 pins meet the blocked layers. The rotator's channel between the gearbox banks and the training SRAMs runs at about 50% with stripes near 75%, and the crossbar in the centre below that, so the narrower core did not make a new hot spot. We judged the outline at this point and went on to detailed routing.

The layout picture of the third trial, whose layout the release run rebuilds, is ``runs/lenana_txf_compact_layout.png``.

Not checked in the trials: the lane window and skew, the capture mode and the spare report, which the whole sign-off run of the release reads (``runs/release_2_1.rst``).
