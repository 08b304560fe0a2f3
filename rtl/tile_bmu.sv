// ----------------------------------------------------------------------------
// tile_bmu.sv  Branch metrics and pre-selection
// ----------------------------------------------------------------------------

module tile_bmu (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  load_valid,
  input  logic                  load_first,
  input  logic [127:0]          levels,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_decide,
  input  logic signed [6:0]     in_even,
  input  logic signed [6:0]     in_odd,
  output logic                  levels_load,
  output logic [15:0][7:0]      level,
  output logic                  next_valid,
  output logic                  next_first,
  output logic                  out_valid,
  output logic                  out_last,
  output logic                  out_decide,
  output logic [3:0][3:0][10:0] out_metric,
  output logic [3:0][3:0][1:0]  out_symbol,
  output logic [3:0][5:0][10:0] out_difference
);

  // Predecessor pairs (low, high) in the order of out_difference
  localparam logic [5:0][1:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [5:0][1:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [3:0][3:0][9:0]  branch_even;
  logic [3:0][3:0][9:0]  branch_odd;
  logic [3:0][3:0][9:0]  square_even;
  logic [3:0][3:0][9:0]  square_odd;
  logic                  branch_valid;
  logic                  branch_first;
  logic                  branch_last;
  logic                  branch_decide;
  logic [3:0][3:0][10:0] least;
  logic [3:0][3:0][1:0]  least_symbol;
  logic [3:0][3:0][10:0] metric;
  logic [3:0][3:0][1:0]  symbol;
  logic                  metric_last;
  logic                  metric_decide;
  logic [3:0][5:0][10:0] difference;

  // ==========================================================================
  // Levels of the segment
  // ==========================================================================
  // Loaded as the first beat enters the FFE output register, so the last
  // beats of the previous segment have already passed with their own levels.
  assign levels_load = load_valid & load_first;

  always_ff @(posedge clk) begin
    if (levels_load) begin
      level <= levels;
    end
  end

  // ==========================================================================
  // Squared distances, saturated to 10 bits
  // ==========================================================================
  // Beyond a distance of 31 the square exceeds 1023, so only five bits of
  // the distance are squared.
  for (genvar s = 0; s < 4; s++) begin : g_square_state
    for (genvar p = 0; p < 4; p++) begin : g_square_previous
      logic signed [8:0] distance_even;
      logic signed [8:0] distance_odd;
      logic [4:0]        magnitude_even;
      logic [4:0]        magnitude_odd;
      logic              near_even;
      logic              near_odd;

      assign distance_even  = {{2{in_even[6]}}, in_even} - {level[4 * s + p][7], level[4 * s + p]};
      assign distance_odd   = {{2{in_odd[6]}}, in_odd} - {level[4 * s + p][7], level[4 * s + p]};
      assign near_even      = (distance_even > -9'sd32) && (distance_even < 9'sd32);
      assign near_odd       = (distance_odd > -9'sd32) && (distance_odd < 9'sd32);
      assign magnitude_even = distance_even[8] ? 5'd0 - distance_even[4:0] : distance_even[4:0];
      assign magnitude_odd  = distance_odd[8] ? 5'd0 - distance_odd[4:0] : distance_odd[4:0];

      assign square_even[s][p] = near_even ? {5'd0, magnitude_even} * {5'd0, magnitude_even} : 10'd1023;
      assign square_odd[s][p]  = near_odd ? {5'd0, magnitude_odd} * {5'd0, magnitude_odd} : 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    branch_even   <= square_even;
    branch_odd    <= square_odd;
    branch_first  <= in_first;
    branch_last   <= in_last;
    branch_decide <= in_decide;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= in_valid;
    end
  end

  // ==========================================================================
  // Pre-selection of the intermediate symbol
  // ==========================================================================
  // Q(s,p) = min over m of b_even(m,p) + b_odd(s,m), lowest m on ties
  for (genvar s = 0; s < 4; s++) begin : g_select_state
    for (genvar p = 0; p < 4; p++) begin : g_select_previous
      logic [3:0][10:0] total;
      logic [5:0]       lower;
      logic [3:0]       pick;

      for (genvar m = 0; m < 4; m++) begin : g_middle
        assign total[m] = {1'b0, branch_even[m][p]} + {1'b0, branch_odd[s][m]};
      end

      for (genvar i = 0; i < 6; i++) begin : g_pair
        assign lower[i] = total[PAIR_LOW[i]] <= total[PAIR_HIGH[i]];
      end

      assign pick[0] = lower[0] & lower[1] & lower[2];
      assign pick[1] = ~lower[0] & lower[3] & lower[4];
      assign pick[2] = ~lower[1] & ~lower[3] & lower[5];
      assign pick[3] = ~lower[2] & ~lower[4] & ~lower[5];

      assign least[s][p] = ({11{pick[0]}} & total[0])
                         | ({11{pick[1]}} & total[1])
                         | ({11{pick[2]}} & total[2])
                         | ({11{pick[3]}} & total[3]);
      assign least_symbol[s][p] = {pick[2] | pick[3], pick[1] | pick[3]};
    end
  end

  always_ff @(posedge clk) begin
    metric        <= least;
    symbol        <= least_symbol;
    next_first    <= branch_first;
    metric_last   <= branch_last;
    metric_decide <= branch_decide;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= branch_valid;
    end
  end

  // ==========================================================================
  // Q differences for the compare
  // ==========================================================================
  // K = Q(s,low) - Q(s,high) - 1 lies within -1024 to 1022, since the two Q
  // values of one state differ by at most one branch metric.
  for (genvar s = 0; s < 4; s++) begin : g_difference_state
    for (genvar i = 0; i < 6; i++) begin : g_pair
      assign difference[s][i] = metric[s][PAIR_LOW[i]] + ~metric[s][PAIR_HIGH[i]];
    end
  end

  always_ff @(posedge clk) begin
    out_metric     <= metric;
    out_symbol     <= symbol;
    out_difference <= difference;
    out_last       <= metric_last;
    out_decide     <= metric_decide;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_valid;
    end
  end

endmodule
