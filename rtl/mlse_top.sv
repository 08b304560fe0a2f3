// ----------------------------------------------------------------------------
// mlse_top.sv  PAM4 MLSE decoder top level
// ----------------------------------------------------------------------------

module mlse_top #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  // Sample streams
  input  logic [TILES-1:0]       sample_valid,
  input  logic [TILES-1:0]       sample_last,
  input  logic [16*TILES-1:0]    sample_data,
  output logic [TILES-1:0]       sample_ready,

  // AXI4-Lite slave
  input  logic                   s_axi_awvalid,
  input  logic [11:0]            s_axi_awaddr,
  output logic                   s_axi_awready,
  input  logic                   s_axi_wvalid,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_wready,
  output logic                   s_axi_bvalid,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_bready,
  input  logic                   s_axi_arvalid,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_arready,
  output logic                   s_axi_rvalid,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  input  logic                   s_axi_rready,
  output logic                   irq,

  // Error events
  output logic                   event_valid,
  output logic [31:0]            event_data,
  input  logic                   event_ready,

  // Scan
  input  logic                   scan_en,
  input  logic [12*TILES+27:0]   scan_in,
  output logic [12*TILES+27:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       clk_reset_sync;
  logic       axi_reset;
  logic [3:0] clk_reset_hold;
  logic       clk_reset;

  reset_sync u_clk_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_sync    (clk_reset_sync)
  );

  reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n_async (axi_rst_n),
    .reset_sync    (axi_reset)
  );

  // Hold stages, free clock
  // The top's clk logic enters reset four cycles after the synchronizer, when
  // the AXI ready outputs are already low at the ports.
  always_ff @(posedge clk) begin
    clk_reset_hold <= {clk_reset_hold[2:0], clk_reset_sync};
  end

  assign clk_reset = clk_reset_hold[3];

  // ==========================================================================
  // Unit connections
  // ==========================================================================
  logic              record_active;
  logic              record_start;
  logic              settings_update;
  logic              counter_clear;
  logic              snapshot_take;
  logic              record_complete;
  logic              pattern_sel;
  logic [30:0]       record_seed;
  logic [11:0]       seg_beats;
  logic [15:0]       seg_count;
  logic [5:0]        alpha_init;
  logic              lms_enable;
  logic [39:0]       coef;
  logic [5:0]        alpha_status;
  logic [15:0]       alpha_status_round;
  logic [5:0]        snapshot_word;
  logic [31:0]       snapshot_data;
  logic              tile_reset_copy;

  logic [127:0]      levels;
  logic [1:0]        levels_round;
  logic              levels_valid;
  logic              first_round_seeded;
  logic              levels_update;
  logic              lms_settled;
  logic [30:0]       seed;
  logic [TILES-1:0]  seed_valid;
  logic [3:0]        drop_count;
  logic              dropped;

  // Column stage towards the tiles
  logic [127:0]      tile_levels          [TILES];
  logic [1:0]        tile_levels_round    [TILES];
  logic [TILES-1:0]  tile_levels_valid;
  logic [39:0]       tile_coef            [TILES];
  logic [TILES-1:0]  tile_pattern_sel;
  logic [TILES-1:0]  tile_enable;
  logic [30:0]       tile_seed            [TILES];
  logic [TILES-1:0]  tile_seed_valid;
  logic [TILES-1:0]  tile_rst_n;

  // Tile outputs
  logic [TILES-1:0]  tile_levels_taken;
  logic [TILES-1:0]  tile_seed_taken;
  logic [TILES-1:0]  tile_result_valid;
  logic [3:0]        tile_result_expected [TILES];
  logic [3:0]        tile_result_decided  [TILES];
  logic [TILES-1:0]  tile_vote_valid;
  logic [2:0]        tile_vote            [TILES];
  logic [TILES-1:0]  tile_vote_last;
  logic [TILES-1:0]  tile_event_valid;
  logic [27:0]       tile_event_data      [TILES];
  logic [TILES-1:0]  tile_segment_done;

  // Return stage
  logic [TILES-1:0]  levels_taken;
  logic [TILES-1:0]  seed_taken;
  logic [TILES-1:0]  result_valid;
  logic [3:0]        result_expected      [TILES];
  logic [3:0]        result_decided       [TILES];
  logic [TILES-1:0]  vote_valid;
  logic [2:0]        vote                 [TILES];
  logic [TILES-1:0]  vote_last;
  logic [TILES-1:0]  tile_event_returned;
  logic [27:0]       event_returned       [TILES];
  logic [TILES-1:0]  segment_done;

  // ==========================================================================
  // Register file
  // ==========================================================================
  top_regs #(
    .TILES (TILES)
  ) u_regs (
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
    .clk                (clk),
    .clk_reset          (clk_reset),
    .clk_reset_sync     (clk_reset_sync),
    .tile_reset_copy    (tile_reset_copy),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bready       (s_axi_bready),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .record_active      (record_active),
    .record_start       (record_start),
    .settings_update    (settings_update),
    .counter_clear      (counter_clear),
    .snapshot_take      (snapshot_take),
    .record_complete    (record_complete),
    .pattern_sel        (pattern_sel),
    .seed               (record_seed),
    .seg_beats          (seg_beats),
    .seg_count          (seg_count),
    .alpha_init         (alpha_init),
    .lms_enable         (lms_enable),
    .coef               (coef),
    .alpha_status       (alpha_status),
    .alpha_status_round (alpha_status_round),
    .snapshot_word      (snapshot_word),
    .snapshot_data      (snapshot_data),
    .dropped            (dropped)
  );

  // ==========================================================================
  // LMS and level broadcast
  // ==========================================================================
  top_lms #(
    .TILES (TILES)
  ) u_lms (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (clk_reset),
    .record_active      (record_active),
    .record_start       (record_start),
    .seg_count          (seg_count),
    .alpha_init         (alpha_init),
    .lms_enable         (lms_enable),
    .first_round_seeded (first_round_seeded),
    .vote_valid         (vote_valid),
    .vote               (vote),
    .vote_last          (vote_last),
    .levels_taken       (levels_taken),
    .levels             (levels),
    .levels_round       (levels_round),
    .levels_valid       (levels_valid),
    .levels_update      (levels_update),
    .alpha_status       (alpha_status),
    .alpha_status_round (alpha_status_round),
    .settled            (lms_settled)
  );

  // ==========================================================================
  // Seeds
  // ==========================================================================
  top_seed #(
    .TILES (TILES)
  ) u_seed (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (clk_reset),
    .record_active      (record_active),
    .record_start       (record_start),
    .pattern_sel        (pattern_sel),
    .record_seed        (record_seed),
    .seg_beats          (seg_beats),
    .seg_count          (seg_count),
    .seed_taken         (seed_taken),
    .seed               (seed),
    .seed_valid         (seed_valid),
    .first_round_seeded (first_round_seeded)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  top_count #(
    .TILES (TILES)
  ) u_count (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (clk_reset),
    .record_active   (record_active),
    .record_start    (record_start),
    .seg_count       (seg_count),
    .counter_clear   (counter_clear),
    .snapshot_take   (snapshot_take),
    .lms_settled     (lms_settled),
    .record_complete (record_complete),
    .result_valid    (result_valid),
    .result_expected (result_expected),
    .result_decided  (result_decided),
    .segment_done    (segment_done),
    .drop_count      (drop_count),
    .dropped         (dropped),
    .snapshot_word   (snapshot_word),
    .snapshot_data   (snapshot_data)
  );

  // ==========================================================================
  // Event merge
  // ==========================================================================
  top_event #(
    .TILES (TILES)
  ) u_event (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (clk_reset),
    .tile_event_valid (tile_event_returned),
    .tile_event_data  (event_returned),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .event_ready      (event_ready),
    .drop_count       (drop_count)
  );

  // ==========================================================================
  // Column registers
  // ==========================================================================
  top_fanout #(
    .TILES (TILES)
  ) u_fanout (
    .clk                  (clk),
    .scan_en              (scan_en),
    .reset                (clk_reset),
    .levels               (levels),
    .levels_round         (levels_round),
    .levels_valid         (levels_valid),
    .levels_update        (levels_update),
    .coef                 (coef),
    .pattern_sel          (pattern_sel),
    .enable               (record_active),
    .settings_update      (settings_update),
    .seed                 (seed),
    .seed_valid           (seed_valid),
    .tile_levels          (tile_levels),
    .tile_levels_round    (tile_levels_round),
    .tile_levels_valid    (tile_levels_valid),
    .tile_coef            (tile_coef),
    .tile_pattern_sel     (tile_pattern_sel),
    .tile_enable          (tile_enable),
    .tile_seed            (tile_seed),
    .tile_seed_valid      (tile_seed_valid),
    .tile_rst_n           (tile_rst_n),
    .tile_reset_copy      (tile_reset_copy),
    .tile_levels_taken    (tile_levels_taken),
    .tile_seed_taken      (tile_seed_taken),
    .tile_result_valid    (tile_result_valid),
    .tile_result_expected (tile_result_expected),
    .tile_result_decided  (tile_result_decided),
    .tile_vote_valid      (tile_vote_valid),
    .tile_vote            (tile_vote),
    .tile_vote_last       (tile_vote_last),
    .tile_event_valid     (tile_event_valid),
    .tile_event_data      (tile_event_data),
    .tile_segment_done    (tile_segment_done),
    .levels_taken         (levels_taken),
    .seed_taken           (seed_taken),
    .result_valid         (result_valid),
    .result_expected      (result_expected),
    .result_decided       (result_decided),
    .vote_valid           (vote_valid),
    .vote                 (vote),
    .vote_last            (vote_last),
    .event_valid          (tile_event_returned),
    .event_data           (event_returned),
    .segment_done         (segment_done)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    mlse_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_rst_n[k]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[12 * k +: 12]),
      .scan_out        (scan_out[12 * k +: 12]),
      .sample_valid    (sample_valid[k]),
      .sample_last     (sample_last[k]),
      .sample_data     (sample_data[16 * k +: 16]),
      .sample_ready    (sample_ready[k]),
      .enable          (tile_enable[k]),
      .pattern_sel     (tile_pattern_sel[k]),
      .coef            (tile_coef[k]),
      .levels          (tile_levels[k]),
      .levels_round    (tile_levels_round[k]),
      .levels_valid    (tile_levels_valid[k]),
      .levels_taken    (tile_levels_taken[k]),
      .seed            (tile_seed[k]),
      .seed_valid      (tile_seed_valid[k]),
      .seed_taken      (tile_seed_taken[k]),
      .result_valid    (tile_result_valid[k]),
      .result_expected (tile_result_expected[k]),
      .result_decided  (tile_result_decided[k]),
      .vote_valid      (tile_vote_valid[k]),
      .vote            (tile_vote[k]),
      .vote_last       (tile_vote_last[k]),
      .event_valid     (tile_event_valid[k]),
      .event_data      (tile_event_data[k]),
      .segment_done    (tile_segment_done[k])
    );
  end

  // The top's own scan chains are stitched in layout
  assign scan_out[12 * TILES +: 28] = '0;

endmodule
