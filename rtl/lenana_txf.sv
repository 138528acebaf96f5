// Lenana-TXF transmit framer: FEC rows in, framed 128-slot symbol words out on four lanes.
// The configuration domain runs from cfg_clk, or from core_clk in test mode through the clock mux.
module lenana_txf #(
  parameter int XBAR_WINDOW = 19
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [511:0] fec_data,
  input  logic         fec_valid,
  output logic         fec_ready,

  output logic [511:0] lane_data,
  output logic [15:0]  lane_ctl,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_fclk,

  input  logic [12:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [12:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int SkipBits = $clog2(XBAR_WINDOW);

  // clocks and resets
  logic cfg_domain_clk;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  txf_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (cfg_domain_clk)
  );

  txf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  txf_reset_sync u_cfg_reset_sync (
    .clk       (cfg_domain_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // configuration registers and table accesses
  logic         cfg_enable;
  logic [7:0]   cfg_pitch;
  logic [7:0]   cfg_last_row;
  logic         tbl_busy;
  logic         running;
  logic         draining;
  logic         tok_valid;
  logic         tok_insert;
  logic         gbx_ready;

  logic         sch_tbl_ce;
  logic         sch_tbl_we;
  logic [6:0]   sch_tbl_addr;
  logic [63:0]  sch_tbl_wdata;
  logic [63:0]  sch_tbl_rdata;
  logic         pil_tbl_ce;
  logic         pil_tbl_we;
  logic [7:0]   pil_tbl_addr;
  logic [63:0]  pil_tbl_wdata;
  logic [63:0]  pil_tbl_rdata;
  logic         trn_tbl_ce;
  logic         trn_tbl_we;
  logic [5:0]   trn_tbl_addr;
  logic [511:0] trn_tbl_wdata;
  logic [511:0] trn_tbl_rdata;

  txf_csr #(
    .XBAR_WINDOW (XBAR_WINDOW)
  ) u_csr (
    .cfg_clk         (cfg_domain_clk),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .cfg_enable      (cfg_enable),
    .cfg_pitch       (cfg_pitch),
    .cfg_last_row    (cfg_last_row),
    .tbl_busy        (tbl_busy),
    .running         (running),
    .draining        (draining),
    .tok_valid       (tok_valid),
    .tok_insert      (tok_insert),
    .gbx_ready       (gbx_ready),
    .sch_tbl_ce      (sch_tbl_ce),
    .sch_tbl_we      (sch_tbl_we),
    .sch_tbl_addr    (sch_tbl_addr),
    .sch_tbl_wdata   (sch_tbl_wdata),
    .sch_tbl_rdata   (sch_tbl_rdata),
    .pil_tbl_ce      (pil_tbl_ce),
    .pil_tbl_we      (pil_tbl_we),
    .pil_tbl_addr    (pil_tbl_addr),
    .pil_tbl_wdata   (pil_tbl_wdata),
    .pil_tbl_rdata   (pil_tbl_rdata),
    .trn_tbl_ce      (trn_tbl_ce),
    .trn_tbl_we      (trn_tbl_we),
    .trn_tbl_addr    (trn_tbl_addr),
    .trn_tbl_wdata   (trn_tbl_wdata),
    .trn_tbl_rdata   (trn_tbl_rdata)
  );

  // sequencer and pilot reader
  logic         tok_fire;
  logic         tok_framing;
  logic         tok_sf_start;
  logic [1:0]   tok_format;
  logic [9:0]   tok_bits;
  logic [4:0]   tok_npilots;
  logic [7:0]   tok_first;
  logic [7:0]   tok_pitch;
  logic [5:0]   tok_row;
  logic [7:0]   pilot_last_row;
  logic         pilot_ready;
  logic [63:0]  pilot_symbols;

  txf_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_pitch      (cfg_pitch),
    .cfg_last_row   (cfg_last_row),
    .tbl_busy       (tbl_busy),
    .running        (running),
    .draining       (draining),
    .sch_tbl_ce     (sch_tbl_ce),
    .sch_tbl_we     (sch_tbl_we),
    .sch_tbl_addr   (sch_tbl_addr),
    .sch_tbl_wdata  (sch_tbl_wdata),
    .sch_tbl_rdata  (sch_tbl_rdata),
    .pilot_last_row (pilot_last_row),
    .pilot_ready    (pilot_ready),
    .gbx_ready      (gbx_ready),
    .tok_valid      (tok_valid),
    .tok_fire       (tok_fire),
    .tok_insert     (tok_insert),
    .tok_framing    (tok_framing),
    .tok_sf_start   (tok_sf_start),
    .tok_format     (tok_format),
    .tok_bits       (tok_bits),
    .tok_npilots    (tok_npilots),
    .tok_first      (tok_first),
    .tok_pitch      (tok_pitch),
    .tok_row        (tok_row)
  );

  txf_pilot u_pilot (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .running        (running),
    .pilot_last_row (pilot_last_row),
    .pilot_ready    (pilot_ready),
    .tok_valid      (tok_valid),
    .tok_fire       (tok_fire),
    .tok_sf_start   (tok_sf_start),
    .tok_npilots    (tok_npilots),
    .pilot_symbols  (pilot_symbols),
    .pil_tbl_ce     (pil_tbl_ce),
    .pil_tbl_we     (pil_tbl_we),
    .pil_tbl_addr   (pil_tbl_addr),
    .pil_tbl_wdata  (pil_tbl_wdata),
    .pil_tbl_rdata  (pil_tbl_rdata)
  );

  // FEC input and gearbox
  logic [6:0]   gbx_rows_held;
  logic         wr_valid;
  logic [5:0]   wr_addr;
  logic [511:0] wr_data;
  logic [511:0] r1_window_low;
  logic [511:0] r1_window_high;
  logic [8:0]   r1_shift;

  txf_fec_in u_fec_in (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_ready     (fec_ready),
    .gbx_rows_held (gbx_rows_held),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  txf_gearbox u_gearbox (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .gbx_rows_held  (gbx_rows_held),
    .tok_fire       (tok_fire),
    .tok_insert     (tok_insert),
    .tok_bits       (tok_bits),
    .gbx_ready      (gbx_ready),
    .r1_window_low  (r1_window_low),
    .r1_window_high (r1_window_high),
    .r1_shift       (r1_shift)
  );

  // rotator and mapper
  logic         r1_valid;
  logic         r2_valid;
  logic         m_valid;
  logic [511:0] m_word;
  logic [1:0]   m_format;
  logic [511:0] x1_symbols;

  txf_rotator u_rotator (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .r1_valid       (r1_valid),
    .r2_valid       (r2_valid),
    .r1_window_low  (r1_window_low),
    .r1_window_high (r1_window_high),
    .r1_shift       (r1_shift),
    .m_word         (m_word)
  );

  txf_mapper u_mapper (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .m_valid    (m_valid),
    .m_word     (m_word),
    .m_format   (m_format),
    .x1_symbols (x1_symbols)
  );

  // slot selects, crossbar and training rows
  logic                    x1_valid;
  logic                    x1_insert;
  logic                    x1_framing;
  logic                    x1_sf_start;
  logic [1:0]              x1_format;
  logic [5:0]              x1_row;
  logic [128*SkipBits-1:0] x1_skip;
  logic [127:0]            x1_pilot_slot;
  logic [63:0]             x1_pilots;
  logic [511:0]            x2_training;
  logic [511:0]            l_slots;
  logic                    l_valid;
  logic                    l_insert;
  logic                    l_framing;
  logic                    l_sf_start;
  logic [1:0]              l_format;

  txf_slot_select #(
    .XBAR_WINDOW (XBAR_WINDOW)
  ) u_slot_select (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tok_fire      (tok_fire),
    .tok_insert    (tok_insert),
    .tok_framing   (tok_framing),
    .tok_sf_start  (tok_sf_start),
    .tok_format    (tok_format),
    .tok_npilots   (tok_npilots),
    .tok_first     (tok_first),
    .tok_pitch     (tok_pitch),
    .tok_row       (tok_row),
    .pilot_symbols (pilot_symbols),
    .r1_valid      (r1_valid),
    .r2_valid      (r2_valid),
    .m_valid       (m_valid),
    .m_format      (m_format),
    .x1_valid      (x1_valid),
    .x1_insert     (x1_insert),
    .x1_framing    (x1_framing),
    .x1_sf_start   (x1_sf_start),
    .x1_format     (x1_format),
    .x1_row        (x1_row),
    .x1_skip       (x1_skip),
    .x1_pilot_slot (x1_pilot_slot),
    .x1_pilots     (x1_pilots)
  );

  txf_training u_training (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .x1_valid      (x1_valid),
    .x1_insert     (x1_insert),
    .x1_row        (x1_row),
    .x2_training   (x2_training),
    .trn_tbl_ce    (trn_tbl_ce),
    .trn_tbl_we    (trn_tbl_we),
    .trn_tbl_addr  (trn_tbl_addr),
    .trn_tbl_wdata (trn_tbl_wdata),
    .trn_tbl_rdata (trn_tbl_rdata)
  );

  txf_crossbar #(
    .XBAR_WINDOW (XBAR_WINDOW)
  ) u_crossbar (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .x1_symbols    (x1_symbols),
    .x1_skip       (x1_skip),
    .x1_pilot_slot (x1_pilot_slot),
    .x1_pilots     (x1_pilots),
    .x1_valid      (x1_valid),
    .x1_insert     (x1_insert),
    .x1_framing    (x1_framing),
    .x1_sf_start   (x1_sf_start),
    .x1_format     (x1_format),
    .x2_training   (x2_training),
    .l_slots       (l_slots),
    .l_valid       (l_valid),
    .l_insert      (l_insert),
    .l_framing     (l_framing),
    .l_sf_start    (l_sf_start),
    .l_format      (l_format)
  );

  // lane launch registers and forwarded clocks
  txf_lanes u_lanes (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .l_slots    (l_slots),
    .l_valid    (l_valid),
    .l_insert   (l_insert),
    .l_framing  (l_framing),
    .l_sf_start (l_sf_start),
    .l_format   (l_format),
    .tok_fire   (tok_fire),
    .lane_data  (lane_data),
    .lane_ctl   (lane_ctl),
    .lane_valid (lane_valid),
    .lane_fclk  (lane_fclk)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
