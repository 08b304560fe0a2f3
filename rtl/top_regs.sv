// ----------------------------------------------------------------------------
// top_regs.sv  AXI4-Lite slave, register file and record control
// ----------------------------------------------------------------------------

module top_regs #(
  parameter int TILES = 12
) (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        clk_reset_sync,
  input  logic        tile_reset_copy,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  input  logic [11:0] s_axi_awaddr,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,
  output logic        irq,

  // Record control, clk domain
  output logic        record_active,
  output logic        record_start,
  output logic        settings_update,
  output logic        counter_clear,
  output logic        snapshot_take,
  input  logic        record_complete,

  // Record settings, clk domain, copied at START
  output logic        pattern_sel,
  output logic [30:0] seed,
  output logic [11:0] seg_beats,
  output logic [15:0] seg_count,
  output logic [5:0]  alpha_init,
  output logic        lms_enable,
  output logic [39:0] coef,

  // Values read from the clk domain
  input  logic [5:0]  alpha_status,
  input  logic [15:0] alpha_status_round,
  output logic [5:0]  snapshot_word,
  input  logic [31:0] snapshot_data,
  input  logic        dropped
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0] WORD_CONFIG       = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] WORD_PATTERN      = 10'h004;
  localparam logic [9:0] WORD_SEED         = 10'h005;
  localparam logic [9:0] WORD_SEG_BEATS    = 10'h006;
  localparam logic [9:0] WORD_SEG_COUNT    = 10'h007;
  localparam logic [9:0] WORD_ALPHA        = 10'h008;
  localparam logic [9:0] WORD_ALPHA_STATUS = 10'h009;
  localparam logic [9:0] WORD_COEF0        = 10'h00C;
  localparam logic [9:0] WORD_COEF4        = 10'h010;
  localparam logic [9:0] WORD_SNAP_FIRST   = 10'h020;
  localparam logic [9:0] WORD_SNAP_DROPS   = 10'h024;
  localparam logic [9:0] WORD_CONF_FIRST   = 10'h030;
  localparam logic [9:0] WORD_CONF_LAST    = 10'h04F;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Command toggles, bit order START, CLEAR, SNAPSHOT, DONE clear
  localparam int COMMANDS = 4;

  // ==========================================================================
  // AXI side
  // ==========================================================================
  logic                write_ready;
  logic                write_accept;
  logic                write_pending;
  logic                write_error;
  logic [9:0]          write_word;
  logic                write_settings;
  logic                write_command;
  logic                write_mapped;

  logic                read_ready;
  logic                read_accept;
  logic [9:0]          read_word;
  logic                read_snapshot;
  logic                read_mapped;
  logic [31:0]         read_value;
  logic [1:0]          snapshot_wait;
  logic [5:0]          read_snapshot_word;

  logic                ready_hold;
  logic                settings_clk;

  logic [COMMANDS-1:0] command_toggle;
  logic [COMMANDS-1:0] command_set;
  logic [COMMANDS-1:0] echo_capture;

  logic                irq_enable;
  logic                irq_enable_dropped;
  logic                setting_pattern;
  logic [30:0]         setting_seed;
  logic [11:0]         setting_seg_beats;
  logic [15:0]         setting_seg_count;
  logic [5:0]          setting_alpha_init;
  logic                setting_lms_enable;
  logic [7:0]          setting_coef [5];

  logic                status_busy;
  logic                status_done;

  // Ready outputs stay low while any reset stage behind the slave is asserted
  assign ready_hold = axi_reset | clk_reset_sync | tile_reset_copy;

  // Write address decode
  assign write_accept   = s_axi_awvalid & s_axi_wvalid & write_ready;
  assign write_word     = s_axi_awaddr[11:2];
  assign write_command  = (write_word == WORD_CTRL) | (write_word == WORD_STATUS);
  assign write_settings = (write_word == WORD_IRQ_ENABLE)
                        | (write_word == WORD_PATTERN)
                        | (write_word == WORD_SEED)
                        | (write_word == WORD_SEG_BEATS)
                        | (write_word == WORD_SEG_COUNT)
                        | (write_word == WORD_ALPHA)
                        | ((write_word >= WORD_COEF0) & (write_word <= WORD_COEF4));
  assign write_mapped   = write_command | write_settings;

  // Write handshake
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready   <= 1'b0;
      write_pending <= 1'b0;
      write_error   <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_pending & ~s_axi_bvalid & ~ready_hold
                   & s_axi_awvalid & s_axi_wvalid;

      if (write_accept) begin
        write_pending <= 1'b1;
        write_error   <= ~write_mapped;
      end else if (write_pending & (echo_capture == command_toggle)) begin
        write_pending <= 1'b0;
      end

      if (write_pending & (echo_capture == command_toggle)) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_bresp   = write_error ? RESP_SLVERR : RESP_OKAY;

  // Commands, acting only on their written byte lane
  assign command_set[0] = (write_word == WORD_CTRL)   & s_axi_wstrb[0] & s_axi_wdata[0];
  assign command_set[1] = (write_word == WORD_CTRL)   & s_axi_wstrb[0] & s_axi_wdata[1];
  assign command_set[2] = (write_word == WORD_CTRL)   & s_axi_wstrb[0] & s_axi_wdata[2];
  assign command_set[3] = (write_word == WORD_STATUS) & s_axi_wstrb[0] & s_axi_wdata[1];

  // Register file, clocked on accepted writes
  clock_gate u_settings_gate (
    .clk         (axi_clk),
    .enable      (write_accept | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (axi_reset) begin
      command_toggle     <= '0;
      irq_enable         <= 1'b0;
      irq_enable_dropped <= 1'b0;
      setting_pattern    <= 1'b0;
      setting_seed       <= 31'h7FFF_FFFF;
      setting_seg_beats  <= 12'd1024;
      setting_seg_count  <= 16'd12;
      setting_alpha_init <= 6'h20;
      setting_lms_enable <= 1'b1;
      setting_coef[0]    <= 8'h00;
      setting_coef[1]    <= 8'h40;
      setting_coef[2]    <= 8'h00;
      setting_coef[3]    <= 8'h00;
      setting_coef[4]    <= 8'h00;
    end else begin
      command_toggle <= command_toggle ^ command_set;

      if ((write_word == WORD_IRQ_ENABLE) & s_axi_wstrb[0]) begin
        irq_enable         <= s_axi_wdata[0];
        irq_enable_dropped <= s_axi_wdata[1];
      end

      if ((write_word == WORD_PATTERN) & s_axi_wstrb[0]) begin
        setting_pattern <= s_axi_wdata[0];
      end

      if ((write_word == WORD_SEED) & s_axi_wstrb[0]) begin
        setting_seed[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_word == WORD_SEED) & s_axi_wstrb[1]) begin
        setting_seed[15:8] <= s_axi_wdata[15:8];
      end
      if ((write_word == WORD_SEED) & s_axi_wstrb[2]) begin
        setting_seed[23:16] <= s_axi_wdata[23:16];
      end
      if ((write_word == WORD_SEED) & s_axi_wstrb[3]) begin
        setting_seed[30:24] <= s_axi_wdata[30:24];
      end

      if ((write_word == WORD_SEG_BEATS) & s_axi_wstrb[0]) begin
        setting_seg_beats[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_word == WORD_SEG_BEATS) & s_axi_wstrb[1]) begin
        setting_seg_beats[11:8] <= s_axi_wdata[11:8];
      end

      if ((write_word == WORD_SEG_COUNT) & s_axi_wstrb[0]) begin
        setting_seg_count[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_word == WORD_SEG_COUNT) & s_axi_wstrb[1]) begin
        setting_seg_count[15:8] <= s_axi_wdata[15:8];
      end

      if ((write_word == WORD_ALPHA) & s_axi_wstrb[0]) begin
        setting_alpha_init <= s_axi_wdata[5:0];
      end
      if ((write_word == WORD_ALPHA) & s_axi_wstrb[1]) begin
        setting_lms_enable <= s_axi_wdata[8];
      end

      for (int tap = 0; tap < 5; tap++) begin
        if ((write_word == WORD_COEF0 + 10'(tap)) & s_axi_wstrb[0]) begin
          setting_coef[tap] <= s_axi_wdata[7:0];
        end
      end
    end
  end

  // Read address decode
  assign read_accept   = s_axi_arvalid & read_ready;
  assign read_word     = s_axi_araddr[11:2];
  assign read_snapshot = ((read_word >= WORD_SNAP_FIRST) & (read_word <= WORD_SNAP_DROPS))
                       | ((read_word >= WORD_CONF_FIRST) & (read_word <= WORD_CONF_LAST));
  assign read_mapped   = read_snapshot
                       | (read_word <= WORD_ALPHA_STATUS)
                       | ((read_word >= WORD_COEF0) & (read_word <= WORD_COEF4));

  // Local read values, sampled at acceptance so that a write in the same cycle is not seen
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_CONFIG       : read_value[3:0]   = 4'(TILES);
      WORD_STATUS       : read_value[2:0]   = {dropped, status_done, status_busy};
      WORD_IRQ_ENABLE   : read_value[1:0]   = {irq_enable_dropped, irq_enable};
      WORD_PATTERN      : read_value[0]     = setting_pattern;
      WORD_SEED         : read_value[30:0]  = setting_seed;
      WORD_SEG_BEATS    : read_value[11:0]  = setting_seg_beats;
      WORD_SEG_COUNT    : read_value[15:0]  = setting_seg_count;
      WORD_ALPHA        : read_value[8:0]   = {setting_lms_enable, 2'b00, setting_alpha_init};
      WORD_ALPHA_STATUS : read_value[23:0]  = {alpha_status_round, 2'b00, alpha_status};
      WORD_COEF0        : read_value[7:0]   = setting_coef[0];
      WORD_COEF0 + 10'd1: read_value[7:0]   = setting_coef[1];
      WORD_COEF0 + 10'd2: read_value[7:0]   = setting_coef[2];
      WORD_COEF0 + 10'd3: read_value[7:0]   = setting_coef[3];
      WORD_COEF4        : read_value[7:0]   = setting_coef[4];
      default           : read_value        = '0;
    endcase
  end

  // Read handshake
  // A snapshot word is taken two axi_clk cycles after acceptance, once the
  // address has passed the clk capture and the snapshot multiplexer.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready    <= 1'b0;
      snapshot_wait <= 2'b00;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      read_ready <= ~read_ready & ~(|snapshot_wait) & ~s_axi_rvalid & ~ready_hold & s_axi_arvalid;

      snapshot_wait <= {snapshot_wait[0], read_accept & read_snapshot};

      if (read_accept) begin
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end

      if ((read_accept & ~read_snapshot) | snapshot_wait[1]) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axi_rdata        <= read_value;
      read_snapshot_word <= 6'(read_word - WORD_SNAP_FIRST);
    end else if (snapshot_wait[1]) begin
      s_axi_rdata <= snapshot_data;
    end
  end

  // Interrupt and command echo
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= (status_done & irq_enable) | (dropped & irq_enable_dropped);
    end
  end

  // ==========================================================================
  // clk side: commands, record control and settings copy
  // ==========================================================================
  logic [COMMANDS-1:0] toggle_capture;
  logic [COMMANDS-1:0] toggle_copy;
  logic [COMMANDS-1:0] toggle_echo;
  logic                axi_reset_capture;
  logic [COMMANDS-1:0] command;
  logic                start_accepted;
  logic                record_clk;

  // Toggle capture and copy
  // The copy follows the capture in every cycle, so it is loaded from the
  // toggle while either domain is in reset and no pulse is issued then.
  always_ff @(posedge clk) begin
    toggle_capture    <= command_toggle;
    axi_reset_capture <= axi_reset;
    toggle_copy       <= toggle_capture;
    toggle_echo       <= toggle_copy;
    snapshot_word     <= read_snapshot_word;
  end

  always_ff @(posedge axi_clk) begin
    echo_capture <= toggle_echo;
  end

  assign command        = (clk_reset | axi_reset_capture) ? '0 : (toggle_capture ^ toggle_copy);
  assign start_accepted = command[0] & ~status_busy;

  // Record state
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      status_busy     <= 1'b0;
      status_done     <= 1'b0;
      record_start    <= 1'b0;
      settings_update <= 1'b0;
      counter_clear   <= 1'b0;
      snapshot_take   <= 1'b0;
    end else begin
      if (start_accepted) begin
        status_busy <= 1'b1;
      end else if (record_complete) begin
        status_busy <= 1'b0;
      end

      // Completion wins over a DONE clear in the same cycle
      if (record_complete & status_busy) begin
        status_done <= 1'b1;
      end else if (start_accepted | command[3]) begin
        status_done <= 1'b0;
      end

      record_start    <= start_accepted;
      settings_update <= start_accepted | (record_complete & status_busy);
      counter_clear   <= start_accepted | command[1];
      snapshot_take   <= command[2];
    end
  end

  assign record_active = status_busy;

  // Settings copy, clocked by an accepted START
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start_accepted | clk_reset),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (clk_reset) begin
      pattern_sel <= 1'b0;
      seed        <= 31'h7FFF_FFFF;
      seg_beats   <= 12'd1024;
      seg_count   <= 16'd12;
      alpha_init  <= 6'h20;
      lms_enable  <= 1'b1;
      coef        <= {8'h00, 8'h00, 8'h00, 8'h40, 8'h00};
    end else begin
      pattern_sel <= setting_pattern;
      seed        <= setting_seed;
      seg_beats   <= setting_seg_beats;
      seg_count   <= setting_seg_count;
      alpha_init  <= setting_alpha_init;
      lms_enable  <= setting_lms_enable;
      coef        <= {setting_coef[4], setting_coef[3], setting_coef[2], setting_coef[1], setting_coef[0]};
    end
  end

endmodule
