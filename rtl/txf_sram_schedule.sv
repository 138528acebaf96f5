// Rate schedule memory, 128 entries of 64 bits, clocked only when enabled
module txf_sram_schedule (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  txf_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .clk_out     (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
