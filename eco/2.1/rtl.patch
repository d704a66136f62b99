--- a/rtl/cheddar_mac.v
+++ b/rtl/cheddar_mac.v
@@ -268,7 +268,9 @@
         .ev_ack_ignored  (ev_ack_ignored)
     );
 
-    mac_tx_mux u_tx_mux (
+    mac_tx_mux #(
+        .WINDOW (WINDOW)
+    ) u_tx_mux (
         .clk              (core_clock),
         .rst_n            (core_rst_n),
         .phy_tx_valid     (phy_tx_valid),
--- a/rtl/mac_rx_deaggregator.v
+++ b/rtl/mac_rx_deaggregator.v
@@ -223,17 +223,11 @@
 
     // Fresh receiver
     // A data frame is answered only once the receiver has a head from the
-    // peer. Earlier frames and a SYNC show in rx_fresh, but the subframes of
-    // this frame commit too late for that, so they are tracked here.
-    reg frame_headed;
-
-    always @(posedge clk) begin
-        if (beat) begin
-            frame_headed <= data_done | (~in_start & frame_headed);
-        end
-    end
-
-    wire data_answered = data_frame & (~rx_fresh | frame_headed | data_done);
+    // peer, which a subframe gives at a passing CRC beat. rx_fresh shows that
+    // two cycles after the beat, so a subframe that ends with the frame or in
+    // the cycle before is taken from its own CRC check here.
+    wire data_passed   = data_done & crc_good;
+    wire data_answered = data_frame & (~rx_fresh | (subframe_done & subframe_pass) | data_passed);
 
     always @(posedge clk) begin
         if (!rst_n) begin
--- a/rtl/mac_rx_scoreboard.v
+++ b/rtl/mac_rx_scoreboard.v
@@ -82,17 +82,34 @@
     end
 
     // Release start
-    // The head entry may not start a release while a header that moves the
-    // head is being judged or is pending, because its slot could then be
-    // written by the new window.
+    // A release takes only an entry that was marked when the pending header
+    // was judged, and a header is refused on a marked entry, so the slot
+    // being released is never the one that subframe writes.
     wire head_marked = marks[head[INDEX_BITS-1:0]];
 
-    assign release_start = release_ready & head_marked & ~header_valid & ~(pending & pending_move) & ~sync_clear;
+    assign release_start = release_ready & head_marked & ~sync_clear;
+
+    // Base reached
+    // Releases go on while a subframe that moves the head is pending. Once
+    // they have brought head to its base, the move is dropped and head and
+    // marks stay as they are, because moving head back would deliver those
+    // subframes twice. A release that lands on the commit edge itself is
+    // caught by the compare.
+    wire at_base = (head == pending_head);
+    reg  base_reached;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            base_reached <= 1'b0;
+        end else begin
+            base_reached <= ~header_valid & (base_reached | at_base);
+        end
+    end
 
     // Window update
     wire commit    = pending & subframe_done;
     wire set_mark  = commit & header_accept & subframe_pass;
-    wire moved     = commit & subframe_pass & pending_move;
+    wire moved     = commit & subframe_pass & pending_move & (fresh | ~(base_reached | at_base));
     wire clear_all = sync_clear | (moved & pending_resync);
     wire update    = release_start | commit | sync_clear;
 
--- a/rtl/mac_tx_mux.v
+++ b/rtl/mac_tx_mux.v
@@ -4,7 +4,9 @@
 // running CRC-32 over every unit and insert its CRC beat. Until the PHY takes
 // the first beat of a SYNC or data frame, a received frame or an owed ACK can
 // still push that frame back, so we keep what is needed to offer it again.
-module mac_tx_mux (
+module mac_tx_mux #(
+    parameter WINDOW = 64
+) (
     input         clk,
     input         rst_n,
 
@@ -62,6 +64,8 @@
     localparam [3:0]  TYPE_DATA = 4'h1;
     localparam [3:0]  TYPE_SYNC = 4'h3;
 
+    localparam INDEX_BITS = (WINDOW > 32) ? 6 : 5;
+
     // Frame states
     localparam [3:0] CLOSE     = 4'd0;
     localparam [3:0] IDLE      = 4'd1;
@@ -139,6 +143,10 @@
     reg        subframe_retry;
     reg [11:0] crc_seq;
 
+    // Subframes of the open aggregate
+    reg [INDEX_BITS-1:0] frame_count;
+    reg                  frame_full;
+
     // Beat offered to the output stage
     reg        u_valid;
     reg [63:0] u_data;
@@ -171,10 +179,13 @@
     // The abort empties the retry buffer's queue, which can still hold the
     // last beats of the retransmission before, so a drop behind one is owed
     // until its last beat has loaded.
+    // A frame that ends at the aggregate bound can leave a taken
+    // retransmission behind, which is dropped the same way once the frame
+    // has ended. The ACK or expiry that ends waiting for ack queues it again.
     reg  drop_owed;
     wire header_retx = m_header & source[1];
     wire retx_next   = source[1] ? m_header : retx_loaded;
-    wire ack_drop    = (ack_applying | drop_owed) & ~peeked & retx_next;
+    wire ack_drop    = (ack_applying | drop_owed | (state == DATA_END)) & ~peeked & retx_next;
     wire m_present   = m_valid & ~(ack_applying & ~peeked & header_retx);
 
 
@@ -316,14 +327,15 @@
             // The aggregate ends here unless another subframe is certain. A
             // first beat might still be accepted from the host at the coming
             // edge, so while that can happen we hold the CRC beat one cycle
-            // and ask the aggregator to close ready.
+            // and ask the aggregator to close ready. The WINDOW-th subframe
+            // always ends it, and whatever follows opens the next frame.
             DATA_CRC: begin
-                u_valid = dp_next | ~agg_host_open;
+                u_valid = dp_next | ~agg_host_open | frame_full;
                 u_data  = crc_beat;
-                u_end   = ~dp_next;
+                u_end   = ~dp_next | frame_full;
                 u_tag   = subframe_retry ? TAG_RETX_CRC : TAG_NEW_CRC;
                 if (u_valid & u_ready) begin
-                    state_next = dp_next ? DATA : DATA_END;
+                    state_next = (dp_next & ~frame_full) ? DATA : DATA_END;
                 end
             end
 
@@ -467,6 +479,20 @@
         end
     end
 
+    // Aggregate bound
+    // An ACK that frees a subframe in flight, or one inside our open frame,
+    // makes room in the window for more than WINDOW subframes in one frame,
+    // so we count them here rather than trust the window.
+    always @(posedge clk) begin
+        if (!rst_n | (state == IDLE)) begin
+            frame_count <= {INDEX_BITS{1'b0}};
+            frame_full  <= 1'b0;
+        end else if (u_take & (state == DATA_CRC)) begin
+            frame_count <= frame_count + 1'b1;
+            frame_full  <= ({{(32 - INDEX_BITS){1'b0}}, frame_count} == WINDOW - 2);
+        end
+    end
+
     // Retransmission reads
     // Inside an open frame the next retransmission is taken from the queue as
     // soon as the retry buffer is free. Between frames it is only looked at:
