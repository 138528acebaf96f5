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

`ifdef TXF_REGFILE_MEMORIES
  // The write and read port have a gate each. The read port is enabled only in cycles that do
  // not write, so rdata holds through a write cycle as it does on the single-port macro.
  logic write;
  logic read;
  logic write_clk;
  logic read_clk;

  assign write = ce & we;
  assign read = ce & ~we;

  txf_clock_gate u_wgate (
    .clk_in      (clk),
    .enable      (write),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  txf_clock_gate u_rgate (
    .clk_in      (clk),
    .enable      (read),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (addr),
    .rdata_out (rdata)
  );
`else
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
`endif

endmodule
