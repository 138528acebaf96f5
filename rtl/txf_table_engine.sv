// Core-domain engine for AXI accesses to the schedule, pilot and training
// tables. We copy the whole request into our own registers, read the addressed
// row and, for a write, merge the word under its byte strobes and write the
// full row back, because the macros have no write mask. The request is a level
// from the configuration domain answered by done, and busy covers the whole
// access until done falls.
module txf_table_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [12:2]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         busy,
  output logic         done,
  output logic         error,
  output logic [31:0]  rdata,

  output logic         sch_tbl_ce,
  output logic         sch_tbl_we,
  output logic [6:0]   sch_tbl_addr,
  output logic [63:0]  sch_tbl_wdata,
  input  logic [63:0]  sch_tbl_rdata,

  output logic         pil_tbl_ce,
  output logic         pil_tbl_we,
  output logic [7:0]   pil_tbl_addr,
  output logic [63:0]  pil_tbl_wdata,
  input  logic [63:0]  pil_tbl_rdata,

  output logic         trn_tbl_ce,
  output logic         trn_tbl_we,
  output logic [5:0]   trn_tbl_addr,
  output logic [511:0] trn_tbl_wdata,
  input  logic [511:0] trn_tbl_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MERGE,
    WRITE
  } state_t;

  state_t state;

  logic          is_training;
  logic          is_pilot;
  logic [7:0]    row;
  logic [3:0]    word;

  logic          start;
  logic          write;
  logic          training;
  logic          pilot;
  logic [7:0]    row_addr;
  logic [3:0]    word_index;
  logic [31:0]   wdata;
  logic [3:0]    wstrb;
  logic [511:0]  row_read;
  logic [511:0]  row_merged;
  logic [511:0]  row_write;
  logic          low_clk;
  logic          high_clk;

  // Request decode
  assign is_training = request_addr[12];
  assign is_pilot = ~request_addr[12] & request_addr[11];

  always_comb begin
    if (is_training) begin
      row = {2'b00, request_addr[11:6]};
      word = request_addr[5:2];
    end else if (is_pilot) begin
      row = request_addr[10:3];
      word = {3'b000, request_addr[2]};
    end else begin
      row = {1'b0, request_addr[9:3]};
      word = {3'b000, request_addr[2]};
    end
  end

  assign start = (state == IDLE) & request & ~done;

  // Sequence and handover
  // In reset, done and busy follow the request and error is set, so an access
  // that is pending or arrives while we are in reset ends with SLVERR and no
  // effect, and a request seen in reset is never started afterwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= request;
      done <= request;
      error <= 1'b1;
      sch_tbl_ce <= 1'b0;
      pil_tbl_ce <= 1'b0;
      trn_tbl_ce <= 1'b0;
      sch_tbl_we <= 1'b0;
      pil_tbl_we <= 1'b0;
      trn_tbl_we <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (done & ~request) begin
            busy <= 1'b0;
            done <= 1'b0;
          end
          if (start) begin
            state <= READ;
            busy <= 1'b1;
            sch_tbl_ce <= ~is_training & ~is_pilot;
            pil_tbl_ce <= is_pilot;
            trn_tbl_ce <= is_training;
          end
        end
        READ: begin
          state <= MERGE;
          sch_tbl_ce <= 1'b0;
          pil_tbl_ce <= 1'b0;
          trn_tbl_ce <= 1'b0;
        end
        MERGE: begin
          if (write) begin
            state <= WRITE;
            sch_tbl_ce <= ~training & ~pilot;
            pil_tbl_ce <= pilot;
            trn_tbl_ce <= training;
            sch_tbl_we <= ~training & ~pilot;
            pil_tbl_we <= pilot;
            trn_tbl_we <= training;
          end else begin
            state <= IDLE;
            done <= 1'b1;
            error <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
          error <= 1'b0;
          sch_tbl_ce <= 1'b0;
          pil_tbl_ce <= 1'b0;
          trn_tbl_ce <= 1'b0;
          sch_tbl_we <= 1'b0;
          pil_tbl_we <= 1'b0;
          trn_tbl_we <= 1'b0;
        end
      endcase
    end
  end

  // Request copy
  always_ff @(posedge clk) begin
    if (start) begin
      write <= request_write;
      training <= is_training;
      pilot <= is_pilot;
      row_addr <= row;
      word_index <= word;
      wdata <= request_wdata;
      wstrb <= request_wstrb;
    end
  end

  // Row merge
  // Only the training table is wider than 64 bits, so the upper part of the
  // row is taken from the training port alone.
  always_comb begin
    if (training) begin
      row_read[63:0] = trn_tbl_rdata[63:0];
    end else if (pilot) begin
      row_read[63:0] = pil_tbl_rdata;
    end else begin
      row_read[63:0] = sch_tbl_rdata;
    end
  end

  assign row_read[511:64] = trn_tbl_rdata[511:64];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (word_index == w[3:0] && wstrb[b]) begin
          row_merged[32 * w + 8 * b +: 8] = wdata[8 * b +: 8];
        end else begin
          row_merged[32 * w + 8 * b +: 8] = row_read[32 * w + 8 * b +: 8];
        end
      end
    end
  end

  // The row buffer's halves are clocked only at the merge of a write
  txf_clock_gate u_low_gate (
    .clk_in      (clk),
    .enable      (state == MERGE && write),
    .test_enable (scan_en),
    .clk_out     (low_clk)
  );

  txf_clock_gate u_high_gate (
    .clk_in      (clk),
    .enable      (state == MERGE && write && training),
    .test_enable (scan_en),
    .clk_out     (high_clk)
  );

  always_ff @(posedge low_clk) begin
    row_write[63:0] <= row_merged[63:0];
  end

  always_ff @(posedge high_clk) begin
    row_write[511:64] <= row_merged[511:64];
  end

  always_ff @(posedge clk) begin
    if (state == MERGE && !write) begin
      rdata <= row_read[32 * word_index +: 32];
    end
  end

  // Table ports
  assign sch_tbl_addr = row_addr[6:0];
  assign pil_tbl_addr = row_addr;
  assign trn_tbl_addr = row_addr[5:0];
  assign sch_tbl_wdata = row_write[63:0];
  assign pil_tbl_wdata = row_write[63:0];
  assign trn_tbl_wdata = row_write;

endmodule
