// Gearbox. Eight register-file banks hold 64 rows of the stream, and a
// one-cycle loop keeps the read position as a row pointer and bit offset.
// Every cycle we read the row above the pointer into window B, and window A
// takes B after each word that crossed into a new row, so a word fired in G0
// finds its rows in A and B and its offset in r1_shift during R1. After reset
// the pointer sits on a notional row 63 that counts as held, and the first
// read of row 0 steps past it without a word, which is how row 0 reaches A.
module txf_gearbox (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [5:0]   wr_addr,
  input  logic [511:0] wr_data,
  output logic [6:0]   gbx_rows_held,
  input  logic         tok_fire,
  input  logic         tok_insert,
  input  logic [9:0]   tok_bits,
  output logic         gbx_ready,
  output logic [511:0] r1_window_low,
  output logic [511:0] r1_window_high,
  output logic [8:0]   r1_shift
);

  logic [8:0]   offset;
  logic [5:0]   row;
  logic [6:0]   held;
  logic         advance_q;
  logic         primed;
  logic         upper_read;

  logic         take;
  logic [9:0]   sum;
  logic [8:0]   next_offset;
  logic         prime;
  logic         advance;
  logic [5:0]   read_row;
  logic         read_enable;
  logic         read_clock_enable;
  logic [511:0] read_data;
  logic         window_clk;
  logic         high_clk;

  // Read-offset loop
  // The sum does not wait for the fire decision, which comes late from the
  // sequencer, and the row address is a choice between two precomputed rows.
  assign take = tok_fire & ~tok_insert;
  assign sum = {1'b0, offset} + tok_bits;
  assign next_offset = take ? sum[8:0] : offset;
  assign prime = upper_read & ~primed;
  assign advance = (take & sum[9]) | prime;
  assign read_row = advance ? row + 6'd2 : row + 6'd1;

  // The row above the new pointer must have been written at an earlier edge
  assign read_enable = advance ? (held >= 7'd3) : (held >= 7'd2);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 9'd0;
      row <= 6'd63;
      held <= 7'd1;
      advance_q <= 1'b0;
      primed <= 1'b0;
      upper_read <= 1'b0;
      gbx_ready <= 1'b0;
    end else begin
      offset <= next_offset;
      row <= row + {5'd0, advance};
      held <= held + {6'd0, wr_valid} - {6'd0, advance};
      advance_q <= advance;
      primed <= primed | prime;
      upper_read <= read_enable;
      gbx_ready <= read_enable & (primed | prime);
    end
  end

  assign gbx_rows_held = held;

  // Banks
  // The read clocks open whenever two rows are held, from the row count alone,
  // because read_enable waits for the fire decision.
  assign read_clock_enable = held >= 7'd2;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    txf_sram_regfile u_bank (
      .clk               (core_clk),
      .scan_en           (scan_en),
      .we                (wr_valid),
      .waddr             (wr_addr),
      .wdata             (wr_data[64*bank +: 64]),
      .read_clock_enable (read_clock_enable),
      .re                (read_enable),
      .raddr             (read_row),
      .rdata             (read_data[64*bank +: 64])
    );
  end

  // Row window
  // The banks' read data changes only at an edge that reads, so B loads only
  // at the edge after a read.
  txf_clock_gate u_high_gate (
    .clk_in      (core_clk),
    .enable      (upper_read),
    .test_enable (scan_en),
    .clk_out     (high_clk)
  );

  always_ff @(posedge high_clk) begin
    r1_window_high <= read_data;
  end

  always_ff @(posedge core_clk) begin
    r1_shift <= offset;
  end

  txf_clock_gate u_window_gate (
    .clk_in      (core_clk),
    .enable      (advance_q),
    .test_enable (scan_en),
    .clk_out     (window_clk)
  );

  always_ff @(posedge window_clk) begin
    r1_window_low <= r1_window_high;
  end

  // The banks give no defined result when both ports use one row in a cycle.
  // This is checked here rather than in the macro model, because gate-level
  // runs start the model from random state before any reset has acted.
  bank_ports_apart : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    !(wr_valid && read_enable && wr_addr == read_row));

  // Every read finds its bank's read clock open
  read_clock_open : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    read_enable |-> read_clock_enable);

  // Writes land on the first row past those held
  write_order : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    wr_valid |-> (wr_addr == row + held[5:0] && held <= 7'd63));

endmodule
