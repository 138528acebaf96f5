// Rate-schedule sequencer. It walks the schedule one word token per cycle and
// keeps the pilot grid phase, so each data word leaves with its pilot count,
// first pilot slot and stream bit count. Tokens pass through two register
// stages: W works out the pilots of the next word and B offers it to the
// gearbox, which lets every tok_* output come straight from a flop.
module txf_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_pitch,
  input  logic [7:0]  cfg_last_row,
  input  logic        tbl_busy,
  output logic        running,
  output logic        draining,
  input  logic        sch_tbl_ce,
  input  logic        sch_tbl_we,
  input  logic [6:0]  sch_tbl_addr,
  input  logic [63:0] sch_tbl_wdata,
  output logic [63:0] sch_tbl_rdata,
  output logic [7:0]  pilot_last_row,
  input  logic        pilot_ready,
  input  logic        gbx_ready,
  output logic        tok_valid,
  output logic        tok_fire,
  output logic        tok_insert,
  output logic        tok_framing,
  output logic        tok_sf_start,
  output logic [1:0]  tok_format,
  output logic [9:0]  tok_bits,
  output logic [4:0]  tok_npilots,
  output logic [7:0]  tok_first,
  output logic [7:0]  tok_pitch,
  output logic [5:0]  tok_row
);

  typedef enum logic [1:0] {
    Idle  = 2'd0,
    Start = 2'd1,
    Run   = 2'd2,
    Drain = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        enable_q;
  logic [2:0]  drain_count;

  logic [7:0]  pitch;
  logic [7:0]  last_row;
  logic [7:0]  remainder;
  logic [4:0]  quotient;
  logic [7:0]  pitch_less_remainder;
  logic        divide_done;
  logic        divide_step;

  logic        head_valid;
  logic        head_insert;
  logic        head_framing;
  logic        head_first;
  logic [1:0]  head_format;
  logic [7:0]  head_repeat;
  logic [5:0]  head_row;
  logic [7:0]  repeat_count;
  logic        last_word;
  logic        pop;

  logic        generating;
  logic        b_take;
  logic        w_move;
  logic        w_load;

  logic        w_valid;
  logic        w_insert;
  logic        w_framing;
  logic        w_sf_start;
  logic [1:0]  w_format;
  logic [4:0]  w_npilots;
  logic [7:0]  w_first;
  logic [5:0]  w_row;

  logic        sf_word;
  logic [7:0]  phase;
  logic [7:0]  phase_now;
  logic        phase_low;
  logic [7:0]  phase_after;
  logic [4:0]  npilots_now;

  logic [7:0]  data_symbols;
  logic [9:0]  symbols_x2;
  logic [9:0]  symbols_x4;
  logic [9:0]  bits_now;

  // Enable sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // Framer state
  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (enable_q && !tbl_busy) begin
          state_next = Start;
        end
      end
      Start: begin
        if (!enable_q) begin
          state_next = Drain;
        end else if (divide_done && pilot_ready) begin
          state_next = Run;
        end
      end
      Run: begin
        if (!enable_q) begin
          state_next = Drain;
        end
      end
      default: begin
        if (drain_count == 3'd0) begin
          state_next = Idle;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      running <= 1'b0;
      draining <= 1'b0;
    end else begin
      state <= state_next;
      running <= state_next != Idle;
      draining <= state_next == Drain;
    end
  end

  // Drain for seven cycles, the latency of a word fired in the last Run cycle
  always_ff @(posedge clk) begin
    if (!rst_n || state != Drain) begin
      drain_count <= 3'd6;
    end else begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // Shadow configuration
  always_ff @(posedge clk) begin
    if (state == Idle) begin
      pitch <= cfg_pitch;
      last_row <= cfg_last_row;
    end
  end

  assign tok_pitch = pitch;
  assign pilot_last_row = last_row;

  // Pilots per word
  // 128 = quotient * pitch + remainder by repeated subtraction while starting.
  // A pitch above 128 leaves quotient 0 and remainder 128.
  assign divide_step = pitch != 8'd0 && remainder >= pitch;

  always_ff @(posedge clk) begin
    if (state == Idle) begin
      remainder <= 8'd128;
      quotient <= 5'd0;
    end else if (state == Start && divide_step) begin
      remainder <= remainder - pitch;
      quotient <= quotient + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == Idle) begin
      divide_done <= 1'b0;
    end else if (state == Start && !divide_step) begin
      divide_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pitch_less_remainder <= pitch - remainder;
  end

  // Schedule fetch
  txf_seq_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (state == Start || state == Run),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_insert   (head_insert),
    .head_framing  (head_framing),
    .head_first    (head_first),
    .head_format   (head_format),
    .head_repeat   (head_repeat),
    .head_row      (head_row),
    .sch_tbl_ce    (sch_tbl_ce),
    .sch_tbl_we    (sch_tbl_we),
    .sch_tbl_addr  (sch_tbl_addr),
    .sch_tbl_wdata (sch_tbl_wdata),
    .sch_tbl_rdata (sch_tbl_rdata)
  );

  // Stage handshake
  assign generating = state == Run && enable_q;
  assign tok_fire = tok_valid && (tok_insert || gbx_ready);
  assign b_take = !tok_valid || tok_fire;
  assign w_move = w_valid && b_take;
  assign w_load = generating && head_valid && (!w_valid || b_take);
  assign last_word = repeat_count == head_repeat;
  assign pop = w_load && last_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !generating) begin
      repeat_count <= 8'd0;
    end else if (pop) begin
      repeat_count <= 8'd0;
    end else if (w_load) begin
      repeat_count <= repeat_count + 8'd1;
    end
  end

  // Pilot grid phase
  // The phase is the first pilot slot of the next data word. It restarts at 0
  // on the first word of a superframe, even when that word is inserted.
  assign sf_word = head_first && repeat_count == 8'd0;
  assign phase_now = sf_word ? 8'd0 : phase;
  assign phase_low = phase_now < remainder;
  assign phase_after = phase_low ? phase_now + pitch_less_remainder : phase_now - remainder;
  assign npilots_now = (pitch == 8'd0 || head_insert) ? 5'd0 : quotient + {4'd0, phase_low};

  always_ff @(posedge clk) begin
    if (w_load) begin
      phase <= head_insert ? phase_now : phase_after;
    end
  end

  // Stage W
  always_ff @(posedge clk) begin
    if (!rst_n || !generating) begin
      w_valid <= 1'b0;
    end else if (w_load) begin
      w_valid <= 1'b1;
    end else if (w_move) begin
      w_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_insert <= head_insert;
      w_framing <= head_framing;
      w_sf_start <= sf_word;
      w_format <= head_format;
      w_npilots <= npilots_now;
      w_first <= phase_now;
      w_row <= head_row;
    end
  end

  // Stream bits of the word in W
  assign data_symbols = 8'd128 - {3'd0, w_npilots};
  assign symbols_x2 = {1'b0, data_symbols, 1'b0};
  assign symbols_x4 = {data_symbols, 2'b00};

  always_comb begin
    case (w_format)
      2'd0: bits_now = symbols_x2;
      2'd1: bits_now = symbols_x2 + {2'b00, data_symbols};
      default: bits_now = symbols_x4;
    endcase
    if (w_insert) begin
      bits_now = 10'd0;
    end
  end

  // Stage B, the offered token
  always_ff @(posedge clk) begin
    if (!rst_n || !generating) begin
      tok_valid <= 1'b0;
    end else if (w_move) begin
      tok_valid <= 1'b1;
    end else if (tok_fire) begin
      tok_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_move) begin
      tok_insert <= w_insert;
      tok_framing <= w_framing;
      tok_sf_start <= w_sf_start;
      tok_format <= w_format;
      tok_bits <= bits_now;
      tok_npilots <= w_npilots;
      tok_first <= w_first;
      tok_row <= w_row;
    end
  end

  // Checks
  // Pitches 1 to 7 would need more than 16 pilots a word.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) state == Run |-> (pitch == 8'd0 || pitch >= 8'd8));

endmodule
