--- a/rtl/mac_tx_window.v
+++ b/rtl/mac_tx_window.v
@@ -166,9 +166,15 @@
     end
 
     // Entry updates
+    // The CRC beat of a new subframe sets its entry only while the number is
+    // still in [base, next). An ACK may have freed it already, and the entry
+    // would then stand for the number 64 higher.
+    wire [11:0]       base_after  = ack_apply ? ack_ssn : base;
+    wire [11:0]       sent_offset = tx_sent_seq - base_after;
+    wire              sent_live   = sent_offset < (next - base_after);
     wire [WINDOW-1:0] free_mask   = {WINDOW{ack_apply}} & freed;
     wire [WINDOW-1:0] apply_mask  = {WINDOW{ack_apply}} & ~freed & sent;
-    wire [WINDOW-1:0] sent_mask   = {WINDOW{ev_tx_subframe}} & ({{(WINDOW-1){1'b0}}, 1'b1} << tx_sent_seq[INDEX_BITS-1:0]);
+    wire [WINDOW-1:0] sent_mask   = {WINDOW{ev_tx_subframe & sent_live}} & ({{(WINDOW-1){1'b0}}, 1'b1} << tx_sent_seq[INDEX_BITS-1:0]);
     wire [WINDOW-1:0] take_mask   = {WINDOW{retx_take}} & ({{(WINDOW-1){1'b0}}, 1'b1} << retx_take_seq[INDEX_BITS-1:0]);
     wire [WINDOW-1:0] probe_mask  = ({{(WINDOW-1){1'b0}}, 1'b1} << base_index) & sent & {WINDOW{next != base}};
     wire [WINDOW-1:0] expire_mask = {WINDOW{expiry & synced}} & (unacked_any ? (sent & ~acked) : probe_mask);
