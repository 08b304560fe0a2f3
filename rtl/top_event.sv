// ----------------------------------------------------------------------------
// top_event.sv  Event queues, round-robin merge and drop count
// ----------------------------------------------------------------------------

module top_event #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  // Return stage
  input  logic [TILES-1:0] tile_event_valid,
  input  logic [27:0]      tile_event_data [TILES],

  // Event stream
  output logic             event_valid,
  output logic [31:0]      event_data,
  input  logic             event_ready,

  // Events dropped in the last cycle
  output logic [3:0]       drop_count
);

  localparam int DEPTH = 4;

  logic [TILES-1:0] enqueue;
  logic [TILES-1:0] drop;
  logic [TILES-1:0] pop;
  logic [TILES-1:0] nonempty;
  logic [27:0]      head [TILES];
  logic [2:0]       fill          [TILES];
  logic [1:0]       write_pointer [TILES];
  logic [1:0]       read_pointer  [TILES];
  logic             control_clk;
  logic             active;

  // ==========================================================================
  // Queues
  // ==========================================================================
  // An event that finds its queue full at the start of the cycle is dropped,
  // even when the queue sends a word in the same cycle.
  for (genvar k = 0; k < TILES; k++) begin : g_queue
    logic [27:0] entry [DEPTH];

    assign nonempty[k] = fill[k] != 3'd0;
    assign enqueue[k]  = tile_event_valid[k] & (fill[k] != 3'(DEPTH));
    assign drop[k]     = tile_event_valid[k] & (fill[k] == 3'(DEPTH));
    assign head[k]     = entry[read_pointer[k]];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [27:0] word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((enqueue[k] & (write_pointer[k] == 2'(i))) | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= tile_event_data[k];
      end

      assign entry[i] = word;
    end
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================
  // The grant goes to the first nonempty queue above the last one granted,
  // and wraps to the lowest nonempty queue when there is none above it.
  logic [TILES-1:0] above_last;
  logic [TILES-1:0] candidates_above;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] grant;
  logic [31:0]      granted_word;

  assign candidates_above = nonempty & above_last;
  assign candidates       = (|candidates_above) ? candidates_above : nonempty;
  assign grant            = candidates & (~candidates + TILES'(1));

  always_comb begin
    granted_word = '0;
    for (int k = 0; k < TILES; k++) begin
      granted_word = granted_word | ({32{grant[k]}} & {4'(k), head[k]});
    end
  end

  // Output and skid registers
  // The queues are popped whenever the skid register is empty, so that
  // event_ready reaches only the output load and the skid flag. A word that
  // the output cannot take waits in the skid register.
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        push;
  logic        load;

  assign push = ~skid_valid & (|nonempty);
  assign pop  = {TILES{push}} & grant;
  assign load = ~event_valid | event_ready;

  // ==========================================================================
  // Control
  // ==========================================================================
  logic [3:0] drops_now;

  always_comb begin
    drops_now = 4'd0;
    for (int k = 0; k < TILES; k++) begin
      drops_now = drops_now + {3'b000, drop[k]};
    end
  end

  assign active = (|nonempty) | (|tile_event_valid) | event_valid | (drop_count != 4'd0);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      skid_valid  <= 1'b0;
      above_last  <= '0;
      drop_count  <= 4'd0;
      for (int k = 0; k < TILES; k++) begin
        fill[k]          <= 3'd0;
        write_pointer[k] <= 2'd0;
        read_pointer[k]  <= 2'd0;
      end
    end else begin
      if (load) begin
        event_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid ? ~event_ready : push & ~load;
      if (push) begin
        above_last <= ~(grant | (grant - TILES'(1)));
      end

      drop_count <= drops_now;

      for (int k = 0; k < TILES; k++) begin
        fill[k]          <= fill[k] + {2'b00, enqueue[k]} - {2'b00, pop[k]};
        write_pointer[k] <= write_pointer[k] + {1'b0, enqueue[k]};
        read_pointer[k]  <= read_pointer[k] + {1'b0, pop[k]};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (~skid_valid) begin
      skid_word <= granted_word;
    end
    if (load) begin
      event_data <= skid_valid ? skid_word : granted_word;
    end
  end

endmodule
