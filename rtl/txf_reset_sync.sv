// Two-flop reset synchronizer, held inactive in test mode
module txf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // The input is sampled like data, so assertion is synchronous too. The logic
  // behind has synchronous resets only and must never see a mid-cycle edge.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n | test_mode;

endmodule
