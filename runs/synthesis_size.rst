First synthesis and the crossbar window
=======================================

The first synthesis of the complete RTL (``make synth``, commit 4b2927f, SS libraries, LVT and SLVT) gave 34,177 cells and 8,301 flip-flops. A trial with ``XBAR_WINDOW`` at 19, the top of its accepted range, was run from the same sources with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, W = 16
     - Cells, W = 19
     - Flip-flops, W = 16
   * - ``u_crossbar``
     - 12,050
     - 13,068
     - 1,968
   * - ``u_rotator``
     - 6,334
     - 6,336
     - 1,060
   * - ``u_slot_select``
     - 3,637
     - 3,935
     - 1,204
   * - ``u_csr``
     - 2,791
     - 2,795
     - 747
   * - ``u_pilot``
     - 2,041
     - 2,039
     - 475
   * - ``u_gearbox``
     - 1,694
     - 1,697
     - 1,059
   * - ``u_mapper``
     - 1,391
     - 1,410
     - 512
   * - ``u_lanes``
     - 1,060
     - 1,056
     - 532
   * - ``u_sequencer``
     - 896
     - 890
     - 220
   * - ``u_fec_in``
     - 544
     - 544
     - 520
   * - top, training, resets and clock mux
     - 1,739
     - 1,735
     - 4
   * - Total
     - 34,177
     - 35,505
     - 8,301

The crossbar sizes each slot's window by the number of pilots that can lie below it at the densest legal pitch, so W moves the size only through that pitch (9 at W = 16, 8 at W = 19), about 440 cells a step rather than the plan's 260. The first placement of the W = 16 netlist held about 37,800 cells. Even W = 19 leaves the placed count near 39,000, about 9,000 short of the planned 48,000, and the clock tree and hold repair will add a few thousand at most. The window alone cannot close that gap, and the design is not padded, so the planned size is corrected to the measured count once the routed block gives it. Cell area at synthesis was 5,619 um², close to the plan's 5,800 um².
