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

  // INFO comes from the design description of the build under test, as the
  // bench define TXF_INFO, so that each layout is checked against its own value.
`ifdef TXF_INFO
  localparam bit INFO_STATED = 1'b1;
  localparam logic [31:0] INFO_VALUE = `TXF_INFO;
`else
  localparam bit INFO_STATED = 1'b0;
  localparam logic [31:0] INFO_VALUE = '0;
`endif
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

  // issue cycles and the underrun flag, kept per core edge
  localparam int HISTORY = 65536;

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
  bit info_unstated = 1'b0;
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

  // Issue side of the framer, followed at every core edge from the ports
  // seven cycles ahead of the lanes. Each issue cycle, named by the edge that
  // ends it, offers no word, issues one or holds one. Slots whose words a core
  // reset takes off the lanes are marked lost.
  typedef enum int {STOPPED, STARTING, OFFERING, STOPPING} framer_phase_t;

  localparam byte NO_WORD = 0;
  localparam byte ISSUED = 1;
  localparam byte HELD = 2;
  localparam byte LOST = 3;

  framer_phase_t framer_phase = STOPPED;
  bit     enable_register = 1'b0;
  bit     enable_copy = 1'b0;
  int     enable_change_edge [$];
  bit     enable_change_value [$];
  int     fall_edge = -100;
  int     leave_edge = -100;
  int     first_offer_edge = 0;
  int     idle_edge = 0;
  int     issue_entry;
  int     issue_remaining;
  int     issue_data_word;
  bit     issue_sf_start;
  int     issue_pitch;
  longint issue_position = 0;
  int     row_edge [MAX_ROWS];
  byte    slot_at [HISTORY];
  longint slot_position [HISTORY];
  int     slot_entry [HISTORY];
  int     slot_data_word [HISTORY];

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

  function automatic void take_word(input logic [511:0] got_data, input logic [3:0] got_ctl, input bit issued,
                                     input int issue_cycle);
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

    if (issued && (slot_entry[issue_cycle % HISTORY] != sb_entry ||
                   slot_data_word[issue_cycle % HISTORY] != sb_data_word ||
                   slot_position[issue_cycle % HISTORY] != position))
      fail($sformatf("word %0d is entry %0d, data word %0d at bit %0d, where the cycle that ended at %0d issued entry %0d, data word %0d at bit %0d",
                     words_seen, sb_entry, sb_data_word, position, issue_cycle, slot_entry[issue_cycle % HISTORY],
                     slot_data_word[issue_cycle % HISTORY], slot_position[issue_cycle % HISTORY]));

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
  bit core_low_start_on_cfg = 1'b0;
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

  // how the last offered cycle of each stop went, for the runs that aim at it
  bit  stop_held = 1'b0;
  bit  stop_next_held = 1'b0;
  bit  stop_flag_before = 1'b0;

  // underrun flag
  bit  underrun_set_at [HISTORY];
  bit  underrun_flag_at [HISTORY];
  bit  clear_at [HISTORY];
  bit  core_reset_at [HISTORY];
  bit  underrun_flag = 1'b0;
  int  last_clear_accept = -100;
  int  cfg_reset_edge = -100;
  int  cfg_reset_last = -100;
  int  underrun_known = 0;
  int  underrun_ones = 0;
  int  issued_cycles = 0;
  int  held_cycles = 0;
  int  lost_slots = 0;

  typedef struct packed {
    int sample;
    int value;
    int model_value;
  } underrun_read_t;

  underrun_read_t underrun_reads [$];

  initial begin
    for (int e = 0; e < HISTORY; e++) begin
      underrun_set_at[e] = 1'b0;
      underrun_flag_at[e] = 1'b0;
      clear_at[e] = 1'b0;
      core_reset_at[e] = 1'b0;
      slot_at[e] = NO_WORD;
    end
  end

  function automatic void cfg_reset_seen();
    if (cycle - cfg_reset_last > 2)
      cfg_reset_edge = cycle;
    cfg_reset_last = cycle;

    // ENABLE falls at e2, and a CTRL write taken at e1 is not carried out
    enable_change_edge.push_back(cycle);
    enable_change_value.push_back(1'b0);
    if (last_clear_accept + 2 == cycle)
      clear_at[cycle % HISTORY] = 1'b0;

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
    if (core_sync3) begin
      core_low_start = cycle;
      core_low_start_on_cfg = cfg_clk;
    end
    core_low_last = cycle;
    core_reset_at[cycle % HISTORY] = 1'b1;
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

  // core edges from leaving idle to the first offered cycle
  function automatic int startup_edges(input int pitch);
    int q;
    q = (pitch == 0 || pitch > 128) ? 0 : 128 / pitch;
    return 2 + ((q + 2 > 4) ? q + 2 : 4);
  endfunction

  // pilot slots of a data word: multiples of the pitch among its 128 grid indices
  function automatic int pilot_count(input int pitch, input int data_word);
    longint first;
    if (pitch == 0)
      return 0;
    first = longint'(data_word) * 128;
    return int'((first + 127) / pitch - (first + pitch - 1) / pitch + 1);
  endfunction

  // A data word can be issued in the cycle that begins at `begin_edge` once the
  // row after the one holding its first bit was accepted two edges earlier.
  function automatic bit row_ready(input longint pos, input int begin_edge);
    int needed;
    needed = stream_base + int'(pos / 512) + 1;
    return needed < rows_accepted && row_edge[needed] <= begin_edge - 2;
  endfunction

  function automatic bit issue_word_ready(input int begin_edge);
    return sch_tbl[issue_entry][0] || row_ready(issue_position, begin_edge);
  endfunction

  function automatic void issue_advance();
    logic [63:0] entry;
    int format;
    entry = sch_tbl[issue_entry];
    if (issue_remaining < 0)
      issue_remaining = int'(entry[15:8]) + 1;
    issue_sf_start = 1'b0;
    if (!entry[0]) begin
      format = (entry[3:2] == 2'd3) ? QAM16 : int'(entry[3:2]);
      issue_position += (format + 2) * (128 - pilot_count(issue_pitch, issue_data_word));
      issue_data_word++;
    end
    issue_remaining--;
    if (issue_remaining == 0) begin
      issue_remaining = -1;
      if (entry[4] || issue_entry == 127) begin
        issue_entry = 0;
        issue_sf_start = 1'b1;
        issue_data_word = 0;
      end else begin
        issue_entry++;
      end
    end
  endfunction

  function automatic int last_set_before(input int at);
    for (int e = at; e > at - 1000 && e >= 0; e--)
      if (underrun_set_at[e % HISTORY])
        return e;
    return -1;
  endfunction

  function automatic void underrun_read_check(input underrun_read_t entry);
    int expected;
    expected = int'(underrun_flag_at[(entry.sample - 1) % HISTORY]);
    underrun_known++;
    if (expected == 1)
      underrun_ones++;
    if (entry.value != expected)
      fail($sformatf("STATUS.UNDERRUN %0d sampled at cycle %0d, expected %0d (last held cycle %0d, clear taken %0d)",
                     entry.value, entry.sample, expected, last_set_before(entry.sample - 1), last_clear_accept));
    if (entry.model_value >= 0 && entry.model_value != expected)
      fail($sformatf("bench checker and model disagree on UNDERRUN sampled at cycle %0d: bench %0d, model %0d",
                     entry.sample, expected, entry.model_value));
  endfunction

  // The issue cycle that ends at this edge, then the framer and the ENABLE
  // copy after it. A set in the cycle that ends at the edge of a clear wins
  // over the clear, and one in the cycle that ends where the core logic is
  // reset is lost.
  function automatic void framer_edge();
    int c;
    bit reset_now;
    bit enable_before;
    bit copy_before;
    byte outcome;

    c = cycle;
    reset_now = core_reset_at[c % HISTORY];

    outcome = NO_WORD;
    if (framer_phase == OFFERING) begin
      if (issue_word_ready(c - 1)) begin
        outcome = ISSUED;
        slot_position[c % HISTORY] = issue_position;
        slot_entry[c % HISTORY] = issue_entry;
        slot_data_word[c % HISTORY] = issue_data_word;
        issue_advance();
      end else begin
        outcome = HELD;
      end
    end
    slot_at[c % HISTORY] = outcome;
    if (outcome == ISSUED)
      issued_cycles++;
    else if (outcome == HELD)
      held_cycles++;

    underrun_set_at[c % HISTORY] = (outcome == HELD);
    if (reset_now)
      underrun_flag = 1'b0;
    else if (clear_at[c % HISTORY])
      underrun_flag = (outcome == HELD);
    else if (outcome == HELD)
      underrun_flag = 1'b1;
    underrun_flag_at[c % HISTORY] = underrun_flag;
    while (underrun_reads.size() > 0 && underrun_reads[0].sample - 1 <= c)
      underrun_read_check(underrun_reads.pop_front());

    enable_before = enable_register;
    copy_before = enable_copy;
    while (enable_change_edge.size() > 0 && enable_change_edge[0] <= c) begin
      enable_register = enable_change_value.pop_front();
      void'(enable_change_edge.pop_front());
    end
    if (enable_before && !enable_register)
      fall_edge = c;
    enable_copy = !reset_now && enable_before;

    if (reset_now) begin
      // the lanes lose the words of the last seven issue cycles
      if (!core_reset_at[(c + HISTORY - 1) % HISTORY])
        for (int a = c - 6; a <= c; a++)
          if (a >= 0 && slot_at[a % HISTORY] == ISSUED) begin
            slot_at[a % HISTORY] = LOST;
            lost_slots++;
          end
      framer_phase = STOPPED;
      issue_position = 0;
      return;
    end

    case (framer_phase)
      STOPPED: begin
        if (copy_before) begin
          framer_phase = STARTING;
          leave_edge = c;
          issue_pitch = pitch_model;
          first_offer_edge = c + startup_edges(issue_pitch);
          issue_entry = 0;
          issue_remaining = -1;
          issue_sf_start = 1'b1;
          issue_data_word = 0;
        end
      end
      STARTING, OFFERING: begin
        if (c == fall_edge + 2) begin
          stop_held = (outcome == HELD);
          stop_next_held = framer_phase == OFFERING && !issue_word_ready(c);
          stop_flag_before = underrun_flag_at[(c + HISTORY - 1) % HISTORY];
          framer_phase = STOPPING;
          idle_edge = fall_edge + 9;
        end else if (framer_phase == STARTING && c == first_offer_edge) begin
          framer_phase = OFFERING;
        end
      end
      STOPPING: begin
        if (c == idle_edge)
          framer_phase = STOPPED;
      end
    endcase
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
    byte slot;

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

    // the lane slot of the issue cycle that ended seven edges ago
    slot = (cycle >= 7) ? slot_at[(cycle - 7) % HISTORY] : NO_WORD;
    if (checks_on && slot == ISSUED && lane_valid !== 4'hF)
      fail($sformatf("no lane word for the word issued in the cycle that ended at %0d", cycle - 7));
    if (checks_on && (slot == HELD || slot == NO_WORD) && lane_valid === 4'hF)
      fail($sformatf("lane word where the cycle that ended at %0d %s", cycle - 7,
                     (slot == HELD) ? "held a data word" : "offered no word"));

    if (checks_on && lane_valid === 4'hF) begin
      take_word(lane_data, lane_ctl[3:0], slot == ISSUED, cycle - 7);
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
        row_edge[rows_accepted] = cycle;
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
    framer_edge();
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
    snap.core_in_reset = !core_sync2 && core_low_last == at_cycle && at_cycle - core_low_start >= 2;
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
    enable_change_edge.push_back(at_cycle + 2);
    enable_change_value.push_back(data[0]);

    // the clear takes effect where ENABLE takes its new value, at the end of
    // the cfg_clk cycle after the handshake
    if (data[1]) begin
      clear_at[(at_cycle + 2) % HISTORY] = 1'b1;
      last_clear_accept = at_cycle;
    end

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

  // UNDERRUN is sampled at the cfg_clk edge after the AR handshake and shows
  // the flag after the edge before
  function automatic void underrun_read(input axi_result_t result, input int model_value);
    underrun_read_t entry;
    entry.sample = result.accept_cycle + 2;
    entry.value = int'(result.rdata[3]);
    entry.model_value = model_value;
    if (entry.sample - 1 < cycle)
      underrun_read_check(entry);
    else
      underrun_reads.push_back(entry);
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
      INFO: begin
        if (INFO_STATED)
          data = INFO_VALUE;
        else begin
          if (!info_unstated)
            fail("INFO read, but the design description gives no INFO value (bench define TXF_INFO)");
          info_unstated = 1'b1;
          mask = '0;
        end
      end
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
        mask[3] = 1'b0;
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
    if (result.resp == OKAY && ((result.rdata ^ data) & mask) != 0) begin
      if ((addr & 13'h1FFC) == INFO)
        fail($sformatf("INFO reads %h, but the design description gives %h (bench define TXF_INFO)", result.rdata,
                       data));
      else
        fail($sformatf("read of %h: expected %h (mask %h) got %h", addr, data, mask, result.rdata));
    end
    if ((addr & 13'h1FFC) == STATUS && result.resp == OKAY)
      underrun_read(result, (forced >= 0) ? int'(forced_data[3]) : -1);

    // CORE_RESET reads 1 from e1 of a core reset and the logic is reset at e2,
    // so CORE_RESET with RUNNING or DRAINING needs a sample taken at e2, on a
    // cfg_clk edge between the AR handshake and the edge that raised RVALID.
    if ((addr & 13'h1FFC) == STATUS && result.resp == OKAY && result.rdata[2] && result.rdata[1:0] != 2'b00 &&
        !(core_low_start_on_cfg && core_low_start >= result.accept_cycle && core_low_start <= result.valid_cycle - 2))
      fail($sformatf("STATUS %h with RVALID at cycle %0d, but the core reset was seen at cycle %0d", result.rdata,
                     result.valid_cycle, core_low_start));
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

  // STATUS read against the lanes once the drain is over. RDATA is loaded no
  // later than the edge that raises RVALID, two core cycles before the bench
  // sees RVALID, so a word seen after that edge was still to come when STATUS
  // was sampled, and RUNNING and DRAINING must both read 1.
  function automatic void check_drain_status(input axi_result_t result);
    if (result.rdata[1] && !result.rdata[0])
      fail($sformatf("STATUS %h: DRAINING without RUNNING", result.rdata));
    if (last_word_cycle > result.valid_cycle - 2 && result.rdata[2:0] !== 3'b011)
      fail($sformatf("STATUS %h with RVALID at cycle %0d, but the last word of the drain came at cycle %0d",
                     result.rdata, result.valid_cycle, last_word_cycle));
  endfunction

  // configuration reset of one cfg cycle in traffic, with a STATUS read that
  // waits through it
  task automatic status_after_cfg_reset();
    axi_result_t result;

    @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b1;
    axi_hold_through_reset = 1'b1;
    axi_read_check(STATUS, -1, '0, result);
    axi_hold_through_reset = 1'b0;
    wait_idle();
    check_drain_status(result);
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

  // stop the source and wait until the framer has sat on a word for a while
  task automatic starve(input int quiet = 20);
    int start;
    source(FEC_OFF);
    no_bubble = 1'b0;
    start = cycle;
    while (cycle - last_word_cycle < quiet) begin
      core_wait(1);
      if (cycle - start > 4000) begin
        fail("the framer kept sending words with the source stopped");
        return;
      end
    end
  endtask

  // A STATUS read that the run relies on for UNDERRUN: besides the usual
  // check, the bench's own prediction must be known and equal `expected`.
  task automatic status_underrun(input int expected);
    axi_result_t result;
    int predicted;
    axi_read_check(STATUS, -1, '0, result);
    if (result.aborted) begin
      fail("bench setup: STATUS read for UNDERRUN cut off");
      return;
    end
    while (cycle - 8 < result.accept_cycle + 1)
      core_wait(1);
    predicted = int'(underrun_flag_at[(result.accept_cycle + 1) % HISTORY]);
    if (predicted != expected)
      fail($sformatf("bench setup: UNDERRUN predicted %0d at cycle %0d where the run expects %0d", predicted,
                     result.accept_cycle + 2, expected));
  endtask

  // STATUS read aimed at sample edge `target`. The aim is only a starting
  // point: an idle slave has taken ARVALID one cfg_clk cycle after it rose,
  // and each run counts the reads that met the edges it needs.
  task automatic status_read_at(input int target, output axi_result_t result);
    @(posedge cfg_clk);
    #(SKEW);
    while (mon_cfg_cycle < target - 6) begin
      @(posedge cfg_clk);
      #(SKEW);
    end
    axi_read_check(STATUS, -1, '0, result);
  endtask

  // Begin edge of the first cycle that will hold a data word if no more rows
  // come, with the framer offering from the cycle that begins now
  function automatic int first_hold_edge();
    int saved_entry;
    int saved_remaining;
    int saved_data_word;
    bit saved_sf_start;
    longint saved_position;
    int found;

    if (framer_phase != OFFERING)
      return -1;
    saved_entry = issue_entry;
    saved_remaining = issue_remaining;
    saved_data_word = issue_data_word;
    saved_sf_start = issue_sf_start;
    saved_position = issue_position;
    found = -1;
    for (int b = cycle - 1; b < cycle + 2000; b++) begin
      if (!issue_word_ready(b)) begin
        found = b;
        break;
      end
      issue_advance();
    end
    issue_entry = saved_entry;
    issue_remaining = saved_remaining;
    issue_data_word = saved_data_word;
    issue_sf_start = saved_sf_start;
    issue_position = saved_position;
    return found;
  endfunction

  // Rows at full rate, returning once the first is in. The source is set
  // clear of the source process, which also wakes SKEW after the edge, so that
  // the first row comes two edges later in every simulator.
  task automatic burst_start(input int count, output int first_row);
    first_row = rows_accepted;
    #(SKEW);
    source(FEC_ALWAYS, count);
    wait_rows(first_row + 1);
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
    int floor_pitches [3] = '{40, 64, 128};
    int startup_pitches [2] = '{8, 24};
    int startup_offsets [8] = '{-12, -6, -3, -2, -1, 0, 1, 2};
    axi_result_t result;
    int sample;
    int startup_zero = 0;
    int startup_last_zero = 0;
    int startup_first_one = 0;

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
    rd(PILOT_LAST_ROW);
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
    status_underrun(0);
    disable_and_wait();
    status_underrun(0);

    // Disabled while starting, straight after the enable and by a
    // configuration reset a few cycles after it. The next enable must still
    // begin at entry 0 with a new superframe.
    enable();
    wr(CTRL, 32'h0);
    wait_idle();
    rd(STATUS);
    enable();
    pulse_cfg_reset(1);
    wait_idle();
    rd(STATUS);
    check_register_defaults();

    // sparsest pitch
    set_pilots(255, 1);
    enable();
    wait_words(words_seen + 300);
    disable_and_wait();

    // 128 div the pitch from 3 down to 1, where the start-up length turns to
    // its floor of 4 + 2 edges
    foreach (floor_pitches[i]) begin
      set_pilots(floor_pitches[i], 1);
      enable();
      wait_words(words_seen + 20);
      disable_and_wait();
    end

    // Start-up with the first data word's row missing, the source stopped.
    // The flag must read 0 through the start-up computation and rise at the
    // end of the first offered cycle. Its edge F + 1 has the parity of the
    // cfg_clk edges at pitch 8 (F = L + 20) and the other at pitch 24
    // (F = L + 9), so the reads meet both sides of the rise.
    enable();
    wait_words(words_seen + 1);
    starve();
    wr(CTRL, 32'h0);
    wait_idle();
    foreach (startup_pitches[i]) begin
      set_pilots(startup_pitches[i], 1);
      foreach (startup_offsets[j]) begin
        wr(CTRL, 32'h2);
        enable();
        while (framer_phase == STOPPED)
          core_wait(1);
        status_read_at(first_offer_edge + 1 + startup_offsets[j], result);
        sample = result.accept_cycle + 2;
        while (cycle < first_offer_edge + 10)
          core_wait(1);
        if (slot_at[(first_offer_edge + 1) % HISTORY] != HELD)
          fail("bench setup: the first offered word of the start-up had its row");
        if (sample - 1 > leave_edge && sample - 1 <= first_offer_edge)
          startup_zero++;
        if (sample - 1 == first_offer_edge)
          startup_last_zero++;
        if (sample - 1 == first_offer_edge + 1)
          startup_first_one++;
        $display("start-up at pitch %0d: left idle at %0d, first offered cycle %0d to %0d, STATUS sampled at %0d",
                 startup_pitches[i], leave_edge, first_offer_edge, first_offer_edge + 1, sample);
        wr(CTRL, 32'h0);
        wait_idle();
      end
    end
    $display("start-up: %0d reads sampled in the start-up computation, %0d at the edge before the first offered cycle ends, %0d at the edge it ends",
             startup_zero, startup_last_zero, startup_first_one);
    if (startup_zero == 0 || startup_last_zero == 0 || startup_first_one == 0)
      fail("bench setup: the start-up reads missed the edges around the first offered cycle");
  endtask

  task automatic run_cfg_reset();
    logic [63:0] entries [$];
    int first_row;
    int hold_edge;
    int held_stops = 0;
    int issued_stops = 0;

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

    // Drains cut by a configuration reset, with STATUS read at the first edge
    // after each release. The reset starts at every phase of the core cycle
    // count modulo eight, so a drain counter that does not restart is seen.
    source(FEC_ALWAYS);
    for (int phase = 0; phase < 8; phase++) begin
      wr(PILOT_LAST_ROW, 3);
      enable();
      wait_words(words_seen + 16);
      while (cycle % 8 != phase)
        core_wait(1);
      status_after_cfg_reset();
    end

    // Configuration resets aimed at the end of a burst of ten rows, with a
    // clear while the rows come in. The reset is seen at X, where ENABLE
    // falls, and the cycle that begins at X + 1 is the last offered one. The
    // reset input falls after cfg_clk edge X - 6.
    entries = '{schedule_entry(0, 0, QPSK, 1, 0, 0)};
    load_schedule(entries);
    for (int phase = 0; phase < 6; phase++) begin
      set_pilots(0, 0);
      enable();
      core_wait(40);
      starve();
      @(posedge cfg_clk);
      #(SKEW);
      core_wait(phase % 2);
      burst_start(10, first_row);
      wr(CTRL, 32'h3);
      wait_rows(first_row + 10);
      hold_edge = first_hold_edge();
      @(posedge cfg_clk);
      #(SKEW);
      while (mon_cfg_cycle < hold_edge - 8) begin
        @(posedge cfg_clk);
        #(SKEW);
      end
      cfg_rst_n = 1'b0;
      @(posedge cfg_clk);
      #(SKEW);
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
      #(SKEW);
      wait_idle();
      status_underrun((stop_flag_before || stop_held) ? 1 : 0);
      if (!stop_flag_before && stop_held)
        held_stops++;
      if (!stop_flag_before && !stop_held && stop_next_held)
        issued_stops++;
      $display("configuration reset seen at %0d: first hold %0d, last offered cycle %0s, next word %0s, flag before %0d",
               fall_edge, hold_edge, stop_held ? "held" : "issued", stop_next_held ? "short of rows" : "ready",
               stop_flag_before);
    end
    $display("configuration reset window: %0d stops held the word of the last offered cycle, %0d issued it with the next word short of rows",
             held_stops, issued_stops);
    if (held_stops == 0 || issued_stops == 0)
      fail("bench setup: the configuration resets missed the last offered cycle");

    // An enable that waits through a configuration reset is taken at the first
    // edge after the release, while the framer still drains, so the framer
    // leaves idle one edge after it is idle again (X + 10). Inserted words
    // alone need no pilot rows at the reset's pitch of 16 and last row of 255.
    entries = '{schedule_entry(1, 1, 0, 1, 0, 4)};
    load_schedule(entries);
    enable();
    wait_words(words_seen + 20);
    @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(SKEW);
    cfg_rst_n = 1'b1;
    axi_hold_through_reset = 1'b1;
    wr(CTRL, 32'h1);
    axi_hold_through_reset = 1'b0;
    wait_words(words_seen + 20);
    $display("enable while draining: ENABLE fell at %0d, the framer left idle at %0d", fall_edge, leave_edge);
    if (leave_edge != fall_edge + 10)
      fail("bench setup: the enable was not taken while the framer drained");
    disable_and_wait();

    wr(PILOT_LAST_ROW, 5);
    entries = '{schedule_entry(1, 1, 0, 0, 0, 4),
                schedule_entry(0, 0, QAM16, 0, 20, 0),
                schedule_entry(0, 0, QAM8, 0, 6, 0),
                schedule_entry(0, 0, QPSK, 1, 3, 0)};
    load_schedule(entries);
    source(FEC_ALWAYS);
    enable();
    wait_words(words_seen + 40);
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
    bit taken_at_e1;
    int first_row;
    int hold_edge;
    int reset_edge;
    int sample;
    int stretch_ones = 0;
    int stretch_zeros = 0;
    int lost_sets = 0;
    int sets_shown = 0;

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

    // UNDERRUN set by a stall, then cleared by the core reset
    starve();
    status_underrun(1);
    source(FEC_ALWAYS);
    wait_words(words_seen + 20);

    // core reset alone in traffic, with the source valid throughout
    core_rst_n = 1'b0;
    core_wait(6);
    status_underrun(0);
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

    // a core reset seen at one edge only
    core_rst_n = 1'b0;
    core_wait(1);
    core_rst_n = 1'b1;
    wait_words(words_seen + 40);

    // STATUS read around a core reset, the reset starting zero to four core
    // cycles after ARVALID
    for (int delay = 0; delay < 5; delay++) begin
      @(posedge cfg_clk);
      #(SKEW);
      fork
        rd(STATUS);
        begin
          core_wait(delay);
          core_rst_n = 1'b0;
          core_wait(6);
          core_rst_n = 1'b1;
        end
      join
      wait_words(words_seen + 20);
    end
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

    // configuration reset alone, cutting off an accepted write, which leaves
    // UNDERRUN set
    enable();
    wait_words(words_seen + 40);
    starve();
    source(FEC_ALWAYS);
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
    status_underrun(1);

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

    // A clearing CTRL write taken at e1 of a configuration reset is lost with
    // the reset at e2, while one taken at e0 is carried out. The reset falls
    // as the write is raised, then one cfg_clk cycle later.
    status_underrun(1);
    taken_at_e1 = 1'b0;
    for (int lead = 0; lead < 2; lead++) begin
      @(posedge cfg_clk);
      #(SKEW);
      fork
        axi_write_raw(CTRL, 32'h3, 4'hF, write_result, snap);
        begin
          if (lead > 0) begin
            @(posedge cfg_clk);
            #(SKEW);
          end
          cfg_rst_n = 1'b0;
        end
      join
      repeat (3) @(posedge cfg_clk);
      #(SKEW);
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge cfg_clk);
      #(SKEW);
      wait_idle();
      if (lead == 0 && write_result.accept_cycle == cfg_reset_edge - 2)
        taken_at_e1 = 1'b1;
      status_underrun((lead == 0) ? 1 : 0);
    end
    if (!taken_at_e1)
      fail("bench setup: the clearing write was not taken at e1 of the configuration reset");

    // Held words in the seven cycles before a core reset, whose lanes the reset
    // takes. Each try clears while a burst of rows comes in and resets the core
    // logic at one edge only, e2, which falls 0 to 5 edges after the end of the
    // first held cycle. A STATUS read is aimed at e2 or the cfg_clk edge before,
    // and another follows once the framer runs again with rows to spare.
    entries = '{schedule_entry(0, 0, QPSK, 1, 0, 0)};
    load_schedule(entries);
    set_pilots(8, 0);
    enable();
    source(FEC_ALWAYS);
    core_wait(60);
    for (int attempt = 0; attempt < 12; attempt++) begin
      starve();
      @(posedge cfg_clk);
      #(SKEW);
      core_wait(attempt % 2);
      burst_start(10, first_row);
      wr(CTRL, 32'h3);
      wait_rows(first_row + 10);
      hold_edge = first_hold_edge();
      reset_edge = hold_edge + 1 + attempt / 2;
      fork
        status_read_at(reset_edge - (reset_edge - mon_cfg_cycle) % 2, read_result);
        begin
          while (cycle < reset_edge - 2)
            core_wait(1);
          core_rst_n = 1'b0;
          core_wait(1);
          core_rst_n = 1'b1;
        end
      join
      sample = read_result.accept_cycle + 2;
      if (core_low_start != reset_edge)
        fail($sformatf("bench setup: core reset seen at %0d, not %0d", core_low_start, reset_edge));
      if (sample - 1 >= reset_edge - 7 && sample - 1 < reset_edge) begin
        if (underrun_flag_at[(sample - 1) % HISTORY])
          stretch_ones++;
        else
          stretch_zeros++;
      end
      if (reset_edge == hold_edge + 1)
        lost_sets++;
      if (reset_edge == hold_edge + 2 && sample == reset_edge)
        sets_shown++;
      $display("core reset at %0d: first held cycle ends at %0d, STATUS sampled at %0d", reset_edge, hold_edge + 1,
               sample);
      source(FEC_ALWAYS);
      core_wait(40);
      status_underrun(0);
    end
    $display("core reset window: %0d reads in the seven cycles before the reset at 1, %0d at 0, %0d resets at the end of the first held cycle, %0d reads at e2 of a set one edge before",
             stretch_ones, stretch_zeros, lost_sets, sets_shown);
    if (stretch_ones == 0 || stretch_zeros == 0 || lost_sets == 0 || sets_shown == 0)
      fail("bench setup: the core resets missed the cycles before e2");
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
    wr(PILOT_LAST_ROW, 32'h0000_0500, 4'b1110);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);

    // the modified rows in traffic, enabled right behind a table write
    source(FEC_ALWAYS);
    core_wait(40);
    wr(TRAINING_BASE + 13'(64 * 7 + 4 * 9), 32'h0F1E_2D3C);
    enable();
    wait_words(words_seen + 100);

    // a CTRL write without byte lane 0 leaves the framer running
    wr(CTRL, 32'h0, 4'b1110);
    rd(CTRL);
    wait_words(words_seen + 100);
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
    axi_result_t clear_result;
    snapshot_t snap;
    int stop_cycle;
    int last_set;
    int clear_edges [5];
    int first_row;
    int hold_edge;
    int held_stops = 0;
    int issued_stops = 0;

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
    status_underrun(1);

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

    // steady traffic again, cleared, and a long run in which UNDERRUN stays 0
    source(FEC_ALWAYS);
    core_wait(200);
    no_bubble = 1'b1;
    wr(CTRL, 32'h3);
    rd(CTRL);
    for (int i = 0; i < 8; i++) begin
      core_wait(400);
      status_underrun(0);
    end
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
    underrun_read(status_result, -1);
    if (status_result.resp != OKAY || status_result.rdata[31:4] != 0 ||
        (last_word_cycle > status_result.valid_cycle + 1 && status_result.rdata[2:0] != 3'b011))
      fail($sformatf("STATUS %h while words were still in flight", status_result.rdata));
    status_underrun(0);
    rd(SCHEDULE_BASE + 13'd8);
    rd(PILOT_BASE + 13'd4);
    rd(TRAINING_BASE + 13'd60);
    rd(PILOT_PITCH);
    rd(PILOT_LAST_ROW);

    // starved again, and a clear while the framer is held loses to the set
    enable();
    wait_words(words_seen + 20);
    starve();
    status_underrun(1);
    wr(CTRL, 32'h3);
    status_underrun(1);
    rd(CTRL);

    // disabled while held, after which only byte lane 0 with bit 1 clears
    wr(CTRL, 32'h0);
    wait_idle();
    status_underrun(1);
    wr(CTRL, 32'hFFFF_FFFE, 4'b1110);
    status_underrun(1);
    wr(CTRL, 32'h0, 4'b0001);
    status_underrun(1);
    wr(CTRL, 32'h2, 4'b0001);
    rd(CTRL);
    core_wait(50);
    status_underrun(0);

    // inserted words alone, with the gearbox empty, set nothing
    entries = '{schedule_entry(1, 0, 0, 1, 0, 10)};
    load_schedule(entries);
    enable();
    wait_words(words_seen + 200);
    status_underrun(0);
    disable_and_wait();
    status_underrun(0);

    // The last held cycle of an underrun moved across the clear. The source
    // restarts 0 to 15 cycles after the clear write is raised, so the rows
    // come in at both phases of the cfg_clk edge at which the clear acts.
    entries = '{schedule_entry(0, 0, QPSK, 1, 0, 0)};
    load_schedule(entries);
    set_pilots(0, 0);
    enable();
    source(FEC_ALWAYS);
    wait_words(words_seen + 10);
    for (int i = 0; i < 5; i++)
      clear_edges[i] = 0;
    for (int delay = 0; delay < 16; delay++) begin
      starve();
      @(posedge cfg_clk);
      #(SKEW);
      fork
        axi_write_check(CTRL, 32'h3, 4'hF, -1, clear_result);
        begin
          core_wait(delay);
          source(FEC_ALWAYS);
        end
      join
      core_wait(20);
      axi_read_check(STATUS, -1, '0, status_result);
      core_wait(10);
      last_set = last_set_before(status_result.accept_cycle + 1) - clear_result.accept_cycle;
      if (last_set >= 0 && last_set <= 4)
        clear_edges[last_set]++;
    end
    $display("last held cycle at 0 to 4 edges after the clear handshake: %0d %0d %0d %0d %0d", clear_edges[0],
             clear_edges[1], clear_edges[2], clear_edges[3], clear_edges[4]);
    if (clear_edges[1] == 0 || clear_edges[2] == 0)
      fail("bench setup: no underrun ended at the edge of a clear or the edge before");

    // Disables that also clear, aimed at the end of a burst of six rows. In
    // some tries the last offered cycle (the one that begins at E + 1) holds
    // its word and sets the flag, in others it issues the last word the rows
    // allow and the word after it would have been held.
    for (int phase = 0; phase < 8; phase++) begin
      starve();
      @(posedge cfg_clk);
      #(SKEW);
      core_wait(phase % 2);
      burst_start(6, first_row);
      wait_rows(first_row + 6);
      hold_edge = first_hold_edge();
      while (cycle < hold_edge - 6)
        core_wait(1);
      wr(CTRL, 32'h2);
      wait_idle();
      status_underrun((stop_flag_before || stop_held) ? 1 : 0);
      if (!stop_flag_before && stop_held)
        held_stops++;
      if (!stop_flag_before && !stop_held && stop_next_held)
        issued_stops++;
      $display("disable at %0d: first hold %0d, last offered cycle %0s, next word %0s, flag before %0d", fall_edge,
               hold_edge, stop_held ? "held" : "issued", stop_next_held ? "short of rows" : "ready", stop_flag_before);
      enable();
    end
    $display("disable window: %0d stops held the word of the last offered cycle, %0d issued it with the next word short of rows",
             held_stops, issued_stops);
    if (held_stops == 0 || issued_stops == 0)
      fail("bench setup: the disables missed the last offered cycle");
    disable_and_wait();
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

  // replay of a case written by the reference model (model/gen_cases.py): four words a step, the command
  // (operation in bits 31:24, bit 8 set on a read whose value is the design description's, the response in
  // bits 5:4 and the strobe in bits 3:0), the address or count, the write data and the read data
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
    $display("replaying case %s from cycle %0d", name, cycle);

    i = 0;
    forever begin
      command = vec_ops[i];
      argument = vec_ops[i + 1];
      data = vec_ops[i + 2];
      rdata = vec_ops[i + 3];
      i += 4;
      op = int'(command[31:24]);
      if (command[23:9] != 0 || command[7:6] != 0 || (command[8] && op != OP_READ))
        fail($sformatf("replay step %0d: command %h has bits the bench does not know", i / 4 - 1, command));
      case (op)
        OP_WRITE: begin
          wr_expect(argument[12:0], data, command[3:0], int'(command[5:4]));
          if (argument[12:0] == CTRL)
            core_wait(30);
        end
        OP_READ:
          if (command[8]) begin
            // The case leaves the value to the design description: INFO holds the layout's base-layer set
            // and metal revision, so it is compared with TXF_INFO, as on every other INFO read.
            if (argument[12:0] != INFO || int'(command[5:4]) != OKAY || rdata != 0)
              fail($sformatf("replay step %0d: a read of %h takes its value from the design description, which only an OKAY read of INFO with no value may",
                             i / 4 - 1, argument[12:0]));
            else
              rd(INFO);
          end else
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
    if (underrun_reads.size() != 0)
      fail($sformatf("%0d STATUS reads never checked for UNDERRUN", underrun_reads.size()));
    $display("%s: %0d words, %0d rows, %0d superframes, %0d cycles", test_name, words_seen, rows_accepted,
             superframes_seen, cycle);
    $display("issue cycles: %0d issued, %0d held, %0d words lost to a core reset", issued_cycles, held_cycles,
             lost_slots);
    $display("UNDERRUN: %0d STATUS reads checked, %0d of them 1, %0d left open", underrun_known, underrun_ones,
             underrun_reads.size());
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      if (info_unstated)
        $display("BENCH FAIL %0d mismatches, and the design description gives no INFO value (bench define TXF_INFO)",
                 errors);
      else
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
