// Gearbox bank, 64 rows of 64 bits, with each port clocked only when enabled
module txf_sram_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read_clock_enable,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  txf_clock_gate u_wgate (
    .clk_in      (clk),
    .enable      (we),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  // The read port's gate opens on an early copy of the read enable, which is
  // set in every cycle that reads and in a few that do not.
  txf_clock_gate u_rgate (
    .clk_in      (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  // Rows are always written whole
  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
