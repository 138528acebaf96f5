// Per-cycle activity of the workload run for scripts/power_report.py, bound into lenana_txf

// Cycles in which a register takes a new value, in all and while the framer runs
module txf_power_changes #(
  parameter int Width = 1
) (
  input logic             clk,
  input logic             running,
  input logic [Width-1:0] value
);

  int unsigned edges = 0;
  int unsigned changes = 0;
  int unsigned running_edges = 0;
  int unsigned running_changes = 0;
  logic [Width-1:0] last;
  logic last_running = 1'b0;

  // At an edge the register still holds what the edge before it loaded
  always @(posedge clk) begin
    edges++;
    if (value !== last)
      changes++;
    if (last_running && value !== last)
      running_changes++;
    if (running === 1'b1)
      running_edges++;
    last = value;
    last_running = running === 1'b1;
  end

  function automatic string counts();
    return $sformatf("bits=%0d edges=%0d changes=%0d running=%0d running_changes=%0d", Width, edges,
                     changes + ((value !== last) ? 1 : 0), running_edges,
                     running_changes + ((last_running && value !== last) ? 1 : 0));
  endfunction

endmodule

// Edges at which a macro port is enabled, and the toggles of its other inputs
// as they are and as they would be if held between enabled edges
module txf_power_port #(
  parameter int Width = 1
) (
  input logic             clk,
  input logic             running,
  input logic             enable,
  input logic [Width-1:0] pins
);

  int unsigned edges = 0;
  int unsigned enabled = 0;
  int unsigned running_edges = 0;
  int unsigned running_enabled = 0;
  longint unsigned toggles = 0;
  longint unsigned held_toggles = 0;
  logic [Width-1:0] last;
  logic [Width-1:0] held;

  always @(posedge clk) begin
    edges++;
    toggles += $countones(pins ^ last);
    last = pins;
    if (running === 1'b1)
      running_edges++;
    if (running === 1'b1 && enable === 1'b1)
      running_enabled++;
    if (enable === 1'b1) begin
      enabled++;
      held_toggles += $countones(pins ^ held);
      held = pins;
    end
  end

  function automatic string counts();
    return $sformatf("edges=%0d enabled=%0d toggles=%0d held=%0d running=%0d running_enabled=%0d", edges, enabled,
                     toggles, held_toggles, running_edges, running_enabled);
  endfunction

endmodule

`define POWER_PORT(scope, name, port, pin, width, clock_net, enable_term, input_pins) \
  txf_power_port #(width) u_``scope (.clk(clock_net), .running(running), .enable(enable_term), .pins(input_pins)); \
  final $display("POWER sram %s port=%s pin=%s %s", name, port, pin, u_``scope.counts());

`define POWER_SINGLE_PORT(scope, ram, width) \
  `POWER_PORT(scope``_either, `"ram`", "either", "clk", width, ram.clk, ram.ce_in, {ram.we_in, ram.addr_in, ram.wd_in}) \
  `POWER_PORT(scope``_read, `"ram`", "read", "clk", 1, ram.clk, ram.ce_in & ~ram.we_in, 1'b0) \
  `POWER_PORT(scope``_write, `"ram`", "write", "clk", 1, ram.clk, ram.ce_in & ram.we_in, 1'b0)

`define POWER_BANK(scope, register) \
  txf_power_changes #($bits(register)) u_``scope (.clk(core_clk), .running(running), .value({>>{register}})); \
  final $display("POWER bank %s %s", `"register`", u_``scope.counts());

`define POWER_ROWS(scope, register, rows) \
  for (genvar row = 0; row < rows; row++) begin : g_``scope \
    txf_power_changes #($bits(register[row])) u_row (.clk(core_clk), .running(running), .value(register[row])); \
    final $display("POWER row %s[%0d] %s", `"register`", row, u_row.counts()); \
  end

`define POWER_SLOTS(scope, first, unit, register) \
  for (genvar s = first; s < 128; s++) begin : g_``scope \
    txf_power_changes #($bits(unit.g_slot[s].register)) u_slot ( \
      .clk     (core_clk), \
      .running (running), \
      .value   ({>>{unit.g_slot[s].register}}) \
    ); \
    final $display("POWER bank %s.g_slot[%0d].%s %s", `"unit`", s, `"register`", u_slot.counts()); \
  end

