// Pilot reader. Rows 0 and 1 of the pilot sequence are held in a fixed head
// buffer loaded once when the framer leaves idle, and the rows after them are
// prefetched into a four-row ring, one SRAM row a cycle. A superframe start
// sends its first pilots from the head and refills the ring from row 2, so
// the restart costs no cycle. Each fired data word gets its pilots, in order,
// from a 32-symbol window over the two rows its first pilot falls in.
module txf_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        running,
  input  logic [7:0]  pilot_last_row,
  output logic        pilot_ready,
  input  logic        tok_valid,
  input  logic        tok_fire,
  input  logic        tok_sf_start,
  input  logic [4:0]  tok_npilots,
  output logic [63:0] pilot_symbols,
  input  logic        pil_tbl_ce,
  input  logic        pil_tbl_we,
  input  logic [7:0]  pil_tbl_addr,
  input  logic [63:0] pil_tbl_wdata,
  output logic [63:0] pil_tbl_rdata
);

  logic [63:0] ram_rdata;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [7:0]  framer_addr;

  logic        running_q;
  logic        head_start;
  logic        head_first;
  logic        head_second;
  logic [63:0] head [2];
  logic [63:0] ring [4];

  logic        restart;
  logic [4:0]  used;
  logic [6:0]  position;
  logic [6:0]  position_now;
  logic [6:0]  position_next;
  logic [1:0]  zone;
  logic [1:0]  zone_now;
  logic [1:0]  zone_next;
  logic        row_step;
  logic [1:0]  low_slot;
  logic [63:0] low_row;
  logic [63:0] high_row;
  logic [127:0] window;
  logic [63:0] shifted;
  logic [63:0] masked;

  logic [7:0]  second_addr;
  logic [7:0]  restart_addr;
  logic [7:0]  restart_after;
  logic [7:0]  fetch_addr;
  logic [7:0]  fetch_after;
  logic [2:0]  fetch_row;
  logic [2:0]  fetch_ahead;
  logic        ring_issue;
  logic        ring_pending;
  logic [1:0]  ring_slot;

  // Head load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      head_first <= 1'b0;
      head_second <= 1'b0;
      pilot_ready <= 1'b0;
    end else begin
      running_q <= running;
      head_first <= head_start;
      head_second <= head_first;
      pilot_ready <= running && (pilot_ready || head_second);
    end
  end

  assign head_start = running && !running_q;

  for (genvar row = 0; row < 2; row++) begin : g_head
    logic head_clk;

    txf_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (row == 0 ? head_first : head_second),
      .test_enable (scan_en),
      .clk_out     (head_clk)
    );

    logic [63:0] head_row;

    always_ff @(posedge head_clk) begin
      head_row <= ram_rdata;
    end

    assign head[row] = head_row;
  end

  // Sequence rows
  // Row r of a superframe is SRAM row r mod (last_row + 1).
  assign second_addr = pilot_last_row == 8'd0 ? 8'd0 : 8'd1;
  assign restart_addr = pilot_last_row >= 8'd2 ? 8'd2 : 8'd0;
  assign restart_after = restart_addr == pilot_last_row ? 8'd0 : restart_addr + 8'd1;
  assign fetch_after = fetch_addr == pilot_last_row ? 8'd0 : fetch_addr + 8'd1;

  // Ring refill
  // The ring may run up to four rows ahead of the row the next word starts
  // in, and a superframe start sends it back to row 2.
  assign restart = tok_valid && tok_sf_start;
  assign fetch_ahead = fetch_row - position[6:4];
  assign ring_issue = pilot_ready && !restart && fetch_ahead <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      fetch_addr <= 8'd0;
      fetch_row <= 3'd0;
      ring_pending <= 1'b0;
      ring_slot <= 2'd0;
    end else if (restart) begin
      fetch_addr <= restart_after;
      fetch_row <= 3'd3;
      ring_pending <= 1'b1;
      ring_slot <= 2'd2;
    end else if (ring_issue) begin
      fetch_addr <= fetch_after;
      fetch_row <= fetch_row + 3'd1;
      ring_pending <= 1'b1;
      ring_slot <= fetch_row[1:0];
    end else begin
      ring_pending <= 1'b0;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_ring
    logic ring_clk;

    txf_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (ring_pending && ring_slot == 2'(row)),
      .test_enable (scan_en),
      .clk_out     (ring_clk)
    );

    logic [63:0] ring_row;

    always_ff @(posedge ring_clk) begin
      ring_row <= ram_rdata;
    end

    assign ring[row] = ring_row;
  end

  // SRAM port
  always_comb begin
    if (head_start) begin
      framer_addr = 8'd0;
    end else if (head_first) begin
      framer_addr = second_addr;
    end else if (restart) begin
      framer_addr = restart_addr;
    end else begin
      framer_addr = fetch_addr;
    end
  end

  assign ram_ce = running ? (head_start || head_first || restart || ring_issue) : pil_tbl_ce;
  assign ram_we = !running && pil_tbl_we;
  assign ram_addr = running ? framer_addr : pil_tbl_addr;
  assign pil_tbl_rdata = ram_rdata;

  txf_sram_pilot u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (pil_tbl_wdata),
    .rdata   (ram_rdata)
  );

  // Read position
  // position is the index of the next pilot within the superframe, modulo
  // 128, and zone counts its row up to 2, the first row held in the ring.
  assign used = tok_fire ? tok_npilots : 5'd0;
  assign position_now = restart ? 7'd0 : position;
  assign zone_now = restart ? 2'd0 : zone;
  assign position_next = position_now + {2'b00, used};
  assign row_step = position_next[6:4] != position_now[6:4];
  assign zone_next = zone_now == 2'd2 ? 2'd2 : zone_now + {1'b0, row_step};

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      position <= 7'd0;
      zone <= 2'd0;
    end else begin
      position <= position_next;
      zone <= zone_next;
    end
  end

  // Symbol window
  assign low_slot = position_now[5:4];

  always_comb begin
    case (zone_now)
      2'd0: begin
        low_row = head[0];
        high_row = head[1];
      end
      2'd1: begin
        low_row = head[1];
        high_row = ring[2];
      end
      default: begin
        low_row = ring[low_slot];
        high_row = ring[low_slot + 2'd1];
      end
    endcase
  end

  assign window = {high_row, low_row};
  assign shifted = 64'(window >> {position_now[3:0], 2'b00});

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      masked[4*m +: 4] = 5'(m) < used ? shifted[4*m +: 4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    pilot_symbols <= masked;
  end

endmodule
