// ----------------------------------------------------------------------------
// acs_clear.sv  Path metrics cleared before the first beat after reset
// ----------------------------------------------------------------------------

module acs_clear #(
  parameter bit CHECK = 1'b1
) (
  input  logic clk,
  input  logic tile_reset,
  input  logic gate_open,
  input  logic active,
  input  logic previous_first,
  input  logic guard_pending,
  input  logic guard_first,
  input  logic load_valid,
  input  logic load_first,
  input  logic equalized_valid,
  input  logic equalized_first,
  input  logic branch_valid,
  input  logic branch_first,
  input  logic next_valid,
  input  logic next_first,
  input  logic acs_valid,
  input  logic acs_clear,
  output logic dirty
);

  logic       waiting;
  logic [6:0] holds;

  // Set by the tile reset, cleared by the first clear that the gated clock
  // takes after it
  initial dirty = 1'b0;

  always @(posedge clk) begin
    if (tile_reset) begin
      dirty <= 1'b1;
    end else if (acs_clear & gate_open) begin
      dirty <= 1'b0;
    end
  end

  assign waiting = dirty & ~tile_reset;

  // The oldest beat in the pipeline carries its first flag, and none has
  // reached the ACS
  assign holds[0] = ~acs_valid;
  assign holds[1] = ~next_valid | next_first;
  assign holds[2] = ~branch_valid | next_valid | branch_first;
  assign holds[3] = ~equalized_valid | branch_valid | next_valid | equalized_first;
  assign holds[4] = ~load_valid | equalized_valid | branch_valid | next_valid | load_first;
  assign holds[5] = ~guard_pending | load_valid | equalized_valid | branch_valid | next_valid | guard_first;
  assign holds[6] = ~active | guard_pending | load_valid | equalized_valid | branch_valid | next_valid
                  | previous_first;

  always @* begin
    if (CHECK) begin
      if (waiting) begin
        assert (holds[0]);
        assert (holds[1]);
        assert (holds[2]);
        assert (holds[3]);
        assert (holds[4]);
        assert (holds[5]);
        assert (holds[6]);
      end
    end else begin
      assume (!waiting || holds == '1);
    end
  end

endmodule
