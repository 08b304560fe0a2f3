// ----------------------------------------------------------------------------
// top_lms.sv  Round votes, alpha update and level broadcast
// ----------------------------------------------------------------------------

module top_lms #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  // Record settings
  input  logic             record_active,
  input  logic             record_start,
  input  logic [15:0]      seg_count,
  input  logic [5:0]       alpha_init,
  input  logic             lms_enable,
  input  logic             first_round_seeded,

  // Return stage
  input  logic [TILES-1:0] vote_valid,
  input  logic [2:0]       vote         [TILES],
  input  logic [TILES-1:0] vote_last,
  input  logic [TILES-1:0] levels_taken,

  // Broadcast
  output logic [127:0]     levels,
  output logic [1:0]       levels_round,
  output logic             levels_valid,
  output logic             levels_update,
  output logic [5:0]       alpha_status,
  output logic [15:0]      alpha_status_round,
  output logic             settled
);

  localparam int VOTE_BITS = 20;

  logic control_clk;
  logic broadcast_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (record_active | levels_update | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ==========================================================================
  // Vote rounds
  // ==========================================================================
  // A tile's votes belong to the round of its current segment. lead[k] counts
  // the vote_last marks of tile k beyond the oldest incomplete round, and
  // vote_parity[k] is the parity of the round that its votes go to.
  logic [1:0]                  lead [TILES];
  logic [TILES-1:0]            vote_parity;
  logic                        round_parity;
  logic [15:0]                 vote_remaining;
  logic [TILES-1:0]            vote_member;
  logic [TILES-1:0]            tile_complete;
  logic                        round_complete;
  logic                        complete_pending;
  logic                        complete_parity;

  logic signed [5:0]           vote_sum_comb [2];
  logic signed [5:0]           vote_sum      [2];
  logic signed [VOTE_BITS-1:0] vote_total    [2];

  for (genvar k = 0; k < TILES; k++) begin : g_member
    assign vote_member[k]   = vote_remaining > 16'(k);
    assign tile_complete[k] = ~vote_member[k] | (lead[k] != 2'd0);
  end

  assign round_complete = (vote_remaining != 16'd0) & (&tile_complete);

  // Vote sums per cycle, split by round parity, as balanced adder trees
  logic signed [5:0] vote_split [2][TILES];

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      vote_split[0][k] = (vote_valid[k] & ~vote_parity[k]) ? 6'(signed'(vote[k])) : 6'sd0;
      vote_split[1][k] = (vote_valid[k] &  vote_parity[k]) ? 6'(signed'(vote[k])) : 6'sd0;
    end
    for (int p = 0; p < 2; p++) begin
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < (TILES + (2 << level) - 1) / (2 << level); i++) begin
          if (2 * i + 1 < (TILES + (1 << level) - 1) / (1 << level)) begin
            vote_split[p][i] = vote_split[p][2 * i] + vote_split[p][2 * i + 1];
          end else begin
            vote_split[p][i] = vote_split[p][2 * i];
          end
        end
      end
      vote_sum_comb[p] = vote_split[p][0];
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset | record_start) begin
      round_parity     <= 1'b0;
      vote_remaining   <= seg_count;
      complete_pending <= 1'b0;
      complete_parity  <= 1'b0;
      vote_sum[0]      <= '0;
      vote_sum[1]      <= '0;
      vote_parity      <= '0;
      for (int k = 0; k < TILES; k++) begin
        lead[k] <= 2'd0;
      end
    end else begin
      vote_sum[0] <= vote_sum_comb[0];
      vote_sum[1] <= vote_sum_comb[1];
      vote_parity <= vote_parity ^ (vote_valid & vote_last);

      // Round completion, in order
      complete_pending <= round_complete;
      complete_parity  <= round_parity;
      if (round_complete) begin
        round_parity   <= ~round_parity;
        vote_remaining <= (vote_remaining > 16'(TILES)) ? vote_remaining - 16'(TILES) : 16'd0;
      end

      for (int k = 0; k < TILES; k++) begin
        lead[k] <= lead[k] + {1'b0, vote_valid[k] & vote_last[k]} - {1'b0, round_complete & (lead[k] != 2'd0)};
      end
    end
  end

  // ==========================================================================
  // Alpha sequence
  // ==========================================================================
  // The sum of a completed round is read one cycle after the completion, when
  // its last votes have left the sum stage. Known values of alpha wait in a
  // two-entry queue until the broadcast takes them.
  logic [5:0] alpha_queue [2];
  logic [1:0] queue_count;
  logic [5:0] alpha_newest;
  logic [6:0] alpha_next;
  logic [5:0] alpha_pushed;
  logic       alpha_push;
  logic       alpha_pop;
  logic       vote_sign_negative;
  logic       vote_sign_zero;

  assign alpha_push         = complete_pending;
  assign vote_sign_negative = vote_total[complete_parity][VOTE_BITS-1];
  assign vote_sign_zero     = vote_total[complete_parity] == '0;

  always_comb begin
    alpha_next = {1'b0, alpha_newest};
    if (lms_enable & ~vote_sign_zero & vote_sign_negative) begin
      alpha_next = alpha_next - 7'd1;
    end
    if (lms_enable & ~vote_sign_zero & ~vote_sign_negative) begin
      alpha_next = alpha_next + 7'd1;
    end
  end

  // Clamp to 0..63
  assign alpha_pushed = alpha_next[6] ? (alpha_newest == 6'd0 ? 6'd0 : 6'd63) : alpha_next[5:0];

  always_ff @(posedge control_clk) begin
    if (reset | record_start) begin
      vote_total[0]  <= '0;
      vote_total[1]  <= '0;
      alpha_newest   <= alpha_init;
      alpha_queue[0] <= alpha_init;
      alpha_queue[1] <= alpha_init;
      queue_count    <= 2'd2;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (alpha_push & (complete_parity == 1'(p))) begin
          vote_total[p] <= VOTE_BITS'(vote_sum[p]);
        end else begin
          vote_total[p] <= vote_total[p] + VOTE_BITS'(vote_sum[p]);
        end
      end

      if (alpha_push) begin
        alpha_newest <= alpha_pushed;
      end

      // Queue of known values, head at entry 0
      if (alpha_pop) begin
        alpha_queue[0] <= alpha_queue[1];
      end
      if (alpha_push & ((queue_count - {1'b0, alpha_pop}) == 2'd0)) begin
        alpha_queue[0] <= alpha_pushed;
      end
      if (alpha_push & ((queue_count - {1'b0, alpha_pop}) == 2'd1)) begin
        alpha_queue[1] <= alpha_pushed;
      end
      queue_count <= queue_count + {1'b0, alpha_push} - {1'b0, alpha_pop};
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  // Round b+1 replaces round b once every tile with a segment in round b has
  // taken its levels and alpha of round b+1 is known.
  logic [15:0]      broadcast_remaining;
  logic [TILES-1:0] broadcast_member;
  logic [TILES-1:0] taken;
  logic             all_taken;
  logic             valid_clear;
  logic [127:0]     head_levels;

  for (genvar k = 0; k < TILES; k++) begin : g_taken
    assign broadcast_member[k] = broadcast_remaining > 16'(k);
  end

  assign all_taken   = &(~broadcast_member | taken);
  assign alpha_pop   = record_active & ~record_start & (queue_count != 2'd0) & (levels_valid ? all_taken : first_round_seeded);
  assign valid_clear = levels_valid & (~record_active | record_start);

  always_ff @(posedge control_clk) begin
    if (reset | record_start) begin
      taken <= '0;
    end else if (alpha_pop) begin
      taken <= '0;
    end else begin
      taken <= taken | levels_taken;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      levels_update <= 1'b0;
    end else begin
      levels_update <= alpha_pop | valid_clear;
    end
  end

  // Expected levels E(s,p) = A(s) + floor((a A(p) + 32) / 64), A(d) = 20d - 30
  always_comb begin
    logic signed [12:0] scaled;
    logic signed [6:0]  offset;
    for (int p = 0; p < 4; p++) begin
      scaled = 13'(signed'({7'b0, alpha_queue[0]})) * 13'(20 * p - 30) + 13'sd32;
      offset = 7'(scaled >>> 6);
      for (int s = 0; s < 4; s++) begin
        head_levels[8 * (4 * s + p) +: 8] = 8'(offset) + 8'(20 * s - 30);
      end
    end
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (alpha_pop | valid_clear | reset),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (reset) begin
      levels_valid       <= 1'b0;
      alpha_status       <= 6'd0;
      alpha_status_round <= 16'd0;
    end else if (alpha_pop) begin
      levels_valid       <= 1'b1;
      alpha_status       <= alpha_queue[0];
      alpha_status_round <= levels_valid ? alpha_status_round + 16'd1 : 16'd0;
    end else begin
      levels_valid <= 1'b0;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    levels              <= head_levels;
    broadcast_remaining <= ~levels_valid ? seg_count
                         : (broadcast_remaining > 16'(TILES)) ? broadcast_remaining - 16'(TILES)
                         : 16'd0;
  end

  assign levels_round = alpha_status_round[1:0];

  // Record end waits for the broadcast of round R+1
  assign settled = record_active & ~record_start & levels_valid
                 & (vote_remaining == 16'd0) & (queue_count == 2'd0) & ~complete_pending;

endmodule
