// Training memory half, 64 rows of 64 four-bit slots, clocked only when enabled
module txf_sram_training (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  txf_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .clk_out     (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
