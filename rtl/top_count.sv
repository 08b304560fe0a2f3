// ----------------------------------------------------------------------------
// top_count.sv  Symbol, error and confusion counters with snapshot
// ----------------------------------------------------------------------------

module top_count #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  // Record control
  input  logic             record_active,
  input  logic             record_start,
  input  logic [15:0]      seg_count,
  input  logic             counter_clear,
  input  logic             snapshot_take,
  input  logic             lms_settled,
  output logic             record_complete,

  // Return stage
  input  logic [TILES-1:0] result_valid,
  input  logic [3:0]       result_expected [TILES],
  input  logic [3:0]       result_decided  [TILES],
  input  logic [TILES-1:0] segment_done,

  // Events dropped in the last cycle
  input  logic [3:0]       drop_count,
  // DROPPED: the live DROPS counter is not 0 (ECO 2 of release 1.4)
  output logic             dropped,

  // Snapshot read, clk domain
  input  logic [5:0]       snapshot_word,
  output logic [31:0]      snapshot_data
);

  // Groups of four tiles, two columns each
  localparam int GROUPS = (TILES + 3) / 4;

  // ==========================================================================
  // Group sums
  // ==========================================================================
  logic [3:0]  group_confusion [GROUPS][16];
  logic [2:0]  group_beats     [GROUPS];
  logic [3:0]  group_errors    [GROUPS];
  logic [2:0]  group_done      [GROUPS];
  logic [GROUPS-1:0] group_valid;
  logic        group_clk;
  logic        group_active;

  assign group_active = (|result_valid) | (|segment_done) | (|group_valid);

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_active | reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int LAST  = (4 * g + 3 < TILES) ? 4 * g + 3 : TILES - 1;

    logic [3:0] confusion_sum [16];
    logic [2:0] beat_sum;
    logic [3:0] error_sum;
    logic [2:0] done_sum;

    always_comb begin
      beat_sum  = '0;
      error_sum = '0;
      done_sum  = '0;
      for (int i = 0; i < 16; i++) begin
        confusion_sum[i] = '0;
      end
      for (int k = FIRST; k <= LAST; k++) begin
        beat_sum = beat_sum + {2'b00, result_valid[k]};
        done_sum = done_sum + {2'b00, segment_done[k]};
        for (int symbol = 0; symbol < 2; symbol++) begin
          error_sum = error_sum
                    + {3'b000, result_valid[k]
                               & (result_expected[k][2 * symbol +: 2] != result_decided[k][2 * symbol +: 2])};
          for (int i = 0; i < 16; i++) begin
            confusion_sum[i] = confusion_sum[i]
                             + {3'b000, result_valid[k]
                                        & ({result_expected[k][2 * symbol +: 2],
                                            result_decided[k][2 * symbol +: 2]} == 4'(i))};
          end
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_valid[g]  <= 1'b0;
        group_beats[g]  <= '0;
        group_errors[g] <= '0;
        group_done[g]   <= '0;
        for (int i = 0; i < 16; i++) begin
          group_confusion[g][i] <= '0;
        end
      end else begin
        group_valid[g]  <= (|result_valid[LAST:FIRST]) | (|segment_done[LAST:FIRST]);
        group_beats[g]  <= beat_sum;
        group_errors[g] <= error_sum;
        group_done[g]   <= done_sum;
        for (int i = 0; i < 16; i++) begin
          group_confusion[g][i] <= confusion_sum[i];
        end
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [47:0] symbols;
  logic [47:0] errors;
  logic [47:0] confusion [16];
  logic [31:0] drops;
  logic [32:0] drops_sum;
  logic [5:0]  symbols_step;
  logic [4:0]  errors_step;
  logic [4:0]  confusion_step [16];
  logic        counter_clk;

  always_comb begin
    symbols_step = '0;
    errors_step  = '0;
    for (int i = 0; i < 16; i++) begin
      confusion_step[i] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      symbols_step = symbols_step + {2'b00, group_beats[g], 1'b0};
      errors_step  = errors_step + {1'b0, group_errors[g]};
      for (int i = 0; i < 16; i++) begin
        confusion_step[i] = confusion_step[i] + {1'b0, group_confusion[g][i]};
      end
    end
  end

  assign drops_sum = {1'b0, drops} + {29'd0, drop_count};

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((|group_valid) | (drop_count != 4'd0) | counter_clear | reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A result that reaches the counters in the clearing cycle is lost
  always_ff @(posedge counter_clk) begin
    if (reset | counter_clear) begin
      symbols <= '0;
      errors  <= '0;
      drops   <= '0;
      for (int i = 0; i < 16; i++) begin
        confusion[i] <= '0;
      end
    end else begin
      symbols <= symbols + 48'(symbols_step);
      errors  <= errors + 48'(errors_step);
      drops   <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];
      for (int i = 0; i < 16; i++) begin
        confusion[i] <= confusion[i] + 48'(confusion_step[i]);
      end
    end
  end

  // DROPPED follows the DROPS counter: it is set on the edge on which the
  // counter first counts and cleared on the edges that clear it. It samples
  // the per-cycle drop count as the counter does, on the free-running clock,
  // so it needs no wide OR of the counter (ECO 2 of release 1.4).
  always_ff @(posedge clk) begin
    dropped <= ~(reset | counter_clear) & (dropped | (drop_count != 4'd0));
  end

  // ==========================================================================
  // Record end
  // ==========================================================================
  // Segment ends pass the group stage with the results, so the counters hold
  // every result of the record once all N ends are counted.
  logic [15:0] segments_done;
  logic [3:0]  done_step;
  logic        complete_now;
  logic        control_clk;

  always_comb begin
    done_step = '0;
    for (int g = 0; g < GROUPS; g++) begin
      done_step = done_step + {1'b0, group_done[g]};
    end
  end

  assign complete_now = record_active & ~record_start & ~record_complete
                      & (segments_done == seg_count) & lms_settled;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (record_active | record_complete | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset | record_start) begin
      segments_done   <= '0;
      record_complete <= 1'b0;
    end else begin
      segments_done   <= segments_done + 16'(done_step);
      record_complete <= complete_now;
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================
  logic [47:0] snapshot_symbols;
  logic [47:0] snapshot_errors;
  logic [47:0] snapshot_confusion [16];
  logic [31:0] snapshot_drops;
  logic        snapshot_clk;
  logic [31:0] snapshot_selected;
  logic [47:0] snapshot_counter;
  logic [3:0]  confusion_index;

  assign confusion_index = snapshot_word[4:1] - 4'd8;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take | complete_now | reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshot_symbols <= '0;
      snapshot_errors  <= '0;
      snapshot_drops   <= '0;
      for (int i = 0; i < 16; i++) begin
        snapshot_confusion[i] <= '0;
      end
    end else begin
      snapshot_symbols <= symbols;
      snapshot_errors  <= errors;
      snapshot_drops   <= drops;
      for (int i = 0; i < 16; i++) begin
        snapshot_confusion[i] <= confusion[i];
      end
    end
  end

  // Word select: 0 to 4 symbols, errors and drops, 16 to 47 the confusion pairs
  always_comb begin
    case (snapshot_word[5:1])
      5'd0    : snapshot_counter = snapshot_symbols;
      5'd1    : snapshot_counter = snapshot_errors;
      5'd2    : snapshot_counter = {16'd0, snapshot_drops};
      default : snapshot_counter = snapshot_confusion[confusion_index];
    endcase
    snapshot_selected = snapshot_word[0] ? {16'd0, snapshot_counter[47:32]} : snapshot_counter[31:0];
  end

  always_ff @(posedge clk) begin
    snapshot_data <= snapshot_selected;
  end

endmodule
