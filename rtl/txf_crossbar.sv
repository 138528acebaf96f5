// Insertion crossbar. Slot s of a data word takes data symbol s - k, where k
// is the count of pilots below it, or pilot k when the slot is a pilot. X1
// narrows the window of XBAR_WINDOW sources to one candidate per group of
// four (by the low two bits of k) and puts the pilot in its place; X2 picks
// the group and swaps in the training row for inserted words.
module txf_crossbar #(
  parameter int XBAR_WINDOW = 16,
  localparam int SkipBits = $clog2(XBAR_WINDOW)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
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

  localparam int Groups = (XBAR_WINDOW + 3) / 4;
  localparam int GroupBits = SkipBits - 2;

  logic [3:0] symbol [128];
  logic [3:0] pilot [16];
  logic [3:0] partial [128][Groups];
  logic [3:0] x2_partial [128][Groups];
  logic [GroupBits-1:0] x2_group [128];
  logic       x2_valid;
  logic       x2_insert;
  logic       x2_framing;
  logic       x2_sf_start;
  logic [1:0] x2_format;
  logic [511:0] slots;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      symbol[s] = x1_symbols[4*s +: 4];
    end
    for (int m = 0; m < 16; m++) begin
      pilot[m] = x1_pilots[4*m +: 4];
    end
  end

  // X1: first level of the window, pilots in place
  // Sources beyond the window or below slot 0 read as zero, which lets
  // synthesis drop them from the low slots' multiplexers.
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      logic [3:0] skip;
      logic [3:0] pilot_choice [16];
      logic [3:0] data_choice [4];
      skip = x1_skip[SkipBits*s +: 4];
      for (int m = 0; m < 16; m++) begin
        pilot_choice[m] = 4'd0;
        if (m <= s) begin
          pilot_choice[m] = pilot[m];
        end
      end
      for (int group = 0; group < Groups; group++) begin
        for (int step = 0; step < 4; step++) begin
          data_choice[step] = 4'd0;
          if (4 * group + step < XBAR_WINDOW && 4 * group + step <= s) begin
            data_choice[step] = symbol[s-4*group-step];
          end
        end
        partial[s][group] = x1_pilot_slot[s] ? pilot_choice[skip] : data_choice[skip[1:0]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    x2_insert <= x1_insert;
    x2_framing <= x1_framing;
    x2_sf_start <= x1_sf_start;
    x2_format <= x1_format;
    x2_partial <= partial;
    for (int s = 0; s < 128; s++) begin
      x2_group[s] <= x1_skip[SkipBits*s+2 +: GroupBits];
    end
  end

  // X2: last level and training insertion
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      logic [3:0] group_choice [2**GroupBits];
      for (int group = 0; group < 2**GroupBits; group++) begin
        group_choice[group] = 4'd0;
        if (group < Groups) begin
          group_choice[group] = x2_partial[s][group];
        end
      end
      slots[4*s +: 4] = x2_insert ? x2_training[4*s +: 4] : group_choice[x2_group[s]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= x2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    l_slots <= slots;
    l_insert <= x2_insert;
    l_framing <= x2_framing;
    l_sf_start <= x2_sf_start;
    l_format <= x2_format;
  end

endmodule
