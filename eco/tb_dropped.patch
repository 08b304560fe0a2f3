--- a/tb/mlse_tb.sv
+++ b/tb/mlse_tb.sv
@@ -2839,6 +2839,492 @@
   endtask
 
   // ==========================================================================
+  // Test: dropped-event flag and its interrupt
+  // ==========================================================================
+  localparam logic [31:0] STATUS_DROPPED = 32'h4;
+  localparam logic [31:0] ENABLE_DROPPED = 32'h2;
+  localparam logic [31:0] ENABLE_BOTH    = 32'h3;
+  localparam int          FIRST_OFFSETS  = 6;
+  localparam int          CLEAR_FIRST    = -5;
+  localparam int          CLEAR_OFFSETS  = 8;
+  localparam int          SWEEP_RECORDS  = 16;
+  localparam int          READ_KIND      = 0;
+  localparam int          SNAPSHOT_KIND  = 1;
+
+  // Cycles from the first beat to the first cycle that holds a count in
+  // DROPS, found by the sweep, for records of the overflow case in step
+  int dropped_first_offset;
+
+  initial
+    dropped_first_offset = -1;
+
+  task automatic test_dropped();
+    watchdog_cycles = cycle + 80000;
+    dropped_registers();
+    load_case("overflow");
+    program_case();
+    event_ready_mode = READY_NEVER;
+    dropped_sweep();
+    dropped_commands();
+    dropped_resets();
+    event_ready_mode = READY_ALWAYS;
+  endtask
+
+  // STATUS after START shows BUSY alone: START clears DROPPED with DROPS
+  task automatic dropped_record_begin(int skew);
+    streams_in_step();
+    sustained_check = 1'b1;
+    tile_skew_all(skew);
+    record_begin();
+    repeat (2) @(posedge axi_clk);
+    expect_register(REG_STATUS, 32'h7, STATUS_BUSY, "STATUS after START");
+  endtask
+
+  // Record end: DROPPED agrees with a snapshot taken after it
+  task automatic dropped_record_end(string label, output bit dropped_final);
+    logic [31:0] drops;
+    logic [31:0] status;
+    record_wait(1'b0);
+    events_drain();
+    write_ok(REG_CTRL, CTRL_SNAPSHOT);
+    read_ok(REG_SNAP_DROPS, drops);
+    read_ok(REG_STATUS, status);
+    if (status[2:0] != {drops != 0, 2'b10})
+      fail($sformatf("%s: STATUS %08h at record end with SNAP_DROPS %0d", label, status, drops));
+    events_expected = 1'b0;
+    record_started = 1'b0;
+    dropped_final = drops != 0;
+  endtask
+
+  task automatic expect_snapshot_agrees(string label);
+    logic [31:0] drops;
+    logic [31:0] status;
+    write_ok(REG_CTRL, CTRL_SNAPSHOT);
+    read_ok(REG_SNAP_DROPS, drops);
+    read_ok(REG_STATUS, status);
+    if (status[2] != (drops != 0))
+      fail($sformatf("%s: STATUS %08h with SNAP_DROPS %0d", label, status, drops));
+  endtask
+
+  // irq and the register fields for each IRQ_ENABLE value
+  task automatic expect_irq_table(bit done, bit dropped, string label);
+    logic [31:0] enable;
+    expect_register(REG_STATUS, 32'h6, {29'h0, dropped, done, 1'b0}, label);
+    for (int value = 0; value < 4; value++) begin
+      enable = 32'(value);
+      write_ok(REG_IRQ_ENABLE, enable);
+      expect_register(REG_IRQ_ENABLE, 32'h3, enable, $sformatf("%s, IRQ_ENABLE %0d", label, value));
+      repeat (4) @(posedge axi_clk);
+      if (irq !== ((done & enable[0]) | (dropped & enable[1])))
+        fail($sformatf("%s: irq %0d with IRQ_ENABLE %0d", label, irq, value));
+    end
+  endtask
+
+  function automatic bit events_all_timed();
+    for (int k = 0; k < tile_total; k++)
+      if (tile_event_timed[k] < tile_event_count[k])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic longint last_event_due();
+    longint latest;
+    latest = -1;
+    for (int i = 0; i < event_words && i < EVENT_MAX; i++)
+      if (event_due[i] > latest)
+        latest = event_due[i];
+    return latest;
+  endfunction
+
+  // ==========================================================================
+  // Register fields
+  // ==========================================================================
+  task automatic dropped_registers();
+    logic [1:0] response;
+    int         status;
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+    write_ok(REG_CTRL, CTRL_CLEAR);
+    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS with no drop");
+    for (int value = 0; value < 4; value++) begin
+      write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFC | 32'(value));
+      expect_register(REG_IRQ_ENABLE, 32'h3, 32'(value), $sformatf("IRQ_ENABLE written %0d", value));
+    end
+
+    // Both bits take lane 0 alone
+    axi_write(REG_IRQ_ENABLE, 32'h0, 4'b1110, response, status);
+    expect_register(REG_IRQ_ENABLE, 32'h3, ENABLE_BOTH, "IRQ_ENABLE cleared without lane 0");
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, response, status);
+    expect_register(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE set without lane 0");
+    axi_write(REG_IRQ_ENABLE, ENABLE_DROPPED, 4'b0001, response, status);
+    if (status != 2 || response != RESP_OKAY)
+      fail("IRQ_ENABLE write of lane 0 not answered OKAY");
+    expect_register(REG_IRQ_ENABLE, 32'h3, ENABLE_DROPPED, "IRQ_ENABLE lane 0 alone");
+
+    // STATUS bit 2 is read only
+    write_ok(REG_STATUS, STATUS_DROPPED);
+    expect_register(REG_STATUS, 32'h7, 32'h0, "write of the DROPPED bit");
+    write_ok(REG_IRQ_ENABLE, ENABLE_BOTH);
+    repeat (4) @(posedge axi_clk);
+    if (irq)
+      fail("irq high with IRQ_ENABLE 3 and neither DONE nor DROPPED");
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
+  // First drop and a CLEAR that meets the last drop
+  // ==========================================================================
+  // Records of the overflow case in step with event_ready low, IRQ_ENABLE 2.
+  // A STATUS read accepted at an edge returns DROPPED of the cycle that the
+  // edge ends, and a SNAPSHOT accepted three cycles earlier copies DROPS of
+  // that same cycle (section 9 of the specification). Each record aims one
+  // access at an offset from its first beat, a read where that cycle ends
+  // at an axi_clk edge and a snapshot where it does not, and the skew of the
+  // streams alternates their parity. The snapshots locate the first count
+  // exactly, so the reads at the first edge after it and the edge before
+  // are known, and so is the cycle in which irq must rise. The window of
+  // offsets comes from the rise of irq in a first record. The same records
+  // aim a CLEAR at the cycles around the last drop, which comes a few
+  // cycles before the last word's due cycle: the first CLEAR that leaves
+  // DROPS at 0 has met that drop.
+  task automatic dropped_sweep();
+    int          first_seen [FIRST_OFFSETS][2];
+    int          clear_seen [CLEAR_OFFSETS];
+    longint      record_first [SWEEP_RECORDS];
+    longint      record_rise  [SWEEP_RECORDS];
+    int unsigned rises;
+    int unsigned ticket;
+    longint      first;
+    longint      target;
+    longint      due;
+    int          window;
+    int          latency;
+    int          records;
+    int          pick;
+    int          kind;
+    int          offset;
+    int          clear_offset;
+    int          first_count;
+    int          met;
+    bit          pending;
+    bit          dropped_final;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0]  response;
+    int          read_status;
+
+    for (int i = 0; i < FIRST_OFFSETS; i++) begin
+      first_seen[i][READ_KIND] = -1;
+      first_seen[i][SNAPSHOT_KIND] = -1;
+    end
+    for (int i = 0; i < CLEAR_OFFSETS; i++)
+      clear_seen[i] = -1;
+
+    // Window from the rise of irq
+    write_ok(REG_IRQ_ENABLE, ENABLE_DROPPED);
+    dropped_record_begin(0);
+    rises = irq_rises;
+    wait (first_accept_cycle >= 0);
+    first = first_accept_cycle;
+    while (irq_rises == rises && cycle < first + 1000)
+      @(posedge clk);
+    window = int'(irq_rise_cycle - 2 - first) - 3;
+    latency = int'(tile_latency[0]);
+    dropped_record_end("overflow with IRQ_ENABLE 2", dropped_final);
+    if (irq_rises == rises) begin
+      fail("irq did not rise with IRQ_ENABLE 2 in a record that drops events");
+      return;
+    end
+    note($sformatf("irq with IRQ_ENABLE 2 rose %0d cycles after the first beat", irq_rise_cycle - first));
+
+    records = 0;
+    pending = 1'b1;
+    while (records < SWEEP_RECORDS && pending) begin
+      dropped_record_begin(latency + records % 2);
+      rises = irq_rises;
+      wait (first_accept_cycle >= 0);
+      first = first_accept_cycle;
+
+      // First offset still open that this record's parity can serve
+      pick = -1;
+      for (int i = FIRST_OFFSETS - 1; i >= 0; i--)
+        if (first_seen[i][on_axi_edge(first + window + i) ? READ_KIND : SNAPSHOT_KIND] < 0)
+          pick = i;
+      if (pick >= 0 && on_axi_edge(first + window + pick)) begin
+        target = first + window + pick;
+        wait_axi_edge(target - 6);
+        ticket = read_accepts;
+        axi_read(REG_STATUS, data, response, read_status);
+        offset = int'(read_accept_clk_log[ticket % LOG_SIZE] - first) - window;
+        if (read_status != 2 || response != RESP_OKAY)
+          fail("aimed STATUS read not served OKAY");
+        else if (offset >= 0 && offset < FIRST_OFFSETS && on_axi_edge(first + window + offset))
+          first_seen[offset][READ_KIND] = data[2];
+      end else if (pick >= 0) begin
+        target = first + window + pick - 3;
+        wait_axi_edge(target - 6);
+        ticket = write_accepts;
+        write_ok(REG_CTRL, CTRL_SNAPSHOT);
+        offset = int'(write_accept_clk_log[ticket % LOG_SIZE] + 3 - first) - window;
+        read_ok(REG_SNAP_DROPS, data);
+        read_ok(REG_STATUS, status);
+        if (data != 0 && !status[2])
+          fail($sformatf("STATUS %08h after a SNAPSHOT that holds %0d drops", status, data));
+        if (offset >= 0 && offset < FIRST_OFFSETS && !on_axi_edge(first + window + offset))
+          first_seen[offset][SNAPSHOT_KIND] = (data != 0);
+      end
+
+      // irq from DROPPED alone
+      while (cycle < first + window + FIRST_OFFSETS + 8)
+        @(posedge clk);
+      record_first[records] = first;
+      record_rise[records] = (irq_rises == rises + 1) ? irq_rise_cycle : -1;
+      if (irq_rises > rises + 1)
+        fail($sformatf("irq rose %0d times with IRQ_ENABLE 2 before any CLEAR", irq_rises - rises));
+
+      // CLEAR around the last drop
+      while (!events_all_timed())
+        @(posedge clk);
+      due = last_event_due();
+      pick = -1;
+      for (int i = CLEAR_OFFSETS - 1; i >= 0; i--)
+        if (clear_seen[i] < 0 && on_axi_edge(due + CLEAR_FIRST + i - 3) && due + CLEAR_FIRST + i - 9 > cycle)
+          pick = i;
+      clear_offset = -1;
+      if (pick >= 0) begin
+        wait_axi_edge(due + CLEAR_FIRST + pick - 9);
+        ticket = write_accepts;
+        write_ok(REG_CTRL, CTRL_CLEAR);
+        clear_offset = int'(write_accept_clk_log[ticket % LOG_SIZE] + 3 - due) - CLEAR_FIRST;
+      end
+      dropped_record_end($sformatf("overflow with CLEAR %0d cycles from the last due word", clear_offset + CLEAR_FIRST),
+                         dropped_final);
+      if (clear_offset >= 0 && clear_offset < CLEAR_OFFSETS)
+        clear_seen[clear_offset] = dropped_final;
+      if (irq !== dropped_final)
+        fail($sformatf("irq %0d with IRQ_ENABLE 2 after a record that ends with DROPPED %0d", irq, dropped_final));
+      records++;
+
+      pending = 1'b0;
+      for (int i = 0; i < FIRST_OFFSETS; i++)
+        pending |= first_seen[i][READ_KIND] < 0 || first_seen[i][SNAPSHOT_KIND] < 0;
+      for (int i = 0; i < CLEAR_OFFSETS; i++)
+        pending |= clear_seen[i] < 0;
+    end
+
+    // DROPS first counts in the cycle of the first snapshot that holds a drop
+    first_count = -1;
+    for (int i = 1; i < FIRST_OFFSETS; i++)
+      if (first_seen[i][SNAPSHOT_KIND] == 1 && first_seen[i - 1][SNAPSHOT_KIND] == 0)
+        first_count = i;
+    if (first_count < 0) begin
+      fail("the snapshots of the sweep do not show where DROPS first counts");
+    end else begin
+      dropped_first_offset = window + first_count;
+      note($sformatf("DROPS holds its first count %0d cycles after the first beat", dropped_first_offset));
+      for (int i = 0; i < FIRST_OFFSETS; i++) begin
+        if (first_seen[i][READ_KIND] >= 0 && first_seen[i][READ_KIND] != (i >= first_count))
+          fail($sformatf("STATUS read %0d cycles after the first beat shows DROPPED %0d, DROPS first counts at %0d",
+                         window + i, first_seen[i][READ_KIND], dropped_first_offset));
+        if (first_seen[i][SNAPSHOT_KIND] >= 0 && first_seen[i][SNAPSHOT_KIND] != (i >= first_count))
+          fail($sformatf("snapshot of cycle %0d after the first beat holds drops %0d", window + i,
+                         first_seen[i][SNAPSHOT_KIND]));
+      end
+      for (int r = 0; r < records; r++)
+        if (record_rise[r] != axi_edge_from(record_first[r] + dropped_first_offset) + 2)
+          fail($sformatf("irq with IRQ_ENABLE 2 seen at cycle %0d, %0d after the first beat, expected at %0d",
+                         record_rise[r], record_rise[r] - record_first[r],
+                         axi_edge_from(record_first[r] + dropped_first_offset) + 2));
+    end
+    for (int i = 0; i < FIRST_OFFSETS; i++)
+      if (first_seen[i][READ_KIND] < 0 || first_seen[i][SNAPSHOT_KIND] < 0)
+        fail($sformatf("sweep: offset %0d after the first beat not read and snapshot", window + i));
+
+    // The first CLEAR that leaves no drop met the last one
+    met = -1;
+    for (int i = 1; i < CLEAR_OFFSETS; i++)
+      if (clear_seen[i] == 0 && clear_seen[i - 1] == 1 && met < 0)
+        met = i;
+    if (met < 0)
+      fail("no CLEAR of the sweep met the last drop");
+    else
+      note($sformatf("CLEAR %0d cycles from the last due word met the last drop", met + CLEAR_FIRST));
+    for (int i = 0; i < CLEAR_OFFSETS; i++) begin
+      if (clear_seen[i] < 0)
+        fail($sformatf("sweep: no CLEAR %0d cycles from the last due word", i + CLEAR_FIRST));
+      else if (met >= 0 && clear_seen[i] != (i < met))
+        fail($sformatf("CLEAR %0d cycles from the last due word leaves DROPPED %0d", i + CLEAR_FIRST, clear_seen[i]));
+    end
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
+  // Commands, snapshots and the interrupt
+  // ==========================================================================
+  task automatic dropped_commands();
+    logic [31:0] status_before;
+    logic [31:0] drops;
+    logic [31:0] status_after;
+    int unsigned rises;
+    longint      first;
+    bit          clean_seen;
+    bit          drops_seen;
+
+    // Both enables: irq rises with the first drop and holds through DONE.
+    // Snapshots while dropping: DROPPED before a SNAPSHOT means drops in it,
+    // and drops in it mean DROPPED after.
+    write_ok(REG_IRQ_ENABLE, ENABLE_BOTH);
+    dropped_record_begin(0);
+    rises = irq_rises;
+    wait (first_accept_cycle >= 0);
+    first = first_accept_cycle;
+    clean_seen = 1'b0;
+    drops_seen = 1'b0;
+    wait_cycles(30);
+    for (int i = 0; i < 2; i++) begin
+      read_ok(REG_STATUS, status_before);
+      write_ok(REG_CTRL, CTRL_SNAPSHOT);
+      read_ok(REG_SNAP_DROPS, drops);
+      read_ok(REG_STATUS, status_after);
+      if (status_before[2] && drops == 0)
+        fail($sformatf("STATUS %08h before a SNAPSHOT that holds no drop", status_before));
+      if (drops != 0 && !status_after[2])
+        fail($sformatf("STATUS %08h after a SNAPSHOT that holds %0d drops", status_after, drops));
+      clean_seen |= drops == 0;
+      drops_seen |= drops != 0;
+    end
+    if (!clean_seen || !drops_seen)
+      fail("the snapshots while dropping do not straddle the first drop");
+    if (irq_rises != rises + 1 || !irq)
+      fail($sformatf("irq rose %0d times with IRQ_ENABLE 3 by the first drops, and is %0d", irq_rises - rises, irq));
+    else if (dropped_first_offset >= 0 && irq_rise_cycle != axi_edge_from(first + dropped_first_offset) + 2)
+      fail($sformatf("irq with IRQ_ENABLE 3 seen %0d cycles after the first beat, expected %0d", irq_rise_cycle - first,
+                     axi_edge_from(first + dropped_first_offset) + 2 - first));
+
+    // START while busy leaves DROPPED and DROPS
+    write_ok(REG_CTRL, CTRL_START);
+    expect_register(REG_STATUS, 32'h7, STATUS_BUSY | STATUS_DROPPED, "START while busy with drops");
+    record_wait(1'b0);
+    record_check("overflow with IRQ_ENABLE 3");
+    if (irq_rises != rises + 1 || !irq)
+      fail($sformatf("irq rose %0d times with IRQ_ENABLE 3 in a record with drops, and is %0d", irq_rises - rises, irq));
+
+    // Writes of STATUS bit 2, irq for each enable, DONE clear and CLEAR
+    write_ok(REG_STATUS, STATUS_DROPPED);
+    expect_register(REG_STATUS, 32'h7, STATUS_DONE | STATUS_DROPPED, "write of the DROPPED bit with drops");
+    expect_snapshot_agrees("after a record with drops");
+    expect_irq_table(1'b1, 1'b1, "DONE and DROPPED");
+    write_ok(REG_STATUS, STATUS_DONE);
+    expect_irq_table(1'b0, 1'b1, "DROPPED after the DONE clear");
+    write_ok(REG_CTRL, CTRL_CLEAR);
+    expect_snapshot_agrees("after CLEAR");
+    expect_irq_table(1'b0, 1'b0, "after CLEAR");
+
+    // No interrupt with IRQ_ENABLE 0
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+    rises = irq_rises;
+    dropped_record_begin(0);
+    record_wait(1'b0);
+    record_check("overflow with IRQ_ENABLE 0");
+    if (irq_rises != rises || irq)
+      fail("irq rose with IRQ_ENABLE 0");
+    expect_register(REG_STATUS, 32'h7, STATUS_DONE | STATUS_DROPPED, "record with drops and IRQ_ENABLE 0");
+
+    // START of a record of no segment clears DROPPED with the counters
+    write_ok(REG_SEG_COUNT, 32'h0);
+    seg_count = 0;
+    streams_arm();
+    record_armed = 1'b1;
+    quiet_from = cycle;
+    write_ok(REG_CTRL, CTRL_START);
+    wait_cycles(40);
+    expect_register(REG_STATUS, 32'h7, STATUS_DONE, "record of no segment after drops");
+    record_started = 1'b0;
+    expect_snapshot_agrees("after a record of no segment");
+    expect_irq_table(1'b1, 1'b0, "DONE alone");
+    write_ok(REG_STATUS, STATUS_DONE);
+    load_case("overflow");
+    program_case();
+
+    // IRQ_ENABLE 1: irq only at record end, exactly in its cycle, and low
+    // after the DONE clear while DROPPED holds
+    streams_in_step();
+    sustained_check = 1'b1;
+    run_record("overflow");
+    expect_register(REG_STATUS, 32'h7, STATUS_DROPPED, "DROPPED after a record with IRQ_ENABLE 1");
+    if (irq)
+      fail("irq high with IRQ_ENABLE 1 and DROPPED alone");
+  endtask
+
+  // ==========================================================================
+  // Each reset alone, in mid-traffic
+  // ==========================================================================
+  task automatic first_status_after_reset(logic [31:0] value, string label);
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          status;
+    axi_read(REG_STATUS, data, response, status);
+    if (status != 2)
+      fail($sformatf("%s: STATUS read not served", label));
+    else if (read_accept_axi_log[(read_accepts - 1) % LOG_SIZE] - release_axi_cycle > RELEASE_EDGES_MAX)
+      fail($sformatf("%s: STATUS read accepted %0d axi_clk edges after the release", label,
+                     read_accept_axi_log[(read_accepts - 1) % LOG_SIZE] - release_axi_cycle));
+    else if (response != RESP_OKAY || data[2:0] != value[2:0])
+      fail($sformatf("%s: STATUS reads %08h with response %0d, expected %08h", label, data, response, value));
+  endtask
+
+  task automatic dropped_resets();
+    int unsigned rises;
+
+    // rst_n clears DROPPED and keeps IRQ_ENABLE
+    write_ok(REG_IRQ_ENABLE, ENABLE_BOTH);
+    dropped_record_begin(0);
+    traffic_start();
+    wait (beats_accepted > 100 * TILES);
+    expect_register(REG_STATUS, 32'h7, STATUS_BUSY | STATUS_DROPPED, "STATUS before rst_n");
+    if (!irq)
+      fail("irq low with DROPPED and IRQ_ENABLE 3 before rst_n");
+    traffic_on = 1'b0;
+    reset_now(1'b1, 1'b0);
+    first_status_after_reset(32'h0, "first access after rst_n");
+    traffic_stop();
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, ENABLE_BOTH, "IRQ_ENABLE kept through rst_n");
+    repeat (2) @(posedge axi_clk);
+    if (irq)
+      fail("irq high after rst_n cleared DROPPED");
+    expect_snapshot_agrees("after rst_n");
+
+    // axi_rst_n clears IRQ_ENABLE and irq, and keeps DROPPED
+    dropped_record_begin(0);
+    traffic_start();
+    wait (beats_accepted > 100 * TILES);
+    expect_register(REG_STATUS, 32'h7, STATUS_BUSY | STATUS_DROPPED, "STATUS before axi_rst_n");
+    if (!irq)
+      fail("irq low with DROPPED and IRQ_ENABLE 3 before axi_rst_n");
+    traffic_on = 1'b0;
+    reset_now(1'b0, 1'b1);
+    first_status_after_reset(STATUS_BUSY | STATUS_DROPPED, "first access after axi_rst_n");
+    traffic_stop();
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after axi_rst_n");
+    if (irq)
+      fail("irq high after axi_rst_n");
+    rises = irq_rises;
+    write_ok(REG_IRQ_ENABLE, ENABLE_DROPPED);
+    repeat (4) @(posedge axi_clk);
+    if (!irq || irq_rises != rises + 1)
+      fail("irq not raised by IRQ_ENABLE 2 with DROPPED kept through axi_rst_n");
+    record_wait(1'b0);
+    record_check("overflow across axi_rst_n");
+    expect_snapshot_agrees("after axi_rst_n");
+    write_ok(REG_CTRL, CTRL_CLEAR);
+    repeat (4) @(posedge axi_clk);
+    if (irq)
+      fail("irq high with IRQ_ENABLE 2 after CLEAR");
+    write_ok(REG_STATUS, STATUS_DONE);
+    write_ok(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
   // Dispatch
   // ==========================================================================
   initial begin : main
@@ -2863,7 +3349,14 @@
       "skew":        test_skew();
       "lag":         test_lag();
       "precursor":   test_precursor();
-      "events":      test_events();
+      "events": begin
+        test_events();
+        test_dropped();
+      end
+      "dropped": begin
+        initial_reset();
+        test_dropped();
+      end
       "reset_clk":   test_reset_clk();
       "reset_axi":   test_reset_axi();
       "reset_cross": test_reset_cross();
