// Word extraction from the two-row window, 32-bit steps in R1 and bit steps in R2
module txf_rotator (
  input  logic         core_clk,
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

  // Coarse shift
  assign window = {r1_window_high, r1_window_low};
  assign coarse = window[{1'b0, r1_shift[8:5], 5'd0} +: 543];

  always_ff @(posedge core_clk) begin
    r2_coarse <= coarse;
    r2_shift <= r1_shift[4:0];
  end

  // Fine shift
  assign fine = r2_coarse[{5'd0, r2_shift} +: 512];

  always_ff @(posedge core_clk) begin
    m_word <= fine;
  end

endmodule
