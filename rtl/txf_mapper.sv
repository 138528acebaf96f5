// Format mapper: data symbol k takes bps bits from bit bps*k of the word
module txf_mapper (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         m_valid,
  input  logic [511:0] m_word,
  input  logic [1:0]   m_format,
  output logic [511:0] x1_symbols
);

  logic [511:0] symbols;
  logic         m_clk;

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      case (m_format)
        2'd0:    symbols[4*k +: 4] = {2'b00, m_word[2*k +: 2]};
        2'd1:    symbols[4*k +: 4] = {1'b0, m_word[3*k +: 3]};
        default: symbols[4*k +: 4] = m_word[4*k +: 4];
      endcase
    end
  end

  txf_clock_gate u_m_gate (
    .clk_in      (core_clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .clk_out     (m_clk)
  );

  always_ff @(posedge m_clk) begin
    x1_symbols <= symbols;
  end

endmodule
