// ----------------------------------------------------------------------------
// counter_limits_tb.sv  Counter wrap and DROPS saturation from deposits
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module counter_limits_tb;

  localparam int    TILES       = 12;
  localparam int    CHAINS      = 12 * TILES + 28;
  localparam real   PERIOD_NS   = 0.952;
  localparam int    RESET_EDGES = 16;
  localparam int    BODY_BEATS  = 64;
  localparam int    RECORDS     = 3;
  localparam int    COUNTERS    = 19;
  localparam int    WATCHDOG    = 20000;

  localparam logic [47:0] WIDE_LIMIT  = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] DROPS_LIMIT = 48'h0000_FFFF_FFFF;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk;
  logic axi_clk;
  int   cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                rst_n;
  logic                axi_rst_n;
  logic [TILES-1:0]    sample_valid;
  logic [TILES-1:0]    sample_last;
  logic [16*TILES-1:0] sample_data;
  logic [TILES-1:0]    sample_ready;
  logic                s_axi_awvalid;
  logic [11:0]         s_axi_awaddr;
  logic                s_axi_awready;
  logic                s_axi_wvalid;
  logic [31:0]         s_axi_wdata;
  logic [3:0]          s_axi_wstrb;
  logic                s_axi_wready;
  logic                s_axi_bvalid;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bready;
  logic                s_axi_arvalid;
  logic [11:0]         s_axi_araddr;
  logic                s_axi_arready;
  logic                s_axi_rvalid;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rready;
  logic                irq;
  logic                event_valid;
  logic [31:0]         event_data;
  logic                event_ready;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  mlse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sample_valid  (sample_valid),
    .sample_last   (sample_last),
    .sample_data   (sample_data),
    .sample_ready  (sample_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_ready   (event_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Counter names and snapshot offsets
  // ==========================================================================
  // Counter 0 is SYMBOLS, 1 ERRORS, 2 to 17 CONF[e][d] at 2 + 4e + d, 18 DROPS
  function automatic string counter_name(int index);
    if (index == 0)
      return "SYMBOLS";
    if (index == 1)
      return "ERRORS";
    if (index == COUNTERS - 1)
      return "DROPS";
    return $sformatf("CONF%0d%0d", (index - 2) / 4, (index - 2) % 4);
  endfunction

  function automatic logic [11:0] counter_offset(int index);
    if (index < 2)
      return 12'h080 + 12'(8 * index);
    if (index == COUNTERS - 1)
      return 12'h090;
    return 12'h0C0 + 12'(8 * (index - 2));
  endfunction

  // ==========================================================================
  // Deposits
  // ==========================================================================
  // The counters are written directly, because no record of a testable
  // length brings them near their limits. A force and release leaves the
  // value in the register until its next clock edge.
  logic [47:0] forced_value;

  task automatic deposit(int index, logic [47:0] value);
    forced_value = value;
    case (index)
      0:  begin force dut.u_count.symbols = forced_value;       release dut.u_count.symbols;       end
      1:  begin force dut.u_count.errors = forced_value;        release dut.u_count.errors;        end
      2:  begin force dut.u_count.confusion[0] = forced_value;  release dut.u_count.confusion[0];  end
      3:  begin force dut.u_count.confusion[1] = forced_value;  release dut.u_count.confusion[1];  end
      4:  begin force dut.u_count.confusion[2] = forced_value;  release dut.u_count.confusion[2];  end
      5:  begin force dut.u_count.confusion[3] = forced_value;  release dut.u_count.confusion[3];  end
      6:  begin force dut.u_count.confusion[4] = forced_value;  release dut.u_count.confusion[4];  end
      7:  begin force dut.u_count.confusion[5] = forced_value;  release dut.u_count.confusion[5];  end
      8:  begin force dut.u_count.confusion[6] = forced_value;  release dut.u_count.confusion[6];  end
      9:  begin force dut.u_count.confusion[7] = forced_value;  release dut.u_count.confusion[7];  end
      10: begin force dut.u_count.confusion[8] = forced_value;  release dut.u_count.confusion[8];  end
      11: begin force dut.u_count.confusion[9] = forced_value;  release dut.u_count.confusion[9];  end
      12: begin force dut.u_count.confusion[10] = forced_value; release dut.u_count.confusion[10]; end
      13: begin force dut.u_count.confusion[11] = forced_value; release dut.u_count.confusion[11]; end
      14: begin force dut.u_count.confusion[12] = forced_value; release dut.u_count.confusion[12]; end
      15: begin force dut.u_count.confusion[13] = forced_value; release dut.u_count.confusion[13]; end
      16: begin force dut.u_count.confusion[14] = forced_value; release dut.u_count.confusion[14]; end
      17: begin force dut.u_count.confusion[15] = forced_value; release dut.u_count.confusion[15]; end
      default: begin force dut.u_count.drops = forced_value[31:0]; release dut.u_count.drops; end
    endcase
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Requests start a quarter clk period after an axi_clk edge, and ready or
  // valid is read a quarter clk period before the next edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit taken;
    @(posedge axi_clk);
    #(PERIOD_NS / 4.0);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    do begin
      #(PERIOD_NS * 1.5);
      taken = (s_axi_awready === 1'b1) && (s_axi_wready === 1'b1);
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      #(PERIOD_NS * 1.5);
      taken = (s_axi_bvalid === 1'b1);
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end while (!taken);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    @(posedge axi_clk);
    #(PERIOD_NS / 4.0);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      #(PERIOD_NS * 1.5);
      taken = (s_axi_arready === 1'b1);
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end while (!taken);
    s_axi_arvalid = 1'b0;
    do begin
      #(PERIOD_NS * 1.5);
      taken = (s_axi_rvalid === 1'b1);
      data = s_axi_rdata;
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end while (!taken);
  endtask

  // Both words of a snapshot, the high word first where asked
  task automatic read_counter(input int index, input bit high_first, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    if (index == COUNTERS - 1) begin
      axi_read(counter_offset(index), low);
      value = {16'd0, low};
    end else if (high_first) begin
      axi_read(counter_offset(index) + 12'h4, high);
      repeat (5) @(posedge axi_clk);
      axi_read(counter_offset(index), low);
      value = {high[15:0], low};
    end else begin
      axi_read(counter_offset(index), low);
      repeat (5) @(posedge axi_clk);
      axi_read(counter_offset(index) + 12'h4, high);
      value = {high[15:0], low};
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Each tile gets one segment of random samples, so that most beats are in
  // error. Beat b of tile k always carries the same samples.
  localparam int SEGMENT_BEATS = 16 + BODY_BEATS + 1;

  bit streaming;
  int beats;
  int tile_beats [TILES];

  initial begin
    streaming = 1'b0;
    beats = 0;
    for (int k = 0; k < TILES; k++)
      tile_beats[k] = 0;
  end

  function automatic logic [15:0] beat_samples(int tile, int beat);
    logic [31:0] state;
    state = 32'h2545_F491 ^ (32'(tile) << 16) ^ 32'(beat);
    for (int i = 0; i < 3; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state[15:0];
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < TILES; k++)
      if (sample_valid[k] === 1'b1 && sample_ready[k] === 1'b1) begin
        tile_beats[k]++;
        beats++;
      end
    #(PERIOD_NS / 8.0);
    for (int k = 0; k < TILES; k++) begin
      sample_data[16*k +: 16] = beat_samples(k, tile_beats[k]);
      sample_valid[k] = streaming && tile_beats[k] < SEGMENT_BEATS;
      sample_last[k]  = streaming && tile_beats[k] == SEGMENT_BEATS - 1;
    end
  end

  task automatic streams_reset();
    streaming = 1'b0;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    for (int k = 0; k < TILES; k++)
      tile_beats[k] = 0;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  string phase;

  initial phase = "reset";

  always @(posedge clk)
    if (cycle >= WATCHDOG) begin
      $display("LIMITS ERROR watchdog at cycle %0d in %s", cycle, phase);
      $finish;
    end

  // ==========================================================================
  // Records
  // ==========================================================================
  // Record 0 counts from zero and gives each counter's increment N. Record
  // 1 starts every 48-bit counter N/2 below its wrap and DROPS N/2 below its
  // limit. Record 2 starts each 48-bit counter exactly N below its wrap, so
  // that it ends at zero, and DROPS N + 1 below its limit, so that it ends
  // one below. The check compares the final snapshot with the deposit plus
  // N, wrapped or saturated.
  logic [47:0] increment [COUNTERS];
  logic [47:0] start     [COUNTERS];

  task automatic run_record(int record);
    logic [47:0] value;
    logic [47:0] limit;
    logic [31:0] status;
    int          irq_cycle;

    phase = $sformatf("record %0d", record);
    streams_reset();
    axi_write(12'h004, 32'h1);

    // START clears the counters, and the streams wait until every tile is
    // ready, so no result arrives before the deposits
    while (sample_ready !== {TILES{1'b1}})
      @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      limit = (i == COUNTERS - 1) ? DROPS_LIMIT : WIDE_LIMIT;
      if (record == 0)
        start[i] = '0;
      else if (record == 1)
        start[i] = limit - increment[i] / 2;
      else
        start[i] = (i == COUNTERS - 1) ? limit - increment[i] - 48'd1 : limit - increment[i] + 48'd1;
      if (record > 0)
        deposit(i, start[i]);
    end

    // A snapshot ahead of the results holds the deposits
    axi_write(12'h004, 32'h4);
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, i % 2 == 0, value);
      $display("LIMITS START %0d %s %012h %012h", record, counter_name(i), start[i], value);
    end

    $display("LIMITS STREAM %0d %0d", record, cycle);
    streaming = 1'b1;
    while (irq !== 1'b1)
      @(posedge clk);
    irq_cycle = cycle;
    $display("LIMITS IRQ %0d %0d %0d", record, irq_cycle, beats);

    // Final snapshot, taken by the record's end
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, i % 2 == 1, value);
      $display("LIMITS FINAL %0d %s %012h %012h", record, counter_name(i), start[i], value);
      if (record == 0)
        increment[i] = value;
    end

    // DROPPED holds at the end, with DROPS saturated in record 1
    axi_read(12'h008, status);
    $display("LIMITS DROPPED %0d %b", record, status[2]);
    axi_write(12'h008, 32'h2);

    // The queues empty before the next record
    event_ready = 1'b1;
    repeat (64) @(posedge clk);
    event_ready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    sample_valid  = '0;
    sample_last   = '0;
    sample_data   = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Every event is held back, so the queues fill and drop
    event_ready   = 1'b0;

    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD_NS / 8.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    $display("LIMITS RELEASE %0d", cycle);

    // One segment a tile with PRBS13Q, the interrupt enabled
    axi_write(12'h00C, 32'h1);
    axi_write(12'h018, 32'(BODY_BEATS));
    axi_write(12'h01C, 32'(TILES));

    for (int record = 0; record < RECORDS; record++)
      run_record(record);

    $display("LIMITS DONE %0d", cycle);
    $finish;
  end

endmodule
