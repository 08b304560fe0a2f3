// ----------------------------------------------------------------------------
// top_fanout.sv  Column registers to and from the tiles
// ----------------------------------------------------------------------------

module top_fanout #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  // Broadcast, settings and seeds from the top's units
  input  logic [127:0]     levels,
  input  logic [1:0]       levels_round,
  input  logic             levels_valid,
  input  logic             levels_update,
  input  logic [39:0]      coef,
  input  logic             pattern_sel,
  input  logic             enable,
  input  logic             settings_update,
  input  logic [30:0]      seed,
  input  logic [TILES-1:0] seed_valid,

  // Column stage, one copy per tile pin
  output logic [127:0]     tile_levels          [TILES],
  output logic [1:0]       tile_levels_round    [TILES],
  output logic [TILES-1:0] tile_levels_valid,
  output logic [39:0]      tile_coef            [TILES],
  output logic [TILES-1:0] tile_pattern_sel,
  output logic [TILES-1:0] tile_enable,
  output logic [30:0]      tile_seed            [TILES],
  output logic [TILES-1:0] tile_seed_valid,
  output logic [TILES-1:0] tile_rst_n,
  output logic             tile_reset_copy,

  // Tile outputs
  input  logic [TILES-1:0] tile_levels_taken,
  input  logic [TILES-1:0] tile_seed_taken,
  input  logic [TILES-1:0] tile_result_valid,
  input  logic [3:0]       tile_result_expected [TILES],
  input  logic [3:0]       tile_result_decided  [TILES],
  input  logic [TILES-1:0] tile_vote_valid,
  input  logic [2:0]       tile_vote            [TILES],
  input  logic [TILES-1:0] tile_vote_last,
  input  logic [TILES-1:0] tile_event_valid,
  input  logic [27:0]      tile_event_data      [TILES],
  input  logic [TILES-1:0] tile_segment_done,

  // Return stage
  output logic [TILES-1:0] levels_taken,
  output logic [TILES-1:0] seed_taken,
  output logic [TILES-1:0] result_valid,
  output logic [3:0]       result_expected      [TILES],
  output logic [3:0]       result_decided       [TILES],
  output logic [TILES-1:0] vote_valid,
  output logic [2:0]       vote                 [TILES],
  output logic [TILES-1:0] vote_last,
  output logic [TILES-1:0] event_valid,
  output logic [27:0]      event_data           [TILES],
  output logic [TILES-1:0] segment_done
);

  localparam int COLUMNS = (TILES + 1) / 2;

  // ==========================================================================
  // Reset column stage, free clock
  // ==========================================================================
  logic [COLUMNS-1:0] column_reset_n;

  always_ff @(posedge clk) begin
    column_reset_n  <= {COLUMNS{~reset}};
    tile_reset_copy <= ~column_reset_n[0];
  end

  // ==========================================================================
  // Columns
  // ==========================================================================
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int FIRST = 2 * c;
    localparam int LAST  = (2 * c + 1 < TILES) ? 2 * c + 1 : 2 * c;

    logic         broadcast_clk;
    logic         seed_clk;
    logic         return_clk;
    logic         seed_active;
    logic         return_active;

    logic [127:0] column_levels;
    logic [1:0]   column_levels_round;
    logic         column_levels_valid;
    logic [39:0]  column_coef;
    logic         column_pattern_sel;
    logic         column_enable;
    logic [30:0]  column_seed;
    logic [LAST:FIRST] column_seed_valid;

    logic [LAST:FIRST] return_levels_taken;
    logic [LAST:FIRST] return_seed_taken;
    logic [LAST:FIRST] return_result_valid;
    logic [LAST:FIRST] return_vote_valid;
    logic [LAST:FIRST] return_vote_last;
    logic [LAST:FIRST] return_event_valid;
    logic [LAST:FIRST] return_segment_done;
    logic [3:0]        return_expected [LAST:FIRST];
    logic [3:0]        return_decided  [LAST:FIRST];
    logic [2:0]        return_vote     [LAST:FIRST];
    logic [27:0]       return_event    [LAST:FIRST];

    // Broadcast and settings, clocked on their update strobes
    clock_gate u_broadcast_gate (
      .clk         (clk),
      .enable      (levels_update | settings_update | reset),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      column_levels       <= levels;
      column_levels_round <= levels_round;
      column_coef         <= coef;
      column_pattern_sel  <= pattern_sel;
    end

    always_ff @(posedge broadcast_clk) begin
      if (reset) begin
        column_levels_valid <= 1'b0;
        column_enable       <= 1'b0;
      end else begin
        column_levels_valid <= levels_valid;
        column_enable       <= enable;
      end
    end

    // Seed bus, clocked while a seed pulse enters or leaves
    assign seed_active = (|seed_valid[LAST:FIRST]) | (|column_seed_valid);

    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (seed_active | reset),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      column_seed <= seed;
    end

    always_ff @(posedge seed_clk) begin
      if (reset) begin
        column_seed_valid <= '0;
      end else begin
        column_seed_valid <= seed_valid[LAST:FIRST];
      end
    end

    // Return stage, clocked while a tile output or its copy is active
    assign return_active = (|tile_levels_taken[LAST:FIRST])
                         | (|tile_seed_taken[LAST:FIRST])
                         | (|tile_result_valid[LAST:FIRST])
                         | (|tile_vote_valid[LAST:FIRST])
                         | (|tile_event_valid[LAST:FIRST])
                         | (|tile_segment_done[LAST:FIRST])
                         | (|return_levels_taken)
                         | (|return_seed_taken)
                         | (|return_result_valid)
                         | (|return_vote_valid)
                         | (|return_event_valid)
                         | (|return_segment_done);

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_active | reset),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      if (reset) begin
        return_levels_taken <= '0;
        return_seed_taken   <= '0;
        return_result_valid <= '0;
        return_vote_valid   <= '0;
        return_event_valid  <= '0;
        return_segment_done <= '0;
      end else begin
        return_levels_taken <= tile_levels_taken[LAST:FIRST];
        return_seed_taken   <= tile_seed_taken[LAST:FIRST];
        return_result_valid <= tile_result_valid[LAST:FIRST];
        return_vote_valid   <= tile_vote_valid[LAST:FIRST];
        return_event_valid  <= tile_event_valid[LAST:FIRST];
        return_segment_done <= tile_segment_done[LAST:FIRST];
      end
    end

    always_ff @(posedge return_clk) begin
      return_vote_last <= tile_vote_last[LAST:FIRST];
      for (int k = FIRST; k <= LAST; k++) begin
        return_expected[k] <= tile_result_expected[k];
        return_decided[k]  <= tile_result_decided[k];
        return_vote[k]     <= tile_vote[k];
        return_event[k]    <= tile_event_data[k];
      end
    end

    assign levels_taken[LAST:FIRST] = return_levels_taken;
    assign seed_taken[LAST:FIRST]   = return_seed_taken;
    assign result_valid[LAST:FIRST] = return_result_valid;
    assign vote_valid[LAST:FIRST]   = return_vote_valid;
    assign vote_last[LAST:FIRST]    = return_vote_last;
    assign event_valid[LAST:FIRST]  = return_event_valid;
    assign segment_done[LAST:FIRST] = return_segment_done;

    for (genvar k = FIRST; k <= LAST; k++) begin : g_tile
      assign tile_levels[k]       = column_levels;
      assign tile_levels_round[k] = column_levels_round;
      assign tile_levels_valid[k] = column_levels_valid;
      assign tile_coef[k]         = column_coef;
      assign tile_pattern_sel[k]  = column_pattern_sel;
      assign tile_enable[k]       = column_enable;
      assign tile_seed[k]         = column_seed;
      assign tile_seed_valid[k]   = column_seed_valid[k];
      assign tile_rst_n[k]        = column_reset_n[c];
      assign result_expected[k]   = return_expected[k];
      assign result_decided[k]    = return_decided[k];
      assign vote[k]              = return_vote[k];
      assign event_data[k]        = return_event[k];
    end
  end

endmodule
