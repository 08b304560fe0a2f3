// ----------------------------------------------------------------------------
// xprop_tb.sv  Control outputs after reset from an unknown start
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam int    TILES          = 12;
  localparam int    CHAINS         = 12 * TILES + 28;
  localparam real   PERIOD_NS      = 0.952;
  localparam int    CONTROLS       = 8 + 8 * TILES;

  // Minimum reset lengths of the specification, in clk edges (axi_rst_n's
  // 8 axi_clk cycles are 16 clk edges)
  localparam int    RESET_EDGES    = 16;
  localparam int    BODY_BEATS     = 64;
  localparam int    WATCHDOG       = 4000;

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
  // Control outputs
  // ==========================================================================
  // The ports first, then each tile's control pins, which finding R1 names
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control[0] = s_axi_awready;
  assign control[1] = s_axi_wready;
  assign control[2] = s_axi_arready;
  assign control[3] = s_axi_bvalid;
  assign control[4] = s_axi_rvalid;
  assign control[5] = irq;
  assign control[6] = event_valid;
  assign control[7] = ^sample_ready;

  for (genvar k = 0; k < TILES; k++) begin : g_tile_pins
    assign control[8 + 8*k + 0] = dut.g_tile[k].u_tile.sample_ready;
    assign control[8 + 8*k + 1] = dut.g_tile[k].u_tile.levels_taken;
    assign control[8 + 8*k + 2] = dut.g_tile[k].u_tile.seed_taken;
    assign control[8 + 8*k + 3] = dut.g_tile[k].u_tile.result_valid;
    assign control[8 + 8*k + 4] = dut.g_tile[k].u_tile.vote_valid;
    assign control[8 + 8*k + 5] = dut.g_tile[k].u_tile.vote_last;
    assign control[8 + 8*k + 6] = dut.g_tile[k].u_tile.event_valid;
    assign control[8 + 8*k + 7] = dut.g_tile[k].u_tile.segment_done;
  end

  initial begin
    string pins [8];
    pins = '{"sample_ready", "levels_taken", "seed_taken", "result_valid",
             "vote_valid", "vote_last", "event_valid", "segment_done"};
    control_name[0] = "s_axi_awready";
    control_name[1] = "s_axi_wready";
    control_name[2] = "s_axi_arready";
    control_name[3] = "s_axi_bvalid";
    control_name[4] = "s_axi_rvalid";
    control_name[5] = "irq";
    control_name[6] = "event_valid";
    control_name[7] = "sample_ready";
    for (int k = 0; k < TILES; k++)
      for (int pin = 0; pin < 8; pin++)
        control_name[8 + 8*k + pin] = $sformatf("g_tile[%0d].u_tile.%s", k, pins[pin]);
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Each output is read in the middle of every clk cycle. known_from is the
  // first cycle after which it was never unknown again; an unknown value
  // after the reset release is reported once per output.
  bit    checking;
  string phase;
  int    known_from    [CONTROLS];
  bit    reported      [CONTROLS];
  int    unknown_count;

  initial begin
    checking = 1'b0;
    phase = "reset";
    unknown_count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      known_from[i] = -1;
      reported[i] = 1'b0;
    end
  end

  always @(negedge clk)
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        known_from[i] = -1;
        if (checking) begin
          unknown_count++;
          if (!reported[i])
            $display("XPROP UNKNOWN %s %0d %s", control_name[i], cycle, phase);
          reported[i] = 1'b1;
        end
      end else if (known_from[i] < 0) begin
        known_from[i] = cycle;
      end
    end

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
    $display("XPROP WRITE %03h %08h %0d", address, data, cycle);
  endtask

  task automatic axi_read(input logic [11:0] address);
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
      if (taken)
        $display("XPROP READ %03h %08h %0d", address, s_axi_rdata, cycle);
      @(posedge axi_clk);
      #(PERIOD_NS / 4.0);
    end while (!taken);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Each tile gets one segment of 16 warm-up, SEG_BEATS body and one guard
  // beat, offered in every cycle once the record starts
  localparam int SEGMENT_BEATS = 16 + BODY_BEATS + 1;

  bit          streaming;
  logic [31:0] stream_state;
  int          beats;
  int          tile_beats [TILES];

  initial begin
    streaming = 1'b0;
    stream_state = 32'h2545_F491;
    beats = 0;
    for (int k = 0; k < TILES; k++)
      tile_beats[k] = 0;
  end

  always @(posedge clk) begin
    for (int k = 0; k < TILES; k++)
      if (sample_valid[k] === 1'b1 && sample_ready[k] === 1'b1) begin
        tile_beats[k]++;
        beats++;
      end
    #(PERIOD_NS / 8.0);
    for (int k = 0; k < TILES; k++) begin
      stream_state = stream_state ^ (stream_state << 13);
      stream_state = stream_state ^ (stream_state >> 17);
      stream_state = stream_state ^ (stream_state << 5);
      sample_data[16*k +: 16] = stream_state[15:0];
      sample_valid[k] = streaming && tile_beats[k] < SEGMENT_BEATS;
      sample_last[k]  = streaming && tile_beats[k] == SEGMENT_BEATS - 1;
    end
  end

  // ==========================================================================
  // Results and watchdog
  // ==========================================================================
  task automatic report();
    for (int i = 0; i < CONTROLS; i++)
      $display("XPROP KNOWN %s %0d", control_name[i], known_from[i]);
    $display("XPROP BEATS %0d", beats);
  endtask

  always @(posedge clk)
    if (cycle >= WATCHDOG) begin
      $display("XPROP ERROR watchdog at cycle %0d in %s", cycle, phase);
      report();
      $finish;
    end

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
    event_ready   = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Both resets from time 0, at their minimum lengths
    repeat (RESET_EDGES) @(posedge clk);
    #(PERIOD_NS / 8.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    checking  = 1'b1;
    phase     = "idle";
    $display("XPROP RELEASE %0d", cycle);

    // Short record of one segment a tile, with the interrupt enabled
    axi_read(12'h000);
    axi_write(12'h00C, 32'h1);
    axi_write(12'h018, 32'(BODY_BEATS));
    axi_write(12'h01C, 32'(TILES));
    phase = "record";
    axi_write(12'h004, 32'h1);
    $display("XPROP START %0d", cycle);
    streaming = 1'b1;
    while (irq !== 1'b1)
      @(posedge clk);
    phase = "done";
    $display("XPROP IRQ %0d", cycle);
    axi_read(12'h008);
    axi_write(12'h008, 32'h2);
    repeat (32) @(posedge clk);

    report();
    $display("XPROP DONE %0d %0d", cycle, unknown_count);
    $finish;
  end

endmodule
