// ----------------------------------------------------------------------------
// reset_sync.sv  Two-stage reset synchronizer
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_sync
);

  logic stage1;
  logic stage2;

  // stage2 holds the synchronized active-low reset, reset_sync is high in reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
  end

  assign reset_sync = ~stage2;

endmodule
