// ----------------------------------------------------------------------------
// proof_environment.sv  Clock and reset assumptions of the proofs
// ----------------------------------------------------------------------------
// Read as formal Verilog, which has the solver's time step as $global_clock.

module proof_environment #(
  parameter RESET_CYCLES = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  output wire       first_step,
  output wire       clocked,
  output wire [4:0] low_run
);

  reg       started = 1'b0;
  reg       clk_last = 1'b0;
  reg       sampled = 1'b0;
  reg [4:0] run = 5'd0;

  assign first_step = ~started;
  assign clocked    = sampled;
  assign low_run    = run;

  // Each time step is one clock phase
  always @($global_clock) begin
    started  <= 1'b1;
    clk_last <= clk;
    if (started) begin
      assume (clk != clk_last);
    end
  end

  // rst_n as the tile's pin register samples it. Power-up starts in reset,
  // and every low run lasts at least RESET_CYCLES edges.
  always @(posedge clk) begin
    sampled <= 1'b1;
    if (rst_n) begin
      run <= 5'd0;
    end else if (run < RESET_CYCLES) begin
      run <= run + 5'd1;
    end
    if (!sampled) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assume (run == 5'd0 || run >= RESET_CYCLES);
    end
  end

endmodule
