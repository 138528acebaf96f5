Lenana-TXF specification
========================

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It sits between the FEC encoder and the symbol mapper, cuts the 512-bit codeword stream into 128-slot symbol words at a format chosen word by word from a rate schedule, inserts pilots, framing and training words, and sends each word on four source-synchronous lanes. It is one flat ASAP7 block, ``lenana_txf``, clocked at 1.125 GHz (888.9 ps), and issues one word per cycle, which is 144 GBd against the 130 GBd needed at 16QAM. A faster grade of the same block runs at 1.25 GHz (800 ps), as described under Speed grades. Figures on this page are for the 1.125 GHz grade unless stated.

The behaviour at the ports and registers is given in the Lenana-TXF interface document. This page covers how the block is built, its clocks, floorplan and budgets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - port, transmit PLL
     - 888.9 ps (func), 5.0 ns (shift)
     - datapath, sequencer, all 12 SRAMs, lane launch registers
   * - ``cfg_clk``
     - port, chip divider, 2:1 synchronous with ``core_clk``
     - 1777.8 ps
     - AXI4-Lite slave and configuration registers
   * - ``lane_fclk0`` to ``lane_fclk3``
     - generated from ``core_clk`` on ports ``lane_fclk[3:0]``
     - 888.9 ps, inverted
     - one per lane, rising 444.4 ps after its lane's data

The modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis. In ``shift`` both are 1, ``core_clk`` runs at 200 MHz and the configuration domain is clocked from ``core_clk`` through the test clock mux, so shift has one clock source.

Paths between ``core_clk`` and ``cfg_clk`` are timed, not synchronized, because the two clocks share a source. A level that the configuration domain holds for one ``cfg_clk`` cycle is seen by two ``core_clk`` edges, and a core-domain signal that the configuration domain samples must hold for two ``core_clk`` cycles, so every handshake between the two domains uses levels or toggles held until answered.

Integration must deliver the rising edges of ``cfg_clk`` within 20 ps of the matching ``core_clk`` edges at our pins. The constraints add those 20 ps to the uncertainty between the two clocks, in both directions, for setup and hold, on top of the 25 ps and 8 ps that apply everywhere.

Each reset passes through a two-flop synchronizer (``txf_reset_sync``) in its own domain, which both asserts and releases on the clock. Assertion is synchronous too, because every functional register has a synchronous reset (ASAP7 scan flops have no asynchronous reset) and an asynchronous assertion would reach their D inputs at any time in the cycle. The synchronizer output gates every ready and AXI valid output through an AND gate, and resets the logic behind them one cycle later, as the interface description states. In ``shift`` the synchronized resets are held inactive by ``test_mode``. Wide datapath registers have no reset.

Pipeline
--------

The sequencer runs ahead of the datapath and offers one word token per cycle. The datapath never stalls: when the gearbox does not hold the rows that the next data word needs, no token fires and a bubble travels down the pipeline with lane valid low.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - Registered at its end
   * - IN
     -
     - FEC input registers at the west edge
     - 513 bits
   * - WR
     -
     - write one 512-bit row into the eight gearbox banks
     - SRAM
   * - G0
     - t
     - read-offset loop: 9-bit offset plus 10-bit consumed count, the carry is the row advance; read address p + 1 + advance for the next word's upper row
     - offset, row pointer, advance; the word's offset and token for R1; row window A and B
   * - R1
     - t+1
     - rotator coarse shift of {B, A} by offset[8:5]; pilot positions
     - 543 bits
   * - R2
     - t+2
     - rotator fine shift by offset[4:0]; pilot thermometers
     - 512 bits
   * - M
     - t+3
     - format mapper: data symbol k takes bits bps·k to bps·k+bps−1; per-slot selects
     - 128 symbols and selects
   * - X1
     - t+4
     - crossbar first level of the window select; training row read issued
     - partial selects
   * - X2
     - t+5
     - crossbar last level, pilot and training insertion
     - 128 slots
   * - L
     - t+6
     - lane launch registers at the east edge, data forced to zero when not valid
     - 4 × 133 bits

The latency from the edge that starts a word's G0 cycle to the edge that launches it on the lane pins is 7 cycles and fixed. The limit is 10, so three transport stages are spare.

The read-offset loop holds only the offset, the row pointer p and the advance bit. Its longest path is the add and the address spread to the eight banks' 48 read-address pins. A word's window (rows p and p+1 in A and B) and its shift amount are valid in the cycle after its G0. B loads the banks' read data every cycle. A loads B when the previous word advanced, with its enable taken from the advance register of the loop itself, not from a later copy. A bank's row is read only from the cycle after its write, and a data token fires only when its upper row was read in the previous cycle.

Slot s of a data word carries data symbol s − k or a pilot, where k is the number of pilots below s. The window parameter ``XBAR_WINDOW`` (W) bounds k to W − 1. A word at pitch P has at most ceil(128 / P) pilots, so the window allows a pitch of ceil(128 / (W − 1)), 9 for W = 16 and 8 for W = 19. The pilot SRAM gives one row of 16 symbols a cycle, which also allows pitch 8. The densest pitch is therefore max(ceil(128 / (W − 1)), 8), and W above 19 buys nothing, so W stays within 9 to 19. The block is built with W = 19 (see Size and floorplan), so the densest pitch is 8 and the pilot reader then runs at the full rate of its SRAM.

The sequencer keeps the pilot phase without a divider. With 128 = q·P + r, computed once when the framer leaves idle, a word whose first pilot is at slot f has q + (f < r) pilots, and the next data word's first pilot is at f − r, or f − r + P when f < r.

Internal interfaces
-------------------

All signals below are in the ``core_clk`` domain unless marked. ``rst_n`` of every unit is its domain's synchronized reset, used synchronously.

Token, from ``txf_sequencer`` to the datapath, in G0:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tok_valid``
     - 1
     - a word is offered
   * - ``tok_fire``
     - 1
     - the word enters G0 in this cycle: ``tok_valid & (tok_insert | gbx_ready)``
   * - ``tok_insert``, ``tok_framing``, ``tok_sf_start``
     - 1 each
     - inserted word, framing marker, first word of a superframe
   * - ``tok_format``
     - 2
     - 0 QPSK, 1 8QAM, 2 16QAM (schedule code 3 already mapped to 2)
   * - ``tok_bits``
     - 10
     - stream bits the word consumes, 0 for an inserted word
   * - ``tok_npilots``
     - 5
     - pilots in the word, 0 to 16
   * - ``tok_first``
     - 8
     - first pilot slot, meaningful when ``tok_npilots`` > 0
   * - ``tok_pitch``
     - 8
     - the shadow pitch, 0 for no pilots
   * - ``tok_row``
     - 6
     - training row of an inserted word
   * - ``gbx_ready``
     - 1
     - from ``txf_gearbox``: a data word may fire in this cycle (a register output)

``txf_pilot`` drives ``pilot_symbols[63:0]`` from a register loaded at the end of G0: the pilots of the word fired in G0, pilot m in bits 4m+3:4m, valid in R1. It is zero when no data word fired. The sequencer hands the pilot reader its shadow ``pilot_last_row`` and ``running``, and waits for ``pilot_ready`` before the first token. When ``running`` rises, the pilot reader loads sequence rows 0 and 1 into a head buffer. After that a four-row ring is refilled one row a cycle, and it restarts from row 2 whenever a token with ``tok_sf_start`` is offered, so a superframe start costs no cycle.

The sequencer registers ``cfg_enable`` in the core domain first, so offers stop at the second edge after the enable falls. On leaving idle it computes q and r by repeated subtraction, which takes up to 18 cycles before the first token. Draining lasts exactly seven cycles after the last cycle in which a token could fire. A four-entry queue holds prefetched schedule entries, and the next schedule address is steered straight from the macro's read data (the ``LAST`` bit), which lets one-word entries and superframe ends run without a bubble.

