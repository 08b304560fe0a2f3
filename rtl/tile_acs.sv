// ----------------------------------------------------------------------------
// tile_acs.sv  Radix-16 add-compare-select
// ----------------------------------------------------------------------------

module tile_acs (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  next_valid,
  input  logic                  next_first,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic                  in_decide,
  input  logic [3:0][3:0][10:0] in_metric,
  input  logic [3:0][3:0][1:0]  in_symbol,
  input  logic [3:0][5:0][10:0] in_difference,
  output logic [3:0][11:0]      metric,
  output logic [3:0][3:0]       select,
  output logic [3:0][1:0]       symbol,
  output logic                  out_valid,
  output logic                  out_last,
  output logic                  out_decide
);

  // Predecessor pairs (low, high) in the order of in_difference
  localparam logic [5:0][1:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [5:0][1:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [11:0]      path_metric [0:3];
  logic [3:0][11:0] next_metric;
  logic [3:0][3:0]  choice;
  logic [3:0][1:0]  next_symbol;
  logic             step;
  logic             clear;

  // Step on warm-up and body beats, clear ahead of a first beat
  assign step  = in_valid & ~in_last;
  assign clear = ~step & next_valid & next_first;

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [5:0]       beats;
    logic [3:0][11:0] candidate;

    // Exact compare of M(low) + Q(s,low) against M(high) + Q(s,high)
    //
    // in_difference holds K = Q(s,low) - Q(s,high) - 1, within -1024 to 1022.
    // With the metric spread within 1023, M(low) - M(high) + K lies within
    // 12 bits, so the modulo sum read as signed is exact and the low
    // predecessor wins when it is negative. Forming the metric difference and
    // adding K in one three-operand sum leaves a single carry chain.
    for (genvar i = 0; i < 6; i++) begin : g_pair
      logic signed [11:0] total;

      assign total    = path_metric[PAIR_LOW[i]] - path_metric[PAIR_HIGH[i]] + {in_difference[s][i][10], in_difference[s][i]};
      assign beats[i] = total < 0;
    end

    // One-hot winner, lowest predecessor on ties
    assign choice[s][0] = beats[0] & beats[1] & beats[2];
    assign choice[s][1] = ~beats[0] & beats[3] & beats[4];
    assign choice[s][2] = ~beats[1] & ~beats[3] & beats[5];
    assign choice[s][3] = ~beats[2] & ~beats[4] & ~beats[5];

    // Candidate sums beside the compare
    for (genvar p = 0; p < 4; p++) begin : g_candidate
      assign candidate[p] = path_metric[p] + {1'b0, in_metric[s][p]};
    end

    // Selection
    assign next_metric[s] = ({12{choice[s][0]}} & candidate[0])
                          | ({12{choice[s][1]}} & candidate[1])
                          | ({12{choice[s][2]}} & candidate[2])
                          | ({12{choice[s][3]}} & candidate[3]);
    assign next_symbol[s] = ({2{choice[s][0]}} & in_symbol[s][0])
                          | ({2{choice[s][1]}} & in_symbol[s][1])
                          | ({2{choice[s][2]}} & in_symbol[s][2])
                          | ({2{choice[s][3]}} & in_symbol[s][3]);

    assign metric[s] = path_metric[s];
  end

  // Path metrics
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (step) begin
        path_metric[s] <= next_metric[s];
      end else if (clear) begin
        path_metric[s] <= '0;
      end
    end
  end

  // Selects for the survivor update one cycle later
  always_ff @(posedge clk) begin
    select     <= choice;
    symbol     <= next_symbol;
    out_last   <= in_last;
    out_decide <= in_decide;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
