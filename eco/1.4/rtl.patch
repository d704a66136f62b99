--- a/rtl/cheddar_mac.v
+++ b/rtl/cheddar_mac.v
@@ -92,6 +92,7 @@
     wire        tx_new_allowed;
     wire        tx_new_issue;
     wire        tx_new_hold;
+    wire        tx_host_stop;
     wire        agg_valid;
     wire [63:0] agg_data;
     wire        agg_header;
@@ -127,6 +128,7 @@
     wire [63:0] rx_ack_bitmap;
     wire        rx_ack_sync;
     wire        link_hold;
+    wire        ack_applying;
     wire        ack_valid;
     wire [63:0] ack_data;
     wire        ack_last;
@@ -198,6 +200,7 @@
         .tx_new_allowed     (tx_new_allowed),
         .tx_new_issue       (tx_new_issue),
         .tx_new_hold        (tx_new_hold),
+        .tx_host_stop       (tx_host_stop),
         .agg_valid          (agg_valid),
         .agg_data           (agg_data),
         .agg_header         (agg_header),
@@ -261,6 +264,7 @@
         .tx_waiting      (tx_waiting),
         .ev_tx_timeout   (ev_tx_timeout),
         .ev_ack_received (ev_ack_received),
+        .ack_applying    (ack_applying),
         .ev_ack_ignored  (ev_ack_ignored)
     );
 
@@ -279,6 +283,7 @@
         .agg_ready        (agg_ready),
         .agg_host_open    (agg_host_open),
         .tx_new_hold      (tx_new_hold),
+        .tx_host_stop     (tx_host_stop),
         .retry_read_start (retry_read_start),
         .retry_read_abort (retry_read_abort),
         .retry_read_slot  (retry_read_slot),
@@ -296,6 +301,7 @@
         .tx_waiting       (tx_waiting),
         .tx_base          (tx_base),
         .link_hold        (link_hold),
+        .ack_applying     (ack_applying),
         .ack_valid        (ack_valid),
         .ack_data         (ack_data),
         .ack_last         (ack_last),
--- a/rtl/mac_retry_buffer.v
+++ b/rtl/mac_retry_buffer.v
@@ -53,10 +53,12 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             reading <= 1'b0;
-        end else if (retry_read_abort) begin
-            reading <= 1'b0;
         end else if (retry_read_start & ~reading) begin
+            // A start never meets an abort, and release 1.3's gates give it
+            // priority, which release 1.4 keeps
             reading <= 1'b1;
