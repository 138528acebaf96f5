// FEC input registers at the west edge and the gearbox write pointer
module txf_fec_in (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] fec_data,
  input  logic         fec_valid,
  output logic         fec_ready,
  input  logic [6:0]   gbx_rows_held,
  output logic         wr_valid,
  output logic [5:0]   wr_addr,
  output logic [511:0] wr_data
);

  logic ready_q;
  logic accept;
  logic in_clk;
  logic room;
  logic [6:0] in_flight;

  // Handshake
  assign fec_ready = ready_q & rst_n;
  assign accept = fec_valid & fec_ready;

  // Input row register
  txf_clock_gate u_in_gate (
    .clk_in      (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (in_clk)
  );

  always_ff @(posedge in_clk) begin
    wr_data <= fec_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept;
    end
  end

  // Write pointer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_addr <= 6'd0;
    end else if (wr_valid) begin
      wr_addr <= wr_addr + 6'd1;
    end
  end

  // Ready for the next cycle
  // The row in the input register and the row taken at this edge are both
  // still to be written, and one more can be taken at the next edge, so the
  // gearbox fills to exactly 64 rows and no further.
  assign in_flight = {6'd0, wr_valid} + {6'd0, accept};
  assign room = (gbx_rows_held + in_flight) <= 7'd63;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= room;
    end
  end

endmodule
