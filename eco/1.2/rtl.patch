--- a/rtl/mac_tx_window.v
+++ b/rtl/mac_tx_window.v
@@ -166,9 +166,16 @@
     end
 
     // Entry updates
+    // The CRC beat of a new subframe sets its entry only while the number is
+    // in [base, next), and an ACK applied at the same edge clears it again.
+    // An ACK may have freed the subframe already, and the entry would then
+    // stand for the number 64 higher. The index alone decides, because the
+    // number 64 higher is never issued while the subframe is in flight.
+    wire [INDEX_BITS-1:0] sent_offset = tx_sent_seq[INDEX_BITS-1:0] - base_index;
+    wire                  sent_inside = {{(12-INDEX_BITS){1'b0}}, sent_offset} < outstanding;
     wire [WINDOW-1:0] free_mask   = {WINDOW{ack_apply}} & freed;
     wire [WINDOW-1:0] apply_mask  = {WINDOW{ack_apply}} & ~freed & sent;
-    wire [WINDOW-1:0] sent_mask   = {WINDOW{ev_tx_subframe}} & ({{(WINDOW-1){1'b0}}, 1'b1} << tx_sent_seq[INDEX_BITS-1:0]);
+    wire [WINDOW-1:0] sent_mask   = {WINDOW{ev_tx_subframe & sent_inside}} & ({{(WINDOW-1){1'b0}}, 1'b1} << tx_sent_seq[INDEX_BITS-1:0]);
     wire [WINDOW-1:0] take_mask   = {WINDOW{retx_take}} & ({{(WINDOW-1){1'b0}}, 1'b1} << retx_take_seq[INDEX_BITS-1:0]);
     wire [WINDOW-1:0] probe_mask  = ({{(WINDOW-1){1'b0}}, 1'b1} << base_index) & sent & {WINDOW{next != base}};
     wire [WINDOW-1:0] expire_mask = {WINDOW{expiry & synced}} & (unacked_any ? (sent & ~acked) : probe_mask);
@@ -188,7 +195,7 @@
             acked  <= {WINDOW{1'b0}};
             queued <= {WINDOW{1'b0}};
         end else begin
-            sent   <= (sent & ~free_mask) | sent_mask;
+            sent   <= (sent | sent_mask) & ~free_mask;
             acked  <= (acked & ~free_mask & ~apply_mask) | (apply_mask & ack_bits);
             queued <= ((queued & ~free_mask & ~apply_mask) | (apply_mask & ~ack_bits) | expire_mask) & ~take_mask;
         end
