// ----------------------------------------------------------------------------
// tile_survivor.sv  Register-exchange survivors, decisions and tail
// ----------------------------------------------------------------------------

module tile_survivor (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic             in_last,
  input  logic             in_decide,
  input  logic [3:0][3:0]  in_select,
  input  logic [3:0][1:0]  in_symbol,
  input  logic [3:0][11:0] in_metric,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_done,
  output logic [3:0]       out_symbols
);

  // Predecessor pairs (low, high)
  localparam logic [5:0][1:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [5:0][1:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  // Beats of the tail that the regular decision path has not taken
  localparam logic [4:0] TAIL_BEATS = 5'd23;

  logic [95:0]      survivor [0:3];
  logic [3:0][91:0] shifted;
  logic [5:0]       lower;
  logic [3:0]       best;
  logic [3:0]       best_state;
  logic             step;
  logic             tail_load;
  logic             survivor_valid;
  logic             survivor_decide;
  logic             regular;
  logic [3:0]       oldest;
  logic [91:0]      window;
  logic [91:0]      tail;
  logic [4:0]       tail_count;
  logic             tail_first;
  logic             tail_emit;
  logic             segment_decided;

  assign step      = in_valid & ~in_last;
  assign tail_load = in_valid & in_last;

  // ==========================================================================
  // Survivor update
  // ==========================================================================
  // State s takes the survivor of its selected predecessor, drops the oldest
  // beat and appends m*(s,p) and s as the two newest symbols.
  for (genvar s = 0; s < 4; s++) begin : g_update
    assign shifted[s] = ({92{in_select[s][0]}} & survivor[0][95:4])
                      | ({92{in_select[s][1]}} & survivor[1][95:4])
                      | ({92{in_select[s][2]}} & survivor[2][95:4])
                      | ({92{in_select[s][3]}} & survivor[3][95:4]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (step) begin
        survivor[s] <= {2'(s), in_symbol[s], shifted[s]};
      end
    end
  end

  // ==========================================================================
  // Best state after the step
  // ==========================================================================
  // M(low) - M(high) - 1 lies within 12 bits since the spread is within 1023,
  // and the low state is better when it is negative.
  for (genvar i = 0; i < 6; i++) begin : g_pair
    logic signed [11:0] gap;

    assign gap      = in_metric[PAIR_LOW[i]] - in_metric[PAIR_HIGH[i]] - 12'd1;
    assign lower[i] = gap < 0;
  end

  assign best[0] = lower[0] & lower[1] & lower[2];
  assign best[1] = ~lower[0] & lower[3] & lower[4];
  assign best[2] = ~lower[1] & ~lower[3] & lower[5];
  assign best[3] = ~lower[2] & ~lower[4] & ~lower[5];

  always_ff @(posedge clk) begin
    if (step) begin
      best_state <= best;
    end
    survivor_decide <= in_decide;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_valid <= 1'b0;
    end else begin
      survivor_valid <= step;
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================
  assign regular = survivor_valid & survivor_decide;

  assign oldest = ({4{best_state[0]}} & survivor[0][3:0])
                | ({4{best_state[1]}} & survivor[1][3:0])
                | ({4{best_state[2]}} & survivor[2][3:0])
                | ({4{best_state[3]}} & survivor[3][3:0]);

  assign window = ({92{best_state[0]}} & survivor[0][95:4])
                | ({92{best_state[1]}} & survivor[1][95:4])
                | ({92{best_state[2]}} & survivor[2][95:4])
                | ({92{best_state[3]}} & survivor[3][95:4]);

  // Tail
  //
  // The step of the last body beat has also sent its oldest beat as a
  // regular decision, so the tail holds the remaining 23 beats. A segment
  // below the operating range can end while the previous tail is still
  // leaving; that tail is then cut short and ends with its done flag.
  assign tail_emit = tail_count != 5'd0;

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail       <= window;
      tail_first <= ~(segment_decided | regular);
    end else if (tail_emit) begin
      tail       <= {4'd0, tail[91:4]};
      tail_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_count      <= 5'd0;
      segment_decided <= 1'b0;
    end else begin
      if (tail_load) begin
        tail_count <= TAIL_BEATS;
      end else if (tail_emit) begin
        tail_count <= tail_count - 5'd1;
      end
      if (tail_load) begin
        segment_decided <= 1'b0;
      end else if (regular) begin
        segment_decided <= 1'b1;
      end
    end
  end

  // Decision register
  always_ff @(posedge clk) begin
    if (tail_emit) begin
      out_symbols <= tail[3:0];
      out_first   <= tail_first;
    end else begin
      out_symbols <= oldest;
      out_first   <= ~segment_decided;
    end
    out_done <= (tail_count == 5'd1) | (tail_emit & tail_load);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= regular | tail_emit;
    end
  end

endmodule