The gearbox counts the rows it holds (``gbx_rows_held``), and ``txf_fec_in`` raises ``fec_ready`` for the next cycle while the held rows plus the row in the input register are at most 62. After reset the row pointer stands on a notional row 63, and the first read of row 0 steps past it without a word, which loads row 0 into A through the normal path. Low slots can have fewer pilots below them than W − 1 at the densest legal pitch, so each slot's window in the crossbar is sized by ceil(s / floor pitch), which keeps the crossbar near 12,000 cells.

Configuration, between ``txf_csr`` and ``txf_sequencer``: ``cfg_enable``, ``cfg_pitch[7:0]`` and ``cfg_last_row[7:0]`` are ``cfg_clk`` registers read in the core domain; ``tbl_busy`` is a core register that is high while a table access is in progress; ``running`` and ``draining`` are core registers read by the configuration domain. ``txf_csr`` also reads the sequencer's ``tok_valid`` and ``tok_insert`` and the gearbox's ``gbx_ready`` for the underrun flag, all core registers.

Table ports, from the table engine in ``txf_csr`` (core domain) to the unit that owns each SRAM. Each is a 1RW port with read data on the cycle after ``ce``, used only while the framer is idle:

.. list-table::
   :header-rows: 1

   * - Port
     - Owner
     - Address
     - Data
   * - ``sch_tbl_ce``, ``_we``, ``_addr``, ``_wdata``, ``_rdata``
     - ``txf_sequencer``
     - 7
     - 64
   * - ``pil_tbl_ce``, ``_we``, ``_addr``, ``_wdata``, ``_rdata``
     - ``txf_pilot``
     - 8
     - 64
   * - ``trn_tbl_ce``, ``_we``, ``_addr``, ``_wdata``, ``_rdata``
     - ``txf_training``
     - 6
     - 512, slot s in bits 4s+3:4s

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Wrapper
   * - Gearbox banks, bank b holds row bits 64b to 64b+63
     - ``fakeregfile_64x64``
     - 8
     - ``txf_sram_regfile``
   * - Rate schedule, 128 entries
     - ``fakeram7_128x64``
     - 1
     - ``txf_sram_schedule``
   * - Pilot sequence, 16 four-bit symbols a row
     - ``fakeram_256x64``
     - 1
     - ``txf_sram_pilot``
   * - Training words, slots 0 to 63 (south) and 64 to 127 (north) of a row
     - ``fakeram7_64x256``
     - 2
     - ``txf_sram_training``

The register-file derivative puts the training, schedule and pilot stores on other macros behind the same wrappers (see Register-file derivative). Each wrapper instantiates its macro, and each macro has a behavioural model of our own (``rtl/models/``), written from the LEF's pins: a synchronous read that gives the addressed row after the clock edge, and a write of the whole row. The regfile model asserts that its two ports never meet on one address. The macros' Liberty is typical-only, so their paths carry a 10% derate and every figure that rests on them is an estimate.

Clock gating
------------

Release 2.0 gates the clocks of the SRAMs and of the register banks that idle, on new base layers, because release 1.3's power reports of both grades (sections Where the power goes, and Idle cycles and what gating them would save) put 55% of the block's power in SRAM clock pins that toggle in every cycle: the macros' Liberty gives a clock edge the same energy whether the macro is enabled or not. Every gate is a ``txf_clock_gate``, the kit's integrated clock gate (a latch that is open while the clock is low, and an AND), whose test enable is ``scan_en``. No other cell gates a clock, and synthesis infers none.

**Rule.** An SRAM keeps its own enable pins as before, and its gate's enable is 1 in every cycle in which a port behind it is enabled. The gate may also open in a few more cycles, which costs only power, so a macro behind a gate sees exactly the accesses it saw ungated. A pipeline register that loaded in every cycle in release 1.3 is gated on the valid of its stage's token, and nothing reads it while that valid is 0. A register that had a hold multiplexer loses it, and its gate's enable must equal the old load condition exactly, because a gate that opens in one cycle too many loads a wrong value there (a ring row gated on ``ring_pending`` alone would take row 2 at every superframe start).

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Gate (instance)
     - Clocks
     - Enable
     - Gate closed in release 1.3's workload run (whole run / while running)
   * - ``u_gearbox.g_bank[b].u_bank.u_wgate``, b = 0 to 7
     - ``wclk`` of bank b
     - ``wr_valid``, the bank's write enable itself, a register of ``txf_fec_in``
     - 39.4% / 9.1%
   * - ``u_gearbox.g_bank[b].u_bank.u_rgate``
     - ``rclk`` of bank b
     - ``gbx_rows_held`` ≥ 2, from the row-count register. The read enable itself (``held`` ≥ 2, or ≥ 3 when the word advances) waits for the late fire decision and would miss the gate's setup; the register form differs from it only in a cycle that advances with exactly two rows held.
     - 31.4% / 0.0%
   * - ``u_pilot.u_sram.u_gate``
     - ``clk`` of the pilot SRAM
     - the SRAM's ``ce``
     - 81.7% / 74.4%
   * - ``u_sequencer.u_fetch.u_sram.u_gate``
     - ``clk`` of the schedule SRAM
     - the SRAM's ``ce``
     - 97.4% / 96.8%
   * - ``u_training.u_south.u_gate``, ``u_training.u_north.u_gate``
     - ``clk`` of each training SRAM
     - the SRAMs' ``ce``
     - 98.7% / 99.4%
   * - ``u_gearbox.u_window_gate`` (release 1.0)
     - row window A (512 flops)
     - ``advance_q``
     -
   * - ``u_gearbox.u_high_gate``
     - row window B (512 flops)
     - ``upper_read``, the read enable registered: the banks' read data changes only at an edge that reads, so B takes a new value only at the edge after it
     - 31.4% / 0.0%
   * - ``u_fec_in.u_in_gate`` (release 1.0)
     - FEC input row (512 flops)
     - ``accept``
     -
   * - ``u_rotator.u_r1_gate``
     - coarse-shift result and fine shift amount (548 flops)
     - ``r1_valid``, a token in R1
     - 36.1% / 1.3%
   * - ``u_rotator.u_r2_gate``
     - ``m_word`` (512 flops)
     - ``r2_valid``, a token in R2
     - 36.1% / 1.3%
   * - ``u_mapper.u_m_gate``
     - ``x1_symbols`` (512 flops)
     - ``m_valid``, a token in M
     - 35.7% / 0.6%
   * - ``u_slot_select.u_r1_gate``, ``u_r2_gate``, ``u_m_gate``
     - the slot selector's R2, M and X1 registers (the pilot positions and their thermometers, the per-slot counts and pilot marks, the pilot symbols and the word fields)
     - ``r1_valid``, ``r2_valid``, ``m_valid``
     - about 36% / 1% (the valids; the registers themselves hold their value in 98% of running cycles, while the pitch is constant)
   * - ``u_crossbar.u_x1_gate``
     - the partial selects, group selects and word fields of X2 (1,578 flops)
     - ``x1_valid``
     - 36.6% / 2.0%
   * - ``u_crossbar.u_x2_gate``
     - ``l_slots`` and the word fields of L (517 flops)
     - ``x2_valid``
     - 35.6% / 0.6%
   * - ``u_pilot.g_ring[i].u_gate``, i = 0 to 3
     - pilot ring row i (64 flops)
     - ``ring_pending`` and ``ring_slot`` = i
     - 95.9% (rows) / 74.6%
   * - ``u_pilot.g_head[i].u_gate``, i = 0 and 1
     - pilot head row i (64 flops)
     - ``head_first`` (row 0) and ``head_second`` (row 1)
     - 99.9% / 99.9%
   * - ``u_sequencer.u_fetch.g_queue[i].u_gate``, i = 0 to 3
     - schedule queue entry i (19 flops)
     - ``push`` and ``write_ptr`` = i
     - 99.5% (rows) / 96.8%
   * - ``u_csr.u_table.u_low_gate``, ``u_high_gate``
     - the table engine's row buffer, bits 0 to 63 and 64 to 511
     - a merge of a write; a merge of a training write
     - 98.4% / 100.0%

