// ----------------------------------------------------------------------------
// gating_tb.sv  Clock gate enables in idle stretches
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gating_tb;

  localparam int TILES       = 12;
  localparam int QUEUE_DEPTH = 4;
  localparam int COLUMNS     = (TILES + 1) / 2;

  // First cycle with the gates closed, counted from the edge of the last event
  localparam int TILE_CLOSE_GUARD = 34;
  localparam int TILE_CLOSE_RESET = 1;
  localparam int TOP_CLOSE_RECORD = 4;

  // The count after a reset starts in the first cycle in which both reset
  // ports are high at the falling edge. The bench raises them early in a
  // cycle, ahead of the edge that first takes them, so the 6th cycle after
  // that edge is count 7. A later rise only makes the check looser.
  localparam int TOP_CLOSE_RESET  = 7;

  localparam int TOP_GATES = 4 + TILES * QUEUE_DEPTH + 1 + 3 * COLUMNS + 2 + 2 + 2;
  localparam int REPORT_MAX = 20;

  // The sign-off testbench, run as it stands
  mlse_tb u_bench ();

  logic clk;
  assign clk = u_bench.clk;

  // ==========================================================================
  // Gate enables
  // ==========================================================================
  logic [TILES-1:0]     tile_gate;
  logic [TILES-1:0]     tile_reset_n;
  logic [TILES-1:0]     tile_enable;
  logic [TILES-1:0]     tile_accept;
  logic [TILES-1:0]     tile_guard;
  logic [TOP_GATES-1:0] top_gate;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    assign tile_gate[k]    = u_bench.dut.g_tile[k].u_tile.u_clock_gate.enable;
    assign tile_reset_n[k] = u_bench.dut.g_tile[k].u_tile.rst_n;
    assign tile_enable[k]  = u_bench.dut.g_tile[k].u_tile.enable;
    assign tile_accept[k]  = u_bench.dut.g_tile[k].u_tile.sample_valid & u_bench.dut.g_tile[k].u_tile.sample_ready;
    assign tile_guard[k]   = u_bench.dut.g_tile[k].u_tile.sample_last;
  end

  // Top gates, numbered as in top_gate_name
  assign top_gate[0] = u_bench.dut.u_count.u_group_gate.enable;
  assign top_gate[1] = u_bench.dut.u_count.u_counter_gate.enable;
  assign top_gate[2] = u_bench.dut.u_count.u_control_gate.enable;
  assign top_gate[3] = u_bench.dut.u_count.u_snapshot_gate.enable;
  for (genvar k = 0; k < TILES; k++) begin : g_queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      assign top_gate[4 + QUEUE_DEPTH * k + i] = u_bench.dut.u_event.g_queue[k].g_entry[i].u_entry_gate.enable;
    end
  end
  assign top_gate[4 + TILES * QUEUE_DEPTH] = u_bench.dut.u_event.u_control_gate.enable;
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int BASE = 5 + TILES * QUEUE_DEPTH + 3 * c;
    assign top_gate[BASE]     = u_bench.dut.u_fanout.g_column[c].u_broadcast_gate.enable;
    assign top_gate[BASE + 1] = u_bench.dut.u_fanout.g_column[c].u_seed_gate.enable;
    assign top_gate[BASE + 2] = u_bench.dut.u_fanout.g_column[c].u_return_gate.enable;
  end
  assign top_gate[TOP_GATES - 6] = u_bench.dut.u_lms.u_control_gate.enable;
  assign top_gate[TOP_GATES - 5] = u_bench.dut.u_lms.u_broadcast_gate.enable;
  assign top_gate[TOP_GATES - 4] = u_bench.dut.u_regs.u_settings_gate.enable;
  assign top_gate[TOP_GATES - 3] = u_bench.dut.u_regs.u_record_gate.enable;
  assign top_gate[TOP_GATES - 2] = u_bench.dut.u_seed.u_matrix_gate.enable;
  assign top_gate[TOP_GATES - 1] = u_bench.dut.u_seed.u_control_gate.enable;

  function automatic string top_gate_name(int index);
    int entry;
    int column;
    if (index < 4) begin
      case (index)
        0:       return "u_count.u_group_gate";
        1:       return "u_count.u_counter_gate";
        2:       return "u_count.u_control_gate";
        default: return "u_count.u_snapshot_gate";
      endcase
    end
    if (index < 4 + TILES * QUEUE_DEPTH) begin
      entry = index - 4;
      return $sformatf("u_event.g_queue[%0d].g_entry[%0d].u_entry_gate", entry / QUEUE_DEPTH, entry % QUEUE_DEPTH);
    end
    if (index == 4 + TILES * QUEUE_DEPTH)
      return "u_event.u_control_gate";
    if (index < TOP_GATES - 6) begin
      column = (index - 5 - TILES * QUEUE_DEPTH) / 3;
      case ((index - 5 - TILES * QUEUE_DEPTH) % 3)
        0:       return $sformatf("u_fanout.g_column[%0d].u_broadcast_gate", column);
        1:       return $sformatf("u_fanout.g_column[%0d].u_seed_gate", column);
        default: return $sformatf("u_fanout.g_column[%0d].u_return_gate", column);
      endcase
    end
    case (index - (TOP_GATES - 6))
      0:       return "u_lms.u_control_gate";
      1:       return "u_lms.u_broadcast_gate";
      2:       return "u_regs.u_settings_gate";
      3:       return "u_regs.u_record_gate";
      4:       return "u_seed.u_matrix_gate";
      default: return "u_seed.u_control_gate";
    endcase
  endfunction

  // ==========================================================================
  // Port activity
  // ==========================================================================
  logic axi_request;
  logic record_active;

  assign axi_request = (u_bench.s_axi_awvalid & u_bench.s_axi_awready)
                     | (u_bench.s_axi_wvalid & u_bench.s_axi_wready)
                     | (u_bench.s_axi_arvalid & u_bench.s_axi_arready);

  // The record's state is read inside the design, as the gate enables are
  assign record_active = u_bench.dut.record_active;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Values are taken at the falling edge, where they hold for the rising
  // edge ahead. Cycle n runs from rising edge n to rising edge n+1, and the
  // first cycle after an edge is cycle 1 from it.
  int  cycle;
  int  tile_quiet [TILES];
  int  tile_window [TILES];
  bit  tile_open_segment [TILES];
  bit  tile_in_reset [TILES];
  bit  tile_reset_seen [TILES];
  int  top_quiet_reset;
  int  top_quiet_record;
  bit  top_reset_seen;
  bit  top_request_since_reset;
  int  checked_tile_cycles;
  int  checked_top_cycles;
  int  violations;
  int  first_bad_cycle [TILES + TOP_GATES];

  initial begin
    cycle = 0;
    checked_tile_cycles = 0;
    checked_top_cycles = 0;
    violations = 0;
    top_quiet_reset = 0;
    top_quiet_record = 0;
    top_reset_seen = 1'b0;
    top_request_since_reset = 1'b0;
    for (int k = 0; k < TILES; k++) begin
      tile_quiet[k] = 0;
      tile_window[k] = 0;
      tile_open_segment[k] = 1'b0;
      tile_in_reset[k] = 1'b1;
      tile_reset_seen[k] = 1'b0;
    end
    for (int i = 0; i < TILES + TOP_GATES; i++)
      first_bad_cycle[i] = -1;
  end

  task automatic report_open(int index, string name, int since, string window);
    violations++;
    if (first_bad_cycle[index] < 0) begin
      first_bad_cycle[index] = cycle;
      if (violations <= REPORT_MAX)
        $display("GATING OPEN %s cycle %0d, cycle %0d of %s", name, cycle, since, window);
    end
  endtask

  always @(negedge clk) begin
    cycle++;

    // Tile root gates
    for (int k = 0; k < TILES; k++) begin
      if (!tile_in_reset[k] && !tile_open_segment[k] && tile_window[k] > 0) begin
        tile_quiet[k]++;
        if (tile_quiet[k] >= tile_window[k]) begin
          checked_tile_cycles++;
          if (tile_gate[k] !== 1'b0)
            report_open(k, $sformatf("tile %0d root gate", k), tile_quiet[k], "tile idle");
        end
      end

      // Events at the rising edge ahead
      if (tile_reset_n[k] !== 1'b1) begin
        tile_in_reset[k] = 1'b1;
        tile_reset_seen[k] = 1'b1;
        tile_open_segment[k] = 1'b0;
        tile_window[k] = 0;
      end else if (!tile_reset_seen[k]) begin
        tile_window[k] = 0;
      end else if (tile_in_reset[k]) begin
        tile_in_reset[k] = 1'b0;
        tile_quiet[k] = 0;
        tile_window[k] = TILE_CLOSE_RESET;
      end else if (tile_accept[k] === 1'b1) begin
        tile_open_segment[k] = (tile_guard[k] !== 1'b1);
        tile_quiet[k] = 0;
        tile_window[k] = TILE_CLOSE_GUARD;
      end else if (tile_open_segment[k] && tile_enable[k] !== 1'b1) begin
        tile_open_segment[k] = 1'b0;
        tile_quiet[k] = 0;
        tile_window[k] = TILE_CLOSE_GUARD;
      end
    end

    // Top gates after a reset with no request since, and after a record.
    // A write opens the settings gate in the cycle that accepts it, so a
    // cycle with a request only restarts the count.
    if (u_bench.rst_n !== 1'b1 || u_bench.axi_rst_n !== 1'b1) begin
      top_reset_seen = 1'b1;
      top_request_since_reset = 1'b0;
      top_quiet_reset = 0;
      top_quiet_record = 0;
    end else if (axi_request !== 1'b0) begin
      top_request_since_reset = 1'b1;
      top_quiet_record = 0;
    end else if (!top_reset_seen) begin
      top_quiet_reset = 0;
    end else if (!top_request_since_reset) begin
      top_quiet_reset++;
      if (top_quiet_reset >= TOP_CLOSE_RESET) begin
        checked_top_cycles++;
        for (int i = 0; i < TOP_GATES; i++)
          if (top_gate[i] !== 1'b0)
            report_open(TILES + i, top_gate_name(i), top_quiet_reset, "top idle after reset");
      end
    end else if (record_active !== 1'b0 || u_bench.event_valid !== 1'b0) begin
      top_quiet_record = 0;
    end else begin
      top_quiet_record++;
      if (top_quiet_record >= TOP_CLOSE_RECORD) begin
        checked_top_cycles++;
        for (int i = 0; i < TOP_GATES; i++)
          if (top_gate[i] !== 1'b0)
            report_open(TILES + i, top_gate_name(i), top_quiet_record, "top idle after record");
      end
    end
  end

  final begin
    $display("GATING CHECKED tile %0d top %0d", checked_tile_cycles, checked_top_cycles);
    if (violations == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL %0d open cycles", violations);
  end

endmodule
