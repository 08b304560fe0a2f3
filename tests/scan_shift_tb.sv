// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------
// The level under test stands behind scan_shift_dut, which the scan check
// writes for each level.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 256;

  logic             clk;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic [31:0]      state [WIDTH];
  int               chains;
  int               cycles;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock of 200 MHz
  initial begin
    clk = 1'b0;
    forever #2.5 clk = ~clk;
  end

  // Each chain gets a pseudo-random sequence of its own, so that a chain of
  // the wrong length, polarity or order matches its input at no latency
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string bits(logic [WIDTH-1:0] value, int count);
    string text;
    text = "";
    for (int i = count - 1; i >= 0; i--)
      text = {text, (value[i] === 1'b1) ? "1" : (value[i] === 1'b0) ? "0" : "x"};
    return text;
  endfunction

  // Inputs change at the falling edge, outputs are read there too
  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR plusargs chains and cycles are needed");
      $finish;
    end
    if (chains < 1 || chains > WIDTH) begin
      $display("SCAN ERROR %0d chains, at most %0d", chains, WIDTH);
      $finish;
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < WIDTH; chain++)
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0107);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $display("SHIFT %0d %s %s", cycle, bits(scan_in, chains), bits(scan_out, chains));
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
