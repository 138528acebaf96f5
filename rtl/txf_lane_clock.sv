// Forwarded lane clock, core_clk inverted by one named kit cell
module txf_lane_clock (
  input  logic core_clk,
  output logic lane_fclk
);

  INVx2_ASAP7_75t_L u_inv (
    .A (core_clk),
    .Y (lane_fclk)
  );

endmodule