module txf_power_probe (
  input logic core_clk,
  input logic cfg_clk
);

  logic running;

  assign running = u_sequencer.running;

  // cycles, and those with a word on the lanes
  int unsigned core_edges = 0;
  int unsigned cfg_edges = 0;
  int unsigned running_edges = 0;
  int unsigned valid_edges = 0;
  int unsigned first_valid = 0;
  int unsigned last_valid = 0;
  realtime first_valid_ns = 0.0;
  realtime last_valid_ns = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    if (running === 1'b1)
      running_edges++;
    if (u_lanes.lane_valid[0] === 1'b1) begin
      valid_edges++;
      if (first_valid == 0) begin
        first_valid = core_edges;
        first_valid_ns = $realtime;
      end
      last_valid = core_edges;
      last_valid_ns = $realtime;
    end
  end

  always @(posedge cfg_clk)
    cfg_edges++;

  final begin
    $display("POWER cycles core_clk=%0d cfg_clk=%0d running=%0d", core_edges, cfg_edges, running_edges);
    $display("POWER lanes valid=%0d first=%0d last=%0d", valid_edges, first_valid, last_valid);
    $display("POWER lane_times first_ns=%0.3f last_ns=%0.3f", first_valid_ns, last_valid_ns);
  end

  // gearbox banks, with a read and a write port each
  for (genvar b = 0; b < 8; b++) begin : g_regfile
    localparam string Name = $sformatf("u_gearbox.g_bank[%0d].u_bank.u_ram", b);

    `POWER_PORT(read, Name, "read", "rclk", 6, u_gearbox.g_bank[b].u_bank.u_ram.rclk,
                u_gearbox.g_bank[b].u_bank.u_ram.ren_in, u_gearbox.g_bank[b].u_bank.u_ram.raddr_in)
    `POWER_PORT(write, Name, "write", "wclk", 70, u_gearbox.g_bank[b].u_bank.u_ram.wclk,
                u_gearbox.g_bank[b].u_bank.u_ram.wen_in,
                {u_gearbox.g_bank[b].u_bank.u_ram.waddr_in, u_gearbox.g_bank[b].u_bank.u_ram.wdata_in})
    `POWER_PORT(either, Name, "either", "rclk", 1, u_gearbox.g_bank[b].u_bank.u_ram.rclk,
                u_gearbox.g_bank[b].u_bank.u_ram.ren_in | u_gearbox.g_bank[b].u_bank.u_ram.wen_in, 1'b0)
  end

  // single-port macros
  `POWER_SINGLE_PORT(pilot, u_pilot.u_sram.u_ram, 1 + 8 + 64)
  `POWER_SINGLE_PORT(schedule, u_sequencer.u_fetch.u_sram.u_ram, 1 + 7 + 64)
  `POWER_SINGLE_PORT(south, u_training.u_south.u_ram, 1 + 6 + 256)
  `POWER_SINGLE_PORT(north, u_training.u_north.u_ram, 1 + 6 + 256)

  // clock gates of the RTL
  txf_power_port #(1) u_window_gate (
    .clk     (core_clk),
    .running (running),
    .enable  (u_gearbox.u_window_gate.enable),
    .pins    (1'b0)
  );

  txf_power_port #(1) u_in_gate (
    .clk     (core_clk),
    .running (running),
    .enable  (u_fec_in.u_in_gate.enable),
    .pins    (1'b0)
  );

  final begin
    $display("POWER gate u_gearbox.u_window_gate %s", u_window_gate.counts());
    $display("POWER gate u_fec_in.u_in_gate %s", u_in_gate.counts());
  end

  // registers of more than 64 flops
  `POWER_BANK(r2_coarse, u_rotator.r2_coarse)
  `POWER_BANK(m_word, u_rotator.m_word)
  `POWER_BANK(x1_symbols, u_mapper.x1_symbols)
  `POWER_BANK(lane_data, u_lanes.lane_data)
  `POWER_BANK(r1_window_low, u_gearbox.r1_window_low)
  `POWER_BANK(r1_window_high, u_gearbox.r1_window_high)
  `POWER_BANK(wr_data, u_fec_in.wr_data)
  `POWER_BANK(row_write, u_csr.u_table.row_write)
  `POWER_BANK(l_slots, u_crossbar.l_slots)
  `POWER_BANK(x1_pilot_slot, u_slot_select.x1_pilot_slot)
  `POWER_BANK(ring, u_pilot.ring)
  `POWER_BANK(head, u_pilot.head)
  `POWER_BANK(m_fine_below, u_slot_select.m_fine_below)
  `POWER_BANK(r2_position, u_slot_select.r2_position)
  `POWER_BANK(m_coarse_below, u_slot_select.m_coarse_below)
  `POWER_BANK(queue, u_sequencer.u_fetch.queue)

  // rows of the arrays among them, each of which could have a gate of its own
  `POWER_ROWS(ring, u_pilot.ring, 4)
  `POWER_ROWS(head, u_pilot.head, 2)
  `POWER_ROWS(m_fine_below, u_slot_select.m_fine_below, 16)
  `POWER_ROWS(r2_position, u_slot_select.r2_position, 16)
  `POWER_ROWS(m_coarse_below, u_slot_select.m_coarse_below, 16)
  `POWER_ROWS(queue, u_sequencer.u_fetch.queue, 4)

  // Small registers that a generate loop repeats in the slots. Slot 0 has no skip count, and
  // slots below 25 have a single group and so no x2_group, at XBAR_WINDOW = 19.
  `POWER_SLOTS(x2_partial, 0, u_crossbar, x2_partial)
  `POWER_SLOTS(x2_group, 25, u_crossbar, g_groups.x2_group)
  `POWER_SLOTS(skip, 1, u_slot_select, g_skip.skip)

endmodule

bind lenana_txf txf_power_probe u_power_probe (.core_clk(core_clk), .cfg_clk(cfg_clk));
