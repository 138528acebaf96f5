// Schedule fetch for the sequencer. While the framer is active we read one
// entry a cycle from the schedule SRAM into a four-entry queue, following the
// entry order (LAST and the wrap after entry 127 return to entry 0). While it
// is idle the SRAM belongs to the table port.
module txf_seq_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_insert,
  output logic        head_framing,
  output logic        head_first,
  output logic [1:0]  head_format,
  output logic [7:0]  head_repeat,
  output logic [5:0]  head_row,
  input  logic        sch_tbl_ce,
  input  logic        sch_tbl_we,
  input  logic [6:0]  sch_tbl_addr,
  input  logic [63:0] sch_tbl_wdata,
  output logic [63:0] sch_tbl_rdata
);

  localparam int EntryBits = 19;

  logic [63:0] ram_rdata;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;

  logic        read_pending;
  logic [6:0]  read_addr;
  logic [6:0]  held_addr;
  logic [6:0]  arrived_next;
  logic [6:0]  next_addr;
  logic        issue;

  logic [EntryBits-1:0] queue [4];
  logic [EntryBits-1:0] entry_in;
  logic [EntryBits-1:0] entry_out;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        push;

  // Next entry address
  // The pending read's LAST bit steers the address of the read issued in the
  // same cycle. This is a short path from the macro output back to its
  // address pins, and it lets one-word entries and LAST run without a bubble.
  assign arrived_next = (ram_rdata[4] || read_addr == 7'd127) ? 7'd0 : read_addr + 7'd1;
  assign next_addr = read_pending ? arrived_next : held_addr;
  assign issue = active && ({1'b0, count} + {3'b000, read_pending} < 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      read_pending <= 1'b0;
      held_addr <= 7'd0;
    end else begin
      read_pending <= issue;
      held_addr <= next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= next_addr;
    end
  end

  // SRAM port
  assign ram_ce = active ? issue : sch_tbl_ce;
  assign ram_we = !active && sch_tbl_we;
  assign ram_addr = active ? next_addr : sch_tbl_addr;
  assign sch_tbl_rdata = ram_rdata;

  txf_sram_schedule u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (sch_tbl_wdata),
    .rdata   (ram_rdata)
  );

  // Entry queue
  // FORMAT 3 is sent as 16QAM, and FRAMING only counts on inserted words.
  assign push = read_pending;
  assign entry_in = {
    read_addr == 7'd0,
    ram_rdata[21:16],
    ram_rdata[15:8],
    ram_rdata[3],
    ram_rdata[2] && !ram_rdata[3],
    ram_rdata[1] && ram_rdata[0],
    ram_rdata[0]
  };

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic entry_clk;

    txf_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && write_ptr == 2'(entry)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    logic [EntryBits-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_in;
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr <= read_ptr + {1'b0, pop};
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Queue head
  assign entry_out = queue[read_ptr];
  assign head_valid = count != 3'd0;
  assign head_first = entry_out[18];
  assign head_row = entry_out[17:12];
  assign head_repeat = entry_out[11:4];
  assign head_format = entry_out[3:2];
  assign head_framing = entry_out[1];
  assign head_insert = entry_out[0];

endmodule
