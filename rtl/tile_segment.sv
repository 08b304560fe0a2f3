// ----------------------------------------------------------------------------
// tile_segment.sv  Segment control, seed slot and stream ready
// ----------------------------------------------------------------------------

module tile_segment (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_pin_n,
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        enable,
  input  logic        levels_valid,
  input  logic [1:0]  levels_round,
  input  logic [30:0] seed,
  input  logic        seed_valid,
  input  logic        seed_take,
  output logic        sample_ready,
  output logic        beat,
  output logic        beat_first,
  output logic        beat_body,
  output logic        beat_first_body,
  output logic        beat_decide,
  output logic [30:0] seed_slot,
  output logic [7:0]  ordinal,
  output logic        seed_taken,
  output logic        clock_enable
);

  // Beat numbers within a segment
  localparam logic [5:0] BODY_BEAT   = 6'd16;
  localparam logic [5:0] DECIDE_BEAT = 6'd39;

  // Cycles from the guard beat in the input register to the last gated
  // register update of the segment, segment_done included
  localparam logic [5:0] DRAIN_CYCLES = 6'd32;

  logic       ready_seen;
  logic       active;
  logic [5:0] count;
  logic [7:0] next_ordinal;
  logic       slot_full;
  logic       slot_claimed;
  logic [5:0] drain;
  logic       drain_wait;
  logic       guard;
  logic       abort;
  logic       claimed_now;
  logic       levels_match;
  logic       start_allowed;
  logic       segment_open;
  logic       accept;
  logic       ready_next;

  // ==========================================================================
  // Beat in the input register
  // ==========================================================================
  assign beat            = beat_valid & ready_seen;
  assign beat_first      = ~active;
  assign beat_body       = count >= BODY_BEAT;
  assign beat_first_body = count == BODY_BEAT;
  assign beat_decide     = count >= DECIDE_BEAT;

  assign guard = beat & beat_last;
  assign abort = ~enable & (active | beat);

  // count is the number of the beat in the input register, and stops at 39
  always_ff @(posedge clk) begin
    if (reset | ~enable | guard) begin
      active <= 1'b0;
      count  <= 6'd0;
    end else if (beat) begin
      active <= 1'b1;
      if (count != DECIDE_BEAT) begin
        count <= count + 6'd1;
      end
    end
  end

  // Segment ordinal, its low bits give the round of the next segment
  always_ff @(posedge clk) begin
    if (reset | ~enable) begin
      next_ordinal <= 8'd0;
    end else if (beat & beat_first) begin
      next_ordinal <= next_ordinal + 8'd1;
    end
  end

  assign ordinal = next_ordinal - 8'd1;

  // ==========================================================================
  // Seed slot
  // ==========================================================================
  // A started segment claims the slot, and the checker empties it when the
  // first beat reaches the pattern generator.
  always_ff @(posedge clk) begin
    if (seed_valid) begin
      seed_slot <= seed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ~enable) begin
      slot_full    <= 1'b0;
      slot_claimed <= 1'b0;
    end else begin
      if (seed_valid) begin
        slot_full <= 1'b1;
      end else if (seed_take & slot_claimed) begin
        slot_full <= 1'b0;
      end
      if (seed_take) begin
        slot_claimed <= 1'b0;
      end else if (beat & beat_first) begin
        slot_claimed <= 1'b1;
      end
    end
  end

  assign seed_taken = seed_take & slot_full & slot_claimed;

  // ==========================================================================
  // Drain
  // ==========================================================================
  // A segment cut off by enable has no guard beat, so it is drained
  // completely before the next segment starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain      <= 6'd0;
      drain_wait <= 1'b0;
    end else begin
      if (guard | abort) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
      if (abort) begin
        drain_wait <= 1'b1;
      end else if (drain == 6'd0) begin
        drain_wait <= 1'b0;
      end
    end
  end

  assign clock_enable = reset | beat | active | (drain != 6'd0);

  // ==========================================================================
  // Ready
  // ==========================================================================
  // Conditions for a segment to start in the next cycle
  assign claimed_now   = slot_claimed | (beat & beat_first);
  assign levels_match  = levels_valid & (levels_round == next_ordinal[1:0]);
  assign start_allowed = enable & slot_full & ~claimed_now & levels_match & ~drain_wait;

  // Segment in progress at the pins
  assign segment_open = beat ? ~beat_last : active;

  // The guard beat's acceptance at the pins decides the next cycle's ready,
  // so the pins enter this register through a few gates.
  assign accept     = sample_valid & sample_ready;
  assign ready_next = accept ? (~sample_last | (segment_open & start_allowed)) : (segment_open | start_allowed);

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_ready <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      sample_ready <= reset_pin_n & enable & ready_next;
      // A beat still accepted at the edge after enable falls belongs to
      // the cut-off segment, so it is dropped rather than starting another
      ready_seen   <= sample_ready & enable;
    end
  end

endmodule
