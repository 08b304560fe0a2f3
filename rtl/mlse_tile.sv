// ----------------------------------------------------------------------------
// mlse_tile.sv  PAM4 sequence decoder tile
// ----------------------------------------------------------------------------

module mlse_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         sample_valid,
  input  logic         sample_last,
  input  logic [15:0]  sample_data,
  output logic         sample_ready,
  input  logic         enable,
  input  logic         pattern_sel,
  input  logic [39:0]  coef,
  input  logic [127:0] levels,
  input  logic [1:0]   levels_round,
  input  logic         levels_valid,
  output logic         levels_taken,
  input  logic [30:0]  seed,
  input  logic         seed_valid,
  output logic         seed_taken,
  output logic         result_valid,
  output logic [3:0]   result_expected,
  output logic [3:0]   result_decided,
  output logic         vote_valid,
  output logic [2:0]   vote,
  output logic         vote_last,
  output logic         event_valid,
  output logic [27:0]  event_data,
  output logic         segment_done
);

  // Input registers
  logic         tile_reset;
  logic         beat_valid;
  logic         beat_last;
  logic [15:0]  beat_data;
  logic         enable_q;
  logic         pattern_q;
  logic [39:0]  coef_q;
  logic [127:0] levels_q;
  logic [1:0]   levels_round_q;
  logic         levels_valid_q;
  logic [30:0]  seed_q;
  logic         seed_valid_q;

  // Clock gate
  logic gated_clk;
  logic clock_enable;

  // Segment control
  logic        beat;
  logic        beat_first;
  logic        beat_body;
  logic        beat_first_body;
  logic        beat_decide;
  logic [30:0] seed_slot;
  logic [7:0]  ordinal;
  logic        slot_taken;
  logic        seed_take;

  // Equalizer
  logic              load_valid;
  logic              load_first;
  logic              equalized_valid;
  logic              equalized_first;
  logic              equalized_body;
  logic              equalized_first_body;
  logic              equalized_decide;
  logic              equalized_last;
  logic signed [6:0] equalized_even;
  logic signed [6:0] equalized_odd;

  // Branch metrics
  logic                  levels_load;
  logic [15:0][7:0]      level;
  logic                  branch_next_valid;
  logic                  branch_next_first;
  logic                  branch_valid;
  logic                  branch_last;
  logic                  branch_decide;
  logic [3:0][3:0][10:0] branch_metric;
  logic [3:0][3:0][1:0]  branch_symbol;
  logic [3:0][5:0][10:0] branch_difference;

  // Add-compare-select
  logic [3:0][11:0] state_metric;
  logic [3:0][3:0]  state_select;
  logic [3:0][1:0]  state_symbol;
  logic             state_valid;
  logic             state_last;
  logic             state_decide;

  // Decisions
  logic       decision_valid;
  logic       decision_first;
  logic       decision_done;
  logic [3:0] decision_symbols;

  // Checker outputs ahead of the output registers
  logic        vote_valid_next;
  logic [2:0]  vote_next;
  logic        vote_last_next;
  logic        result_valid_next;
  logic [3:0]  result_expected_next;
  logic [3:0]  result_decided_next;
  logic        event_valid_next;
  logic [27:0] event_data_next;
  logic        segment_done_next;

  // Scan chains are stitched in layout
  assign scan_out = 12'd0;

  // ==========================================================================
  // Input registers, free clock
  // ==========================================================================
  always_ff @(posedge clk) begin
    tile_reset     <= ~rst_n;
    beat_valid     <= sample_valid;
    beat_last      <= sample_last;
    beat_data      <= sample_data;
    enable_q       <= enable;
    pattern_q      <= pattern_sel;
    coef_q         <= coef;
    levels_q       <= levels;
    levels_round_q <= levels_round;
    levels_valid_q <= levels_valid;
    seed_q         <= seed;
    seed_valid_q   <= seed_valid;
  end

  // ==========================================================================
  // Segment control, free clock
  // ==========================================================================
  tile_segment u_segment (
    .clk             (clk),
    .reset           (tile_reset),
    .reset_pin_n     (rst_n),
    .sample_valid    (sample_valid),
    .sample_last     (sample_last),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .enable          (enable_q),
    .levels_valid    (levels_valid_q),
    .levels_round    (levels_round_q),
    .seed            (seed_q),
    .seed_valid      (seed_valid_q),
    .seed_take       (seed_take),
    .sample_ready    (sample_ready),
    .beat            (beat),
    .beat_first      (beat_first),
    .beat_body       (beat_body),
    .beat_first_body (beat_first_body),
    .beat_decide     (beat_decide),
    .seed_slot       (seed_slot),
    .ordinal         (ordinal),
    .seed_taken      (slot_taken),
    .clock_enable    (clock_enable)
  );

  // ==========================================================================
  // Root clock gate
  // ==========================================================================
  // Open for a beat in the input register, a segment in progress, the drain
  // after each guard beat and the tile reset
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Decoder pipeline, gated clock
  // ==========================================================================
  tile_ffe u_ffe (
    .clk            (gated_clk),
    .reset          (tile_reset),
    .in_valid       (beat),
    .in_first       (beat_first),
    .in_body        (beat_body),
    .in_first_body  (beat_first_body),
    .in_decide      (beat_decide),
    .in_last        (beat_last),
    .in_data        (beat_data),
    .coef           (coef_q),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .out_valid      (equalized_valid),
    .out_first      (equalized_first),
    .out_body       (equalized_body),
    .out_first_body (equalized_first_body),
    .out_decide     (equalized_decide),
    .out_last       (equalized_last),
    .out_even       (equalized_even),
    .out_odd        (equalized_odd)
  );

  tile_bmu u_bmu (
    .clk            (gated_clk),
    .reset          (tile_reset),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .levels         (levels_q),
    .in_valid       (equalized_valid),
    .in_first       (equalized_first),
    .in_last        (equalized_last),
    .in_decide      (equalized_decide),
    .in_even        (equalized_even),
    .in_odd         (equalized_odd),
    .levels_load    (levels_load),
    .level          (level),
    .next_valid     (branch_next_valid),
    .next_first     (branch_next_first),
    .out_valid      (branch_valid),
    .out_last       (branch_last),
    .out_decide     (branch_decide),
    .out_metric     (branch_metric),
    .out_symbol     (branch_symbol),
    .out_difference (branch_difference)
  );

  tile_acs u_acs (
    .clk           (gated_clk),
    .reset         (tile_reset),
    .next_valid    (branch_next_valid),
    .next_first    (branch_next_first),
    .in_valid      (branch_valid),
    .in_last       (branch_last),
    .in_decide     (branch_decide),
    .in_metric     (branch_metric),
    .in_symbol     (branch_symbol),
    .in_difference (branch_difference),
    .metric        (state_metric),
    .select        (state_select),
    .symbol        (state_symbol),
    .out_valid     (state_valid),
    .out_last      (state_last),
    .out_decide    (state_decide)
  );

  tile_survivor u_survivor (
    .clk         (gated_clk),
    .reset       (tile_reset),
    .in_valid    (state_valid),
    .in_last     (state_last),
    .in_decide   (state_decide),
    .in_select   (state_select),
    .in_symbol   (state_symbol),
    .in_metric   (state_metric),
    .out_valid   (decision_valid),
    .out_first   (decision_first),
    .out_done    (decision_done),
    .out_symbols (decision_symbols)
  );

  tile_checker u_checker (
    .clk              (gated_clk),
    .reset            (tile_reset),
    .pattern_sel      (pattern_q),
    .seed             (seed_slot),
    .ordinal          (ordinal),
    .level            (level),
    .early_valid      (equalized_valid),
    .early_first      (equalized_first),
    .early_body       (equalized_body),
    .early_first_body (equalized_first_body),
    .early_last       (equalized_last),
    .early_even       (equalized_even),
    .early_odd        (equalized_odd),
    .late_valid       (decision_valid),
    .late_first       (decision_first),
    .late_done        (decision_done),
    .late_symbols     (decision_symbols),
    .seed_take        (seed_take),
    .vote_valid       (vote_valid_next),
    .vote             (vote_next),
    .vote_last        (vote_last_next),
    .result_valid     (result_valid_next),
    .result_expected  (result_expected_next),
    .result_decided   (result_decided_next),
    .event_valid      (event_valid_next),
    .event_data       (event_data_next),
    .segment_done     (segment_done_next)
  );

  // ==========================================================================
  // Output registers, free clock
  // ==========================================================================
  // The gate stays open until every gated valid bit is low again, so these
  // registers never sample a stale valid.
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      levels_taken <= 1'b0;
      seed_taken   <= 1'b0;
      result_valid <= 1'b0;
      vote_valid   <= 1'b0;
      event_valid  <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      levels_taken <= levels_load;
      seed_taken   <= slot_taken;
      result_valid <= result_valid_next;
      vote_valid   <= vote_valid_next;
      event_valid  <= event_valid_next;
      segment_done <= segment_done_next;
    end
  end

  always_ff @(posedge clk) begin
    result_expected <= result_expected_next;
    result_decided  <= result_decided_next;
    vote            <= vote_next;
    vote_last       <= vote_last_next;
    event_data      <= event_data_next;
  end

endmodule
