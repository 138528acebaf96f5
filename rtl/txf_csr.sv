// Configuration registers and the bridge from the AXI slave to the table
// engine. Register accesses are answered one cfg cycle after the request. A
// table access is checked against ENABLE and RUNNING here, then handed to the
// core-domain engine as a level that is held until the engine answers. We raise
// a new request only once the engine is no longer busy, so an access cut short
// by a configuration reset is never answered for the next one.
module txf_csr #(
  parameter int XBAR_WINDOW = 19
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst_sync_n,
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,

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

  output logic         cfg_enable,
  output logic [7:0]   cfg_pitch,
  output logic [7:0]   cfg_last_row,
  output logic         tbl_busy,
  input  logic         running,
  input  logic         draining,
  input  logic         tok_valid,
  input  logic         tok_insert,
  input  logic         gbx_ready,

  output logic         sch_tbl_ce,
  output logic         sch_tbl_we,
  output logic [6:0]   sch_tbl_addr,
  output logic [63:0]  sch_tbl_wdata,
  input  logic [63:0]  sch_tbl_rdata,

  output logic         pil_tbl_ce,
  output logic         pil_tbl_we,
  output logic [7:0]   pil_tbl_addr,
  output logic [63:0]  pil_tbl_wdata,
  input  logic [63:0]  pil_tbl_rdata,

  output logic         trn_tbl_ce,
  output logic         trn_tbl_we,
  output logic [5:0]   trn_tbl_addr,
  output logic [511:0] trn_tbl_wdata,
  input  logic [511:0] trn_tbl_rdata
);

  // Densest pitch, from the crossbar window and the pilot memory's 16 symbols a row
  localparam int WINDOW_PITCH = (128 + XBAR_WINDOW - 2) / (XBAR_WINDOW - 1);
  localparam int PITCH_FLOOR = (WINDOW_PITCH > 8) ? WINDOW_PITCH : 8;
  localparam int LATENCY = 7;

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] PILOT_PITCH = 3'd2;
  localparam logic [2:0] PILOT_LAST_ROW = 3'd3;
  localparam logic [2:0] INFO = 3'd4;

  // REVISION, INFO bits 31:24: the base-layer set in bits 7:4 and the metal revision, in Gray
  // code, in bits 3:0 (specification, Revision field). This is the only place that states it.
  // Each bit comes from its own tie cell, so a metal-only change moves a bit by moving that
  // cell's net to the opposite tie cell placed beside it. A level laid on other base layers
  // states its own value as TXF_REVISION in its design description (specification, Compact
  // derivative); the released grades give none and take the value below.
`ifdef TXF_REVISION
  localparam logic [7:0] REVISION = `TXF_REVISION;
