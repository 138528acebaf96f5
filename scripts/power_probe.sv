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
// as they are and as they would be if held between enabled edges. The edges are
// those of the clock ahead of the port's gate, and shut counts the enabled edges
// at which that gate is closed.
module txf_power_port #(
  parameter int Width = 1
) (
  input logic             clk,
  input logic             running,
  input logic             enable,
  input logic             open,
  input logic [Width-1:0] pins
);

  int unsigned edges = 0;
  int unsigned enabled = 0;
  int unsigned shut = 0;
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
      if (open !== 1'b1)
        shut++;
      held_toggles += $countones(pins ^ held);
      held = pins;
    end
  end

  function automatic string counts();
    return $sformatf("edges=%0d enabled=%0d toggles=%0d held=%0d running=%0d running_enabled=%0d shut=%0d", edges,
                     enabled, toggles, held_toggles, running_edges, running_enabled, shut);
  endfunction

endmodule

// Whether a register took a new value at the edge before
module txf_power_watch #(
  parameter int Width = 1
) (
  input  logic             clk,
  input  logic [Width-1:0] value,
  output logic             changed
);

  logic [Width-1:0] last;

  always @(posedge clk)
    last <= value;

  assign changed = value !== last;

endmodule

// Edges at which a clock gate is enabled, and those at which any register behind it
// takes a new value
module txf_power_gate (
  input logic clk,
  input logic running,
  input logic enable,
  input logic changed
);

  int unsigned edges = 0;
  int unsigned enabled = 0;
  int unsigned running_edges = 0;
  int unsigned running_enabled = 0;
  int unsigned changes = 0;
  int unsigned running_changes = 0;
  logic last_running = 1'b0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1)
      enabled++;
    if (running === 1'b1)
      running_edges++;
    if (running === 1'b1 && enable === 1'b1)
      running_enabled++;
    if (changed === 1'b1)
      changes++;
    if (last_running && changed === 1'b1)
      running_changes++;
    last_running = running === 1'b1;
  end

  function automatic string counts();
    return $sformatf("edges=%0d enabled=%0d running=%0d running_enabled=%0d changes=%0d running_changes=%0d", edges,
                     enabled, running_edges, running_enabled, changes + (changed === 1'b1 ? 1 : 0),
                     running_changes + ((last_running && changed === 1'b1) ? 1 : 0));
  endfunction

endmodule

`define POWER_PORT(scope, name, port, pin, width, clock_net, enable_term, open_term, input_pins) \
  txf_power_port #(width) u_``scope (.clk(clock_net), .running(running), .enable(enable_term), .open(open_term), \
                                     .pins(input_pins)); \
  final $display("POWER sram %s port=%s pin=%s %s", name, port, pin, u_``scope.counts());

`define POWER_SINGLE_PORT(scope, sram, width) \
  `POWER_PORT(scope``_either, `"sram.u_ram`", "either", "clk", width, sram.clk, sram.u_ram.ce_in, sram.u_gate.enable, \
              {sram.u_ram.we_in, sram.u_ram.addr_in, sram.u_ram.wd_in}) \
  `POWER_PORT(scope``_read, `"sram.u_ram`", "read", "clk", 1, sram.clk, sram.u_ram.ce_in & ~sram.u_ram.we_in, \
              sram.u_gate.enable, 1'b0) \
  `POWER_PORT(scope``_write, `"sram.u_ram`", "write", "clk", 1, sram.clk, sram.u_ram.ce_in & sram.u_ram.we_in, \
              sram.u_gate.enable, 1'b0) \
  `POWER_GATE(scope``_gate, sram.u_gate, 1'b0, "-")

// The register-file derivative's macros and their gates, named by a string. A register-file bank
// has a gate on each port, as a gearbox bank has, and an SRAM half has a gate of its own.
`define POWER_REGFILE(scope, name, clock, bank, address_width) \
  `POWER_PORT(scope``_read, {name, ".u_ram"}, "read", "rclk", address_width, clock, bank.u_ram.ren_in, \
              bank.u_rgate.enable, bank.u_ram.raddr_in) \
  `POWER_PORT(scope``_write, {name, ".u_ram"}, "write", "wclk", address_width + 64, clock, bank.u_ram.wen_in, \
              bank.u_wgate.enable, {bank.u_ram.waddr_in, bank.u_ram.wdata_in}) \
  `POWER_PORT(scope``_either, {name, ".u_ram"}, "either", "rclk", 1, clock, bank.u_ram.ren_in | bank.u_ram.wen_in, \
              bank.u_rgate.enable | bank.u_wgate.enable, 1'b0) \
  txf_power_gate u_``scope``_rgate (.clk(clock), .running(running), .enable(bank.u_rgate.enable), .changed(1'b0)); \
  txf_power_gate u_``scope``_wgate (.clk(clock), .running(running), .enable(bank.u_wgate.enable), .changed(1'b0)); \
  final begin \
    $display("POWER gate %s.u_rgate %s registers=-", name, u_``scope``_rgate.counts()); \
    $display("POWER gate %s.u_wgate %s registers=-", name, u_``scope``_wgate.counts()); \
  end

`define POWER_SRAM(scope, name, clock, half, width) \
  `POWER_PORT(scope``_either, {name, ".u_ram"}, "either", "clk", width, clock, half.u_ram.ce_in, half.u_gate.enable, \
              {half.u_ram.we_in, half.u_ram.addr_in, half.u_ram.wd_in}) \
  `POWER_PORT(scope``_read, {name, ".u_ram"}, "read", "clk", 1, clock, half.u_ram.ce_in & ~half.u_ram.we_in, \
              half.u_gate.enable, 1'b0) \
  `POWER_PORT(scope``_write, {name, ".u_ram"}, "write", "clk", 1, clock, half.u_ram.ce_in & half.u_ram.we_in, \
              half.u_gate.enable, 1'b0) \
  txf_power_gate u_``scope``_gate (.clk(clock), .running(running), .enable(half.u_gate.enable), .changed(1'b0)); \
  final $display("POWER gate %s.u_gate %s registers=-", name, u_``scope``_gate.counts());

// A gate, the change flags of the registers behind it and their names for the report
`define POWER_GATE(scope, gate, changed_term, names) \
  txf_power_gate u_``scope (.clk(gate.clk_in), .running(running), .enable(gate.enable), .changed(|(changed_term))); \
  final $display("POWER gate %s %s registers=%s", `"gate`", u_``scope.counts(), names);

`define POWER_WATCH(scope, flag, register) \
  txf_power_watch #($bits(register)) u_``scope (.clk(core_clk), .value({>>{register}}), .changed(flag));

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

  // gearbox banks, with a read and a write port each behind a gate of its own
  for (genvar b = 0; b < 8; b++) begin : g_regfile
    localparam string Name = $sformatf("u_gearbox.g_bank[%0d].u_bank", b);

    `POWER_PORT(read, {Name, ".u_ram"}, "read", "rclk", 6, u_gearbox.g_bank[b].u_bank.clk,
                u_gearbox.g_bank[b].u_bank.u_ram.ren_in, u_gearbox.g_bank[b].u_bank.u_rgate.enable,
                u_gearbox.g_bank[b].u_bank.u_ram.raddr_in)
    `POWER_PORT(write, {Name, ".u_ram"}, "write", "wclk", 70, u_gearbox.g_bank[b].u_bank.clk,
                u_gearbox.g_bank[b].u_bank.u_ram.wen_in, u_gearbox.g_bank[b].u_bank.u_wgate.enable,
                {u_gearbox.g_bank[b].u_bank.u_ram.waddr_in, u_gearbox.g_bank[b].u_bank.u_ram.wdata_in})
    `POWER_PORT(either, {Name, ".u_ram"}, "either", "rclk", 1, u_gearbox.g_bank[b].u_bank.clk,
                u_gearbox.g_bank[b].u_bank.u_ram.ren_in | u_gearbox.g_bank[b].u_bank.u_ram.wen_in,
                u_gearbox.g_bank[b].u_bank.u_rgate.enable | u_gearbox.g_bank[b].u_bank.u_wgate.enable, 1'b0)

    txf_power_gate u_rgate (.clk(u_gearbox.g_bank[b].u_bank.clk), .running(running),
                            .enable(u_gearbox.g_bank[b].u_bank.u_rgate.enable), .changed(1'b0));
    txf_power_gate u_wgate (.clk(u_gearbox.g_bank[b].u_bank.clk), .running(running),
                            .enable(u_gearbox.g_bank[b].u_bank.u_wgate.enable), .changed(1'b0));
    final begin
      $display("POWER gate %s.u_rgate %s registers=-", Name, u_rgate.counts());
      $display("POWER gate %s.u_wgate %s registers=-", Name, u_wgate.counts());
    end
  end

`ifdef TXF_REGFILE_MEMORIES
  // pilot halves, schedule and training banks
  for (genvar half = 0; half < 2; half++) begin : g_pilot_half
    `POWER_SRAM(pilot, $sformatf("u_pilot.u_sram.g_half[%0d]", half), u_pilot.u_sram.clk,
                u_pilot.u_sram.g_half[half], 1 + 8 + 32)
  end

  `POWER_REGFILE(schedule, "u_sequencer.u_fetch.u_sram", u_sequencer.u_fetch.u_sram.clk, u_sequencer.u_fetch.u_sram, 7)

  for (genvar bank = 0; bank < 4; bank++) begin : g_training_bank
    `POWER_REGFILE(south, $sformatf("u_training.u_south.g_bank[%0d]", bank), u_training.u_south.clk,
                   u_training.u_south.g_bank[bank], 6)
    `POWER_REGFILE(north, $sformatf("u_training.u_north.g_bank[%0d]", bank), u_training.u_north.clk,
                   u_training.u_north.g_bank[bank], 6)
  end
`else
  // single-port macros, each behind a gate on its ce
  `POWER_SINGLE_PORT(pilot, u_pilot.u_sram, 1 + 8 + 64)
  `POWER_SINGLE_PORT(schedule, u_sequencer.u_fetch.u_sram, 1 + 7 + 64)
  `POWER_SINGLE_PORT(south, u_training.u_south, 1 + 6 + 256)
  `POWER_SINGLE_PORT(north, u_training.u_north, 1 + 6 + 256)
`endif

  // row window and input register
  logic window_high_changed;
  logic window_low_changed;
  logic wr_data_changed;

  `POWER_WATCH(window_high_watch, window_high_changed, u_gearbox.r1_window_high)
  `POWER_WATCH(window_low_watch, window_low_changed, u_gearbox.r1_window_low)
  `POWER_WATCH(wr_data_watch, wr_data_changed, u_fec_in.wr_data)
  `POWER_GATE(high_gate, u_gearbox.u_high_gate, window_high_changed, "u_gearbox.r1_window_high")
  `POWER_GATE(window_gate, u_gearbox.u_window_gate, window_low_changed, "u_gearbox.r1_window_low")
  `POWER_GATE(in_gate, u_fec_in.u_in_gate, wr_data_changed, "u_fec_in.wr_data")

  // rotator and mapper stages
  logic [1:0] rotator_r1_changed;
  logic       rotator_r2_changed;
  logic       mapper_m_changed;

  `POWER_WATCH(rotator_r1_0_watch, rotator_r1_changed[0], u_rotator.r2_coarse)
  `POWER_WATCH(rotator_r1_1_watch, rotator_r1_changed[1], u_rotator.r2_shift)
  `POWER_WATCH(rotator_r2_watch, rotator_r2_changed, u_rotator.m_word)
  `POWER_WATCH(mapper_m_watch, mapper_m_changed, u_mapper.x1_symbols)
  `POWER_GATE(rotator_r1_gate, u_rotator.u_r1_gate, rotator_r1_changed, "u_rotator.r2_coarse,u_rotator.r2_shift")
  `POWER_GATE(rotator_r2_gate, u_rotator.u_r2_gate, rotator_r2_changed, "u_rotator.m_word")
  `POWER_GATE(mapper_m_gate, u_mapper.u_m_gate, mapper_m_changed, "u_mapper.x1_symbols")

  // slot selector stages
  logic [3:0]   select_r1_changed;
  logic [3:0]   select_r2_changed;
  logic [6:0]   select_m_changed;
  logic [127:1] skip_changed;

  `POWER_WATCH(select_r1_0_watch, select_r1_changed[0], u_slot_select.r2_info)
  `POWER_WATCH(select_r1_1_watch, select_r1_changed[1], u_slot_select.r2_pilots)
  `POWER_WATCH(select_r1_2_watch, select_r1_changed[2], u_slot_select.r2_placed)
  `POWER_WATCH(select_r1_3_watch, select_r1_changed[3], u_slot_select.r2_position)
  `POWER_WATCH(select_r2_0_watch, select_r2_changed[0], u_slot_select.m_info)
  `POWER_WATCH(select_r2_1_watch, select_r2_changed[1], u_slot_select.m_pilots)
  `POWER_WATCH(select_r2_2_watch, select_r2_changed[2], u_slot_select.m_coarse_below)
  `POWER_WATCH(select_r2_3_watch, select_r2_changed[3], u_slot_select.m_fine_below)
  `POWER_WATCH(select_m_0_watch, select_m_changed[0], u_slot_select.x1_insert)
  `POWER_WATCH(select_m_1_watch, select_m_changed[1], u_slot_select.x1_framing)
  `POWER_WATCH(select_m_2_watch, select_m_changed[2], u_slot_select.x1_sf_start)
  `POWER_WATCH(select_m_3_watch, select_m_changed[3], u_slot_select.x1_format)
  `POWER_WATCH(select_m_4_watch, select_m_changed[4], u_slot_select.x1_row)
  `POWER_WATCH(select_m_5_watch, select_m_changed[5], u_slot_select.x1_pilots)
  `POWER_WATCH(select_m_6_watch, select_m_changed[6], u_slot_select.x1_pilot_slot)

  // Slot 0 has no skip count
  for (genvar s = 1; s < 128; s++) begin : g_skip_watch
    `POWER_WATCH(watch, skip_changed[s], u_slot_select.g_slot[s].g_skip.skip)
  end

  `POWER_GATE(select_r1_gate, u_slot_select.u_r1_gate, select_r1_changed,
              "u_slot_select.r2_info,u_slot_select.r2_pilots,u_slot_select.r2_placed,u_slot_select.r2_position")
  `POWER_GATE(select_r2_gate, u_slot_select.u_r2_gate, select_r2_changed,
              "u_slot_select.m_info,u_slot_select.m_pilots,u_slot_select.m_coarse_below,u_slot_select.m_fine_below")
  `POWER_GATE(select_m_gate, u_slot_select.u_m_gate, {select_m_changed, skip_changed},
              {"u_slot_select.x1_insert,u_slot_select.x1_framing,u_slot_select.x1_sf_start,u_slot_select.x1_format,",
               "u_slot_select.x1_row,u_slot_select.x1_pilots,u_slot_select.x1_pilot_slot,",
               "u_slot_select.g_slot[*].g_skip.skip"})

  // crossbar stages
  logic [3:0]    crossbar_x1_changed;
  logic [127:0]  partial_changed;
  logic [127:25] group_changed;
  logic [4:0]    crossbar_x2_changed;

  `POWER_WATCH(crossbar_x1_0_watch, crossbar_x1_changed[0], u_crossbar.x2_insert)
  `POWER_WATCH(crossbar_x1_1_watch, crossbar_x1_changed[1], u_crossbar.x2_framing)
  `POWER_WATCH(crossbar_x1_2_watch, crossbar_x1_changed[2], u_crossbar.x2_sf_start)
  `POWER_WATCH(crossbar_x1_3_watch, crossbar_x1_changed[3], u_crossbar.x2_format)
  `POWER_WATCH(crossbar_x2_0_watch, crossbar_x2_changed[0], u_crossbar.l_slots)
  `POWER_WATCH(crossbar_x2_1_watch, crossbar_x2_changed[1], u_crossbar.l_insert)
  `POWER_WATCH(crossbar_x2_2_watch, crossbar_x2_changed[2], u_crossbar.l_framing)
  `POWER_WATCH(crossbar_x2_3_watch, crossbar_x2_changed[3], u_crossbar.l_sf_start)
  `POWER_WATCH(crossbar_x2_4_watch, crossbar_x2_changed[4], u_crossbar.l_format)

  // Slots below 25 have a single group and so no x2_group, at XBAR_WINDOW = 19
  for (genvar s = 0; s < 128; s++) begin : g_partial_watch
    `POWER_WATCH(watch, partial_changed[s], u_crossbar.g_slot[s].x2_partial)
  end

  for (genvar s = 25; s < 128; s++) begin : g_group_watch
    `POWER_WATCH(watch, group_changed[s], u_crossbar.g_slot[s].g_groups.x2_group)
  end

  `POWER_GATE(crossbar_x1_gate, u_crossbar.u_x1_gate, {crossbar_x1_changed, partial_changed, group_changed},
              {"u_crossbar.x2_insert,u_crossbar.x2_framing,u_crossbar.x2_sf_start,u_crossbar.x2_format,",
               "u_crossbar.g_slot[*].x2_partial,u_crossbar.g_slot[*].g_groups.x2_group"})
  `POWER_GATE(crossbar_x2_gate, u_crossbar.u_x2_gate, crossbar_x2_changed,
              "u_crossbar.l_slots,u_crossbar.l_insert,u_crossbar.l_framing,u_crossbar.l_sf_start,u_crossbar.l_format")

  // Pilot rows and schedule queue entries, a gate each. They are read through the arrays, which
  // hold them whether they are registers of the arrays or of their generate blocks.
  for (genvar row = 0; row < 4; row++) begin : g_ring_gate
    logic changed;

    `POWER_WATCH(watch, changed, u_pilot.ring[row])
    txf_power_gate u_gate (.clk(u_pilot.g_ring[row].u_gate.clk_in), .running(running),
                           .enable(u_pilot.g_ring[row].u_gate.enable), .changed(changed));
    txf_power_changes #(64) u_row (.clk(core_clk), .running(running), .value(u_pilot.ring[row]));
    final begin
      $display("POWER gate u_pilot.g_ring[%0d].u_gate %s registers=u_pilot.g_ring[%0d].ring_row,u_pilot.ring[%0d]", row,
               u_gate.counts(), row, row);
      $display("POWER bank u_pilot.g_ring[%0d].ring_row %s", row, u_row.counts());
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_head_gate
    logic changed;

    `POWER_WATCH(watch, changed, u_pilot.head[row])
    txf_power_gate u_gate (.clk(u_pilot.g_head[row].u_gate.clk_in), .running(running),
                           .enable(u_pilot.g_head[row].u_gate.enable), .changed(changed));
    txf_power_changes #(64) u_row (.clk(core_clk), .running(running), .value(u_pilot.head[row]));
    final begin
      $display("POWER gate u_pilot.g_head[%0d].u_gate %s registers=u_pilot.g_head[%0d].head_row,u_pilot.head[%0d]", row,
               u_gate.counts(), row, row);
      $display("POWER bank u_pilot.g_head[%0d].head_row %s", row, u_row.counts());
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_gate
    logic changed;

    `POWER_WATCH(watch, changed, u_sequencer.u_fetch.queue[entry])
    txf_power_gate u_gate (.clk(u_sequencer.u_fetch.g_queue[entry].u_gate.clk_in), .running(running),
                           .enable(u_sequencer.u_fetch.g_queue[entry].u_gate.enable), .changed(changed));
    txf_power_changes #($bits(u_sequencer.u_fetch.queue[entry])) u_entry (
      .clk     (core_clk),
      .running (running),
      .value   (u_sequencer.u_fetch.queue[entry])
    );
    final begin
      $display("POWER gate u_sequencer.u_fetch.g_queue[%0d].u_gate %s registers=%s", entry, u_gate.counts(),
               $sformatf("u_sequencer.u_fetch.g_queue[%0d].entry_q,u_sequencer.u_fetch.queue[%0d]", entry, entry));
      $display("POWER bank u_sequencer.u_fetch.g_queue[%0d].entry_q %s", entry, u_entry.counts());
    end
  end

  // table row buffer halves
  logic row_low_changed;
  logic row_high_changed;

  `POWER_WATCH(row_low_watch, row_low_changed, u_csr.u_table.row_write[63:0])
  `POWER_WATCH(row_high_watch, row_high_changed, u_csr.u_table.row_write[511:64])
  `POWER_GATE(row_low_gate, u_csr.u_table.u_low_gate, row_low_changed, "u_csr.u_table.row_write[63:0]")
  `POWER_GATE(row_high_gate, u_csr.u_table.u_high_gate, row_high_changed, "u_csr.u_table.row_write[511:64]")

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