Not gated: the lane launch registers and the forwarded lane clocks. The launch registers take a new value in all but 0.6% of the cycles in which the framer runs (0.37 mW estimated over the whole run), and a lane's data and its clock inverter hang from one branch so that the lane window and the 50 ps pin skew rest on equal paths; a gate on the data side alone would add its delay to the data and not to the clock. The lane clocks must run whenever ``core_clk`` does. Also not gated: the registers of G0 (their load decision is the late fire decision), registers of 64 flops or fewer besides the rows above, the ``cfg_clk`` domain (0.07 mW of clock cells), and the spare flops.

**Place in the tree.** An SRAM gate takes the place of release 1.3's SRAM clock buffer. Before the tree is built its clock pin is taken off ``core_clk`` and the gate is moved into the channel in front of its macro pin, so that its output drives that one pin over a short wire. After the tree is built its clock pin joins the register tree at the input net of the free leaf buffer nearest the pin, or one level up when that leaves the macro nearer 0 to 50 ps ahead of its neighbour registers. The smallest gate is slower than the buffer it replaces (31.6 ps against 20.8 ps at SS into 5.8 fF), so the flow gives the SRAM gates the kit's ``ICGx4``, under the wrapper's instance name. The tree step stops when a macro pin is left more than 15 ps after its neighbour registers, and it sets no bound on how far ahead a move up leaves one; the clock report judges every macro clock pin with the registers (Insertion and skew). In release 2.0's layouts every SRAM gate went one level up, which the step expects to leave the macro pins between 10.4 ps after and 21.5 ps before their neighbour registers at SS at 1.125 GHz (0.6 ps after to 11.7 ps before at 1.25 GHz), against 25 to 40 ps before in release 1.3. Hold at the SRAM inputs loses what the lead lost, so the post-route repair adds hold buffers at those pins. A register gate stands below the upper tree, and the tree builder builds and balances the subtree below it against the ungated leaves. The SDC needs no line for a gate: the timer propagates ``core_clk`` through it and checks its enable like a latch input.

**Enable timing.** A gate's clock arrives earlier than its registers' clock: an SRAM gate by one leaf buffer, about 25 ps at SS, and a register gate by its own delay and its subtree's, about 60 to 120 ps at SS for the gates of 500 flops or more. The gate's setup on its enable is 45 to 57 ps at SS. An enable launched at the registers' arrival therefore has about 888.9 − 25 − 120 − 57 = 687 ps at 1.125 GHz and 800 − 25 − 120 − 57 = 598 ps at 1.25 GHz. Every new enable is a register output or a few gates from registers of the same clock, and none waits for the fire decision. The pilot SRAM's ``ce`` is the deepest, about six levels. The one enable from a port is release 1.0's ``u_fec_in.u_in_gate`` (``accept``, from ``fec_valid`` with its 400 ps input budget), which had 109 ps of setup slack at 1.25 GHz in release 1.3. Hold at the gate is the latch closing at the gate's clock edge against an enable launched by a register clocked later, so the lead adds to the hold slack at FF instead of taking from it (88.8 and 116.2 ps on the two gates of release 1.3). The sign-off's timing checks both at every corner, and the post-route repair keeps the register hold margin of 15 ps at gate enables too. The worst setup path of release 1.3 at 1.25 GHz (``r1_first`` to ``r2_placed``, 28.6 ps) now ends behind ``u_slot_select.u_r1_gate``, so the balance of that gate's subtree decides it.

**Insertion and skew.** Below a register gate the tree builder balances the gated leaves against the free ones, within the 80 ps skew and 350 ps insertion of ``core_clk``. The gate stage replaces about one buffer level of the subtree, so the insertion at its registers stays near that of the free leaves; the clock report checks both limits on the final views over every ``core_clk`` sink together: the registers, gated ones included, and every macro clock pin (the read and write clocks of a two-port macro both count).

**Test.** In ``shift`` (``scan_en`` = 1) every gate passes the clock, so every scan flop shifts and every SRAM is clocked as in release 1.3. In capture (``test_mode`` = 1, ``scan_en`` = 0) every gate follows its functional enable, which comes from scan flops, so a fault on a register gate's enable shows in the flops behind it, while the gates' own latches are not scanned. The SRAMs are black boxes in capture, so nothing observes the enable, test enable or clock pins of the 20 SRAM gates, nor the ``held`` ≥ 2 compare that feeds only the read-clock gates. These faults are untested by scan. ``scan_en`` is constant by case analysis in every mode, so the tester must settle it at every test-enable pin while the shift clock is low (2.5 ns), before the next rising edge. Each gate's latch is open in that phase, so the first capture edge already sees the functional enable.

