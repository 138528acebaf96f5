// Pilot sequence memory, 256 rows of 16 four-bit symbols, clocked only when enabled
module txf_sram_pilot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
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

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
