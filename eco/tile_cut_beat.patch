ECO 1 of the tile: a beat that the tile still accepts at the edge after
enable is sampled low belongs to the cut-off segment and is dropped, so that
it cannot start a segment with no seed and no drain. make applies this patch
to a copy of rtl/ and leaves rtl/ as released.

--- a/rtl/tile_segment.sv
+++ b/rtl/tile_segment.sv
@@ -167,7 +167,9 @@
       ready_seen   <= 1'b0;
     end else begin
       sample_ready <= reset_pin_n & enable & ready_next;
-      ready_seen   <= sample_ready;
+      // A beat still accepted at the edge after enable falls belongs to
+      // the cut-off segment, so it is dropped rather than starting another
+      ready_seen   <= sample_ready & enable;
     end
   end
 