**Resets.** Every enable is 0 from the second edge of a core reset (e2): the valids, ``wr_valid``, the ring and queue pending bits, the merge states and ``running`` are reset, and ``gbx_rows_held`` is reset to 1. Between e1 and e2 the enables follow the old state, as the registers did ungated. The registers behind a register gate have no reset and hold their last value through a reset; nothing reads them before a valid token has loaded them again. A configuration reset acts on the gates as a disable does (through ``ENABLE``, the sequencer's state and ``running``), and through the table engine's ``ce`` outputs, which the gates follow.

**What catches a wrong enable.** An SRAM gate that misses an enabled cycle loses a write or a read, which shows at the ports as a wrong lane word or a wrong table read back. The gearbox also asserts in simulation that the read clocks are open whenever the banks read, the one SRAM gate whose enable is not the port's own. A register gate on a valid that misses a cycle leaves a stale value in a valid word, which shows on the lanes. A gate that replaces a hold multiplexer (ring, head, queue, row buffer) loads a wrong pilot row, schedule entry or table row when it opens at a wrong cycle, which shows at the lanes or in a table read. An SRAM or valid gate that opens in too many cycles changes no port and only costs power, so a mutant that widens one (``held`` ≥ 2 made ≥ 1, a valid stuck at 1) can survive the bench. The power report compares each gate's enabled cycles with its SRAM's enables and its registers' new values in the workload run.

**Power.** The locked goal on the sign-off's ``power_mw`` is 88.0 mW at 1.125 GHz and 98.0 mW at 1.25 GHz on the whole workload run, 20% below release 1.3's 110.3 and 122.7 mW. The running window, from the workload's first lane word to its last (1087.7 to 3146.6 ns at 1.125 GHz, 978.8 to 2831.6 ns at 1.25 GHz), is measured by the same power check in configurations of their own (``signoff/lenana_txf_running.toml``, ``signoff/lenana_txf_1g25_running.toml``). On release 1.3's final views it gave 117.19 and 130.29 mW, so 2.0 must reach 105.47 and 117.26 mW. Release 1.3's report estimated 28.7 / 31.9 mW for the SRAM gates over the whole run and 13.5 / 15.0 mW while running. For the register gates as planned the estimate is about 5.1 mW over the whole run and 1.8 mW while running at 1.125 GHz, since most of them open on their stage's valid.

Budgets
-------

**Lane window.** Lane data leaves a launch register on the rising edge of ``core_clk``, and the lane clock is ``core_clk`` inverted, so at the pins it rises half a period (444.4 ps) after the data changes. Let d be the data's arrival at its pin less the clock's arrival at its pin, both counted from the same ``core_clk`` edge before the half period is added. The data is then valid 444.4 − d ps before the clock's rising edge and 444.4 + d ps after it. Both must be at least 280 ps, so d must stay within ±164.4 ps, and within ±139.4 ps once the 25 ps setup uncertainty is taken off. The lane clock inverter is placed in the middle of its lane's launch strip and hangs from the same clock branch as the lane's launch registers. Its delay then stands in for the registers' clock-to-output delay and d stays small. The pin skew limits (50 ps within a lane, counted with the clock edge shifted by half a period, and 200 ps across lanes) are tighter than the window, so they decide the strip.

**Port budgets.** The FEC inputs have 888.9 − 400 − 25 = 463.9 ps after their input delay, less the flop's setup, so they go straight into flops at the west edge. ``fec_ready`` leaves a flop at the edge, with the same 463.9 ps for clock-to-output, the reset gate and the output buffer. The AXI ports have 1777.8 − 890 − 25 = 862.8 ps each way and are registered on both sides.

**Read-offset loop.** The loop runs from the offset register through the 10-bit add, the advance decision and the read address p + 1 + advance, to the 48 read-address pins of the eight banks. At SS we expect about 50 ps of clock-to-output, 150 ps for the add, 100 ps for the address increment and select, 150 ps of buffered wire across the gearbox column, and 55 ps of SRAM setup with its 10% derate. That is about 505 ps against 888.9 − 25 = 863.9 ps.

**Crossings.** The paths between ``core_clk`` and ``cfg_clk`` have one ``core_clk`` period, less 45 ps of setup uncertainty (25 ps plus the 20 ps pin offset allowed to integration).

**Hold margins.** Timing repair aims at 15 ps of hold slack at every register at SS and FF, because extraction read hold up to 12 ps worse than the global routes on the scan inputs. The SRAMs' hold requirement comes only from their typical view, 50 ps on every input pin (address, write data, enables and write mask) after the rising edge of ``clk``, ``rclk`` or ``wclk``, at every transition. Their SS and FF figures are not characterized, so we allow them the same 10% that the constraints put on the macros' own delays. That adds 5 ps to the register margin, and every SRAM input pin must keep 20 ps of hold slack at SS and FF on the extracted layout. The post-route repair works to these two margins on extracted parasitics and fails when one is left short.

**Clock transitions.** Every clock transition keeps a tenth of its limit in hand: at most 54 ps at the clock pins at TT, where the limit for ASAP7 is 60 ps, and at most 288 ps on any pin of a tree at any corner, against the kit's 320 ps. A single buffer for a lane's 134 clock pins gave 58.7 ps at TT, so each lane strip is split south to north between two buffers of the same size.

**Latency.** Seven cycles from G0 to the lane pins, three below the limit of 10.

Size and floorplan
------------------

The pipeline registers alone hold about 6,200 flip-flops. The architecture's estimate is 29,000 cells at synthesis, and scan, hold repair and the clock tree add to that at placement. The first synthesis gave 34,177 cells at W = 16, and the first routed block held about 41,500 cells besides taps and fill. W moves the crossbar only through the densest pitch, about 1,300 cells from 16 to 19, so we set W to 19, the value nearest the planned 48,000 placed cells. The remaining gap of about 5,000 cells is not closed by padding, and the planned size is corrected to the measured count.

The macros take 6,048 um² (eight regfiles of 234.1 um², the schedule SRAM of 361.2 um², the pilot SRAM of 702.2 um² and two training SRAMs of 1,556.1 um²). The die is 1.25 times as tall as wide, and the starting utilization (standard-cell area of the scan-inserted netlist plus macro area, over the core less the PLL keep-out) is 46%. The keep-out is a sixth of the width by a quarter of the height, so it takes 1/24 of the core. With about 5,800 um² of cells, the width W follows from 0.46 × (23/24) × 1.25 W² = 11,850 um², which gives W = 146.6 um and a height of 183.3 um. The outline is fixed from the frozen netlist.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - West edge
     - FEC pins and input registers
   * - West
     - gearbox as four back-to-back pairs stacked south to north, bank 2p facing west (R0) and bank 2p+1 facing east (MY)
   * - Centre-west
     - row window and rotator, full height in bit order
   * - Centre, south and north edges
     - training SRAM for slots 0 to 63 on the south edge and for slots 64 to 127 on the north edge, both facing east (MY), with the mapper between them
   * - Centre-east
     - crossbar and insertion in slot order, with the sequencer, schedule and pilot SRAMs near the south centre and the AXI slave by the south pins
   * - East edge below the keep-out
     - lane launch strip, lane 0 south to lane 3 north, each lane clock pin in the middle of its lane's pins

Data flows west to east, and bits and slots run south to north on every stage. The PLL keep-out in the northeast corner has no rows, cells, taps or M1 to M6 metal, the power grid included. Macro pins are all on one edge in M4, and the macros block M1 to M4, so only M5 to M7 cross them. No macro's pin edge faces the keep-out or the die edge, and each has a channel of at least 6 um in front of it.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with M8 and M9 as the block's supply pins. Static drop must stay within 2% per rail at the statement of work's macro powers.

The ``core_clk`` tree uses M5 and above with a non-default rule and strong buffers, within 350 ps of insertion delay and 80 ps of skew over all its sinks, SRAM clock pins included. The ``cfg_clk`` tree ends within about 30 ps of it. Each lane's launch registers and its clock inverter hang from one branch, which ends in two buffers of the same size. SRAM clock gates join the register tree after it is built, each in front of its macro pin, which keeps the macros near their neighbour registers' arrival (see Clock gating), so that the macro inputs need few hold buffers. Synthesis maps to LVT, with SLVT only where a path needs it, and the layout's repair moves cells that have slack to RVT, which has far less leakage. SLVT must stay at or below 35% of cells. The routed block at commit 2d60f35 was 93.3% RVT, 5.7% LVT and 1.0% SLVT.

Speed grades
------------

The block is built in two speed grades from the same RTL, outline, pins, PLL keep-out, macro placement and power grid, so that either drops into the same chip floorplan. The core_clk period is the only parameter of the constraints (``CORE_PERIOD_PS``), and ``cfg_clk`` and the lane clocks follow from it. The pin placer puts the south-edge pins by connectivity, which differs between the grades' netlists, so the flow places them from a table made from release 1.0's layout.

.. list-table::
   :header-rows: 1

   * - Grade
     - Level
     - ``core_clk`` and lane clocks
     - ``cfg_clk``
     - Lane clock after its data
   * - 1.125 GHz
     - ``lenana_txf``
     - 888.9 ps
     - 1777.8 ps
     - 444.4 ps
   * - 1.25 GHz
     - ``lenana_txf_1g25``
     - 800 ps
     - 1600 ps
     - 400 ps

Everything that the chip or the receiver sees in absolute time stays the same in both grades: the uncertainty of 25 ps for setup and 8 ps for hold, the 20 ps offset between ``cfg_clk`` and ``core_clk`` at our pins, 5% on-chip variation and 10% on the SRAMs' own delays, the FEC budgets of 400 ps and the AXI4-Lite budgets of 890 ps each way, the lane window of 280 ps each side of the lane clock, the pin skew limits, the clock tree's insertion and skew limits, the hold margins, the clock transition margins, the SLVT share, the drop limit and the latency of 10 cycles. Scan shift stays at 200 MHz, and capture runs on the shift clock as before.

At 800 ps the internal paths lose 88.9 ps and the lane outputs 44.45 ps, since only half the period lies between a lane's data and its clock. The budgets above become:

* FEC inputs and ``fec_ready``: 800 − 400 − 25 = 375 ps.
* AXI4-Lite: 1600 − 890 − 25 = 685 ps each way.
* Lane window: d must stay within ±120 ps, and within ±95 ps once the setup uncertainty is taken off.
* Read-offset loop: about 505 ps against 800 − 25 = 775 ps.

The SRAMs' power for the drop analysis scales with the clock. Their figures at 1.125 GHz (1.5 mW for a gearbox regfile, 3.0 mW for each training SRAM, 1.8 mW for the pilot SRAM and 1.2 mW for the schedule SRAM) stand for the energy of their accesses, and the block makes the same accesses per cycle in both grades, so at 1.25 GHz the figures are 1.25 / 1.125 times as high: 1.667, 3.333, 2.0 and 1.333 mW. Whatever leakage they include does not grow with the clock, so the scaled figures err high rather than low. The cells' own power is computed by the sign-off command from the grade's own activity and clock.

Compact derivative
------------------

A second chip floorplan has less room for its two framers, so the 1.125 GHz block is also built as a compact derivative, level ``lenana_txf_compact``. It has the same RTL, function, clocks, modes, constraints, pins and pin edges, PLL keep-out rule, routing layers, macros and targets as the 1.125 GHz grade, in an outline of at most 23,000 um², 1.25 times as tall as wide. It is a layout of its own, so it is base-layer set 3 with metal revision 0 and reads ``REVISION`` = 0x30 and ``INFO`` = 0x3007_0813 (see Revision field). Its design description, ``design_compact.json``, defines ``TXF_REVISION`` as 8'h30, which ``txf_csr`` takes in place of its own 0x20, and states 0x3007_0813 as the bench's ``TXF_INFO``. Synthesis, the equivalence reference and the sign-off's RTL runs read the define from that description. The grades' descriptions define nothing, so their netlists stay as released, byte for byte.

One set of layout scripts serves all three levels. The derivative's own settings (its outline, the moved south pins and a bound on the SRAM gates per clock net) override the grades' in ``flow/levels/lenana_txf_compact.tcl``, and every other place, channel and pitch follows from the outline by the grades' rules.

Outline
~~~~~~~

The starting utilization is the derivative's own target. The grades' 46% would need a die of about 26,600 um², which no outline within 23,000 um² can give. The frozen netlist has 5,681.1 um² of cells (counted with the scan flops' area) and 6,048.2 um² of macros. At 56.5% starting utilization the core less the keep-out must hold 20,760 um², and the same equation as for the grades, 0.565 × (23/24) × 1.25 W² ≈ 11,729 um² with the 2.16 um core margin on every side, gives a die of 135.324 by 169.020 um (22,872.5 um², height over width 1.249) once the core is snapped to whole sites and row pairs. The keep-out is a sixth of the die's width by a quarter of its height, measured from the die's northeast corner, so it covers x from 112.770 um and y from 126.765 um (22.55 by 42.26 um). The outline is fixed in the level's settings, so a new netlist does not move it.

The grades leave room where the derivative finds it. Release 2.0's layout is empty in the corners by gearbox pairs 0 and 3, in the northwest and around the north training SRAM, and its cells fill the core less the macros to 29%. The derivative fills its free area to 39% before repair. With the macros, the final layout uses 60% of the core by the router's count (12,951 um² of cells and macros), against 49% in the 1.125 GHz grade.

Floorplan
~~~~~~~~~

The macros stand as in the grades, by the same rules, since the data still flows west to east with bits and slots south to north.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower left, um)
     - Pins face
     - Channel in front of the pins
   * - gearbox banks 0, 2, 4, 6 (pair p = bank / 2)
     - x 18.36, y 8.784 + 41.184 p
     - west (R0)
     - 16.2 um to the FEC pins, for the input registers
   * - gearbox banks 1, 3, 5, 7
     - x 26.72, same y
     - east (MY)
     - 15.96 um to the training SRAMs, for the row window and rotator
   * - training SRAM, slots 0 to 63
     - x 51.037, y 2.16
     - east (MY)
     - 12.0 um to the schedule and pilot SRAMs
   * - training SRAM, slots 64 to 127
     - x 51.037, y 120.048
     - east (MY)
     - 28.48 um to the keep-out's west edge
   * - schedule SRAM
     - x 96.287, y 2.16
     - east (MY)
     - 20.15 um to the core's east edge
   * - pilot SRAM
     - x 96.287, y 24.864
     - east (MY)
     - 20.15 um to the core's east edge

Each pair of banks is centred on its quarter of the core height, 41.18 um apart against 45.9 um in the grades, so 13.2 um separate the pairs. The row window and rotator fill the 16 um between the banks and the training SRAMs over the full height, the mapper and crossbar the centre between the training SRAMs, and the sequencer, AXI slave and lane strips the east, as in the grades. Only M5 to M7 cross the macros. Every macro keeps a channel of at least 12 um in front of its pins, against the 6 um the floorplan rule asks, which leaves room for the hold buffers at the SRAM inputs that the post-route repair adds. The densest channel is the rotator's: about 1,020 wires of the cyclic shift cross any horizontal cut through it, against about 750 usable tracks of M3, M5 and M7 in its 16 um, so some 270 run over the banks or the training SRAMs on M5 and M7. The congestion map of the trial (below) shows how full it runs.

Pins
~~~~

Pins keep their edges, layers and order. The 514 FEC pins spread over the west edge on M4 with 3 um left at each corner, at 0.317 um (6.6 tracks of M4). The lane pins take the east edge below the keep-out, lane 0 south to lane 3 north, on M4: each lane has 30.19 um for its 128 data, 4 control and 1 valid pins and its clock pin in the middle, 0.225 um a pin (4.7 tracks), against 0.252 um in the grades. The 146 south pins (test, scan, AXI4-Lite, clocks and resets) are on M5 as the grades' table places them, in three groups that keep their order. The test pins from x 3.1 to 21.8 um stay, west of the gearbox banks. The scan pins from x 53.5 to 55.4 um stand west of the south training SRAM and move with it by half the width lost (7.452 um). The AXI4-Lite, clock and reset pins from x 123.5 to 140.9 um keep their distance from the east edge (14.904 um). Each moved pin goes onto the nearest M5 track, and the pins of a group keep their spacing of two tracks, since a whole group moves by one amount.

Each lane's launch strip is as long as its pin span, 30.2 um against 33.7 um in the grades, so the paths from the lane buffers to the pins are shorter and the in-lane skew limit of 50 ps keeps more margin than the grades' 18.5 ps at SS.

Power grid
~~~~~~~~~~

The grid keeps the grades' pitches (M5 2.7 um, M6 5.4 um, M7 to M9 10.8 um). The workload power stays near 78 mW, so the current per area rises by the area ratio, 1.23, and the grades' drop of 1.14% on VDD would reach about 1.4% if it scaled with it. The 2% limit leaves room, so the grid is not made denser. The trial layout's sign-off run, with the limits' macro powers (21.0 mW in all), measured 1.17% on VDD and 1.03% on VSS, with the worst nodes beside gearbox banks 7 and 5. The drop rose less than the density because its worst nodes sit at the banks, whose own power and distance to the M9 straps are as in the grades.

Clock tree
~~~~~~~~~~

The targets are the grades': at most 350 ps of ``core_clk`` insertion and 80 ps of skew over every ``core_clk`` sink, gated registers and SRAM clock pins included, at SS and FF, and 54 ps of clock transition at the clock pins at TT against the 60 ps limit, which our clock report and the sign-off both measure at TT. The sign-off also holds the ``core_clk`` port registers within 5% of the period (44.4 ps) of their mean arrival.

In the first routed trial the SRAM gates of gearbox banks 2 to 7 took their clock from one tree net, whose wire spans 83 um of the height. Its BUFx12f gave 68.6 ps of transition at the gates at TT, and the ``fec_ready`` register on a branch of the same net came 47 ps after the port registers' mean at SS. A BUFx24 on that net still gave 60.1 ps. The level therefore bounds the SRAM gates on one tree net to four: the loads of a net with more are cut by height into groups of four gates, and each group but the driver's own gets a twin of the driver on the same input net, at the group's centre, so every load keeps its level of the tree. The grades set no bound, so their trees are as before.

Trial
~~~~~

The first layout at this outline was placed, routed and taken through sign-off before the outline was fixed. Global routing ended with no overflow, at 22.5% of the tracks, and the post-route repair met every margin, with +64.6 ps of setup slack at SS. The sign-off failed on the port skew above, and our clock report on the transition, which the bound on SRAM gates per net mended. The record of the trials (``runs/compact_trial.rst``) gives the congestion map, the worst paths and the layout picture.

Register-file derivative
------------------------

The register-file derivative, level ``lenana_txf_regfile``, is the 1.125 GHz block built from fewer macro types. It has the same function, clocks, modes, constraints, pins and pin edges, PLL keep-out rule, routing layers and targets as the 1.125 GHz grade. The training, schedule and pilot stores move onto register files and one narrow SRAM, while the gearbox keeps its eight ``fakeregfile_64x64``. It is a layout of its own on base-layer set 4 with metal revision 0, so it reads ``REVISION`` = 0x40 and ``INFO`` = 0x4007_0813. Its design description, ``design_regfile.json``, defines ``TXF_REVISION`` as 8'h40 and ``TXF_REGFILE_MEMORIES``, and states 0x4007_0813 as the bench's ``TXF_INFO``. The other levels define neither, so their netlists and layouts stay as released.

.. list-table::
   :header-rows: 1

   * - Store
     - Released levels
     - Derivative (instances in the wrapper)
   * - Training, two halves of 64 rows by 256 bits
     - ``fakeram7_64x256``, 33.25 by 46.8 um, one a half
     - four ``fakeregfile_64x64`` a half on one address (``g_bank[i].u_ram``, bank i holds bits 64i to 64i+63), eight in all, 8.36 by 28.0 um each
   * - Schedule, 128 by 64
     - ``fakeram7_128x64``, 16.72 by 21.6 um
     - one ``fakeregfile_128x64`` (``u_ram``), 8.36 by 33.6 um
   * - Pilot, 256 by 64
     - ``fakeram_256x64``, 16.72 by 42.0 um
     - two ``fakeram7_256x32`` on one address (``g_half[i].u_ram``, half i holds bits 32i to 32i+31), 8.36 by 42.0 um each
   * - All macros
     - 12, 6,048.2 um²
     - 19, 4,728.4 um²

Wrappers
~~~~~~~~

The units above the three wrappers (``txf_sram_training``, ``txf_sram_schedule``, ``txf_sram_pilot``) do not change, and each wrapper behaves at its ports exactly as before: a read gives the addressed row one cycle after the cycle with ``ce`` high and ``we`` low, a write takes the whole row, and ``rdata`` holds its value through a write cycle and every cycle with ``ce`` low. A register file has a write and a read port on separate clocks, so the wrapper drives ``wen_in`` = ``ce`` and ``we`` and ``ren_in`` = ``ce`` and not ``we``, both on the one address, with the write mask tied high. A read and a write therefore never meet in one cycle, and the read port holds its output in a write cycle as the single-port macro does. The 256x32 halves take ``ce``, ``we`` and the address as the 256x64 macro did.

Clock gates
~~~~~~~~~~~

Every SRAM clock pin keeps a gate of its own, as in the grades (see Clock gating). A register file's write port is gated on ``ce`` and ``we`` and its read port on ``ce`` and not ``we``, and each pilot half on ``ce``. Each enable is computed once and drives both the gate and the macro's enable pin, so a fault on that net shows at the port. One gate per store would save seven gates a half but would clock both ports of all four banks on every access and hang eight clock pins spread over 58 um on one unbuffered net, and the layout's clock scripts hang each gate beside its own pin. The derivative has 36 SRAM gates against 20: 16 at the gearbox, 16 at the training banks, two at the schedule and two at the pilot halves. The compact derivative's trial showed that 12 gates on one tree net over 83 um give too slow a transition, so the level bounds the SRAM gates on one tree net to four (see Compact derivative, Clock tree).

SRAM clock-pin power
~~~~~~~~~~~~~~~~~~~~

The sign-off's power adds the limits' per-macro figure to each macro's power from its Liberty view (release 2.0's power report of the 1.125 GHz grade shows 21.0 mW of the former in its 77.7 mW), so the estimate below works on that basis. Every macro's clock pin costs the same 1.345 pJ a transition in the kit's typical views, so a pin clocked in every cycle at 1.125 GHz takes 3.03 mW, and a gated pin that share of its enabled cycles. In release 2.0's workload run the training gates were enabled in 1.3% of the cycles, the schedule's in 2.6% and the pilot's in 18.3% (release 2.0's power report of the 1.125 GHz grade). An access now clocks one pin in each of four training banks and in each of two pilot halves, so the training store's clock pins take about 0.32 mW against 0.08 mW and the pilot's about 1.11 mW against 0.56 mW, while the schedule stays at 0.08 mW. The limits add 27.0 mW of per-macro power against the grade's 21.0 mW and seven more macros add about 0.9 mW of leakage. From the grade's 77.7 mW we therefore expect about 85.4 mW against the limit of 88.0 mW, before the 16 added gates and their branches. This is an estimate from typical-only views, and power is the target with the least margin.

