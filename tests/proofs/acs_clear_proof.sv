// ----------------------------------------------------------------------------
// acs_clear_proof.sv  Tile with the path metric clear lemma
// ----------------------------------------------------------------------------

module acs_clear_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [11:0]  scan_in,
  input logic         sample_valid,
  input logic         sample_last,
  input logic [15:0]  sample_data,
  input logic         enable,
  input logic         pattern_sel,
  input logic [39:0]  coef,
  input logic [127:0] levels,
  input logic [1:0]   levels_round,
  input logic         levels_valid,
  input logic [30:0]  seed,
  input logic         seed_valid
);

  proof_environment u_environment (
    .clk        (clk),
    .rst_n      (rst_n),
    .first_step (),
    .clocked    (),
    .low_run    ()
  );

  mlse_tile u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (),
    .sample_valid    (sample_valid),
    .sample_last     (sample_last),
    .sample_data     (sample_data),
    .sample_ready    (),
    .enable          (enable),
    .pattern_sel     (pattern_sel),
    .coef            (coef),
    .levels          (levels),
    .levels_round    (levels_round),
    .levels_valid    (levels_valid),
    .levels_taken    (),
    .seed            (seed),
    .seed_valid      (seed_valid),
    .seed_taken      (),
    .result_valid    (),
    .result_expected (),
    .result_decided  (),
    .vote_valid      (),
    .vote            (),
    .vote_last       (),
    .event_valid     (),
    .event_data      (),
    .segment_done    ()
  );

  // A beat reaches the ACS after a reset, so the lemma is not vacuous
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (u_tile.tile_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @* begin
    cover (reset_seen && !u_tile.tile_reset && u_tile.u_acs.step);
  end

  acs_clear #(
    .CHECK (1'b1)
  ) u_clear (
    .clk             (clk),
    .tile_reset      (u_tile.tile_reset),
    .gate_open       (u_tile.u_clock_gate.u_icg.open),
    .active          (u_tile.u_segment.active),
    .previous_first  (u_tile.u_ffe.previous_first),
    .guard_pending   (u_tile.u_ffe.guard_pending),
    .guard_first     (u_tile.u_ffe.guard_first),
    .load_valid      (u_tile.u_ffe.load_valid),
    .load_first      (u_tile.u_ffe.load_first),
    .equalized_valid (u_tile.u_ffe.out_valid),
    .equalized_first (u_tile.u_ffe.out_first),
    .branch_valid    (u_tile.u_bmu.branch_valid),
    .branch_first    (u_tile.u_bmu.branch_first),
    .next_valid      (u_tile.u_bmu.next_valid),
    .next_first      (u_tile.u_bmu.next_first),
    .acs_valid       (u_tile.u_bmu.out_valid),
    .acs_clear       (u_tile.u_acs.clear),
    .dirty           ()
  );

endmodule
