// Word extraction from the two-row window, 32-bit steps in R1 and bit steps in R2
module txf_rotator (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         r1_valid,
  input  logic         r2_valid,
  input  logic [511:0] r1_window_low,
  input  logic [511:0] r1_window_high,
  input  logic [8:0]   r1_shift,
  output logic [511:0] m_word
);

  logic [1023:0] window;
  logic [542:0]  coarse;
  logic [542:0]  r2_coarse;
  logic [4:0]    r2_shift;
  logic [511:0]  fine;
  logic          r1_clk;
  logic          r2_clk;

  // Each stage's registers load only behind a token
  txf_clock_gate u_r1_gate (
    .clk_in      (core_clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .clk_out     (r1_clk)
  );

  txf_clock_gate u_r2_gate (
    .clk_in      (core_clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .clk_out     (r2_clk)
  );

  // Coarse shift
  assign window = {r1_window_high, r1_window_low};
  assign coarse = window[{1'b0, r1_shift[8:5], 5'd0} +: 543];

  always_ff @(posedge r1_clk) begin
    r2_coarse <= coarse;
    r2_shift <= r1_shift[4:0];
  end

  // Fine shift
  assign fine = r2_coarse[{5'd0, r2_shift} +: 512];

  always_ff @(posedge r2_clk) begin
    m_word <= fine;
  end

endmodule