Outline
~~~~~~~

The outline follows the statement of work's rule as for the grades: 1.25 times as tall as wide, 46% starting utilization of the core less the keep-out. The first netlist had 5,687.2 um² of cells (counted with the scan flops' area) and 4,728.4 um² of macros, and the grades' equation gives a die of 141.156 by 176.580 um (24,925.3 um², height over width 1.251) once the core is snapped to whole sites and row pairs, against the grades' 28,231 um². The released netlist has 5,688.5 um² of cells, which gives the same die (45.94% starting utilization). The keep-out, a sixth of the width by a quarter of the height from the northeast corner, covers x from 117.630 um and y from 132.435 um (23.53 by 44.15 um). The outline is fixed in the level's settings (``flow/levels/lenana_txf_regfile.tcl``).

Floorplan
~~~~~~~~~

The data flow and so the macro places follow the grades: gearbox banks in back-to-back pairs on the west side, each pair on its quarter of the height, the training store at the centre of the south and north edges, and the tables in a column east of the south training store.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower left, um)
     - Pins face
     - Channel in front of the pins
   * - gearbox banks 0, 2, 4, 6 (pair p = bank / 2)
     - x 18.36, y 9.696 + 43.104 p
     - west (R0)
     - 16.2 um to the FEC pins, for the input registers
   * - gearbox banks 1, 3, 5, 7
     - x 26.72, same y
     - east (MY)
     - 27.1 um to the training banks, for the row window and rotator
   * - training banks 0 and 2 of each half
     - x 62.218; south y 2.16 and 32.352, north y 146.400 and 116.208
     - west (R0)
     - 27.1 um, as above
   * - training banks 1 and 3 of each half
     - x 70.578, same y
     - east (MY)
     - 16.0 um to the tables (south), 38.7 um to the keep-out (north)
   * - schedule register file
     - x 94.938, y 2.16
     - east (MY)
     - 35.7 um to the core's east edge
   * - pilot half 0
     - x 94.938, y 36.864
     - west (R0)
     - 16.0 um to the south training banks
   * - pilot half 1
     - x 103.298, y 36.864
     - east (MY)
     - 27.3 um to the core's east edge

