// ----------------------------------------------------------------------------
// top_seed.sv  Pattern seeds by jump-ahead matrix
// ----------------------------------------------------------------------------

module top_seed #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  // Record settings
  input  logic             record_active,
  input  logic             record_start,
  input  logic             pattern_sel,
  input  logic [30:0]      record_seed,
  input  logic [11:0]      seg_beats,
  input  logic [15:0]      seg_count,

  // Credits returned by the tiles
  input  logic [TILES-1:0] seed_taken,

  output logic [30:0]      seed,
  output logic [TILES-1:0] seed_valid,
  output logic             first_round_seeded
);

  // ==========================================================================
  // Generator step
  // ==========================================================================
  // Bit i of a state holds the bit i+1 places before the next one. A step
  // shifts the state up by one and enters the recurrence at bit 0.
  localparam logic [30:0] TAPS_PRBS13 = 31'h0000_1803;
  localparam logic [30:0] TAPS_PRBS31 = 31'h4800_0000;

  localparam int SEED_STEPS = 64;

  typedef enum logic [1:0] {
    IDLE,
    REGENERATE,
    SQUARE,
    READY
  } phase_t;

  logic [30:0] taps;

  assign taps = pattern_sel ? TAPS_PRBS31 : TAPS_PRBS13;

  function automatic logic [30:0] step(input logic [30:0] state, input logic [30:0] tap_mask);
    return {state[29:0], ^(state & tap_mask)};
  endfunction

  // ==========================================================================
  // Jump-ahead matrix
  // ==========================================================================
  // The matrix is a power of the step G, so it commutes with G and is fixed
  // by its first column v. Column i+1 is G times column i, plus v where bit i
  // is a tap. Squaring forms the new v = P v in one cycle, and the columns of
  // the new power are then regenerated from it, one per cycle.
  logic [30:0] jump_column [31];
  logic [30:0] first_column;
  logic [30:0] new_column;
  logic [30:0] product_input;
  logic [30:0] product;
  logic [4:0]  column_index;
  logic [31:0] column_taps;
  logic [3:0]  bit_index;
  logic [15:0] exponent;
  logic        last_square;
  logic        matrix_clk;
  logic        control_clk;
  phase_t      phase;

  // Step between segments, 2L = 4 SEG_BEATS bits
  assign exponent = {2'b00, seg_beats, 2'b00};

  // Column i takes the tap of bit i-1
  assign column_taps = {taps, 1'b0};
  assign new_column  = (column_index == 5'd0)
                     ? first_column
                     : step(jump_column[30], taps) ^ (column_taps[column_index] ? first_column : 31'h0);

  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      ((phase == REGENERATE) | reset),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    jump_column[30] <= new_column;
    for (int i = 0; i < 30; i++) begin
      jump_column[i] <= jump_column[i + 1];
    end
  end

  // Matrix times vector
  always_comb begin
    product = '0;
    for (int i = 0; i < 31; i++) begin
      product = product ^ (product_input[i] ? jump_column[i] : 31'h0);
    end
  end

  assign product_input = (phase == SQUARE) ? first_column : seed;

  // ==========================================================================
  // Sequence and seed hand-out
  // ==========================================================================
  logic [TILES-1:0] credit;
  logic [TILES-1:0] tile_select;
  logic [15:0]      segment;
  logic [6:0]       seed_steps;
  logic             hand_out;

  assign hand_out = (phase == READY)
                  & (seed_steps == 7'd0)
                  & (segment < seg_count)
                  & (|(credit & tile_select))
                  & ~(|seed_valid);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (record_active | (phase != IDLE) | (|seed_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset | ~record_active) begin
      phase        <= IDLE;
      column_index <= 5'd0;
      bit_index    <= 4'd13;
      last_square  <= 1'b0;
      seed_steps   <= 7'd0;
      segment      <= 16'd0;
      tile_select  <= TILES'(1);
      credit       <= '0;
      seed_valid   <= '0;
    end else if (record_start) begin
      phase        <= REGENERATE;
      column_index <= 5'd0;
      bit_index    <= 4'd13;
      last_square  <= 1'b0;
      seed_steps   <= 7'(SEED_STEPS);
      segment      <= 16'd0;
      tile_select  <= TILES'(1);
      credit       <= '1;
      seed_valid   <= '0;
    end else begin
      // Regeneration, one column per cycle
      if (phase == REGENERATE) begin
        column_index <= column_index + 5'd1;
      end
      if ((phase == REGENERATE) & (column_index == 5'd30)) begin
        column_index <= 5'd0;
        phase        <= last_square ? READY : SQUARE;
      end

      // Square, then step once if the exponent bit is set
      if (phase == SQUARE) begin
        phase       <= REGENERATE;
        bit_index   <= bit_index - 4'd1;
        last_square <= (bit_index == 4'd0);
      end

      // Seed 0 is SEED stepped 64 times
      if (seed_steps != 7'd0) begin
        seed_steps <= seed_steps - 7'd1;
      end

      // Seeds in segment order, one credit per tile
      seed_valid <= {TILES{hand_out}} & tile_select;
      credit     <= (credit | seed_taken) & ~({TILES{hand_out}} & tile_select);

      if (|seed_valid) begin
        segment     <= segment + 16'd1;
        tile_select <= {tile_select[TILES-2:0], tile_select[TILES-1]};
      end
    end
  end

  // First round handed out
  //
  // The first levels are held back until every tile of round 0 holds its
  // seed, so that all streams start in the same cycle. Tiles served one
  // after another would otherwise start two cycles apart each, which costs
  // the sustained rate about one percent over a record.
  logic first_round_done;

  assign first_round_done = (seg_count == 16'd0)
                          | ((phase == READY) & ~(|seed_valid) & ((segment >= 16'(TILES)) | (segment >= seg_count)));

  always_ff @(posedge control_clk) begin
    if (reset | ~record_active | record_start) begin
      first_round_seeded <= 1'b0;
    end else if (first_round_done) begin
      first_round_seeded <= 1'b1;
    end
  end

  // Vectors: first column and the current seed
  always_ff @(posedge control_clk) begin
    if (record_start) begin
      first_column <= 31'h1;
      seed         <= record_seed;
    end else begin
      if (phase == SQUARE) begin
        first_column <= exponent[bit_index] ? step(product, taps) : product;
      end
      if (seed_steps != 7'd0) begin
        seed <= step(seed, taps);
      end else if (|seed_valid) begin
        seed <= product;
      end
    end
  end

endmodule
