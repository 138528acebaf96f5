// Lenana-TXF self-checking top-level testbench
module lenana_txf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int EITHER = 3;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] PILOT_PITCH = 13'h008;
  localparam logic [12:0] PILOT_LAST_ROW = 13'h00C;
  localparam logic [12:0] INFO = 13'h010;
  localparam logic [12:0] SCHEDULE_BASE = 13'h0400;
  localparam logic [12:0] PILOT_BASE = 13'h0800;
  localparam logic [12:0] TRAINING_BASE = 13'h1000;

  localparam logic [31:0] INFO_VALUE = 32'h0007_0813;
  localparam int DENSEST_PITCH = 8;
  localparam int GEARBOX_ROWS = 64;
  localparam int MAX_ROWS = 16384;

  localparam int QPSK = 0;
  localparam int QAM8 = 1;
  localparam int QAM16 = 2;

  // Inputs change this long after a clock edge. Verilator lets an input that a
  // process changes at the edge itself reach flops on that same edge.
  localparam realtime SKEW = 0.1ns;

  // Words issued before ENABLE falls reach the pins within this many core
  // cycles of the write response: two cycles to stop, seven of latency, margin.
  localparam int OLD_WORD_WINDOW = 12;

  localparam int FEC_OFF = 0;
  localparam int FEC_ALWAYS = 1;
  localparam int FEC_TOGGLE = 2;
  localparam int FEC_RANDOM = 3;

  // design ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [511:0] fec_data;
  logic         fec_valid;
  logic         fec_ready;
  logic [511:0] lane_data;
  logic [15:0]  lane_ctl;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_fclk;
  logic [12:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [12:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lenana_txf dut (.*);

  // run control and reporting
  string test_name;
  int errors = 0;
  int cycle = 0;
  int watchdog_cycles = 60000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // clocks
  real period_ns;
  realtime core_high;
  realtime core_low;

  initial begin
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high = (period_ps / 2) * 1ps;
    core_low = (period_ps - period_ps / 2) * 1ps;
    core_clk = 1'b0;
    cfg_clk = 1'b0;

    // cfg_clk toggles on every core rising edge, so its rising edges fall on every other one
    forever begin
      #(core_low);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // forwarded lane clocks, sampled mid-phase
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    #(core_high / 2);
    if (checks_on && lane_fclk !== 4'b0000)
      fail($sformatf("lane_fclk %b while core_clk is high", lane_fclk));
  end

  always @(negedge core_clk) begin
    #(core_low / 2);
    if (checks_on && lane_fclk !== 4'b1111)
      fail($sformatf("lane_fclk %b while core_clk is low", lane_fclk));
  end

  // ---------------------------------------------------------------------------
  // Bench model of registers and tables

  bit          enable_model = 1'b0;
  logic [7:0]  pitch_model = 8'h10;
  logic [7:0]  last_row_model = 8'hFF;

  logic [63:0]  sch_tbl [128];
  logic [7:0]   sch_known [128];
  logic [63:0]  pil_tbl [256];
  logic [7:0]   pil_known [256];
  logic [511:0] trn_tbl [64];
  logic [63:0]  trn_known [64];

  initial begin
    for (int i = 0; i < 128; i++) begin
      sch_tbl[i] = '0;
      sch_known[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      pil_tbl[i] = '0;
      pil_known[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      trn_tbl[i] = '0;
      trn_known[i] = '0;
    end
  end

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic logic [63:0] schedule_entry(input bit insert, input bit framing, input int format,
                                                 input bit last, input int repeats, input int row);
    logic [63:0] entry;
    entry = '0;
    entry[0] = insert;
    entry[1] = framing;
    entry[3:2] = format[1:0];
    entry[4] = last;
    entry[15:8] = repeats[7:0];
    entry[21:16] = row[5:0];
    return entry;
  endfunction

  // table word read and merge, by AXI address
  function automatic void table_word(input logic [12:0] addr, output logic [31:0] value, output logic [3:0] known);
    int index;
    int word;
    if (addr < PILOT_BASE) begin
      index = (int'(addr) - int'(SCHEDULE_BASE)) >> 3;
      word = addr[2];
      value = sch_tbl[index][32*word +: 32];
      known = sch_known[index][4*word +: 4];
    end else if (addr < TRAINING_BASE) begin
      index = (int'(addr) - int'(PILOT_BASE)) >> 3;
      word = addr[2];
      value = pil_tbl[index][32*word +: 32];
      known = pil_known[index][4*word +: 4];
    end else begin
      index = (int'(addr) - int'(TRAINING_BASE)) >> 6;
      word = addr[5:2];
      value = trn_tbl[index][32*word +: 32];
      known = trn_known[index][4*word +: 4];
    end
  endfunction

  function automatic void table_merge(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index;
    int word;
    logic [31:0] mask;
    logic [31:0] old;
    mask = strobe_mask(strb);
    if (addr < PILOT_BASE) begin
      index = (int'(addr) - int'(SCHEDULE_BASE)) >> 3;
      word = addr[2];
      old = sch_tbl[index][32*word +: 32];
      sch_tbl[index][32*word +: 32] = (old & ~mask) | (data & mask);
      sch_known[index][4*word +: 4] = sch_known[index][4*word +: 4] | strb;
    end else if (addr < TRAINING_BASE) begin
      index = (int'(addr) - int'(PILOT_BASE)) >> 3;
      word = addr[2];
      old = pil_tbl[index][32*word +: 32];
      pil_tbl[index][32*word +: 32] = (old & ~mask) | (data & mask);
      pil_known[index][4*word +: 4] = pil_known[index][4*word +: 4] | strb;
    end else begin
      index = (int'(addr) - int'(TRAINING_BASE)) >> 6;
      word = addr[5:2];
      old = trn_tbl[index][32*word +: 32];
      trn_tbl[index][32*word +: 32] = (old & ~mask) | (data & mask);
      trn_known[index][4*word +: 4] = trn_known[index][4*word +: 4] | strb;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream and framer prediction

  logic [511:0] rows [MAX_ROWS];
  int rows_accepted = 0;
  int stream_base = 0;
  longint position = 0;
  int rows_history [32];

  typedef enum int {IDLE, ACTIVE} period_state_t;
  period_state_t sb_state = IDLE;
  bit  armed = 1'b0;
  int  armed_pitch = 16;
  int  armed_last_row = 255;
  bit  drain_pending = 1'b0;
  int  drain_deadline = 0;
  int  settle_cycle = 0;
  int  enable_rise_cycle = 0;

  int  sb_entry;
  int  sb_remaining;
  int  sb_data_word;
  int  sb_pilot_index;
  bit  sb_sf_start;
  int  sb_pitch;
  int  sb_last_row;

  int  words_seen = 0;
  int  period_words = 0;
  int  last_word_cycle = 0;
  bit  previous_valid = 1'b0;
  bit  previous_was_data = 1'b0;
  int  data_bubbles = 0;
  bit  no_bubble = 1'b0;
  int  superframes_seen = 0;
  int  format_count [4];
  int  framing_words = 0;
  int  training_words = 0;

  // vector replay
  bit           vector_mode = 1'b0;
  logic [527:0] vec_words [2048];
  int           vec_word_count = 0;

  function automatic logic [3:0] pilot_symbol(input int j, input int last_row);
    int wrapped;
    int row;
    wrapped = j % (16 * (last_row + 1));
    row = wrapped / 16;
    if (pil_known[row] !== 8'hFF)
      fail($sformatf("bench setup: pilot row %0d used but not loaded", row));
    return pil_tbl[row][4*(wrapped % 16) +: 4];
  endfunction

  // Build the word that the given framer state issues next, without advancing it.
  function automatic void build_word(input int entry_index, input int data_word, input int pilot_index,
                                     input bit sf_start, input int pitch, input int last_row, input longint pos,
                                     output logic [511:0] data, output logic [3:0] ctl, output int bits,
                                     output int pilots, output bit insert, output int needed_row);
    logic [63:0] entry;
    logic [1023:0] window;
    int format;
    int bps;
    int row;
    int offset;
    int phase;
    int k;
    int j;

    entry = sch_tbl[entry_index];
    if (sch_known[entry_index] !== 8'hFF)
      fail($sformatf("bench setup: schedule entry %0d used but not loaded", entry_index));
    insert = entry[0];
    data = '0;
    bits = 0;
    pilots = 0;
    needed_row = -1;

    if (insert) begin
      if (trn_known[entry[21:16]] !== '1)
        fail($sformatf("bench setup: training row %0d used but not loaded", entry[21:16]));
      data = trn_tbl[entry[21:16]];
      ctl = {entry[1], sf_start, 2'b11};
      return;
    end

    format = (entry[3:2] == 2'd3) ? QAM16 : int'(entry[3:2]);
    bps = format + 2;
    row = int'(pos / 512);
    offset = int'(pos % 512);
    needed_row = row + 1;
    if (stream_base + row + 1 < MAX_ROWS)
      window = {rows[stream_base + row + 1], rows[stream_base + row]} >> offset;
    else
      window = '0;

    phase = (pitch != 0) ? int'((longint'(data_word) * 128) % pitch) : 1;
    k = 0;
    j = pilot_index;
    for (int s = 0; s < 128; s++) begin
      if (pitch != 0 && phase == 0) begin
        data[4*s +: 4] = pilot_symbol(j, last_row);
        j++;
        pilots++;
      end else begin
        case (bps)
          2: data[4*s +: 4] = {2'b00, window[2*k +: 2]};
          3: data[4*s +: 4] = {1'b0, window[3*k +: 3]};
          default: data[4*s +: 4] = window[4*k +: 4];
        endcase
        k++;
      end
      if (pitch != 0) begin
        phase++;
        if (phase == pitch)
          phase = 0;
      end
    end
    bits = bps * k;
    ctl = {1'b0, sf_start, format[1:0]};
  endfunction

  function automatic void start_period();
    sb_state = ACTIVE;
    armed = 1'b0;
    sb_entry = 0;
    sb_remaining = -1;
    sb_sf_start = 1'b1;
    sb_data_word = 0;
    sb_pilot_index = 0;
    sb_pitch = armed_pitch;
    sb_last_row = armed_last_row;
    period_words = 0;
  endfunction

  function automatic void advance_period(input int bits, input int pilots, input bit insert);
    logic [63:0] entry;
    entry = sch_tbl[sb_entry];
    if (sb_remaining < 0)
      sb_remaining = int'(entry[15:8]) + 1;
    sb_sf_start = 1'b0;
    position += bits;
    if (!insert) begin
      sb_data_word++;
      sb_pilot_index += pilots;
    end
    sb_remaining--;
    if (sb_remaining == 0) begin
      sb_remaining = -1;
      if (entry[4] || sb_entry == 127) begin
        sb_entry = 0;
        sb_sf_start = 1'b1;
        sb_data_word = 0;
        sb_pilot_index = 0;
      end else begin
        sb_entry++;
      end
    end
  endfunction

  // whether the next word of the running or armed period can be issued with the rows given
  function automatic bit next_word_issuable(input int rows_available);
    logic [511:0] data;
    logic [3:0] ctl;
    int bits;
    int pilots;
    bit insert;
    int needed;
    if (sb_state == ACTIVE)
      build_word(sb_entry, sb_data_word, sb_pilot_index, sb_sf_start, sb_pitch, sb_last_row, position,
                 data, ctl, bits, pilots, insert, needed);
    else
      build_word(0, 0, 0, 1'b1, armed_pitch, armed_last_row, position, data, ctl, bits, pilots, insert, needed);
    return insert || (rows_available - stream_base > needed);
  endfunction

  function automatic string slot_difference(input logic [511:0] expected, input logic [511:0] got);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int s = 0; s < 128; s++) begin
      if (expected[4*s +: 4] !== got[4*s +: 4]) begin
        if (first < 0)
          first = s;
        count++;
      end
    end
    if (first < 0)
      return "data equal";
    return $sformatf("%0d slots differ, first slot %0d expected %h got %h", count, first,
                     expected[4*first +: 4], got[4*first +: 4]);
  endfunction

  function automatic void take_word(input logic [511:0] got_data, input logic [3:0] got_ctl);
    logic [511:0] data;
    logic [3:0] ctl;
    int bits;
    int pilots;
    bit insert;
    int needed;

    if (sb_state == IDLE) begin
      if (!armed) begin
        fail($sformatf("lane word %0d while the framer must be idle (ctl %h)", words_seen, got_ctl));
        words_seen++;
        return;
      end
      // the framer goes idle, so the last old word has left, before it starts again
      if (cycle - last_word_cycle < 7)
        fail($sformatf("new enable period began %0d cycles after the last word of the old one",
                       cycle - last_word_cycle));
      start_period();
    end

    build_word(sb_entry, sb_data_word, sb_pilot_index, sb_sf_start, sb_pitch, sb_last_row, position,
               data, ctl, bits, pilots, insert, needed);
    if (!insert && rows_accepted - stream_base <= needed)
      fail($sformatf("word %0d sent before row %0d of the stream was accepted", words_seen, needed));

    if (got_ctl !== ctl || got_data !== data)
      fail($sformatf("word %0d (period word %0d, entry %0d, data word %0d, bit %0d): expected ctl %h got %h, %s",
                     words_seen, period_words, sb_entry, sb_data_word, position, ctl, got_ctl,
                     slot_difference(data, got_data)));

    if (vector_mode) begin
      if (words_seen >= vec_word_count)
        fail($sformatf("word %0d beyond the %0d words of the model", words_seen, vec_word_count));
      else begin
        if ({ctl, ctl, ctl, ctl, data} !== vec_words[words_seen])
          fail($sformatf("bench checker and model disagree on word %0d: %s", words_seen,
                         slot_difference(vec_words[words_seen][511:0], data)));
        if ({got_ctl, got_ctl, got_ctl, got_ctl, got_data} !== vec_words[words_seen])
          fail($sformatf("word %0d differs from the model: expected ctl %h got %h, %s", words_seen,
                         vec_words[words_seen][515:512], got_ctl,
                         slot_difference(vec_words[words_seen][511:0], got_data)));
      end
    end

    if (ctl[2])
      superframes_seen++;
    format_count[ctl[1:0]]++;
    if (insert && ctl[3])
      framing_words++;
    else if (insert)
      training_words++;
    if (!insert && !previous_valid && previous_was_data)
      data_bubbles++;
    previous_was_data = !insert;

    advance_period(bits, pilots, insert);
    words_seen++;
    period_words++;
    last_word_cycle = cycle;
  endfunction

  function automatic void close_period();
    sb_state = IDLE;
    armed = enable_model;
    armed_pitch = pitch_model;
    armed_last_row = last_row_model;
    drain_pending = 1'b0;
    settle_cycle = cycle + 6;
    previous_was_data = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset history, as seen through a two-flop synchronizer model

  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_sync3 = 1'b1;
  logic cfg_sync1 = 1'b1;
  logic cfg_sync2 = 1'b1;
  int core_low_start = 0;
  int core_low_last = 0;
  int ready_history [4];

  // one open AXI transaction at most
  bit open_write = 1'b0;
  bit open_read = 1'b0;
  bit previous_bvalid = 1'b0;
  bit previous_bready = 1'b0;
  logic [1:0] previous_bresp;
  bit previous_rvalid = 1'b0;
  bit previous_rready = 1'b0;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  bit previous_both_requests = 1'b0;

  // what the monitor saw at the last cfg_clk edge, for the AXI tasks
  bit          mon_cfg_reset;
  bit          mon_aw_hs;
  bit          mon_ar_hs;
  bit          mon_bvalid;
  bit          mon_b_hs;
  logic [1:0]  mon_bresp;
  bit          mon_rvalid;
  bit          mon_r_hs;
  logic [1:0]  mon_rresp;
  logic [31:0] mon_rdata;
  int          mon_cfg_cycle;
  bit          mon_fec_hs;

  function automatic void cfg_reset_seen();
    if (enable_model && !drain_pending) begin
      drain_pending = 1'b1;
      drain_deadline = cycle + OLD_WORD_WINDOW;
    end
    enable_model = 1'b0;
    pitch_model = 8'h10;
    last_row_model = 8'hFF;
    open_write = 1'b0;
    open_read = 1'b0;
  endfunction

  function automatic void core_reset_seen();
    if (core_sync3)
      core_low_start = cycle;
    core_low_last = cycle;
    stream_base = rows_accepted;
    position = 0;
    sb_state = IDLE;
    armed = enable_model;
    armed_pitch = pitch_model;
    armed_last_row = last_row_model;
    drain_pending = 1'b0;
    settle_cycle = cycle + 6;
    previous_was_data = 1'b0;
    no_bubble = 1'b0;
  endfunction

  function automatic int held_rows();
    return rows_accepted - stream_base - int'(position / 512);
  endfunction

  function automatic bit framer_idle_settled();
    return !enable_model && sb_state == IDLE && !drain_pending && cycle >= settle_cycle;
  endfunction

  function automatic void monitor_cfg_edge();
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;

    aw_hs = axi_awvalid && axi_awready;
    w_hs = axi_wvalid && axi_wready;
    ar_hs = axi_arvalid && axi_arready;
    b_hs = axi_bvalid && axi_bready;
    r_hs = axi_rvalid && axi_rready;

    if (checks_on) begin
      if (!cfg_sync2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI ready or valid high in configuration reset: aw %b w %b ar %b b %b r %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if (axi_awready !== axi_wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", axi_awready, axi_wready));
      if (aw_hs != w_hs)
        fail("AW and W taken at different edges");
      if ((aw_hs || ar_hs) && (open_write || open_read))
        fail("request accepted while a transaction is open");
      if (aw_hs && ar_hs)
        fail("write and read accepted at one edge");
      if (ar_hs && previous_both_requests)
        fail("read served before a write that was valid in the same cycle");
      if (axi_bvalid && !open_write)
        fail("BVALID without an open write");
      if (axi_rvalid && !open_read)
        fail("RVALID without an open read");
      if (cfg_sync2 && previous_bvalid && !previous_bready && (!axi_bvalid || axi_bresp !== previous_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (cfg_sync2 && previous_rvalid && !previous_rready &&
          (!axi_rvalid || axi_rresp !== previous_rresp || axi_rdata !== previous_rdata))
        fail("RVALID, RRESP or RDATA changed before RREADY");
      if (axi_bvalid && (axi_bresp == 2'b01 || axi_bresp == 2'b11))
        fail($sformatf("BRESP %b", axi_bresp));
      if (axi_rvalid && (axi_rresp == 2'b01 || axi_rresp == 2'b11))
        fail($sformatf("RRESP %b", axi_rresp));
    end

    if (b_hs)
      open_write = 1'b0;
    if (r_hs)
      open_read = 1'b0;
    if (aw_hs)
      open_write = 1'b1;
    if (ar_hs)
      open_read = 1'b1;

    mon_cfg_reset = !cfg_sync2;
    mon_aw_hs = aw_hs;
    mon_ar_hs = ar_hs;
    mon_bvalid = axi_bvalid;
    mon_b_hs = b_hs;
    mon_bresp = axi_bresp;
    mon_rvalid = axi_rvalid;
    mon_r_hs = r_hs;
    mon_rresp = axi_rresp;
    mon_rdata = axi_rdata;
    mon_cfg_cycle = cycle;

    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rresp = axi_rresp;
    previous_rdata = axi_rdata;
    previous_both_requests = axi_awvalid && axi_wvalid && axi_arvalid && !open_write && !open_read && cfg_sync2;

    if (!cfg_sync2)
      cfg_reset_seen();
    cfg_sync2 = cfg_sync1;
    cfg_sync1 = cfg_rst_n;
  endfunction

  function automatic void monitor_core_edge();
    bit fec_hs;
    int held;
    int held_max;

    if (checks_on) begin
      if (lane_valid !== 4'h0 && lane_valid !== 4'hF)
        fail($sformatf("lanes disagree on valid: %b", lane_valid));
      if (lane_ctl[15:12] !== lane_ctl[3:0] || lane_ctl[11:8] !== lane_ctl[3:0] || lane_ctl[7:4] !== lane_ctl[3:0])
        fail($sformatf("lanes disagree on ctl: %h", lane_ctl));
      if (lane_valid === 4'h0 && (lane_data !== '0 || lane_ctl !== '0))
        fail($sformatf("lane data or ctl not 0 while lane_valid is low (ctl %h)", lane_ctl));
      if (!core_sync3 && lane_valid !== 4'h0)
        fail("lane_valid high after the lane registers were reset");
      if (!core_sync2 && fec_ready !== 1'b0)
        fail("fec_ready high while the core domain is in reset");
    end

    if (drain_pending && cycle > drain_deadline)
      close_period();

    if (checks_on && lane_valid === 4'hF) begin
      take_word(lane_data, lane_ctl[3:0]);
      previous_valid = 1'b1;
    end else begin
      if (no_bubble)
        fail("no word in a cycle of steady traffic");
      previous_valid = 1'b0;
    end

    // framer must not sit idle while the rows for its next word are in
    if (checks_on && enable_model && core_sync3 && !drain_pending && (sb_state == ACTIVE || armed) &&
        cycle - enable_rise_cycle > 40 && cycle - core_low_last > 40 && cycle - last_word_cycle > 24 &&
        next_word_issuable(rows_history[(cycle - 24) % 32]))
      fail($sformatf("no word for 24 cycles although the rows for the next one are in (bit %0d, %0d rows)",
                     position, rows_accepted - stream_base));

    // fec_ready may fall only once fewer than four rows are free, and while
    // the framer is idle it stays high until the gearbox is full
    held = held_rows();
    ready_history[cycle % 4] = held;
    held_max = held;
    for (int i = 0; i < 4; i++)
      if (ready_history[i] > held_max)
        held_max = ready_history[i];
    if (checks_on && core_sync2 && cycle - core_low_last > 4) begin
      if (framer_idle_settled() && (fec_ready === 1'b1) != (held < GEARBOX_ROWS))
        fail($sformatf("fec_ready %b while idle with %0d rows held (next bit %0d of the stream)", fec_ready, held,
                       position));
      else if (!framer_idle_settled() && held_max <= GEARBOX_ROWS - 4 && fec_ready !== 1'b1)
        fail($sformatf("fec_ready low with at most %0d of %0d rows held", held_max, GEARBOX_ROWS));
    end

    fec_hs = fec_valid && fec_ready;
    mon_fec_hs = fec_hs && core_sync2;
    if (checks_on && fec_hs) begin
      if (!core_sync2)
        fail("FEC row accepted while the core domain is in reset");
      else if (rows_accepted == MAX_ROWS)
        fail("bench row store full");
      else begin
        rows[rows_accepted] = fec_data;
        rows_accepted++;
      end
    end
    rows_history[cycle % 32] = rows_accepted;

    if (!core_sync2)
      core_reset_seen();

    core_sync3 = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
  endfunction

  always @(posedge core_clk) begin
    monitor_core_edge();
    if (cfg_clk)
      monitor_cfg_edge();
    if (!core_sync3 && !cfg_sync2)
      checks_on = 1'b1;
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // FEC source

  int fec_mode = FEC_OFF;
  int fec_budget = 0;
  int fec_percent = 50;
  bit fec_have_row = 1'b0;
  bit fec_phase = 1'b0;
  bit fec_from_file = 1'b0;
  int fec_file_next = 0;
  logic [511:0] vec_rows [512];

  always @(posedge core_clk) begin
    bit valid_next;

    #(SKEW);
    if (mon_fec_hs) begin
      fec_have_row = 1'b0;
      if (fec_budget > 0)
        fec_budget--;
    end
    if (!fec_have_row && fec_budget != 0) begin
      if (fec_from_file) begin
        fec_data = vec_rows[fec_file_next];
        fec_file_next++;
      end else begin
        for (int i = 0; i < 16; i++)
          fec_data[32*i +: 32] = $urandom();
      end
      fec_have_row = 1'b1;
    end
    fec_phase = !fec_phase;
    case (fec_mode)
      FEC_ALWAYS: valid_next = 1'b1;
      FEC_TOGGLE: valid_next = fec_phase;
      FEC_RANDOM: valid_next = $urandom_range(99) < fec_percent;
      default: valid_next = 1'b0;
    endcase
    fec_valid = valid_next && fec_have_row && fec_budget != 0;
    scan_in = 16'($urandom());
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] rdata;
    int          accept_cycle;
    int          valid_cycle;
    int          done_cycle;
    bit          aborted;
  } axi_result_t;

  typedef struct packed {
    int cycle;
    bit enable;
    bit idle_settled;
    bit core_out_settled;
    bit core_in_reset;
    int enable_rise;
    int core_release;
  } snapshot_t;

  int axi_aw_delay = 0;
  int axi_w_delay = 0;
  int axi_b_delay = 0;
  int axi_r_delay = 0;
  bit axi_hold_through_reset = 1'b0;
  int axi_timeout = 200;

  function automatic snapshot_t take_snapshot(input int at_cycle);
    snapshot_t snap;
    snap.cycle = at_cycle;
    snap.enable = enable_model;
    snap.idle_settled = framer_idle_settled();
    snap.core_out_settled = core_sync2 && at_cycle - core_low_last > 6;
    snap.core_in_reset = !core_sync2 && at_cycle - core_low_start >= 2;
    snap.enable_rise = enable_rise_cycle;
    snap.core_release = core_low_last;
    return snap;
  endfunction

  // Outcome class of a table access: OKAY, SLVERR or EITHER.
  function automatic int table_access_class(input snapshot_t snap, input int done_cycle);
    if (core_low_start > snap.cycle && core_low_start <= done_cycle)
      return SLVERR;
    if (snap.core_in_reset)
      return (core_low_last >= done_cycle) ? SLVERR : EITHER;
    if (!snap.core_out_settled)
      return EITHER;
    if (snap.enable)
      return SLVERR;
    if (snap.idle_settled)
      return OKAY;
    return EITHER;
  endfunction

  function automatic int write_class(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                     input snapshot_t snap, input int done_cycle);
    logic [12:0] a;
    logic [31:0] mask;
    logic [7:0] merged;
    a = addr & 13'h1FFC;
    mask = strobe_mask(strb);
    if (a >= SCHEDULE_BASE)
      return table_access_class(snap, done_cycle);
    case (a)
      CTRL: return OKAY;
      PILOT_PITCH, PILOT_LAST_ROW: begin
        if (snap.enable)
          return SLVERR;
        merged = (a == PILOT_PITCH) ? pitch_model : last_row_model;
        merged = (merged & ~mask[7:0]) | (data[7:0] & mask[7:0]);
        if (a == PILOT_PITCH && merged != 0 && merged < DENSEST_PITCH)
          return SLVERR;
        return snap.idle_settled ? OKAY : EITHER;
      end
      default: return SLVERR;
    endcase
  endfunction

  function automatic void apply_write(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [12:0] a;
    logic [31:0] mask;
    a = addr & 13'h1FFC;
    mask = strobe_mask(strb);
    if (a >= SCHEDULE_BASE)
      table_merge(a, data, strb);
    else if (a == PILOT_PITCH)
      pitch_model = (pitch_model & ~mask[7:0]) | (data[7:0] & mask[7:0]);
    else if (a == PILOT_LAST_ROW)
      last_row_model = (last_row_model & ~mask[7:0]) | (data[7:0] & mask[7:0]);
  endfunction

  // ENABLE takes effect when the write is accepted
  function automatic void write_accepted(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                         input int at_cycle);
    if ((addr & 13'h1FFC) != CTRL || !strb[0])
      return;
    if (data[0] && !enable_model) begin
      enable_model = 1'b1;
      armed = 1'b1;
      armed_pitch = pitch_model;
      armed_last_row = last_row_model;
      enable_rise_cycle = at_cycle;
    end else if (!data[0] && enable_model) begin
      enable_model = 1'b0;
      drain_pending = 1'b1;
      drain_deadline = 32'h7FFF_FFFF;
    end
  endfunction

  function automatic void read_expectation(input logic [12:0] addr, input snapshot_t snap, input int done_cycle,
                                           output int resp_class, output logic [31:0] data, output logic [31:0] mask);
    logic [12:0] a;
    logic [3:0] known;
    a = addr & 13'h1FFC;
    data = '0;
    mask = '1;
    resp_class = OKAY;
    if (a >= SCHEDULE_BASE) begin
      resp_class = table_access_class(snap, done_cycle);
      table_word(a, data, known);
      mask = strobe_mask(known);
      return;
    end
    case (a)
      CTRL: data = {31'b0, enable_model};
      PILOT_PITCH: data = {24'b0, pitch_model};
      PILOT_LAST_ROW: data = {24'b0, last_row_model};
      INFO: data = INFO_VALUE;
      STATUS: begin
        if (snap.core_in_reset && core_low_last >= done_cycle)
          data = 32'h4;
        else if (snap.core_out_settled && core_low_last < snap.cycle) begin
          if (snap.enable && enable_model && snap.cycle - snap.enable_rise > 16 && snap.cycle - snap.core_release > 16)
            data = 32'h1;
          else if (snap.idle_settled)
            data = 32'h0;
          else
            mask = 32'hFFFF_FFFC;
        end else
          mask = 32'hFFFF_FFF8;
      end
      default: resp_class = SLVERR;
    endcase
  endfunction

  task automatic axi_write_raw(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output axi_result_t result, output snapshot_t snap);
    int n;
    int waited;
    bit accepted;
    bit seen_valid;

    result = '0;
    n = 0;
    waited = 0;
    accepted = 1'b0;
    seen_valid = 1'b0;
    axi_bready = (axi_b_delay == 0);
    if (axi_aw_delay == 0) begin
      axi_awaddr = addr;
      axi_awvalid = 1'b1;
    end
    if (axi_w_delay == 0) begin
      axi_wdata = data;
      axi_wstrb = strb;
      axi_wvalid = 1'b1;
    end

    forever begin
      @(posedge cfg_clk);
      #(SKEW);
      n++;
      if (mon_cfg_reset && (accepted || !axi_hold_through_reset)) begin
        result.aborted = 1'b1;
        break;
      end
      if (!accepted) begin
        if (mon_aw_hs) begin
          accepted = 1'b1;
          result.accept_cycle = mon_cfg_cycle;
          snap = take_snapshot(mon_cfg_cycle);
          write_accepted(addr, data, strb, mon_cfg_cycle);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end else begin
          if (n == axi_aw_delay) begin
            axi_awaddr = addr;
            axi_awvalid = 1'b1;
          end
          if (n == axi_w_delay) begin
            axi_wdata = data;
            axi_wstrb = strb;
            axi_wvalid = 1'b1;
          end
        end
      end else begin
        if (mon_b_hs) begin
          result.resp = mon_bresp;
          result.done_cycle = mon_cfg_cycle;
          if (!seen_valid)
            result.valid_cycle = mon_cfg_cycle;
          break;
        end
        if (mon_bvalid && !seen_valid) begin
          seen_valid = 1'b1;
          result.valid_cycle = mon_cfg_cycle;
        end
        if (seen_valid) begin
          waited++;
          if (waited >= axi_b_delay)
            axi_bready = 1'b1;
        end
      end
      if (n > axi_timeout) begin
        fail($sformatf("no handshake or response for the write of %h to %h", data, addr));
        result.aborted = 1'b1;
        break;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    if (drain_pending && drain_deadline == 32'h7FFF_FFFF)
      drain_deadline = (result.aborted ? cycle : result.valid_cycle) + OLD_WORD_WINDOW;
  endtask

  task automatic axi_read_raw(input logic [12:0] addr, output axi_result_t result, output snapshot_t snap);
    int n;
    int waited;
    bit accepted;
    bit seen_valid;

    result = '0;
    n = 0;
    waited = 0;
    accepted = 1'b0;
    seen_valid = 1'b0;
    axi_rready = (axi_r_delay == 0);
    axi_araddr = addr;
    axi_arvalid = 1'b1;

    forever begin
      @(posedge cfg_clk);
      #(SKEW);
      n++;
      if (mon_cfg_reset && (accepted || !axi_hold_through_reset)) begin
        result.aborted = 1'b1;
        break;
      end
      if (!accepted) begin
        if (mon_ar_hs) begin
          accepted = 1'b1;
          result.accept_cycle = mon_cfg_cycle;
          snap = take_snapshot(mon_cfg_cycle);
          axi_arvalid = 1'b0;
        end
      end else begin
        if (mon_r_hs) begin
          result.resp = mon_rresp;
          result.rdata = mon_rdata;
          result.done_cycle = mon_cfg_cycle;
          if (!seen_valid)
            result.valid_cycle = mon_cfg_cycle;
          break;
        end
        if (mon_rvalid && !seen_valid) begin
          seen_valid = 1'b1;
          result.valid_cycle = mon_cfg_cycle;
        end
        if (seen_valid) begin
          waited++;
          if (waited >= axi_r_delay)
            axi_rready = 1'b1;
        end
      end
      if (n > axi_timeout) begin
        fail($sformatf("no handshake or response for the read of %h", addr));
        result.aborted = 1'b1;
        break;
      end
    end

    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      EITHER: return "OKAY or SLVERR";
      default: return $sformatf("%b", resp[1:0]);
    endcase
  endfunction

  // Write with the response predicted from the bench model. `forced` is the
  // expected response, or -1 to use the prediction alone.
  task automatic axi_write_check(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int forced, output axi_result_t result);
    snapshot_t snap;
    int expected;

    axi_write_raw(addr, data, strb, result, snap);
    if (result.aborted)
      return;
    expected = write_class(addr, data, strb, snap, result.done_cycle);
    if (forced >= 0 && expected != EITHER && expected != forced)
      fail($sformatf("bench checker and model disagree on the write of %h to %h: bench %s, model %s",
                     data, addr, resp_name(expected), resp_name(forced)));
    if (forced >= 0)
      expected = forced;
    if (expected != EITHER && int'(result.resp) != expected)
      fail($sformatf("write of %h (strobe %b) to %h: expected %s got %s", data, strb, addr,
                     resp_name(expected), resp_name(result.resp)));
    if (result.resp == OKAY)
      apply_write(addr, data, strb);
  endtask

  task automatic axi_read_check(input logic [12:0] addr, input int forced, input logic [31:0] forced_data,
                                output axi_result_t result);
    snapshot_t snap;
    int expected;
    logic [31:0] data;
    logic [31:0] mask;

    axi_read_raw(addr, result, snap);
    if (result.aborted)
      return;
    read_expectation(addr, snap, result.done_cycle, expected, data, mask);
    if (forced >= 0) begin
      if (expected != EITHER && expected != forced)
        fail($sformatf("bench checker and model disagree on the response of a read of %h: bench %s, model %s",
                       addr, resp_name(expected), resp_name(forced)));
      else if (forced == OKAY && ((data ^ forced_data) & mask) != 0)
        fail($sformatf("bench checker and model disagree on a read of %h: bench %h, model %h",
                       addr, data, forced_data));
      expected = forced;
      data = forced_data;
      mask = '1;
    end
    if (expected != EITHER && int'(result.resp) != expected)
      fail($sformatf("read of %h: expected %s got %s", addr, resp_name(expected), resp_name(result.resp)));
    if (result.resp != OKAY && result.rdata !== '0)
      fail($sformatf("read of %h ended with %s and RDATA %h, not 0", addr, resp_name(result.resp), result.rdata));
    if (result.resp == OKAY && ((result.rdata ^ data) & mask) != 0)
      fail($sformatf("read of %h: expected %h (mask %h) got %h", addr, data, mask, result.rdata));
  endtask

  task automatic wr(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axi_result_t result;
    axi_write_check(addr, data, strb, -1, result);
  endtask

  task automatic wr_expect(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int resp);
    axi_result_t result;
    axi_write_check(addr, data, strb, resp, result);
  endtask

  task automatic rd(input logic [12:0] addr);
    axi_result_t result;
    axi_read_check(addr, -1, '0, result);
  endtask

  task automatic rd_value(input logic [12:0] addr, output logic [31:0] value);
    axi_result_t result;
    axi_read_check(addr, -1, '0, result);
    value = result.rdata;
  endtask

  task automatic rd_expect(input logic [12:0] addr, input int resp, input logic [31:0] data);
    axi_result_t result;
    axi_read_check(addr, resp, data, result);
  endtask

  task automatic wr64(input logic [12:0] addr, input logic [63:0] value);
    wr(addr, value[31:0]);
    wr(addr + 13'd4, value[63:32]);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
    #(SKEW);
  endtask

  task automatic wait_words(input int count, input int limit = 4000);
    int start;
    start = cycle;
    while (words_seen < count) begin
      core_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d words after %0d cycles", words_seen, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_rows(input int count, input int limit = 4000);
    int start;
    start = cycle;
    while (rows_accepted < count) begin
      core_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d rows accepted after %0d cycles", rows_accepted, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    while (!framer_idle_settled())
      core_wait(1);
    core_wait(2);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_wait(8);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(8);
  endtask

  task automatic pulse_core_reset(input int length);
    core_rst_n = 1'b0;
    core_wait(length);
    core_rst_n = 1'b1;
    core_wait(4);
  endtask

  task automatic pulse_cfg_reset(input int cfg_cycles);
    @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #(SKEW);
  endtask

  task automatic check_register_defaults();
    rd(CTRL);
    rd(STATUS);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);
    rd(INFO);
  endtask

  task automatic enable();
    wr(CTRL, 32'h1);
  endtask

  task automatic disable_and_wait();
    no_bubble = 1'b0;
    wr(CTRL, 32'h0);
    wait_idle();
  endtask

  task automatic load_pilot_rows(input int count);
    for (int r = 0; r < count; r++)
      wr64(PILOT_BASE + 13'(8 * r), {$urandom(), $urandom()});
  endtask

  task automatic load_training_row(input int row);
    for (int w = 0; w < 16; w++)
      wr(TRAINING_BASE + 13'(64 * row + 4 * w), $urandom());
  endtask

  task automatic load_schedule(input logic [63:0] entries [$]);
    foreach (entries[e])
      wr64(SCHEDULE_BASE + 13'(8 * e), entries[e]);
  endtask

  task automatic set_pilots(input int pitch, input int last_row);
    wr(PILOT_PITCH, pitch);
    wr(PILOT_LAST_ROW, last_row);
  endtask

  task automatic source(input int mode, input int budget = -1, input int percent = 50);
    fec_mode = mode;
    fec_budget = budget;
    fec_percent = percent;
  endtask

  // fill the idle gearbox, which must take exactly 64 rows
  task automatic fill_gearbox();
    source(FEC_ALWAYS);
    while (held_rows() < GEARBOX_ROWS)
      core_wait(1);
    core_wait(8);
    if (held_rows() != GEARBOX_ROWS)
      fail($sformatf("gearbox took %0d rows while idle, not %0d", held_rows(), GEARBOX_ROWS));
  endtask

  // steady traffic: no gap from now on, and the word rate over a window
  task automatic measure_rate(input int window, output int words_per_kcycle);
    int start_words;
    no_bubble = 1'b1;
    start_words = words_seen;
    core_wait(window);
    words_per_kcycle = (words_seen - start_words) * 1000 / window;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [63:0] entries [$];
    int rate;

    entries = '{schedule_entry(1, 1, 0, 0, 0, 0),
                schedule_entry(0, 0, QAM16, 0, 63, 0),
                schedule_entry(0, 0, QAM8, 0, 15, 0),
                schedule_entry(0, 0, QAM16, 0, 63, 0),
                schedule_entry(0, 0, QAM8, 1, 15, 0)};
    load_schedule(entries);
    load_pilot_rows(16);
    load_training_row(0);
    set_pilots(32, 15);
    fill_gearbox();
    enable();
    wait_words(words_seen + 1);
    core_wait(300);
    measure_rate(2000, rate);
    $display("FIGURE lane_words_per_kcycle %0d", rate);
    if (rate != 1000)
      fail($sformatf("%0d lane words per 1000 cycles in steady traffic, not 1000", rate));
    disable_and_wait();
    rd(STATUS);
  endtask

  task automatic run_formats();
    logic [63:0] entries [$];

    entries = '{schedule_entry(0, 0, QPSK, 0, 2, 0),
                schedule_entry(0, 0, QAM8, 0, 2, 0),
                schedule_entry(1, 0, 0, 0, 0, 1),
                schedule_entry(0, 0, QPSK, 0, 0, 0),
                schedule_entry(0, 1, QAM16, 0, 1, 9),
                schedule_entry(0, 0, QAM8, 0, 0, 0),
                schedule_entry(1, 1, 0, 0, 1, 2),
                schedule_entry(0, 0, 3, 0, 0, 0),
                schedule_entry(0, 0, QPSK, 1, 3, 0)};
    load_schedule(entries);
    load_pilot_rows(4);
    load_training_row(1);
    load_training_row(2);

    // no pilots, a slow source so that bubbles fall between data words
    set_pilots(0, 0);
    enable();
    source(FEC_RANDOM, -1, 30);
    wait_words(words_seen + 150);
    disable_and_wait();

    // pilots at pitch 12, two pilot rows
    set_pilots(12, 1);
    enable();
    source(FEC_RANDOM, -1, 45);
    wait_words(words_seen + 150);
    disable_and_wait();

    // QPSK and 8QAM alone at pitch 20
    entries = '{schedule_entry(0, 0, QPSK, 0, 4, 0),
                schedule_entry(0, 0, QAM8, 1, 4, 0)};
    load_schedule(entries);
    set_pilots(20, 3);
    enable();
    source(FEC_TOGGLE);
    wait_words(words_seen + 100);
    source(FEC_OFF);
    disable_and_wait();

    if (data_bubbles == 0)
      fail("no bubble fell between two data words");
    if (format_count[QPSK] == 0 || format_count[QAM8] == 0 || format_count[QAM16] == 0 || training_words == 0 ||
        framing_words == 0)
      fail("a word kind was never sent");
  endtask

  task automatic run_densest();
    logic [63:0] entries [$];
    int rate;

    entries = '{schedule_entry(0, 0, QAM16, 0, 255, 0),
                schedule_entry(1, 1, 0, 0, 0, 3),
                schedule_entry(0, 0, QAM16, 1, 99, 0)};
    load_schedule(entries);
    load_pilot_rows(2);
    load_training_row(3);

    // the pitch floor, checked after the byte lanes merge
    wr(PILOT_PITCH, DENSEST_PITCH - 1);
    wr(PILOT_PITCH, 32'h1);
    wr(PILOT_PITCH, 32'h0000_0100 | (DENSEST_PITCH - 1), 4'b0001);
    wr(PILOT_PITCH, DENSEST_PITCH);
    wr(PILOT_PITCH, 32'h0000_0700, 4'b0010);
    rd(PILOT_PITCH);
    wr(PILOT_LAST_ROW, 0);
    rd(INFO);

    fill_gearbox();
    enable();
    wait_words(words_seen + 1);
    core_wait(100);
    measure_rate(1000, rate);
    $display("densest pitch: %0d words per 1000 cycles", rate);
    if (rate != 1000)
      fail($sformatf("%0d words per 1000 cycles at pitch %0d, not 1000", rate, DENSEST_PITCH));
    disable_and_wait();

    // sparsest pitch
    set_pilots(255, 1);
    enable();
    wait_words(words_seen + 300);
    disable_and_wait();
  endtask

  task automatic run_cfg_reset();
    logic [63:0] entries [$];

    entries = '{schedule_entry(1, 1, 0, 0, 0, 4),
                schedule_entry(0, 0, QAM16, 0, 20, 0),
                schedule_entry(0, 0, QAM8, 0, 6, 0),
                schedule_entry(0, 0, QPSK, 1, 3, 0)};
    load_schedule(entries);
    load_pilot_rows(16);
    load_training_row(4);
    set_pilots(12, 3);
    enable();
    source(FEC_ALWAYS);
    wait_words(words_seen + 40);

    // refused while enabled, and the words keep pitch 12
    wr(PILOT_PITCH, 20);
    wr(PILOT_LAST_ROW, 1);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);
    rd(STATUS);
    wait_words(words_seen + 60);

    // configuration reset alone: the framer drains and the FEC side goes on
    pulse_cfg_reset(5);
    check_register_defaults();
    wait_idle();
    core_wait(80);
    rd(STATUS);

    // default pitch 16 now, from the next unread bit
    wr(PILOT_LAST_ROW, 5);
    enable();
    wait_words(words_seen + 120);
    source(FEC_RANDOM, -1, 60);
    wait_words(words_seen + 60);
    disable_and_wait();
  endtask

  // access on every port from the first edge after each reset ends
  task automatic run_resets();
    logic [63:0] entries [$];
    axi_result_t write_result;
    axi_result_t read_result;
    snapshot_t snap;
    int release_cycle;
    int rows_before;
    logic [31:0] value;

    entries = '{schedule_entry(0, 0, QAM16, 0, 9, 0),
                schedule_entry(0, 0, QAM8, 0, 4, 0),
                schedule_entry(1, 0, 0, 1, 0, 6)};
    load_schedule(entries);
    load_pilot_rows(4);
    load_training_row(6);
    set_pilots(16, 3);
    enable();
    source(FEC_ALWAYS);
    wait_words(words_seen + 50);

    // core reset alone in traffic, with the source valid throughout
    core_rst_n = 1'b0;
    core_wait(6);
    rd(STATUS);
    rd(PILOT_PITCH);
    rd(SCHEDULE_BASE);
    core_wait(4);
    rows_before = rows_accepted;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    core_wait(2);
    if (rows_accepted != rows_before)
      fail("FEC row accepted before the synchronized core reset rose");
    core_wait(3);
    if (rows_accepted == rows_before)
      fail("no FEC row accepted in the first cycles after the core reset");
    wait_words(words_seen + 80);
    disable_and_wait();

    // core reset while idle: tables refuse, registers answer
    core_rst_n = 1'b0;
    core_wait(6);
    rd(STATUS);
    rd(SCHEDULE_BASE + 13'd8);
    wr(PILOT_BASE, 32'h1234_5678);
    wr(PILOT_LAST_ROW, 2);
    rd(PILOT_LAST_ROW);
    core_rst_n = 1'b1;
    rd(SCHEDULE_BASE + 13'd8);
    rd(SCHEDULE_BASE + 13'd8);
    rd(PILOT_BASE);
    fill_gearbox();

    // configuration reset alone, cutting off an accepted write
    enable();
    wait_words(words_seen + 40);
    axi_b_delay = 50;
    fork
      axi_write_raw(PILOT_LAST_ROW, 32'h7, 4'hF, write_result, snap);
      begin
        while (!open_write)
          core_wait(1);
        cfg_rst_n = 1'b0;
      end
    join
    axi_b_delay = 0;
    if (!write_result.aborted)
      fail("write accepted before the configuration reset got a response");
    repeat (4) @(posedge cfg_clk);
    #(SKEW);
    if (rows_accepted == rows_before)
      fail("FEC side stopped during the configuration reset");
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    #(SKEW);

    // A request raised just after e0 would be taken at e2 without the
    // gating. The read comes first and the write a cycle later; both wait
    // through the reset and the write goes first after it.
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(SKEW);
    axi_hold_through_reset = 1'b1;
    fork
      axi_read_check(PILOT_LAST_ROW, -1, '0, read_result);
      begin
        @(posedge cfg_clk);
        #(SKEW);
        axi_write_check(PILOT_LAST_ROW, 32'h3, 4'hF, -1, write_result);
      end
      begin
        repeat (6) @(posedge cfg_clk);
        #(SKEW);
        cfg_rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    axi_hold_through_reset = 1'b0;
    if (write_result.accept_cycle - release_cycle < 4)
      fail($sformatf("write accepted %0d cycles after cfg_rst_n rose, before the synchronizer released",
                     write_result.accept_cycle - release_cycle));
    if (read_result.accept_cycle <= write_result.accept_cycle)
      fail("read served before the write that was waiting with it");
    rd_value(CTRL, value);

    // the same with a write alone
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(SKEW);
    axi_hold_through_reset = 1'b1;
    fork
      axi_write_check(PILOT_LAST_ROW, 32'h2, 4'hF, -1, write_result);
      begin
        repeat (5) @(posedge cfg_clk);
        #(SKEW);
        cfg_rst_n = 1'b1;
      end
    join
    axi_hold_through_reset = 1'b0;
    rd(PILOT_LAST_ROW);
    wait_idle();
    enable();
    wait_words(words_seen + 60);
    disable_and_wait();
  endtask

  task automatic run_tables();
    logic [63:0] entries [$];
    logic [31:0] value;

    // whole rows, read back
    entries = '{schedule_entry(0, 0, QAM16, 0, 3, 0),
                schedule_entry(0, 0, QAM8, 0, 2, 0),
                schedule_entry(1, 1, 0, 0, 0, 7),
                schedule_entry(0, 0, QPSK, 1, 1, 0)};
    load_schedule(entries);
    load_pilot_rows(8);
    load_training_row(7);
    load_training_row(8);
    for (int e = 0; e < 4; e++) begin
      rd(SCHEDULE_BASE + 13'(8 * e));
      rd(SCHEDULE_BASE + 13'(8 * e + 4));
    end
    for (int w = 0; w < 16; w++)
      rd(TRAINING_BASE + 13'(64 * 7 + 4 * w));
    rd(PILOT_BASE + 13'(8 * 5 + 4));

    // one byte at a time: repeat count, training row, format, reserved bits
    wr(SCHEDULE_BASE + 13'(8 * 1), 32'h0000_0500, 4'b0010);
    wr(SCHEDULE_BASE + 13'(8 * 2), 32'h0008_0000, 4'b0100);
    wr(SCHEDULE_BASE + 13'(8 * 3), 32'hFFFF_FF18, 4'b0001);
    wr(SCHEDULE_BASE + 13'(8 * 3), 32'hA500_0000, 4'b1000);
    wr(SCHEDULE_BASE + 13'(8 * 3 + 4), 32'h5A5A_5A5A, 4'b1111);
    wr(SCHEDULE_BASE + 13'(8 * 0 + 4), 32'hFFFF_FFFF, 4'b0110);
    wr(SCHEDULE_BASE + 13'(8 * 0), 32'h0000_00EA, 4'b0001);
    for (int e = 0; e < 4; e++) begin
      rd(SCHEDULE_BASE + 13'(8 * e));
      rd(SCHEDULE_BASE + 13'(8 * e + 4));
    end

    for (int b = 0; b < 4; b++) begin
      wr(PILOT_BASE + 13'(8 * b + 4 * (b % 2)), $urandom(), 4'(1 << b));
      wr(TRAINING_BASE + 13'(64 * 8 + 4 * (5 * b + 1)), $urandom(), 4'(1 << b));
    end
    wr(TRAINING_BASE + 13'(64 * 8 + 60), 32'hFFFF_FFFF, 4'b0000);
    wr(TRAINING_BASE + 13'(64 * 8 + 4 * 7 + 3), 32'h0BAD_F00D, 4'b1001);
    wr(PILOT_BASE + 13'(8 * 7 + 2), 32'h1357_9BDF, 4'b0110);
    for (int b = 0; b < 8; b++) begin
      rd(PILOT_BASE + 13'(8 * b));
      rd(PILOT_BASE + 13'(8 * b + 4));
    end
    for (int w = 0; w < 16; w++)
      rd(TRAINING_BASE + 13'(64 * 8 + 4 * w) + 13'(w % 4));

    // register byte lanes
    wr(CTRL, 32'hFFFF_FFFF, 4'b1110);
    rd(CTRL);
    wr(CTRL, 32'hFFFF_FFFE);
    rd(CTRL);
    wr(PILOT_PITCH, 32'hFFFF_0B00, 4'b1110);
    wr(PILOT_PITCH, 32'hFFFF_FF0B, 4'b0001);
    wr(PILOT_LAST_ROW, 32'h0000_0703, 4'b0001);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);

    // the modified rows in traffic, enabled right behind a table write
    source(FEC_ALWAYS);
    core_wait(40);
    wr(TRAINING_BASE + 13'(64 * 7 + 4 * 9), 32'h0F1E_2D3C);
    enable();
    wait_words(words_seen + 200);
    disable_and_wait();
    rd(SCHEDULE_BASE + 13'd12);
  endtask

  task automatic run_collide();
    logic [63:0] entries [$];
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;

    entries = '{schedule_entry(0, 0, QAM16, 0, 7, 0),
                schedule_entry(1, 0, 0, 0, 0, 9),
                schedule_entry(0, 0, QAM8, 1, 3, 0)};
    load_schedule(entries);
    load_pilot_rows(4);
    load_training_row(9);
    set_pilots(24, 3);
    source(FEC_ALWAYS);

    // enable and a table read in the same cycle: the write goes first
    fork
      wr(CTRL, 32'h1);
      rd(SCHEDULE_BASE + 13'd8);
    join
    wait_words(words_seen + 30);
    disable_and_wait();

    // pitch write and read together while idle
    fork
      wr(PILOT_PITCH, 13);
      rd(PILOT_PITCH);
    join

    // AW ahead of W, then W ahead of AW
    axi_aw_delay = 0;
    axi_w_delay = 3;
    wr(PILOT_LAST_ROW, 2);
    axi_aw_delay = 2;
    axi_w_delay = 0;
    wr(SCHEDULE_BASE + 13'd20, 32'h0000_0002, 4'b0001);
    axi_aw_delay = 0;
    axi_w_delay = 0;
    rd(SCHEDULE_BASE + 13'd16);
    rd(SCHEDULE_BASE + 13'd20);

    // a read waits for a write whose response is held
    axi_b_delay = 6;
    fork
      wr(TRAINING_BASE + 13'(64 * 9), 32'hCAFE_0001);
      begin
        core_wait(3);
        rd(TRAINING_BASE + 13'(64 * 9));
      end
    join
    axi_b_delay = 0;

    // a training write cut off by a core reset: the row is wholly old or new
    rd_value(TRAINING_BASE + 13'(64 * 9 + 4 * 6), old_word);
    new_word = ~old_word;
    fork
      axi_write_check(TRAINING_BASE + 13'(64 * 9 + 4 * 6), new_word, 4'hF, -1, write_result);
      begin
        while (!open_write)
          core_wait(1);
        core_rst_n = 1'b0;
      end
    join
    core_wait(6);
    core_rst_n = 1'b1;
    core_wait(8);
    trn_known[9][27:24] = 4'b0000;
    rd_value(TRAINING_BASE + 13'(64 * 9 + 4 * 6), value);
    if (value !== old_word && value !== new_word)
      fail($sformatf("training word after a cut write is %h, neither old %h nor new %h", value, old_word, new_word));
    trn_tbl[9][32*6 +: 32] = value;
    trn_known[9][27:24] = 4'b1111;
    for (int w = 0; w < 16; w++)
      rd(TRAINING_BASE + 13'(64 * 9 + 4 * w));

    // the same for a schedule entry and a configuration reset
    rd_value(SCHEDULE_BASE + 13'd12, old_word);
    axi_b_delay = 50;
    fork
      axi_write_check(SCHEDULE_BASE + 13'd12, 32'h0000_0000, 4'hF, -1, write_result);
      begin
        while (!open_write)
          core_wait(1);
        cfg_rst_n = 1'b0;
      end
    join
    axi_b_delay = 0;
    repeat (4) @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #(SKEW);
    sch_known[1][7:4] = 4'b0000;
    rd_value(SCHEDULE_BASE + 13'd12, value);
    if (value !== old_word && value !== 32'h0)
      fail($sformatf("schedule word after a cut write is %h, neither old %h nor new 0", value, old_word));
    sch_tbl[1][63:32] = value;
    sch_known[1][7:4] = 4'b1111;
    rd(SCHEDULE_BASE + 13'd8);

    // the rows in traffic after both resets
    fill_gearbox();
    set_pilots(24, 3);
    enable();
    wait_words(words_seen + 80);
    disable_and_wait();
  endtask

  task automatic run_backpressure();
    logic [63:0] entries [$];
    axi_result_t table_result;
    axi_result_t status_result;
    snapshot_t snap;
    int stop_cycle;

    entries = '{schedule_entry(0, 0, QAM16, 0, 5, 0),
                schedule_entry(1, 1, 0, 0, 0, 10),
                schedule_entry(0, 0, QPSK, 0, 2, 0),
                schedule_entry(0, 0, QAM8, 1, 4, 0)};
    load_schedule(entries);
    load_pilot_rows(4);
    load_training_row(10);
    set_pilots(10, 3);
    enable();

    // one row at a time, then long stalls
    source(FEC_TOGGLE);
    wait_words(words_seen + 120);
    source(FEC_OFF);
    core_wait(300);
    source(FEC_ALWAYS, 3);
    core_wait(200);
    source(FEC_RANDOM, -1, 20);
    wait_words(words_seen + 60);

    // SLVERR while enabled, with B and R held back
    axi_b_delay = 3;
    axi_r_delay = 4;
    wr(SCHEDULE_BASE + 13'd8, 32'h0);
    rd(SCHEDULE_BASE);
    wr(PILOT_BASE + 13'd4, 32'h0);
    rd(PILOT_BASE);
    wr(TRAINING_BASE + 13'd60, 32'h0, 4'b1000);
    rd(TRAINING_BASE + 13'(64 * 63));
    wr(PILOT_PITCH, 12);
    wr(PILOT_LAST_ROW, 0);
    wr(STATUS, 32'h0);
    wr(INFO, 32'h0);
    rd(STATUS);
    rd(INFO);
    axi_b_delay = 1;
    axi_r_delay = 7;
    wr(13'h014, 32'h1);
    rd(13'h014);
    wr(13'h100, 32'h1);
    rd(13'h3FC);
    rd(13'h3FF);
    axi_b_delay = 0;
    axi_r_delay = 0;

    // steady traffic again
    source(FEC_ALWAYS);
    core_wait(200);
    no_bubble = 1'b1;
    core_wait(20);
    no_bubble = 1'b0;

    // Each read waits behind the disable, so it is accepted as the words
    // drain. The drain lasts only about nine cycles, so each check applies
    // only when the read was accepted well before the last word left.
    stop_cycle = cycle;
    fork
      wr(CTRL, 32'h0);
      axi_read_raw(SCHEDULE_BASE, table_result, snap);
    join
    wait_idle();
    $display("table read accepted %0d cycles before the last word of the drain",
             last_word_cycle - table_result.accept_cycle);
    if (table_result.resp != OKAY && table_result.rdata != 0)
      fail($sformatf("table read ended with %s and RDATA %h", resp_name(table_result.resp), table_result.rdata));
    if (last_word_cycle > table_result.accept_cycle + 4 && table_result.resp != SLVERR)
      fail($sformatf("table read while draining ended with %s", resp_name(table_result.resp)));

    enable();
    core_wait(60);
    fork
      wr(CTRL, 32'h0);
      axi_read_raw(STATUS, status_result, snap);
    join
    wait_idle();
    $display("STATUS %h read %0d cycles before the last word of the drain", status_result.rdata,
             last_word_cycle - status_result.valid_cycle);
    if (status_result.resp != OKAY || status_result.rdata[31:3] != 0 ||
        (last_word_cycle > status_result.valid_cycle + 1 && status_result.rdata[2:0] != 3'b011))
      fail($sformatf("STATUS %h while words were still in flight", status_result.rdata));
    rd(STATUS);
    rd(SCHEDULE_BASE + 13'd8);
    rd(PILOT_BASE + 13'd4);
    rd(TRAINING_BASE + 13'd60);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);
    source(FEC_OFF);
  endtask

  task automatic run_schedule();
    logic [63:0] entries [$];

    // all 128 entries, wrapping after entry 127
    for (int e = 0; e < 128; e++) begin
      if (e == 0)
        entries.push_back(schedule_entry(1, 1, 0, 0, 0, 11));
      else if (e == 64)
        entries.push_back(schedule_entry(1, 0, 0, 0, 2, 12));
      else
        entries.push_back(schedule_entry(0, 0, e % 4, 0, (e % 16 == 5) ? 3 : 0, 0));
    end
    load_schedule(entries);
    load_pilot_rows(2);
    load_training_row(11);
    load_training_row(12);
    set_pilots(12, 1);
    fill_gearbox();
    enable();
    wait_words(words_seen + 300);

    // cut short and resumed at the next unread bit
    disable_and_wait();
    fill_gearbox();
    enable();
    wait_words(words_seen + 40);

    // enabled again while still draining
    no_bubble = 1'b0;
    wr(CTRL, 32'h0);
    wr(CTRL, 32'h1);
    wait_words(words_seen + 40);
    disable_and_wait();

    // one entry with 256 words, LAST before the end of the table
    entries = '{schedule_entry(0, 0, QAM16, 0, 255, 0),
                schedule_entry(0, 0, QPSK, 0, 0, 0),
                schedule_entry(1, 0, 0, 1, 0, 12)};
    load_schedule(entries);
    set_pilots(0, 0);
    source(FEC_ALWAYS);
    enable();
    wait_words(words_seen + 600, 2000);
    disable_and_wait();
    if (superframes_seen < 5)
      fail($sformatf("only %0d superframes", superframes_seen));
  endtask

  // replay of a case written by the reference model
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_ROWS = 3;
  localparam int OP_WORDS = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_CFG_RESET = 6;

  logic [31:0] vec_ops [4096];

  task automatic run_vectors(input string name);
    int op;
    int i;
    logic [31:0] command;
    logic [31:0] argument;
    logic [31:0] data;
    logic [31:0] rdata;

    for (int n = 0; n < 4096; n++)
      vec_ops[n] = '0;
    for (int n = 0; n < 2048; n++)
      vec_words[n] = '0;
    $readmemh({"tests/cases/", name, "_ops.hex"}, vec_ops);
    $readmemh({"tests/cases/", name, "_rows.hex"}, vec_rows);
    $readmemh({"tests/cases/", name, "_words.hex"}, vec_words);
    vec_word_count = 0;
    for (int n = 0; n < 4096; n += 4)
      if (vec_ops[n][31:24] == OP_WORDS && int'(vec_ops[n + 1]) > vec_word_count)
        vec_word_count = int'(vec_ops[n + 1]);
    vector_mode = 1'b1;
    fec_from_file = 1'b1;
    fec_file_next = 0;

    i = 0;
    forever begin
      command = vec_ops[i];
      argument = vec_ops[i + 1];
      data = vec_ops[i + 2];
      rdata = vec_ops[i + 3];
      i += 4;
      op = int'(command[31:24]);
      case (op)
        OP_WRITE: begin
          wr_expect(argument[12:0], data, command[3:0], int'(command[5:4]));
          if (argument[12:0] == CTRL)
            core_wait(30);
        end
        OP_READ:
          rd_expect(argument[12:0], int'(command[5:4]), rdata);
        OP_ROWS: begin
          source(FEC_ALWAYS, int'(argument));
          wait_rows(rows_accepted + int'(argument));
        end
        OP_WORDS: begin
          wait_words(int'(argument));
          core_wait(40);
          if (words_seen != int'(argument))
            fail($sformatf("%0d words sent where the model sends %0d", words_seen, argument));
        end
        OP_CORE_RESET:
          pulse_core_reset(8);
        OP_CFG_RESET: begin
          pulse_cfg_reset(4);
          core_wait(30);
        end
        default:
          break;
      endcase
    end
    if (words_seen != vec_word_count)
      fail($sformatf("%0d words in the replay, %0d from the model", words_seen, vec_word_count));
    $display("replayed %0d steps of case %s, %0d words", i / 4, name, words_seen);
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    string case_name;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fec_valid = 1'b0;
    fec_data = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 4; i++) begin
      format_count[i] = 0;
      ready_history[i] = 0;
    end
    for (int i = 0; i < 32; i++)
      rows_history[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "mixed";

    reset_both();
    check_register_defaults();

    case (test_name)
      "workload": run_workload();
      "formats": run_formats();
      "densest": run_densest();
      "cfgreset": run_cfg_reset();
      "resets": run_resets();
      "tables": run_tables();
      "collide": run_collide();
      "backpressure": run_backpressure();
      "schedule": run_schedule();
      "vectors": run_vectors(case_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(40);
    $display("%s: %0d words, %0d rows, %0d superframes, %0d cycles", test_name, words_seen, rows_accepted,
             superframes_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    @(posedge core_clk);
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles in %s", cycle, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