Each training half is two back-to-back pairs, one above the other 2.16 um apart, banks 0 and 1 on the edge. Every bank faces out of its pair, so the 256-bit row leaves a half on both sides, and the crossbar, which takes both halves' 512 bits, has bank faces 27 um to its west (banks 0 and 2) and 16 um to its east (banks 1 and 3). A half is 16.72 by 58.2 um against the 33.25 by 46.8 um of one 64x256 macro, so it gives width back to the logic between the gearbox and the tables. The pilot halves stand back to back 1.08 um above the schedule, as the pilot SRAM did, so the pilot unit reaches half 0 from the west and half 1 from the east. The channel of 16.0 um between the south training banks and the tables serves the east pins of banks 1 and 3 and, above the schedule, the west pins of pilot half 0. Every channel in front of pins is at least 16 um against the 6 um of the floorplan rule, which leaves room for the hold buffers at the macro inputs. The gaps where no pins face are narrower: 15.1 um between the gearbox pairs, 2.16 um between the training pairs and 1.08 um between the schedule and the pilot. The tap cells' halo of 1.08 um around each macro leaves no row in the last two, so no cell can be stranded there.

Pins
~~~~

Pins keep their edges, layers and order. The 514 FEC pins spread over the west edge on M4, 0.332 um apart on average, each on an M4 track. Each lane's 128 data pins span 30.2 um of the east edge below the keep-out, 0.238 um apart on average against 0.252 um in the grades, with its control, valid and clock pins in the same span. The 146 south pins are on M5 as the grades' table places them: the test pins from x 3.1 to 21.8 um stay, the scan pins west of the south training store move with its centre by half the width lost (4.536 um, to x 49.0 to 50.9 um), and the AXI4-Lite, clock and reset pins keep their distance from the east edge (9.072 um, from x 114.4 um).

