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

`ifdef TXF_REGFILE_MEMORIES
  // Each bank's write and read port has a gate of its own, so that an access clocks one pin of
  // each bank. The read port is enabled only in cycles that do not write, as the single-port
  // macro reads, so rdata holds through a write cycle.
  logic write;
  logic read;

  assign write = ce & we;
  assign read = ce & ~we;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_clk;
    logic read_clk;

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

    fakeregfile_64x64 u_ram (
      .wclk      (write_clk),
      .wen_in    (write),
      .waddr_in  (addr),
      .wdata_in  (wdata[64*bank +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read),
      .raddr_in  (addr),
      .rdata_out (rdata[64*bank +: 64])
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

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
`endif

endmodule
