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
  logic [WIDTH-1:0] chain_ends;
  logic [WIDTH-1:0] after_rise;
  logic [WIDTH-1:0] left_zero;
  logic             watch;
  int               chains;
  int               cycles;
  int               fill;
  int               quiet;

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

  // Any scan output off 0 while watched, between the samples too
  always @(scan_out or watch)
    if (watch)
      for (int chain = 0; chain < chains; chain++)
        if (scan_out[chain] !== 1'b0)
          left_zero[chain] = 1'b1;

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
    if (!$value$plusargs("quiet=%d", quiet))
      quiet = 0;
    if (!$value$plusargs("fill=%d", fill))
      fill = 0;
    watch = 1'b0;
    left_zero = '0;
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

    // Scan outputs with scan_en low. Each round first fills every chain with
    // one value, so that every last flop holds a 1 in one of the two rounds
    // when scan_en falls.
    for (int round = 0; round < 2 && quiet > 0; round++) begin
      for (int cycle = 0; cycle < fill; cycle++) begin
        @(negedge clk);
        scan_in = (round == 0) ? '1 : '0;
      end
      @(negedge clk);
      chain_ends = scan_out;
      scan_en = 1'b0;
      #0.5;
      $display("DROP %0d %s %s", round, bits(chain_ends, chains), bits(scan_out, chains));
      left_zero = '0;
      watch = 1'b1;
      for (int cycle = 0; cycle < quiet; cycle++) begin
        @(posedge clk);
        #0.5;
        after_rise = scan_out;
        @(negedge clk);
        for (int chain = 0; chain < chains; chain++) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = state[chain][0];
        end
        #0.5;
        $display("QUIET %0d %0d %s %s", round, cycle, bits(after_rise, chains), bits(scan_out, chains));
      end
      watch = 1'b0;
      $display("LEFT %0d %s", round, bits(left_zero, chains));
      scan_en = 1'b1;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