Power grid
~~~~~~~~~~

The grid keeps the grades' pitches. The limits give the drop analysis 27.0 mW of macro power (1.5 mW for each 64x64 register file, 1.2 mW for the 128x64 one and 0.9 mW for each 256x32 half) against the grade's 21.0 mW, in an area 0.88 times the grade's. The drop grows with the power density at the macros. The grade's worst drop, 1.14% on VDD beside the gearbox banks, would reach about 1.7% if it scaled with the macro power and the area together. That scaling misses the training halves, which now hold 6.0 mW in 973 um² against 3.0 mW in 1,556 um², about the density of a gearbox pair over twice its length. The estimate is therefore only a guide, and the drop is measured on the trial layout before the grid is kept.

Clock tree
~~~~~~~~~~

The targets are the grade's: at most 350 ps of ``core_clk`` insertion and 80 ps of skew over every ``core_clk`` sink, gated registers and the 36 clock pins of the 19 macros included, at SS and FF, and 54 ps of clock transition at the clock pins at TT.

Timing
~~~~~~

The 64x64 register file and the 256x32 SRAM have the same typical timing arcs in the kit's views as the macros they replace, so the paths to and from the stores keep their budgets. The training read reaches the crossbar from eight macros instead of two. The far banks' read pins of the south half are about 52 to 58 um from the band between the halves and up to about 94 um (Manhattan) from the die's centre. A read leaves its macro 218 ps after the clock in the typical view, so with 5% OCV on it and 25 ps of setup uncertainty about 635 ps remain for the wire, the crossbar's select and the capture setup. That budget is an estimate from typical-only views, and the trial's worst paths check it. The pilot's half 1 reaches a pilot unit west of the pair over the pair on M5 to M7, about 17 um further.

Every macro input has a 50 ps hold time in the only view, so with the 8 ps hold uncertainty and the post-route repair's 20 ps margin, each of the 1,412 timed macro inputs (78 on each 64x64 register file, 80 on the schedule and 42 on each pilot half, against 1,299 in the grade) needs a data path of about 78 ps past its clock. The clock scripts aim every macro clock pin at 0 to 50 ps before the registers' clock at SS (at most 15 ps after it), which adds to the hold side of those paths. The tied write-mask pins need no hold cells. The hold buffers fit in the channels, and the trial counts them.

Verification
~~~~~~~~~~~~

The held testbench, its README and the mixed replay case run unchanged under the derivative's description. A bench that checks the new wrappers must write rows whose 64-bit fields (32-bit in the pilot) differ from each other and from row to row, read them back after all rows are written and again after a write to another row, reach every address bit of each store, treat an unknown read as a mismatch, and take a store's read data only in the cycle after a read. ``make wrapper-mutants GRADE=regfile`` runs the held bench on mutants of the three wrappers, and those it cannot catch are listed in ``tb/pending`` with the reason (see the design review, row 39).

Trial
~~~~~

The derivative was placed, routed and taken through the whole sign-off at this outline before the outline was fixed (``runs/regfile_trial.rst``). Global routing ended with no overflow, at 20.0% of the tracks, and detailed routing with no violation. The post-route repair met every margin, and the sign-off run passed every check but its record (no row yet), with +100.2 ps of setup slack at SS, +17.8 ps of hold slack, a drop of 1.17% on VDD and 85.7 mW of workload power against the limit of 88.0 mW.

Revision field
--------------

``INFO`` bits 31:24 hold ``REVISION``, which tells software the layout it runs on:

* bits 7:4 (``INFO`` bits 31:28), the base-layer set: the layers up to the cells' contacts, which fix every transistor, tie cell and spare cell. This base is set 1. Releases 1.0 and 1.1, which had no such field, read 0 there.
* bits 3:0 (``INFO`` bits 27:24), the metal revision on that base, in Gray code: metal revision m reads m XOR (m >> 1). This base reads metal revision 0.

So release 1.2's base read ``REVISION`` = 0x10 and ``INFO`` = 0x1007_0813, in both speed grades. Release 1.3 was metal revision 1 on the same base (see Underrun flag), so it read ``REVISION`` = 0x11 and ``INFO`` = 0x1107_0813 in both grades, after its change moved the net of bit 0 to ``revision_alt_0``. Release 2.0 gates the clocks (see Clock gating), which changes the cells, so it is base-layer set 2 with metal revision 0 and reads ``REVISION`` = 0x20 and ``INFO`` = 0x2007_0813 in both grades. The compact derivative (see Compact derivative) is a layout of its own on base-layer set 3, so it reads ``REVISION`` = 0x30 and ``INFO`` = 0x3007_0813. The register-file derivative (see Register-file derivative) is one on base-layer set 4, so it reads ``REVISION`` = 0x40 and ``INFO`` = 0x4007_0813.

Each of the eight bits comes from its own tie cell (``txf_tie``, a ``TIEHIx1`` for a 1 and a ``TIELOx1`` for a 0, instance ``u_csr.g_revision[i].u_bit``), kept as a cell of its own by synthesis and by every layout stage. The layout places the opposite tie cell (``revision_alt_<i>``) beside each, near the register read logic, with its output unconnected. A metal-only change moves the metal revision one step: since one step of a Gray code changes exactly one bit, it moves one net, that of the bit that changes, from its tie cell to the opposite one beside it, in metal and vias only. Sixteen metal revisions fit on one base; after the sixteenth, or with any change to the base layers, the base-layer set goes up by one and the metal revision starts again at 0.

The RTL states the value in one place, the ``REVISION`` parameter of ``txf_csr``, which a level on other base layers replaces through the define ``TXF_REVISION`` in its design description. A metal change sets it to the new value in the same change, so that the RTL and the equivalence proofs agree with the moved net.

The testbench does not hold the value. It expects the ``INFO`` that the design description of the build it checks states as the bench define ``TXF_INFO`` (``design.json`` for 1.125 GHz, ``design_1g25.json`` for 1.25 GHz, and the description of any later build), and a description without it fails the run that reads ``INFO``. Each description states the value that this field prescribes for its build, so a build on another base-layer set or metal revision is checked against its own value with the bench unchanged. Both descriptions of release 2.0 state 0x2007_0813. Both speed grades are built from one RTL and read the same value on the same base. A metal change that only one grade takes gives that grade the next metal revision; a metal revision number is used by one grade only, and the release record says which, so that a value never stands for two layouts.

Underrun flag
-------------

Release 1.3 added ``STATUS.UNDERRUN`` and ``CTRL.CLEAR_UNDERRUN`` as a metal-only change on release 1.2's base layers, in both grades, and release 2.0 synthesizes them with the rest of the logic on its new base layers, with the same behaviour. The interface document gives it. The RTL was written for the spares: the flag is one register in ``txf_csr``, in the ``core_clk`` domain, whose set and clear are plain terms of signals that already exist.

