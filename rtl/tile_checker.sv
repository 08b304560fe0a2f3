// ----------------------------------------------------------------------------
// tile_checker.sv  Pattern reference, LMS votes and error events
// ----------------------------------------------------------------------------

module tile_checker (
  input  logic              clk,
  input  logic              reset,
  input  logic              pattern_sel,
  input  logic [30:0]       seed,
  input  logic [7:0]        ordinal,
  input  logic [15:0][7:0]  level,
  input  logic              early_valid,
  input  logic              early_first,
  input  logic              early_body,
  input  logic              early_first_body,
  input  logic              early_last,
  input  logic signed [6:0] early_even,
  input  logic signed [6:0] early_odd,
  input  logic              late_valid,
  input  logic              late_first,
  input  logic              late_done,
  input  logic [3:0]        late_symbols,
  output logic              seed_take,
  output logic              vote_valid,
  output logic [2:0]        vote,
  output logic              vote_last,
  output logic              result_valid,
  output logic [3:0]        result_expected,
  output logic [3:0]        result_decided,
  output logic              event_valid,
  output logic [27:0]       event_data,
  output logic              segment_done
);

  // Generators hold the current beat's four bits in [3:0], the latest in
  // bit 0, so its symbols are read straight from the register.
  logic [30:0]       early_state;
  logic [30:0]       pending_state;
  logic [7:0]        pending_ordinal;
  logic [30:0]       late_state;
  logic [7:0]        late_ordinal;
  logic [11:0]       late_index;
  logic [30:0]       late_current;
  logic [7:0]        ordinal_current;
  logic [11:0]       index_current;
  logic              early_step;
  logic [1:0]        reference_previous;
  logic [1:0]        reference_even;
  logic [1:0]        reference_odd;
  logic signed [7:0] expected_even;
  logic signed [7:0] expected_odd;
  logic signed [2:0] vote_even;
  logic signed [2:0] vote_odd;
  logic signed [2:0] beat_vote;
  logic signed [2:0] held_vote;
  logic              vote_held;
  logic [3:0]        expected;
  logic              done_pending;

  // Four steps of PRBS13 or PRBS31
  function automatic logic [30:0] advance(input logic [30:0] state, input logic long_pattern);
    logic [30:0] next;
    logic        feedback;
    next = state;
    for (int k = 0; k < 4; k++) begin
      if (long_pattern) begin
        feedback = next[27] ^ next[30];
      end else begin
        feedback = next[0] ^ next[1] ^ next[11] ^ next[12];
      end
      next = {next[29:0], feedback};
    end
    return next;
  endfunction

  // Gray map of two pattern bits, first bit most significant
  function automatic logic [1:0] gray(input logic first_bit, input logic second_bit);
    return {first_bit, first_bit ^ second_bit};
  endfunction

  // Sign of (sample - level) times the sign of A(previous), which is positive
  // for the upper two symbols
  function automatic logic signed [2:0] symbol_vote(input logic signed [6:0] sample, input logic signed [7:0] expected_level, input logic previous_upper);
    logic signed [7:0] wide;
    wide = {sample[6], sample};
    if (wide == expected_level) begin
      return 3'sd0;
    end else if ((wide > expected_level) == previous_upper) begin
      return 3'sd1;
    end else begin
      return -3'sd1;
    end
  endfunction

  // ==========================================================================
  // Early generator, aligned with the equalizer output
  // ==========================================================================
  assign seed_take  = early_valid & early_first;
  assign early_step = early_valid & early_body;

  always_ff @(posedge clk) begin
    if (seed_take) begin
      early_state <= advance(seed, pattern_sel);
    end else if (early_step) begin
      early_state <= advance(early_state, pattern_sel);
    end
  end

  // The late generator starts from the same state when the first decision
  // arrives, well after the early one has moved on.
  always_ff @(posedge clk) begin
    if (early_step & early_first_body) begin
      pending_state   <= early_state;
      pending_ordinal <= ordinal;
    end
  end

  // ==========================================================================
  // LMS votes
  // ==========================================================================
  assign reference_previous = gray(early_state[5], early_state[4]);
  assign reference_even     = gray(early_state[3], early_state[2]);
  assign reference_odd      = gray(early_state[1], early_state[0]);

  assign expected_even = level[{reference_even, reference_previous}];
  assign expected_odd  = level[{reference_odd, reference_even}];

  assign vote_even = early_first_body ? 3'sd0 : symbol_vote(early_even, expected_even, reference_previous[1]);
  assign vote_odd  = symbol_vote(early_odd, expected_odd, reference_even[1]);
  assign beat_vote = vote_even + vote_odd;

  // A beat's vote is held until the next beat shows whether it was the last
  always_ff @(posedge clk) begin
    if (early_step) begin
      held_vote <= beat_vote;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_held <= 1'b0;
    end else if (early_valid & (early_first | early_last)) begin
      vote_held <= 1'b0;
    end else if (early_step) begin
      vote_held <= 1'b1;
    end
  end

  // A segment without a body still sends its last vote, as zero
  assign vote_valid = early_valid & (early_last | (early_body & vote_held));
  assign vote       = vote_held ? held_vote : 3'sd0;
  assign vote_last  = early_last;

  // ==========================================================================
  // Late generator and results
  // ==========================================================================
  assign late_current    = late_first ? pending_state : late_state;
  assign ordinal_current = late_first ? pending_ordinal : late_ordinal;
  assign index_current   = late_first ? 12'd0 : late_index;

  assign expected = {gray(late_current[1], late_current[0]), gray(late_current[3], late_current[2])};

  always_ff @(posedge clk) begin
    if (late_valid) begin
      late_state   <= advance(late_current, pattern_sel);
      late_ordinal <= ordinal_current;
      late_index   <= index_current + 12'd1;
    end
  end

  assign result_valid    = late_valid;
  assign result_expected = expected;
  assign result_decided  = late_symbols;
  assign event_valid     = late_valid & (expected != late_symbols);
  assign event_data      = {expected, late_symbols, ordinal_current, index_current};

  // Done one cycle after the last result
  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= late_valid & late_done;
    end
  end

  assign segment_done = done_pending;

endmodule
