--- a/tests/counter_limits_tb.sv
+++ b/tests/counter_limits_tb.sv
@@ -316,6 +316,7 @@
   task automatic run_record(int record);
     logic [47:0] value;
     logic [47:0] limit;
+    logic [31:0] status;
     int          irq_cycle;
 
     phase = $sformatf("record %0d", record);
@@ -360,6 +361,10 @@
       if (record == 0)
         increment[i] = value;
     end
+
+    // DROPPED holds at the end, with DROPS saturated in record 1
+    axi_read(12'h008, status);
+    $display("LIMITS DROPPED %0d %b", record, status[2]);
     axi_write(12'h008, 32'h2);
 
     // The queues empty before the next record