`else
  localparam logic [7:0] REVISION = 8'h20;
`endif

  localparam logic [23:0] INFO_PARAMETERS = {8'(LATENCY), 8'(PITCH_FLOOR), 8'(XBAR_WINDOW)};

  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    txf_tie #(.VALUE(REVISION[i])) u_bit (
      .y (revision[i])
    );
  end

  logic         req_valid;
  logic         req_write;
  logic [12:2]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         rsp_valid;
  logic         rsp_error;
  logic [31:0]  rsp_rdata;

  logic         enable;
  logic [7:0]   pitch;
  logic [7:0]   last_row;
  logic         table_wait;
  logic         table_request;

  logic         table_busy;
  logic         table_done;
  logic         table_error;
  logic [31:0]  table_rdata;

  logic         register_region;
  logic         register_mapped;
  logic [2:0]   register_index;
  logic         framer_active;
  logic [7:0]   pitch_merged;
  logic         pitch_legal;
  logic         register_error;
  logic [31:0]  register_rdata;

  logic         ctrl_write;
  logic         underrun_set;
  logic         underrun_clear;
  logic         underrun;

  // AXI slave
  txf_axi u_axi (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_sync_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata)
  );

  // Register decode
  assign register_region = req_addr[12:10] == 3'b000;
  assign register_mapped = register_region & (req_addr[9:5] == 5'd0) & (req_addr[4:2] <= INFO);
  assign register_index = req_addr[4:2];
  assign framer_active = enable | running;
  assign pitch_merged = req_wstrb[0] ? req_wdata[7:0] : pitch;
  assign pitch_legal = (pitch_merged == 8'd0) || (pitch_merged >= 8'(PITCH_FLOOR));

  always_comb begin
    register_error = 1'b0;
    if (!register_mapped) begin
      register_error = 1'b1;
    end else if (req_write) begin
      case (register_index)
        CTRL: register_error = 1'b0;
        PILOT_PITCH: register_error = framer_active | ~pitch_legal;
        PILOT_LAST_ROW: register_error = framer_active;
        default: register_error = 1'b1;
      endcase
    end
  end

  always_comb begin
    register_rdata = 32'd0;
    if (register_mapped) begin
      case (register_index)
        CTRL: register_rdata = {31'd0, enable};
        STATUS: register_rdata = {28'd0, underrun, ~core_rst_sync_n, draining, running};
        PILOT_PITCH: register_rdata = {24'd0, pitch};
        PILOT_LAST_ROW: register_rdata = {24'd0, last_row};
        default: register_rdata = {revision, INFO_PARAMETERS};
      endcase
    end
  end

  // Registers and responses
  assign ctrl_write = req_valid & register_region & req_write & ~register_error & (register_index == CTRL);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      enable <= 1'b0;
      pitch <= 8'h10;
      last_row <= 8'hFF;
      table_wait <= 1'b0;
      table_request <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;

      if (req_valid && register_region && req_write && !register_error) begin
        case (register_index)
          CTRL: begin
            if (req_wstrb[0]) begin
              enable <= req_wdata[0];
            end
          end
          PILOT_PITCH: pitch <= pitch_merged;
          default: begin
            if (req_wstrb[0]) begin
              last_row <= req_wdata[7:0];
            end
          end
        endcase
      end

      if (req_valid && register_region) begin
        rsp_valid <= 1'b1;
      end else if (req_valid && framer_active) begin
        rsp_valid <= 1'b1;
      end else if (req_valid) begin
        table_wait <= 1'b1;
      end

      if (table_wait && !table_busy) begin
        table_wait <= 1'b0;
        table_request <= 1'b1;
      end

      if (table_request && table_done) begin
        table_request <= 1'b0;
        rsp_valid <= 1'b1;
      end
    end
  end

  // Response data is zero with SLVERR.
  always_ff @(posedge cfg_clk) begin
    if (req_valid && register_region) begin
      rsp_error <= register_error;
      rsp_rdata <= register_error ? 32'd0 : register_rdata;
    end else if (req_valid) begin
      rsp_error <= 1'b1;
      rsp_rdata <= 32'd0;
    end else if (table_request && table_done) begin
      rsp_error <= table_error;
      rsp_rdata <= table_error ? 32'd0 : table_rdata;
    end
  end

  // Underrun flag, core domain
  // A data word that the gearbox cannot yet serve is held, which only this flag reports. The
  // terms are all registers, and a set in the cycle of a clear wins, so no underrun is lost.
  // The clear is a cfg_clk level and is seen by two core_clk edges, which is harmless here.
  assign underrun_set = tok_valid & ~tok_insert & ~gbx_ready;
  assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0] & req_wdata[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin
      underrun <= 1'b1;
    end else if (underrun_clear) begin
      underrun <= 1'b0;
    end
  end

  // Table engine, core domain
  txf_table_engine u_table (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .request       (table_request),
    .request_write (req_write),
    .request_addr  (req_addr),
    .request_wdata (req_wdata),
    .request_wstrb (req_wstrb),
    .busy          (table_busy),
    .done          (table_done),
    .error         (table_error),
    .rdata         (table_rdata),
    .sch_tbl_ce    (sch_tbl_ce),
    .sch_tbl_we    (sch_tbl_we),
    .sch_tbl_addr  (sch_tbl_addr),
    .sch_tbl_wdata (sch_tbl_wdata),
    .sch_tbl_rdata (sch_tbl_rdata),
    .pil_tbl_ce    (pil_tbl_ce),
    .pil_tbl_we    (pil_tbl_we),
    .pil_tbl_addr  (pil_tbl_addr),
    .pil_tbl_wdata (pil_tbl_wdata),
    .pil_tbl_rdata (pil_tbl_rdata),
    .trn_tbl_ce    (trn_tbl_ce),
    .trn_tbl_we    (trn_tbl_we),
    .trn_tbl_addr  (trn_tbl_addr),
    .trn_tbl_wdata (trn_tbl_wdata),
    .trn_tbl_rdata (trn_tbl_rdata)
  );

  // Sequencer side
  assign cfg_enable = enable;
  assign cfg_pitch = pitch;
  assign cfg_last_row = last_row;
  assign tbl_busy = table_busy;

endmodule
