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

`ifdef TXF_REGFILE_MEMORIES
  // two narrow SRAMs on one address, half i holding bits 32i to 32i+31, each with its own gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic ram_clk;

    txf_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .clk_out     (ram_clk)
    );

    fakeram7_256x32 u_ram (
      .clk     (ram_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata[32*half +: 32]),
      .rd_out  (rdata[32*half +: 32])
    );
  end
`else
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
`endif

endmodule
