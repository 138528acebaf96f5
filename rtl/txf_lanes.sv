// Lane launch registers and forwarded clocks at the east edge
module txf_lanes (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [511:0] l_slots,
  input  logic         l_valid,
  input  logic         l_insert,
  input  logic         l_framing,
  input  logic         l_sf_start,
  input  logic [1:0]   l_format,
  input  logic         tok_fire,
  output logic [511:0] lane_data,
  output logic [15:0]  lane_ctl,
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_fclk
);

  logic       send;
  logic [3:0] control;

  // Data and markers read zero whenever the lane is idle, in reset too
  assign send = l_valid & rst_n;
  assign control = {l_framing, l_sf_start, l_insert ? 2'd3 : l_format};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge core_clk) begin
      lane_data[128*lane +: 128] <= send ? l_slots[128*lane +: 128] : 128'd0;
      lane_ctl[4*lane +: 4] <= send ? control : 4'd0;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= l_valid;
      end
    end

    txf_lane_clock u_clock (
      .core_clk  (core_clk),
      .lane_fclk (lane_fclk[lane])
    );
  end

  // Fixed latency
  // A word fired in G0 leaves exactly seven edges later unless a reset was
  // seen on the way.
  latency : assert property (@(posedge core_clk)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7))
    |-> (lane_valid == {4{$past(tok_fire, 7)}}));

endmodule
