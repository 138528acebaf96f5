First clock trees
=================

We built the ``core_clk`` tree on the placed netlist of commit 98a389b with ``make cts`` (``flow/cts.tcl``), trying each change in a scratch folder before it went into the stage. Every run takes about 40 s with four threads. The tree uses M5 and above, BUFx12f to BUFx24 cells, a skew bound of 40 ps and double width and spacing on M5 to M7. Each lane's 133 launch registers and its clock inverter hang from one BUFx24 of their own, which the tree builder keeps as a leaf gate and balances against the rest. Figures are at SS with placement parasitics and the constraints' derates.

Input clock gate branch
-----------------------

The first tree looked balanced in the builder's own report (latency 222.6 to 239.9 ps, skew 17.3 ps), but the timer put the 512 input registers behind ``u_fec_in.u_in_gate`` at 341.6 ps. The gate sits on the west edge and drove ten leaf buffers spread over the full 180 um height through one buffer, so the last wire had 137 ps of delay and 440 ps of slew::

   clkbuf_1_0__f_u_fec_in__0001_/Y (BUFx12f_ASAP7_75t_L)   32.28   219.24   10 loads, 130.6 fF
   clkbuf_leaf_5_u_fec_in__0001_/A (BUFx12f_ASAP7_75t_L)  136.67   355.92   slew 439.7

The inputs then missed hold by up to 251 ps, and hold repair added 6,612 buffers. Limiting the distance between tree cells to 70 um gave the gated branches their own levels. A limit of 40 um added two levels everywhere and took the insertion to 348 ps, and 110 um left the long wires in place, so 70 um stayed. Setup repair also resized and rebuffered the tree afterwards, so the stage now puts every cell of the clock network under dont_touch before repair.

SRAM clocks
-----------

The SRAM clock pins are taken off the net before the tree is built and hung on it afterwards. Putting each pin straight onto the input net of the nearest leaf buffer went wrong twice. The gearbox banks on the west edge found a leaf buffer behind the input clock gate, which would have gated the bank clocks. After that was barred, the macro pins and their wires loaded nets that also fed register leaves, so those registers came late and bank 7 ended 47 ps behind its neighbours. Each SRAM now gets a BUFx12f of its own, fed from the input net of the nearest leaf buffer on the free ``core_clk`` tree, or one level higher where that still leaves it late. The banks then run 20 to 37 ps ahead of their neighbouring registers and the table SRAMs 1 to 4 ps ahead. On a later netlist one bank came out 110 ps ahead: its nearest "leaf" drove the input clock gate, which is reached 100 ps before the registers, so the lead was measured against the wrong pin and the bank was moved two levels up. Leaves now count only where they drive registers, and a move up is taken back if it puts a macro more than 50 ps ahead.

The configuration registers behind the test clock mux came 100 ps before the ``core_clk`` registers. Four BUFx4 ahead of the mux bring them within 11 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Latency (ps)
     - Worst hold before repair (ps)
     - Hold buffers
     - WNS after repair (ps)
     - Cells
   * - stock tree
     - 112.9 to 341.6
     - −250.8
     - 6,612
     - +6.9
     - 44,655
   * - 70 um between tree cells, SRAMs on leaf inputs
     - 195.1 to 343.4
     - −140.7
     - 3,751
     - +9.5
     - 41,678
   * - leaves behind clock gates barred
     - 195.1 to 320.9
     - −75.5
     - 4,516
     - +32.7
     - 42,423
   * - SRAMs on buffers of their own (commit e595be7)
     - 194.1 to 265.6
     - −49.9
     - 3,150
     - +31.8
     - 40,960

Most of the remaining hold buffers sit on the 512 FEC inputs, whose minimum input delay of 0 counts from the mean clock arrival. They need the register's clock insertion, uncertainty and hold time as data delay at both corners.

Not checked here
----------------

These figures rest on placement parasitics, and the SRAM paths on typical-only Liberty, so they are estimates. The lane window was first measured on the routed block (see `First routed block <routed_block_first.rst>`_).