* Set. ``tok_valid & ~tok_insert & ~gbx_ready``, all three ``core_clk`` registers (``txf_sequencer`` and ``txf_gearbox``), so the set adds no logic depth to a register output. The sequencer clears ``tok_valid`` whenever it is not generating, so a token is only offered while the framer runs and does not drain, and the term needs neither ``running`` nor ``draining``. Before the first token and during the start-up computation ``tok_valid`` is 0.
* Clear. ``cfg_rst_sync_n`` and the write decode that also loads ``ENABLE``, with ``req_wstrb[0]`` and ``req_wdata[1]``. It is a ``cfg_clk`` level that lasts one ``cfg_clk`` cycle, so two ``core_clk`` edges see it, which does no harm to a clear.
* Every cycle from the ports. The set term is 1 exactly when the sequencer offers a data word and the gearbox holds it back, so the interface document's cycle timing (Enable, idle and draining) defines the flag in every cycle. The start-up computation takes max(q + 2, 4) + 2 cycles from leaving idle, with q = 128 div the pitch, before ``tok_valid`` rises. After ``ENABLE`` falls at ``cfg_clk`` edge E, the cycle that begins at core edge E + 1 is the last with ``tok_valid`` at 1, and the framer drains from E + 2. A core reset acts on the flag and the sequencer at the same edge, so a set in the cycle that ends there is lost and one in the cycle before shows until then.
* Priority and reset. The register takes 0 while ``core_rst_sync_n`` is low, else 1 on a set, else 0 on a clear, else keeps its value. The reset is synchronous, like every functional register's. A configuration reset leaves the flag alone because the flag describes the core domain, like the gearbox's rows.
* Crossings. Both are synchronous 2:1 paths between clocks from one source and are timed, not synchronized (see Clocks, resets and modes). The clear path runs from ``cfg_clk`` registers through the decode to the flag and gets one ``core_clk`` period. The flag reaches ``rsp_rdata[3]`` through two gates and gets the time to the next ``cfg_clk`` edge, at least one ``core_clk`` period. A set at the edge that ends the underrun cycle shows in a ``STATUS`` read that samples at a later ``cfg_clk`` edge, one or two ``core_clk`` cycles after that edge.
* Test. In release 1.3 the flag was a spare ``DFFHQNx1``, a plain flop outside the 16 scan chains, whose faults needed patterns of two capture cycles. In release 2.0 it is a scan flop like every other functional register (``u_csr.underrun``, chain 6 in the 1.125 GHz layout), so single-capture patterns reach its next-state logic.

In release 1.3 the change mapped this logic onto spare cells of three groups, chosen for each grade as the groups nearest the nets each part reads (``flow/metal_patch.py`` and ``make metal`` at the tag ``v1.3``). Where a function names an existing net, the plan takes a net of the base with that function, and checks the patched netlist against the resynthesized one before any edit.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - set, inverted: ``~(tok_valid & ~tok_fire)``, where the base's ``tok_fire`` net already holds the insert and gearbox terms
     - ``NAND2x1``, in the group nearest the token nets, so that their added wire stays short
   * - set, and flag or set, inverted
     - ``INVx2``, ``NAND2x1``
   * - the latter out of core reset, inverted (kept)
     - ``NAND2x1``
   * - clear enabled: out of configuration reset and ``req_wdata[1]``, delayed for hold
     - ``NOR2x1``, ``BUFx2``, two ``INVx1``
   * - flag and no clear, then out of core reset and set or that, inverted (written)
     - ``NOR2x1``, ``OAI21x1``
   * - next state: written when the ``ENABLE`` write decode is 1, else kept
     - ``AOI21x1``, with the decode on its first input
   * - the flag
     - ``DFFHQNx1``, on its ``core_clk`` leaf already
   * - ``STATUS`` bit 3 into ``rsp_rdata[3]``: the old data, or the flag when the read selects ``STATUS``
     - two ``NOR2x1``, a ``NAND2x1`` and an ``AO22x1``, in the group beside ``rsp_rdata[3]``

The write decode is the slowest input of the flag, so it enters at the last gate: with the decode at 1 the next state is the written value (set, or the flag when no clear), and with it at 0 the kept value (set or the flag). At 800 ps the decode, which also serves the ``cfg_clk`` register writes, arrives too late for three more gates. The clear enable is delayed by a buffer and two inverters, because the ``cfg_clk`` registers that launch it are clocked about 55 ps ahead of the spare flop's leaf at FF. The ``STATUS`` select takes four existing decode nets, two that are 0 and two that are 1 on a ``STATUS`` read, whose combination is exactly such a read. Synthesis built the decode differently at each period, so the nets differ between the grades. The ECO report of each grade names the cells, their places and the nets. Bit 0 of ``REVISION`` moves to ``revision_alt_0`` in the same change.

Spare cells
-----------

Spare cells let a later fix change the logic in metal and vias alone. The layout places them in groups, each of one tie cell and 13 spares, all RVT like most of the logic, so that they add little leakage:

.. list-table::
   :header-rows: 1

   * - Cells in a group
     - For
   * - two ``NAND2x1``, two ``NOR2x1``, ``AOI21x1``, ``OAI21x1``
     - a changed term in the control logic of the AXI slave, the registers, the sequencer or the slot selector
   * - ``AO22x1``
     - a two-input mux, with one of the inverters on its select
   * - two ``INVx1``, one ``INVx2``
     - an inversion, or a stronger one for a longer net
   * - ``XOR2x1``
     - a parity, compare or toggle bit
   * - ``BUFx2``
     - a buffer, or delay for a hold fix
   * - ``DFFHQNx1``
     - a register bit, such as a missed pipeline stage or a sticky flag

Every data input of a group is tied to its ``TIELOx1`` and every output is left open. A fix disconnects the inputs it needs from the tie net and connects them to its logic. The spare flops' clock pins are on ``core_clk``, so the tree builder hangs them on its leaves like any register and a fix that uses one finds its clock already balanced. A flop with its clock tied off would load no clock net, but it would be a register without a clock in every mode, and a fix would have to route a clock to it and judge the leaf it joins again. The cost is 74 clock pins (0.47 fF each at TT) and their clock power, which the run records give. ASAP7 flops have no reset pin, and every functional register here has a synchronous reset, so a spare flop that needs one takes the synchronized reset through a spare gate on its data input. Spare flops are plain flops without scan, outside the 16 chains.

Groups sit on an 18 um grid over the core, with a second grid offset by half a pitch wherever the control units hold 200 cells or more in an 18 um square, and one group beside the west edge of each lane strip. A group stays 1 um clear of the PLL keep-out, of each lane strip (the launch registers and pin drivers of a lane with their clock buffers, whose paths must stay alike) and of each macro's halo, which is 4 um on its pin side for the SRAM inputs' hold buffers and 1 um on the other sides. A grid point that falls on such an area moves to the nearest free point within a third of the pitch, so that the channels between macros also get groups.

The spares go in after the first global placement and the scan stitch, before the electrical repair and the clock tree. They are kept from every repair, the clock tree and the ECO passes (``dont_touch``), and fixed once legalized. The flops are kept from the moment the tree is built, because the tree builder must first move their clock pins onto its leaves. Their area is 1% to 2% of the logic's cell area, which leaves the 46% starting utilization of the frozen outline unchanged. ``make spare-report`` lists each spare with its master, place and group for the next metal fix, and checks the rules above on the final layout.

Test
----

Every functional flip-flop becomes a scan flop in 16 chains, stitched by placement and balanced within 5%. Chains are stitched by placement, so the configuration domain's 143 flops fall into three chains near the AXI slave, where each forms one segment behind a lockup latch (``DLLx1``). In shift both domains are clocked from ``core_clk``, the configuration side through the test clock mux. Clock gates are ICGs whose test enable is ``scan_en``. Capture (``test_mode`` high, ``scan_en`` low) runs on the shift clock and budgets. The scan shift simulation, the four-state reset simulation, the capture mode's timing and the lane window and skew report are our own scripts, because the sign-off command does not measure them.
