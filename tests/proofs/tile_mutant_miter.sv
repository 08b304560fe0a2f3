// ----------------------------------------------------------------------------
// tile_mutant_miter.sv  Tile against its mutant copy, output by output
// ----------------------------------------------------------------------------

module tile_mutant_miter (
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

  typedef struct packed {
    logic [11:0] scan_out;
    logic        sample_ready;
    logic        levels_taken;
    logic        seed_taken;
    logic        result_valid;
    logic [3:0]  result_expected;
    logic [3:0]  result_decided;
    logic        vote_valid;
    logic [2:0]  vote;
    logic        vote_last;
    logic        event_valid;
    logic [27:0] event_data;
    logic        segment_done;
  } tile_outputs_t;

  logic          first_step;
  logic          clocked;
  logic [4:0]    low_run;
  logic          dirty;
  tile_outputs_t golden;
  tile_outputs_t mutant;
  logic          metric_differs;
  logic          select_differs;

  proof_environment u_environment (
    .clk        (clk),
    .rst_n      (rst_n),
    .first_step (first_step),
    .clocked    (clocked),
    .low_run    (low_run)
  );

  // ==========================================================================
  // Both copies
  // ==========================================================================
  mlse_tile u_golden (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (golden.scan_out),
    .sample_valid    (sample_valid),
    .sample_last     (sample_last),
    .sample_data     (sample_data),
    .sample_ready    (golden.sample_ready),
    .enable          (enable),
    .pattern_sel     (pattern_sel),
    .coef            (coef),
    .levels          (levels),
    .levels_round    (levels_round),
    .levels_valid    (levels_valid),
    .levels_taken    (golden.levels_taken),
    .seed            (seed),
    .seed_valid      (seed_valid),
    .seed_taken      (golden.seed_taken),
    .result_valid    (golden.result_valid),
    .result_expected (golden.result_expected),
    .result_decided  (golden.result_decided),
    .vote_valid      (golden.vote_valid),
    .vote            (golden.vote),
    .vote_last       (golden.vote_last),
    .event_valid     (golden.event_valid),
    .event_data      (golden.event_data),
    .segment_done    (golden.segment_done)
  );

  mlse_tile_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (mutant.scan_out),
    .sample_valid    (sample_valid),
    .sample_last     (sample_last),
    .sample_data     (sample_data),
    .sample_ready    (mutant.sample_ready),
    .enable          (enable),
    .pattern_sel     (pattern_sel),
    .coef            (coef),
    .levels          (levels),
    .levels_round    (levels_round),
    .levels_valid    (levels_valid),
    .levels_taken    (mutant.levels_taken),
    .seed            (seed),
    .seed_valid      (seed_valid),
    .seed_taken      (mutant.seed_taken),
    .result_valid    (mutant.result_valid),
    .result_expected (mutant.result_expected),
    .result_decided  (mutant.result_decided),
    .vote_valid      (mutant.vote_valid),
    .vote            (mutant.vote),
    .vote_last       (mutant.vote_last),
    .event_valid     (mutant.event_valid),
    .event_data      (mutant.event_data),
    .segment_done    (mutant.segment_done)
  );

  // ==========================================================================
  // Clear lemma of the golden copy, proved on its own
  // ==========================================================================
  acs_clear #(
    .CHECK (1'b0)
  ) u_clear (
    .clk             (clk),
    .tile_reset      (u_golden.tile_reset),
    .gate_open       (u_golden.u_clock_gate.u_icg.open),
    .active          (u_golden.u_segment.active),
    .previous_first  (u_golden.u_ffe.previous_first),
    .guard_pending   (u_golden.u_ffe.guard_pending),
    .guard_first     (u_golden.u_ffe.guard_first),
    .load_valid      (u_golden.u_ffe.load_valid),
    .load_first      (u_golden.u_ffe.load_first),
    .equalized_valid (u_golden.u_ffe.out_valid),
    .equalized_first (u_golden.u_ffe.out_first),
    .branch_valid    (u_golden.u_bmu.branch_valid),
    .branch_first    (u_golden.u_bmu.branch_first),
    .next_valid      (u_golden.u_bmu.next_valid),
    .next_first      (u_golden.u_bmu.next_first),
    .acs_valid       (u_golden.u_bmu.out_valid),
    .acs_clear       (u_golden.u_acs.clear),
    .dirty           (dirty)
  );

  // ==========================================================================
  // Register correspondence
  // ==========================================================================
  // The generated list names every register of the tile. Registers outside
  // the fan-out of the changed one are identical functions of the inputs and
  // of each other in both copies, so they are assumed equal throughout, and
  // the mutant's copies of them are cut points in the proof build. Those in
  // the fan-out are proved equal, except the free ones below.
`define TILE_SHARED_REGISTER(path) \
  always @* begin \
    assume (u_golden.path == u_mutant.path); \
  end
`define TILE_REGISTER(path) \
  always @* begin \
    if (first_step) begin \
      assume (u_golden.path == u_mutant.path); \
    end \
    assert (u_golden.path == u_mutant.path); \
  end
`define TILE_FREE_REGISTER(path) \
  always @* begin \
    if (first_step) begin \
      assume (u_golden.path == u_mutant.path); \
    end \
  end
`include "tile_registers.svh"

  // ==========================================================================
  // Free registers and outputs
  // ==========================================================================
  assign metric_differs = u_golden.u_acs.path_metric[0] != u_mutant.u_acs.path_metric[0]
                        || u_golden.u_acs.path_metric[1] != u_mutant.u_acs.path_metric[1]
                        || u_golden.u_acs.path_metric[2] != u_mutant.u_acs.path_metric[2]
                        || u_golden.u_acs.path_metric[3] != u_mutant.u_acs.path_metric[3];
  assign select_differs = u_golden.u_acs.select != u_mutant.u_acs.select
                        || u_golden.u_acs.symbol != u_mutant.u_acs.symbol;

  // The tile reset follows rst_n, and a branch beat meets it only in its
  // first cycle
  always @* begin
    assert (!clocked || u_golden.tile_reset == (low_run != 5'd0));
    assert (!(u_golden.tile_reset & u_golden.u_bmu.next_valid) || low_run <= 5'd1);
  end

  always @* begin
    assert (u_golden.u_bmu.out_valid == u_mutant.u_bmu.out_valid || u_golden.tile_reset);
    assert (!metric_differs || dirty);
    assert (!metric_differs || !u_golden.u_acs.out_valid);
    assert (!select_differs || !u_golden.u_acs.out_valid);
    assert (golden == mutant);
  end

endmodule
