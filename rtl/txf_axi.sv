// AXI4-Lite slave of the configuration domain, serving one transaction at a
// time. A write is taken once AW and W are both valid, and it goes ahead of a
// read that is valid in the same cycle. The request is held in registers until
// its response has been handed over. Every ready and valid output is a register
// gated by the synchronized reset, so no handshake completes once the reset is
// seen.
module txf_axi (
  input  logic        clk,
  input  logic        rst_n,

  // The two low address bits are ignored by the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [12:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic write_ready;
  logic read_ready;
  logic open;
  logic bvalid;
  logic rvalid;
  logic berror;
  logic rerror;

  logic write_both_valid;
  logic free;
  logic write_accept;
  logic read_accept;
  logic response_taken;

  // Handshakes
  assign write_both_valid = axi_awvalid & axi_wvalid;
  assign free = ~open & ~write_ready & ~read_ready;
  assign write_accept = write_ready & write_both_valid;
  assign read_accept = read_ready & axi_arvalid;
  assign response_taken = (bvalid & axi_bready) | (rvalid & axi_rready);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      open <= 1'b0;
      req_valid <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      berror <= 1'b0;
      rerror <= 1'b0;
    end else begin
      write_ready <= free & write_both_valid;
      read_ready <= free & ~write_both_valid & axi_arvalid;
      req_valid <= write_accept | read_accept;

      if (write_accept | read_accept) begin
        open <= 1'b1;
      end else if (response_taken) begin
        open <= 1'b0;
      end

      if (rsp_valid & req_write) begin
        bvalid <= 1'b1;
        berror <= rsp_error;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end

      if (rsp_valid & ~req_write) begin
        rvalid <= 1'b1;
        rerror <= rsp_error;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Request and response registers
  always_ff @(posedge clk) begin
    if (write_accept | read_accept) begin
      req_write <= write_accept;
    end

    if (write_accept) begin
      req_addr <= axi_awaddr[12:2];
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end else if (read_accept) begin
      req_addr <= axi_araddr[12:2];
    end

    if (rsp_valid & ~req_write) begin
      axi_rdata <= rsp_rdata;
    end
  end

  // Outputs
  assign axi_awready = write_ready & rst_n;
  assign axi_wready = write_ready & rst_n;
  assign axi_arready = read_ready & rst_n;
  assign axi_bvalid = bvalid & rst_n;
  assign axi_rvalid = rvalid & rst_n;
  assign axi_bresp = {berror, 1'b0};
  assign axi_rresp = {rerror, 1'b0};

endmodule
