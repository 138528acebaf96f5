// Slot selects for the crossbar, worked out beside R1 to M: for each slot,
// k (the pilots below it) and whether it is a pilot itself. R1 places the
// pilots at first + m * pitch, R2 turns each position into a coarse and a
// fine thermometer, and M counts per slot the pilots below and marks where
// the count steps. The token fields and pilot symbols travel along to X1.
module txf_slot_select #(
  parameter int XBAR_WINDOW = 19,
  localparam int SkipBits = $clog2(XBAR_WINDOW)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    tok_fire,
  input  logic                    tok_insert,
  input  logic                    tok_framing,
  input  logic                    tok_sf_start,
  input  logic [1:0]              tok_format,
  input  logic [4:0]              tok_npilots,
  input  logic [7:0]              tok_first,
  input  logic [7:0]              tok_pitch,
  input  logic [5:0]              tok_row,
  input  logic [63:0]             pilot_symbols,
  output logic                    r1_valid,
  output logic                    r2_valid,
  output logic                    m_valid,
  output logic [1:0]              m_format,
  output logic                    x1_valid,
  output logic                    x1_insert,
  output logic                    x1_framing,
  output logic                    x1_sf_start,
  output logic [1:0]              x1_format,
  output logic [5:0]              x1_row,
  output logic [128*SkipBits-1:0] x1_skip,
  output logic [127:0]            x1_pilot_slot,
  output logic [63:0]             x1_pilots
);

  localparam int WindowPitch = (128 + XBAR_WINDOW - 2) / (XBAR_WINDOW - 1);
  localparam int DensestPitch = (WindowPitch > 8) ? WindowPitch : 8;

  // Pilots that fit below a slot at the densest legal pitch
  function automatic int most_pilots(int slot);
    int pilots_below;
    pilots_below = (slot + DensestPitch - 1) / DensestPitch;
    return (pilots_below < 16) ? pilots_below : 16;
  endfunction

  typedef struct packed {
    logic       insert;
    logic       framing;
    logic       sf_start;
    logic [1:0] format;
    logic [5:0] row;
  } word_info_t;

  word_info_t r1_info;
  word_info_t r2_info;
  word_info_t m_info;
  logic       r1_clk;
  logic       r2_clk;
  logic       m_clk;

  logic [4:0]  r1_npilots;
  logic [7:0]  r1_first;
  logic [7:0]  r1_pitch;

  logic [11:0] position [16];
  logic [15:0] placed;
  logic [6:0]  r2_position [16];
  logic [15:0] r2_placed;
  logic [63:0] r2_pilots;

  logic [7:0]  coarse_below [16];
  logic [14:0] fine_below [16];
  logic [7:0]  m_coarse_below [16];
  logic [14:0] m_fine_below [16];
  logic [63:0] m_pilots;

  logic [8:0]  coarse_level [16];
  logic [15:0] fine_level [16];
  logic [15:0] below [129];
  logic [4:0]  count [129];

  // Count of a thermometer code
  function automatic logic [4:0] thermometer_count(input logic [15:0] level);
    logic [31:0] padded;
    logic [4:0]  result;
    padded = {16'd0, level};
    result = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int start = (1 << bit_index); start <= 16; start += (2 << bit_index)) begin
        result[bit_index] |= padded[start-1] & ~padded[start+(1<<bit_index)-1];
      end
    end
    return result;
  endfunction

  // G0 to R1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= tok_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    r1_info <= '{tok_insert, tok_framing, tok_sf_start, tok_format, tok_row};
    r1_npilots <= tok_insert ? 5'd0 : tok_npilots;
    r1_first <= tok_first;
    r1_pitch <= tok_pitch;
  end

  // Each stage's registers load only behind a token
  txf_clock_gate u_r1_gate (
    .clk_in      (core_clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .clk_out     (r1_clk)
  );

  txf_clock_gate u_r2_gate (
    .clk_in      (core_clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .clk_out     (r2_clk)
  );

  txf_clock_gate u_m_gate (
    .clk_in      (core_clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .clk_out     (m_clk)
  );

  // R1: pilot positions
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      position[m] = {4'd0, r1_first} + 12'(m) * {4'd0, r1_pitch};
      placed[m] = (5'(m) < r1_npilots) && (position[m] < 12'd128);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r2_info <= r1_info;
    r2_pilots <= pilot_symbols;
    r2_placed <= placed;
    for (int m = 0; m < 16; m++) begin
      r2_position[m] <= position[m][6:0];
    end
  end

  // R2: pilot thermometers
  // coarse_below[h-1] says the pilot is below slot 16h, fine_below[l-1]
  // that its low four bits are below l.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int h = 1; h <= 8; h++) begin
        coarse_below[m][h-1] = r2_placed[m] && ({1'b0, r2_position[m][6:4]} < 4'(h));
      end
      for (int l = 1; l <= 15; l++) begin
        fine_below[m][l-1] = r2_position[m][3:0] < 4'(l);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r2_valid;
    end
  end

  always_ff @(posedge r2_clk) begin
    m_info <= r2_info;
    m_pilots <= r2_pilots;
    m_coarse_below <= coarse_below;
    m_fine_below <= fine_below;
  end

  assign m_format = m_info.format;

  // M: pilots below each slot
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      coarse_level[m] = {m_coarse_below[m], 1'b0};
      fine_level[m] = {m_fine_below[m], 1'b0};
    end
    for (int s = 0; s < 128; s++) begin
      for (int m = 0; m < 16; m++) begin
        below[s][m] = 1'b0;
        if (m < most_pilots(s)) begin
          below[s][m] = coarse_level[m][s/16] | (coarse_level[m][s/16+1] & fine_level[m][s%16]);
        end
      end
    end
    for (int m = 0; m < 16; m++) begin
      below[128][m] = 1'b0;
      if (m < most_pilots(128)) begin
        below[128][m] = coarse_level[m][8];
      end
    end
    for (int s = 0; s <= 128; s++) begin
      count[s] = thermometer_count(below[s]);
    end
  end

  // M: per-slot selects
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= m_valid;
    end
  end

  always_ff @(posedge m_clk) begin
    x1_insert <= m_info.insert;
    x1_framing <= m_info.framing;
    x1_sf_start <= m_info.sf_start;
    x1_format <= m_info.format;
    x1_row <= m_info.row;
    x1_pilots <= m_pilots;
    for (int s = 0; s < 128; s++) begin
      x1_pilot_slot[s] <= count[s][0] ^ count[s+1][0];
    end
  end

  // Each slot keeps only the bits its count can reach
  for (genvar s = 0; s < 128; s++) begin : g_slot
    localparam int Width = $clog2(most_pilots(s) + 1);

    if (Width > 0) begin : g_skip
      logic [Width-1:0] skip;

      always_ff @(posedge m_clk) begin
        skip <= count[s][Width-1:0];
      end

      assign x1_skip[SkipBits*s +: SkipBits] = SkipBits'(skip);
    end else begin : g_first
      assign x1_skip[SkipBits*s +: SkipBits] = '0;
    end
  end

endmodule
