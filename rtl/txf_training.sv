// Training and framing rows, read for inserted words and served to the table port
module txf_training (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         x1_valid,
  input  logic         x1_insert,
  input  logic [5:0]   x1_row,
  output logic [511:0] x2_training,
  input  logic         trn_tbl_ce,
  input  logic         trn_tbl_we,
  input  logic [5:0]   trn_tbl_addr,
  input  logic [511:0] trn_tbl_wdata,
  output logic [511:0] trn_tbl_rdata
);

  logic         word_read;
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [511:0] rdata;

  // The row is read in X1 and used straight from the macros in X2
  assign word_read = x1_valid & x1_insert;
  assign ce = word_read | trn_tbl_ce;
  assign we = trn_tbl_ce & trn_tbl_we;
  assign addr = trn_tbl_ce ? trn_tbl_addr : x1_row;

  // Slots 0 to 63 south, 64 to 127 north
  txf_sram_training u_south (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (trn_tbl_wdata[255:0]),
    .rdata   (rdata[255:0])
  );

  txf_sram_training u_north (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (trn_tbl_wdata[511:256]),
    .rdata   (rdata[511:256])
  );

  assign x2_training = rdata;
  assign trn_tbl_rdata = rdata;

  // Tables are served only while the framer is idle
  table_idle : assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(trn_tbl_ce && word_read));

endmodule