+        end else if (retry_read_abort) begin
+            reading <= 1'b0;
         end else if (issue & (read_beat == 5'd31)) begin
             reading <= 1'b0;
         end
--- a/rtl/mac_tx_aggregator.v
+++ b/rtl/mac_tx_aggregator.v
@@ -18,6 +18,7 @@
     input         tx_new_allowed,
     output        tx_new_issue,
     input         tx_new_hold,
+    input         tx_host_stop,
 
     output        agg_valid,
     output [63:0] agg_data,
@@ -160,7 +161,9 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             host_tx_ready <= 1'b0;
-        end else if (in_final) begin
+        end else if (in_final | tx_host_stop) begin
+            // tx_host_stop comes only between subframes, where it acts as
+            // tx_new_hold; release 1.4's gates take it before the branches
             host_tx_ready <= 1'b0;
         end else if (between) begin
             host_tx_ready <= tx_new_allowed & ~tx_new_hold & room;
--- a/rtl/mac_tx_mux.v
+++ b/rtl/mac_tx_mux.v
@@ -21,6 +21,7 @@
     output        agg_ready,
     input         agg_host_open,
     output        tx_new_hold,
+    output        tx_host_stop,
 
     output        retry_read_start,
     output        retry_read_abort,
@@ -40,6 +41,7 @@
     input         tx_waiting,
     input  [11:0] tx_base,
     input         link_hold,
+    input         ack_applying,
 
     input         ack_valid,
     input  [63:0] ack_data,
@@ -153,6 +155,29 @@
     wire out_free = ~out_valid | phy_tx_ready;
     wire preempt  = link_hold | ack_valid;
 
+    // Retransmission looked at but not yet taken from the queue
+    wire peeked   = (retx_loaded & ~retx_taken) | pending_take;
+
+    // An ACK inside our open frame
+    // A PHY that breaks its contract can deliver an ACK while our frame is
+    // open (design review G9). In the cycle before the edge at which the
+    // window applies it, a retransmission taken from the queue that is
+    // loaded, or whose header waits in the data path register, is dropped as
+    // an abort drops it, and that header is not taken at the edge, so that no
+    // number the ACK frees goes out after it. The ACK queues the number again
+    // if it leaves it in [base, next) unacknowledged. A retransmission only
+    // looked at is left to the rules between frames, and the frame decisions
+    // still see the header.
+    // The abort empties the retry buffer's queue, which can still hold the
+    // last beats of the retransmission before, so a drop behind one is owed
+    // until its last beat has loaded.
+    reg  drop_owed;
+    wire header_retx = m_header & source[1];
+    wire retx_next   = source[1] ? m_header : retx_loaded;
+    wire ack_drop    = (ack_applying | drop_owed) & ~peeked & retx_next;
+    wire m_present   = m_valid & ~(ack_applying & ~peeked & header_retx);
+
+
     // Fixed headers
     wire [63:8] sync_fields = {SIGNATURE, TYPE_SYNC, 12'd0, 12'd0, 1'b0, 11'd0};
     wire [7:0]  sync_check;
@@ -177,6 +202,19 @@
     wire data_ok     = start_clear & ~tx_waiting & ~sync_request & (park_valid | (m_valid & m_header));
     wire dp_next     = (m_valid & m_header) | (agg_valid & agg_header) | retx_loaded | retx_valid;
 
+    // A frame that nothing follows
+    // A drop can leave our open frame with nothing to follow a CRC beat that
+    // went without end (design review I7), so we end it with the close beat
+    // (end alone, data 0) as after a reset. While the data path is empty
+    // between subframes and nothing is certain, the host is stopped as at a
+    // CRC beat, and once no first beat can arrive the state goes to CLOSE.
+    // closing keeps the host stopped until the close beat is accepted, and
+    // that acceptance ends our data frame, so waiting for ack starts there.
+    // With a PHY that keeps its contract this never happens.
+    reg  closing;
+    wire end_pending = (state == DATA) & ~held_owed & ~m_present & (source == SOURCE_NONE) & ~dp_next;
+    wire close_now   = end_pending & ~agg_host_open;
+
     always @(*) begin
         u_valid    = 1'b0;
         u_data     = 64'd0;
@@ -252,14 +290,17 @@
             end
 
             DATA: begin
-                u_valid  = held_owed | m_valid;
+                u_valid  = held_owed | m_present;
                 u_data   = held_owed ? held_data : m_data;
                 u_header = ~held_owed & m_header;
                 u_absorb = 1'b1;
                 u_from_m = ~held_owed;
-                if (~held_owed & m_valid & u_ready & m_last) begin
+                if (~held_owed & m_present & u_ready & m_last) begin
                     state_next = DATA_CRC;
                 end
+                if (close_now) begin
+                    state_next = CLOSE;
+                end
             end
 
             ACK_CRC, SYNC_CRC: begin
@@ -384,13 +425,22 @@
     assign ev_tx_retransmit = retx_crc_accepted;
     assign ack_sent         = ack_crc_accepted;
     assign ev_ack_sent      = ack_crc_accepted;
-    assign tx_data_end      = data_end_accepted;
+    assign tx_data_end      = closing ? end_accepted : data_end_accepted;
     assign tx_sync_end      = sync_end_accepted;
     assign tx_sent_seq      = crc_seq;
     assign tx_busy          = state != IDLE;
     assign tx_new_hold      = ((state == DATA_CRC) & ~dp_next) | (state == DATA_END);
+    assign tx_host_stop     = end_pending | closing;
     assign ack_ready        = u_ack & u_take;
 
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            closing <= 1'b0;
+        end else begin
+            closing <= close_now | (closing & ~end_accepted);
+        end
+    end
+
     // Running CRC
     wire [31:0] crc_seed = u_header ? 32'hFFFFFFFF : crc_state;
     wire [31:0] crc_update;
@@ -421,11 +471,18 @@
     // Inside an open frame the next retransmission is taken from the queue as
     // soon as the retry buffer is free. Between frames it is only looked at:
     // its queued bit stays set until the PHY accepts its first beat.
-    wire peeked   = (retx_loaded & ~retx_taken) | pending_take;
     wire prefetch = running & ~retx_loaded & ~pending_take & retx_valid & retry_read_idle;
-    wire peek     = (state == IDLE) & ~peeked & ~retx_loaded & (source == SOURCE_NONE) & ~m_valid &
+    wire peek     = (state == IDLE) & ~peeked & ~retx_loaded & (source == SOURCE_NONE) & ~m_present &
                     ~park_valid & ~agg_valid & retx_valid & retry_read_idle & ~preempt & ~tx_waiting;
-    wire abort    = peeked & (((state == IDLE) & preempt) | start_withdrawn);
+    wire abort    = (peeked & (((state == IDLE) & preempt) | start_withdrawn)) | ack_drop;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            drop_owed <= 1'b0;
+        end else begin
+            drop_owed <= (drop_owed & ~abort) | (ack_applying & retx_loaded & source[1]);
+        end
+    end
 
     assign retry_read_start = prefetch | peek;
     assign retry_read_slot  = retx_seq[5:0];
@@ -488,7 +545,7 @@
 
     // Data path loading
     wire m_take           = u_take & u_from_m;
-    wire m_free           = ~m_valid | m_take;
+    wire m_free           = ~m_present | m_take;
     wire drop_retx        = abort & (source == SOURCE_RETX);
     wire new_header_ready = (source == SOURCE_NONE) & agg_valid & agg_header;
     wire load_new_header  = m_free & new_header_ready;
@@ -542,10 +599,13 @@
             retx_loaded  <= 1'b0;
             pending_take <= 1'b0;
         end else begin
-            if (abort) begin
-                retx_loaded <= 1'b0;
-            end else if (retry_read_start) begin
+            // A start never meets an abort. The start comes first because
+            // release 1.3's gates give it priority, and release 1.4 changes
+            // metal only.
+            if (retry_read_start) begin
                 retx_loaded <= 1'b1;
+            end else if (abort) begin
+                retx_loaded <= 1'b0;
             end else if (load_retx_header) begin
                 retx_loaded <= 1'b0;
             end
--- a/rtl/mac_tx_window.v
+++ b/rtl/mac_tx_window.v
@@ -42,6 +42,7 @@
 
     output        ev_tx_timeout,
     output        ev_ack_received,
+    output        ack_applying,
     output        ev_ack_ignored
 );
 
@@ -291,6 +292,7 @@
     assign tx_waiting      = waiting;
     assign ev_tx_timeout   = expiry;
     assign ev_ack_received = ack_apply | ack_adopt;
+    assign ack_applying    = ack_apply;
     assign ev_ack_ignored  = ack_ignore;
 
 endmodule
