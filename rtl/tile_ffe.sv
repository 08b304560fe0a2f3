// ----------------------------------------------------------------------------
// tile_ffe.sv  Five-tap feed-forward equalizer
// ----------------------------------------------------------------------------

module tile_ffe (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_body,
  input  logic              in_first_body,
  input  logic              in_decide,
  input  logic              in_last,
  input  logic [15:0]       in_data,
  input  logic [39:0]       coef,
  output logic              load_valid,
  output logic              load_first,
  output logic              out_valid,
  output logic              out_first,
  output logic              out_body,
  output logic              out_first_body,
  output logic              out_decide,
  output logic              out_last,
  output logic signed [6:0] out_even,
  output logic signed [6:0] out_odd
);

  logic signed [7:0]  tap [0:4];
  logic signed [7:0]  sample_early;
  logic signed [7:0]  sample_late;
  logic signed [7:0]  delay_line [0:4];
  logic               previous_first;
  logic               previous_body;
  logic               previous_first_body;
  logic               previous_decide;
  logic               guard_pending;
  logic               guard_first;
  logic signed [15:0] product_even [0:4];
  logic signed [15:0] product_odd [0:4];
  logic               product_body;
  logic               product_first_body;
  logic               product_decide;
  logic               product_last;
  logic signed [17:0] term_even [0:4];
  logic signed [17:0] term_odd [0:4];
  logic signed [17:0] sum_even;
  logic signed [17:0] sum_odd;
  logic signed [11:0] rounded_even;
  logic signed [11:0] rounded_odd;

  for (genvar k = 0; k < 5; k++) begin : g_tap
    assign tap[k] = coef[8 * k +: 8];
  end

  assign sample_early = in_data[7:0];
  assign sample_late  = in_data[15:8];

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // delay_line[0] is the newest sample. Samples before the segment's first
  // beat read as zero.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      delay_line[0] <= sample_late;
      delay_line[1] <= sample_early;
      delay_line[2] <= in_first ? 8'sd0 : delay_line[0];
      delay_line[3] <= in_first ? 8'sd0 : delay_line[1];
      delay_line[4] <= in_first ? 8'sd0 : delay_line[2];
      previous_first      <= in_first;
      previous_body       <= in_body;
      previous_first_body <= in_first_body;
      previous_decide     <= in_decide;
    end
  end

  // A beat's outputs need the first sample of the next beat, so each beat
  // leaves when the next one arrives, and the guard beat sends a beat of its
  // own one cycle after it arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      guard_pending <= 1'b0;
    end else begin
      guard_pending <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    guard_first <= in_first;
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  // S(2t) uses x(2t+1) down to x(2t-3), S(2t+1) uses x(2t+2) down to x(2t-2)
  always_ff @(posedge clk) begin
    product_even[0] <= tap[0] * delay_line[0];
    product_odd[0]  <= tap[0] * sample_early;
    for (int k = 1; k < 5; k++) begin
      product_even[k] <= tap[k] * delay_line[k];
      product_odd[k]  <= tap[k] * delay_line[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    load_first         <= guard_pending ? guard_first : previous_first;
    product_body       <= ~guard_pending & previous_body;
    product_first_body <= ~guard_pending & previous_first_body;
    product_decide     <= ~guard_pending & previous_decide;
    product_last       <= guard_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= (in_valid & ~in_first) | guard_pending;
    end
  end

  // ==========================================================================
  // Sum, rounding half up and saturation to 7 bits
  // ==========================================================================
  for (genvar k = 0; k < 5; k++) begin : g_term
    assign term_even[k] = 18'(product_even[k]);
    assign term_odd[k]  = 18'(product_odd[k]);
  end

  assign sum_even = term_even[0] + term_even[1] + term_even[2] + term_even[3] + term_even[4] + 18'sd32;
  assign sum_odd  = term_odd[0] + term_odd[1] + term_odd[2] + term_odd[3] + term_odd[4] + 18'sd32;

  assign rounded_even = 12'(sum_even >>> 6);
  assign rounded_odd  = 12'(sum_odd >>> 6);

  always_ff @(posedge clk) begin
    if (rounded_even > 12'sd63) begin
      out_even <= 7'sd63;
    end else if (rounded_even < -12'sd64) begin
      out_even <= -7'sd64;
    end else begin
      out_even <= rounded_even[6:0];
    end

    if (rounded_odd > 12'sd63) begin
      out_odd <= 7'sd63;
    end else if (rounded_odd < -12'sd64) begin
      out_odd <= -7'sd64;
    end else begin
      out_odd <= rounded_odd[6:0];
    end

    out_first      <= load_first;
    out_body       <= product_body;
    out_first_body <= product_first_body;
    out_decide     <= product_decide;
    out_last       <= product_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_valid;
    end
  end

endmodule
