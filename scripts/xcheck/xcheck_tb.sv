// Four-state reset check: no control output is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM = 7;
  localparam int CHECK_CYCLES = 200;
  localparam int FEC_START = 20;
  localparam int READ_START = 40;
  localparam logic [12:0] STATUS = 13'h004;
  localparam int REPORT_LIMIT = 20;

  localparam realtime CORE_LOW = 0.445ns;
  localparam realtime CORE_HIGH = 0.444ns;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [511:0] fec_data = '0;
  logic         fec_valid = 1'b0;
  logic         fec_ready;
  logic [511:0] lane_data;
  logic [15:0]  lane_ctl;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_fclk;
  logic [12:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [12:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lenana_txf dut (.*);

  // clocks
  // cfg_clk toggles on every core_clk rising edge, so its rising edges are
  // aligned with every other one.
  initial begin
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  // Cycles are counted from the release of both resets, negative before it.
  int cycle = -RESET_CYCLES;
  bit checking = 1'b0;
  int samples = 0;
  int reset_samples = 0;
  int failures = 0;
  int failed_count [string];

  int rows_taken = 0;
  int ready_low = 0;
  bit read_answered = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= 0 && fec_ready === 1'b0)
      ready_low++;
    if (fec_valid && fec_ready === 1'b1)
      rows_taken++;
  end

  always @(posedge cfg_clk)
    if (axi_rvalid === 1'b1 && axi_rready)
      read_answered = 1'b1;

  // sampling
  // The first miss of each output is shown, the rest are only counted
  function automatic void report(input string name, input string message);
    failures++;
    if (failed_count.exists(name)) begin
      failed_count[name]++;
    end else begin
      failed_count[name] = 1;
      if (failed_count.size() <= REPORT_LIMIT)
        $display("FAIL %s %s at cycle %0d", name, message, cycle);
    end
  endfunction

  function automatic void expect_known(input string name, input bit unknown, input string value);
    if (unknown)
      report(name, {"is ", value});
  endfunction

  function automatic void sample();
    samples++;
    if (cycle < 0)
      reset_samples++;
    expect_known("fec_ready", $isunknown(fec_ready), $sformatf("%b", fec_ready));
    expect_known("lane_valid", $isunknown(lane_valid), $sformatf("%b", lane_valid));
    expect_known("lane_fclk", $isunknown(lane_fclk), $sformatf("%b", lane_fclk));
    expect_known("axi_awready", $isunknown(axi_awready), $sformatf("%b", axi_awready));
    expect_known("axi_wready", $isunknown(axi_wready), $sformatf("%b", axi_wready));
    expect_known("axi_bvalid", $isunknown(axi_bvalid), $sformatf("%b", axi_bvalid));
    expect_known("axi_bresp", $isunknown(axi_bresp), $sformatf("%b", axi_bresp));
    expect_known("axi_arready", $isunknown(axi_arready), $sformatf("%b", axi_arready));
    expect_known("axi_rvalid", $isunknown(axi_rvalid), $sformatf("%b", axi_rvalid));
    expect_known("axi_rresp", $isunknown(axi_rresp), $sformatf("%b", axi_rresp));
    expect_known("lane_ctl", $isunknown(lane_ctl), $sformatf("%b", lane_ctl));

    // An idle lane must read zero, a busy one must be known
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] === 1'b1) begin
        if ($isunknown(lane_data[128*lane +: 128]))
          report($sformatf("lane_data[%0d]", lane), "is unknown while valid");
      end else if (lane_valid[lane] === 1'b0) begin
        if (lane_data[128*lane +: 128] !== 128'd0)
          report($sformatf("lane_data[%0d]", lane), "is not 0 while idle");
        if (lane_ctl[4*lane +: 4] !== 4'd0)
          report($sformatf("lane_ctl[%0d]", lane), "is not 0 while idle");
      end
    end
  endfunction

  // Sampled in the middle of the high phase, clear of every edge
  always @(posedge core_clk) begin
    #(CORE_HIGH / 2);
    if (checking)
      sample();
  end

  // reset and stimulus
  // Inputs change on the falling edge of core_clk.
  // The design's assertions are held off until the synchronized resets are
  // known, because disable iff does not act on an unknown reset.
  initial begin
    $assertoff(0, dut);
    repeat (CHECK_FROM) @(negedge core_clk);
    $asserton(0, dut);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (FEC_START) @(negedge core_clk);
    for (int row = 0; row < CHECK_CYCLES - FEC_START; row++) begin
      fec_valid = 1'b1;
      fec_data = {16{32'(row) ^ 32'h5a5a_0000}};
      @(negedge core_clk);
    end
    fec_valid = 1'b0;
    checking = 1'b0;

    $display("xcheck: %0d rows taken, fec_ready low in %0d cycles after reset", rows_taken, ready_low);
    if (samples == 0)
      report("xcheck", "sampled nothing");
    if (!read_answered)
      report("xcheck", "got no response to its STATUS read");
    foreach (failed_count[name])
      $display("FAIL %s: unknown or wrong in %0d samples", name, failed_count[name]);
    if (failures == 0)
      $display("PASS xcheck: control outputs known in %0d samples, %0d of them in reset", samples, reset_samples);
    else
      $error("xcheck failed");
    $finish;
  end

  // One register read during the run, so the read channel leaves its idle state
  initial begin
    wait (cycle == READ_START);
    @(negedge cfg_clk);
    axi_araddr = STATUS;
    axi_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (axi_arready !== 1'b1);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_araddr = '0;
  end

endmodule
