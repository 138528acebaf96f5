// Insertion crossbar. Slot s of a data word takes data symbol s - k, where k
// is the count of pilots below it, or pilot k when the slot is a pilot. X1
// narrows the window to one candidate per group of four sources (by the low
// two bits of k) with the pilot in its place, and X2 picks the group or, for
// an inserted word, the training row. At the densest legal pitch no more than
// ceil(s / pitch) pilots lie below slot s, so low slots get smaller windows.
module txf_crossbar #(
  parameter int XBAR_WINDOW = 19,
  localparam int SkipBits = $clog2(XBAR_WINDOW)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [511:0]            x1_symbols,
  input  logic [128*SkipBits-1:0] x1_skip,
  input  logic [127:0]            x1_pilot_slot,
  input  logic [63:0]             x1_pilots,
  input  logic                    x1_valid,
  input  logic                    x1_insert,
  input  logic                    x1_framing,
  input  logic                    x1_sf_start,
  input  logic [1:0]              x1_format,
  input  logic [511:0]            x2_training,
  output logic [511:0]            l_slots,
  output logic                    l_valid,
  output logic                    l_insert,
  output logic                    l_framing,
  output logic                    l_sf_start,
  output logic [1:0]              l_format
);

  localparam int WindowPitch = (128 + XBAR_WINDOW - 2) / (XBAR_WINDOW - 1);
  localparam int DensestPitch = (WindowPitch > 8) ? WindowPitch : 8;

  function automatic int most_skip(int slot);
    int pilots_below;
    pilots_below = (slot + DensestPitch - 1) / DensestPitch;
    return (pilots_below < XBAR_WINDOW - 1) ? pilots_below : XBAR_WINDOW - 1;
  endfunction

  logic       x2_valid;
  logic       x2_insert;
  logic       x2_framing;
  logic       x2_sf_start;
  logic [1:0] x2_format;
  logic [511:0] slots;
  logic         x1_clk;
  logic         x2_clk;

  // Word fields
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      l_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
      l_valid <= x2_valid;
    end
  end

  // Each stage's registers load only behind a token
  txf_clock_gate u_x1_gate (
    .clk_in      (core_clk),
    .enable      (x1_valid),
    .test_enable (scan_en),
    .clk_out     (x1_clk)
  );

  txf_clock_gate u_x2_gate (
    .clk_in      (core_clk),
    .enable      (x2_valid),
    .test_enable (scan_en),
    .clk_out     (x2_clk)
  );

  always_ff @(posedge x1_clk) begin
    x2_insert <= x1_insert;
    x2_framing <= x1_framing;
    x2_sf_start <= x1_sf_start;
    x2_format <= x1_format;
  end

  always_ff @(posedge x2_clk) begin
    l_slots <= slots;
    l_insert <= x2_insert;
    l_framing <= x2_framing;
    l_sf_start <= x2_sf_start;
    l_format <= x2_format;
  end

  for (genvar s = 0; s < 128; s++) begin : g_slot
    localparam int MostSkip = most_skip(s);
    localparam int MostPilot = (MostSkip < 15) ? MostSkip : 15;
    localparam int Groups = MostSkip / 4 + 1;

    logic [SkipBits-1:0] skip;
    logic                in_window;
    logic [3:0]          pilot_choice [16];
    logic [3:0]          pilot_symbol;
    logic [3:0]          partial [Groups];
    logic [3:0]          x2_partial [Groups];
    logic [3:0]          chosen;

    assign skip = x1_skip[SkipBits*s +: SkipBits];

    // A count past the window only comes from a pitch that is refused
    if (MostSkip < 2**SkipBits - 1) begin : g_bound
      assign in_window = skip <= SkipBits'(MostSkip);
    end else begin : g_full
      assign in_window = 1'b1;
    end

    // X1: pilot for this slot
    always_comb begin
      for (int m = 0; m < 16; m++) begin
        pilot_choice[m] = 4'd0;
        if (m <= MostPilot) begin
          pilot_choice[m] = x1_pilots[4*m +: 4];
        end
      end
    end

    assign pilot_symbol = pilot_choice[skip[3:0]];

    // X1: first level of the window
    always_comb begin
      for (int group = 0; group < Groups; group++) begin
        logic [3:0] data_choice [4];
        for (int step = 0; step < 4; step++) begin
          data_choice[step] = 4'd0;
          if (4 * group + step <= MostSkip) begin
            data_choice[step] = x1_symbols[4*(s-4*group-step) +: 4];
          end
        end
        partial[group] = 4'd0;
        if (in_window) begin
          partial[group] = x1_pilot_slot[s] ? pilot_symbol : data_choice[skip[1:0]];
        end
      end
    end

    always_ff @(posedge x1_clk) begin
      x2_partial <= partial;
    end

    // X2: last level of the window
    if (Groups > 1) begin : g_groups
      localparam int GroupBits = $clog2(Groups);
      logic [GroupBits-1:0] x2_group;

      always_ff @(posedge x1_clk) begin
        x2_group <= skip[2 +: GroupBits];
      end

      always_comb begin
        logic [3:0] group_choice [2**GroupBits];
        for (int group = 0; group < 2**GroupBits; group++) begin
          group_choice[group] = 4'd0;
          if (group < Groups) begin
            group_choice[group] = x2_partial[group];
          end
        end
        chosen = group_choice[x2_group];
      end
    end else begin : g_single
      assign chosen = x2_partial[0];
    end

    // X2: training row for inserted words
    assign slots[4*s +: 4] = x2_insert ? x2_training[4*s +: 4] : chosen;
  end

endmodule
