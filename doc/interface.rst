Lenana-TXF interface
====================

Lenana-TXF takes a stream of 512-bit FEC codeword rows and sends one 128-slot symbol word per ``core_clk`` cycle on four source-synchronous lanes. Software loads a rate schedule, a pilot sequence and training words over AXI4-Lite, sets the pilot pitch and enables the framer. This page gives every port, register, table format and rule that a testbench needs, including the outcome wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.125 GHz (888.9 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 562.5 MHz, rising edges aligned with every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration domain reset, active low
   * - ``fec_data``
     - in
     - 512
     - ``core_clk``
     - one codeword row, bit 0 first in the bit stream
   * - ``fec_valid``
     - in
     - 1
     - ``core_clk``
     - ``fec_data`` holds a row
   * - ``fec_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes a row at the next edge
   * - ``lane_data``
     - out
     - 512
     - ``lane_fclk[i]``
     - 128 bits a lane, slot order below
   * - ``lane_ctl``
     - out
     - 16
     - ``lane_fclk[i]``
     - four format and marker bits a lane
   * - ``lane_valid``
     - out
     - 4
     - ``lane_fclk[i]``
     - the lane carries a word this cycle
   * - ``lane_fclk``
     - out
     - 4
     -
     - forwarded lane clocks, ``core_clk`` inverted
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 13, 1, 1
     - ``cfg_clk``
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 13, 1, 1
     - ``cfg_clk``
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - read data channel
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 clocks the configuration domain from ``core_clk`` and holds both synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``core_clk``
     - scan chains; ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion

A transfer on a valid/ready pair happens at a rising edge of its clock at which both are high. Every output is driven from a register or, for a ready or valid, from a register gated by its domain's synchronized reset (see Resets).

Bit stream and codeword rows
----------------------------

Accepted rows form one bit stream: row n holds stream bits 512n to 512n+511, with ``fec_data[k]`` as bit 512n+k. The framer reads the stream in order and never skips or repeats a bit. A data word takes the next ``bps × (128 − pilots)`` bits, where ``bps`` is 2, 3 or 4 for QPSK, 8QAM and 16QAM, and pilots is the number of pilot slots in that word.

``fec_ready`` is high while the core domain is out of reset and the gearbox has room for another row. The gearbox holds 64 rows. ``fec_ready`` can fall once fewer than four rows are free, and it stays high while the framer is idle until the gearbox is full. The source may hold ``fec_valid`` low at any time.

Rows and the read position survive a disable and a reset of the configuration domain: the next enable continues at the next unread bit. Only a core reset discards the stored rows and returns the read position to the start of the next accepted row.

Words and slots
---------------

Every word has 128 four-bit slots. Lane ``i`` carries slots 32i to 32i+31 in ``lane_data[128i+127:128i]``, with slot 32i+j in bits 128i+4j+3 to 128i+4j. All four lanes carry one word in the same cycle, with equal ``lane_ctl`` and ``lane_valid``.

``lane_ctl[4i+3:4i]`` of each lane:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - ``FORMAT``
     - 0 QPSK, 1 8QAM, 2 16QAM, 3 inserted word (framing or training)
   * - 2
     - ``SF_START``
     - first word of a superframe
   * - 3
     - ``FRAMING``
     - framing word

When ``lane_valid`` is low, ``lane_data`` and ``lane_ctl`` are 0. ``lane_fclk[i]`` is ``core_clk`` inverted, so it rises half a period after the lane's data changes.

A data word with format ``bps`` and pilot slot set P is built from the next bits of the stream, ``b[0]``, ``b[1]`` and so on, counted from the word's first bit. Data symbol k holds bits ``b[bps·k]`` (least significant) to ``b[bps·k+bps−1]`` and is zero-extended to four bits. Slot s is a pilot when s is in P, and otherwise carries data symbol s − k, where k is the number of pilot slots below s.

A framing or training word replaces a whole word. Its slot s is symbol s of training row ``ROW`` of the schedule entry (see Training table). It takes no stream bits and no pilots.

Pilots
------

``PILOT_PITCH`` of 0 turns pilots off. Otherwise pilots lie on a grid over the data words of a superframe: number the data words of a superframe from 0, skipping framing and training words, and give slot s of data word d the index g = 128·d + s. The slot is a pilot when g is a multiple of ``PILOT_PITCH``. Slot 0 of the first data word is always a pilot.

The pilot slots of a superframe take pilot symbols in order. Pilot j (counted from 0 at the superframe start) carries pilot sequence symbol j mod (16 × (``PILOT_LAST_ROW`` + 1)), which is symbol j mod 16 of pilot row ⌊j / 16⌋ mod (``PILOT_LAST_ROW`` + 1).

The densest pitch is ``max(ceil(128 / (XBAR_WINDOW − 1)), 8)``, which is 8 for the window of 19 that the block is built with. ``PILOT_PITCH`` accepts 0 and the densest pitch up to 255. A write of 1 up to the densest pitch less one ends with SLVERR and no effect.

Example at pitch 12: data word 0 has pilots at slots 0, 12, ..., 120 (11 pilots, 117 data symbols), and data word 1 has its first pilot at slot 4 (g = 132) and pilots at 4, 16, ..., 124 (11 pilots).

Rate schedule
-------------

The schedule holds 128 entries of 64 bits. Each entry gives ``REPEAT`` + 1 words of one kind.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``INSERT``
     - 0 data word, 1 word from the training table
   * - 1
     - ``FRAMING``
     - with ``INSERT``, the words are framing words (``lane_ctl`` bit 3); ignored for data
   * - 3:2
     - ``FORMAT``
     - data words: 0 QPSK, 1 8QAM, 2 16QAM; 3 is sent as 16QAM with format code 2
   * - 4
     - ``LAST``
     - the superframe ends after this entry
   * - 7:5
     -
     - reserved, read as written, no effect
   * - 15:8
     - ``REPEAT``
     - the entry gives ``REPEAT`` + 1 words (1 to 256)
   * - 21:16
     - ``ROW``
     - training row of inserted words
   * - 63:22
     -
     - reserved, read as written, no effect

The framer starts at entry 0 with a new superframe each time it leaves idle. After an entry with ``LAST`` set, and after entry 127, it continues at entry 0 with a new superframe. The first word of every superframe has ``SF_START`` set. Every word of an entry with ``REPEAT`` > 0 uses the same ``ROW``.

The framer issues one word per cycle while the gearbox holds the rows that data words need. When a data word's bits are not all in the gearbox, no word is sent in that cycle (``lane_valid`` low) and the schedule waits, so the order of words never changes. Schedule fetch, one-word entries back to back, superframe starts and pilot reads cost no cycle. A data word is sent only when the row after the one holding its first bit has been written, so the stream's last row is held until the next row arrives.

The gearbox's readiness follows from the FEC handshakes alone. Count the rows accepted since the core domain's last reset from 0, and let a data word's first bit lie in row r of the stream. The word can be issued in a ``core_clk`` cycle only if row r + 1 was accepted at least two edges before the edge that begins the cycle. So with row r + 1 accepted at edge h, the word is held in every cycle that begins before h + 2 and is issued in the cycle that begins at h + 2, unless it was offered later. The first word after a core reset follows the same rule with r = 0.

Enable, idle and draining
-------------------------

The framer is idle after reset. It leaves idle when ``ENABLE`` is 1, no table access is in progress and the core domain is out of reset. On leaving idle it copies ``PILOT_PITCH`` and ``PILOT_LAST_ROW`` into the core domain and uses those copies until it is idle again. When ``ENABLE`` falls (by a write or by a configuration reset), the framer stops issuing words within two ``core_clk`` cycles, sends the words already issued, and returns to idle. Words in flight keep the configuration they started with. If ``ENABLE`` is set again while the framer drains, the framer goes idle first and then starts a new superframe.

Latency is fixed: a word leaves on the lane pins exactly seven ``core_clk`` cycles after it is issued. ``STATUS.RUNNING`` is 1 from leaving idle until the last issued word has left.

Cycle timing
~~~~~~~~~~~~

The core domain keeps a copy of ``ENABLE`` that takes its value at every ``core_clk`` edge. Let E be the ``cfg_clk`` edge at which ``ENABLE`` changes. For a write to ``CTRL`` this is the ``cfg_clk`` edge after the write's handshake, for a configuration reset the edge at which the reset is seen (see Resets). Edges below are counted in ``core_clk`` edges, two to a ``cfg_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Core edge
   * - core copy of ``ENABLE`` changes
     - E + 1
   * - framer leaves idle (``STATUS.RUNNING`` rises), when it is idle at E + 1
     - L = E + 2
   * - first word offered, with q = 128 div ``PILOT_PITCH`` (q = 0 for a pitch of 0 or above 128)
     - L + 2 + max(q + 2, 4)
   * - last cycle in which a word is offered after ``ENABLE`` falls begins at
     - E + 1
   * - draining (``STATUS.DRAINING`` rises)
     - E + 2
   * - idle again (``STATUS.RUNNING`` and ``STATUS.DRAINING`` fall)
     - E + 9

The framer leaves idle at the first edge L that ends a cycle in which it was idle, the core copy of ``ENABLE`` was 1, no table access was in progress and the core domain was out of reset. When ``ENABLE`` rises while the framer drains, L is therefore one edge after it is idle again. After a core reset with ``ENABLE`` at 1, the copy is 1 from the first edge at which the domain's logic runs again, and L is the edge after that. A table access that has been answered is over before a later write to ``CTRL`` can change ``ENABLE``, so only an access cut short by a configuration reset could delay L, until the table engine has finished it a few ``core_clk`` cycles later.

From the first word on, the framer offers a word in every cycle until ``ENABLE`` falls. A word that is offered is either issued in that cycle or, if it is a data word that lacks its row (see Rate schedule), held and offered again in the next cycle. Inserted words are never held. The cycle that begins at E + 1 is the last in which a word can be issued or held. A word offered in it and held is dropped, and the words already issued still leave on the lanes. If ``ENABLE`` falls before the first word is offered, no word is offered in that period.

Underrun flag
-------------

``STATUS.UNDERRUN`` tells software that the FEC encoder fell behind. It is set at the end of every ``core_clk`` cycle in which a data word is offered and held, so the word is held and ``lane_valid`` is low seven cycles later (see Rate schedule and Cycle timing). Idle, draining, the start-up computation before the first word and framing or training words never set it. Once set, it stays 1 until software clears it or the core domain is reset.

The cycle timing gives the flag in every cycle from the ports. In the start-up computation no word is offered, so the flag is set from the first word's cycle on, and only if that word is a data word without its row. After ``ENABLE`` falls at E, a held data word in the cycle that begins at E + 1 still sets the flag, and no later cycle does. Before a core reset the lanes lose the last words issued, but whether each cycle held a word follows from the row handshakes as before. A set in a cycle that ends at the edge at which the core domain's logic is reset (e2 in Resets) is lost to the reset, while a set in the cycle before it holds until that edge and shows in a read that samples at it.

A write to ``CTRL`` with ``WSTRB[0]`` set and ``WDATA[1]`` = 1 (``CLEAR_UNDERRUN``) clears the flag. The write changes ``ENABLE`` as usual, and a write that leaves byte 0 out of ``WSTRB`` clears nothing. The clear takes effect at the ``cfg_clk`` edge at which ``ENABLE`` takes its new value. An underrun in the ``core_clk`` cycle that ends at that edge wins over the clear, so the flag reads 1 afterwards and no underrun after the clear is lost. Underruns in earlier cycles, the ``core_clk`` cycle just before included, are cleared.

A ``STATUS`` read, sampled as under Registers, shows every underrun whose cycle ended at an earlier ``core_clk`` edge, so an underrun shows in a read that samples one or two ``core_clk`` cycles after the underrun cycle ends, whichever ``cfg_clk`` edge comes first. A core reset clears the flag, from the edge at which the core domain's logic is reset (see Resets). A configuration reset leaves it as it is, like the gearbox's rows.

Registers
---------

The AXI map has four regions. The two low address bits are ignored. Every address not listed answers SLVERR, with no effect and ``RDATA`` of 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x0000 to 0x03FF
     - configuration registers
   * - 0x0400 to 0x07FF
     - schedule, entry e at 0x0400 + 8e, bits 31:0 then 63:32
   * - 0x0800 to 0x0FFF
     - pilot sequence, row r at 0x0800 + 8r, symbols 0 to 7 then 8 to 15, symbol m at bits 4m+3:4m of its word
   * - 0x1000 to 0x1FFF
     - training table, row r at 0x1000 + 64r, word w (0 to 15) holding slots 8w to 8w+7, slot 8w+m at bits 4m+3:4m

Configuration registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``ENABLE``, bit 1 ``CLEAR_UNDERRUN`` (write 1 to clear ``STATUS.UNDERRUN``, reads 0); other bits read 0
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bit 0 ``RUNNING``, bit 1 ``DRAINING`` (``ENABLE`` is 0 and words are still in flight), bit 2 ``CORE_RESET`` (1 from e1 of a core reset until its synchronized reset rises, see Resets), bit 3 ``UNDERRUN`` (sticky, see Underrun flag); every bit is sampled at the ``cfg_clk`` edge after the read address handshake, and ``RVALID`` rises at the next ``cfg_clk`` edge
   * - 0x008
     - ``PILOT_PITCH``
     - RW
     - 0x0000_0010
     - bits 7:0 pitch, 0 for no pilots
   * - 0x00C
     - ``PILOT_LAST_ROW``
     - RW
     - 0x0000_00FF
     - bits 7:0 last row of the pilot sequence
   * - 0x010
     - ``INFO``
     - RO
     - see fields
     - bits 7:0 ``XBAR_WINDOW`` (19), bits 15:8 densest pitch (8), bits 23:16 latency in cycles (7), bits 31:24 ``REVISION``: bits 31:28 base-layer set (2), bits 27:24 metal revision in Gray code (0); release 2.0 reads 0x2007_0813

Register writes take only the byte lanes that ``WSTRB`` selects, and bits outside the fields are ignored and read 0. A write to ``STATUS`` or ``INFO`` ends with SLVERR and no effect. ``REVISION`` names the layout, not the behaviour: releases 1.0 and 1.1 read 0 there, release 1.2 reads 0x10, release 1.3 reads 0x11, release 2.0 reads 0x20, the compact derivative of release 2.1 reads 0x30 (base-layer set 3) and the register-file derivative of release 2.2 reads 0x40 (base-layer set 4), and the Lenana-TXF specification (Revision field) says how a metal-only change moves it. A write to ``PILOT_PITCH`` or ``PILOT_LAST_ROW`` while ``ENABLE`` is 1 or ``STATUS.RUNNING`` is 1 ends with SLVERR and no effect. ``ENABLE`` and ``RUNNING`` are judged at the ``cfg_clk`` edge after the handshake, as a ``STATUS`` read accepted in the same cycle samples them. The pitch check applies to the value after the byte lanes are merged. ``CTRL`` can be written at any time.

Table accesses
--------------

A table read or write ends with SLVERR, no effect and ``RDATA`` of 0 if ``ENABLE`` or ``STATUS.RUNNING`` is 1 (judged as under Registers). It reaches the core domain at the second ``cfg_clk`` edge after its handshake, later only behind an access cut short by a configuration reset. It ends with SLVERR, a read with ``RDATA`` of 0 and a write leaving the row wholly old or wholly new, if the core domain's logic is reset at a ``core_clk`` edge after the one at which it reaches the core domain and before the ``cfg_clk`` edge that precedes the rise of its ``BVALID`` or ``RVALID``. A core reset that is over by the edge at which it reaches the core domain does not affect it. Otherwise it ends with OKAY. A table write changes only the bytes that ``WSTRB`` selects in the addressed 32-bit word: the block reads the whole row, merges the bytes and writes the row back, so the rest of the row keeps its contents. A write with ``WSTRB`` of 0 ends with OKAY and changes nothing. The tables keep their contents through a reset of either domain and hold unknown values only after power-up, so software loads every entry and row that the framer will use.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write (AW and W) and read (AR) valid while the slave is free
     - the slave chooses at a ``cfg_clk`` edge at which it is free, from the valids sampled there, a write (AW and W both valid) before a read, and the chosen request's handshake comes at the next ``cfg_clk`` edge; the other request waits
   * - AW and W arrive in different cycles
     - the slave waits for both and takes them in one cycle (``AWREADY`` and ``WREADY`` rise together)
   * - A second request while one is open
     - it waits: the slave serves one transaction at a time, from acceptance to the end of its response handshake
   * - Write of ``ENABLE`` = 1 and a table read valid in the same cycle
     - the write goes first, so the read ends with SLVERR
   * - Table access while the framer is enabled or draining
     - SLVERR, no effect
   * - Write of ``PILOT_PITCH`` or ``PILOT_LAST_ROW`` while enabled or draining
     - SLVERR, no effect, words sent are unchanged
   * - Gearbox read and write of one bank
     - never on one address: a row is read only from the cycle after its write
   * - Table access and the framer on one SRAM port
     - never: the framer leaves idle only when no table access is in progress, and tables are served only while it is idle

Resets
------

Each reset input passes through a two-flop synchronizer in its own domain, for assertion and release alike. Number the rising edges of the domain's clock at which the reset input is sampled low e0, e1 and so on. The synchronized reset is low from e1. From just after e1 every ready and every AXI valid output of the domain is low, so no handshake completes at e2 or later, and the domain's logic is reset at e2. We say the reset is seen at e2. The lane launch registers are reset at e2 too, so ``lane_valid`` falls at e2. On release the synchronized reset rises two edges after the input rises. ``fec_ready`` is high from the edge at which the core domain's synchronized reset rises, while the gearbox has room. The AXI slave's first handshake comes at the earliest two ``cfg_clk`` edges after the edge at which the configuration domain's synchronized reset rises.

At power-up, hold both resets low together for at least four ``cfg_clk`` periods (7.12 ns at 1.125 GHz, 6.4 ns at 1.25 GHz), then release them in either order. A reset of one domain alone after power-up follows the other rules of this section.

While the core domain is in reset, ``fec_ready`` and ``lane_valid`` are low, ``lane_data`` and ``lane_ctl`` are 0, the gearbox is emptied, and table accesses end as under Table accesses. Register accesses work as usual and ``STATUS.CORE_RESET`` reads 1. If ``ENABLE`` is still 1 when the core reset ends, the framer leaves idle and starts a new superframe.

While the configuration domain is in reset, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and the registers return to their reset values, which clears ``ENABLE``. The framer then drains as after a disable, and the gearbox keeps its rows. A transaction accepted before the reset was seen gets no response.

A table write is carried out in the core domain from a complete copy of the request, so a reset of either domain during it leaves the row either wholly old or wholly new.

Scan and test
-------------

In scan shift, ``test_mode`` and ``scan_en`` are 1, ``core_clk`` runs at 200 MHz and also clocks the configuration domain. The 16 chains run from ``scan_in[c]`` to ``scan_out[c]``. ASAP7 scan flops have only an inverted output, so a chain may invert its data. In functional use both test inputs must be 0.
