--- a/rtl/mac_tx_window.v
+++ b/rtl/mac_tx_window.v
@@ -41,7 +41,8 @@
     output        tx_waiting,
 
     output        ev_tx_timeout,
-    output        ev_ack_received
+    output        ev_ack_received,
+    output        ev_ack_ignored
 );
 
     localparam INDEX_BITS = (WINDOW > 32) ? 6 : 5;
@@ -94,15 +95,18 @@
     wire [11:0]         ssn_offset = ack_ssn - base;
     reg                 ack_apply;
     reg                 ack_adopt;
+    reg                 ack_ignore;
     reg  [INDEX_BITS:0] free_length;
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            ack_apply <= 1'b0;
-            ack_adopt <= 1'b0;
-        end else begin
-            ack_apply <= ack_captured & synced & (ssn_offset <= outstanding);
-            ack_adopt <= ack_captured & ~synced & ack_answers_sync;
+            ack_apply  <= 1'b0;
+            ack_adopt  <= 1'b0;
+            ack_ignore <= 1'b0;
+        end else begin
+            ack_apply  <= ack_captured & synced & (ssn_offset <= outstanding);
+            ack_adopt  <= ack_captured & ~synced & ack_answers_sync;
+            ack_ignore <= ack_captured & (synced ? (ssn_offset > outstanding) : ~ack_answers_sync);
         end
     end
 
@@ -280,5 +284,6 @@
     assign tx_waiting      = waiting;
     assign ev_tx_timeout   = expiry;
     assign ev_ack_received = ack_apply | ack_adopt;
+    assign ev_ack_ignored  = ack_ignore;
 
 endmodule
--- a/rtl/mac_counters.v
+++ b/rtl/mac_counters.v
@@ -20,6 +20,7 @@
     input             ev_rx_dropped,
     input             ev_rx_resync,
     input             ev_host_framing,
+    input             ev_ack_ignored,
 
     output     [31:0] count_tx_subframes,
     output     [31:0] count_tx_retransmits,
@@ -30,10 +31,11 @@
     output     [31:0] count_rx_crc_errors,
     output     [31:0] count_rx_dropped,
     output     [31:0] count_rx_resyncs,
-    output     [31:0] count_host_framing
+    output     [31:0] count_host_framing,
+    output     [31:0] count_acks_ignored
 );
 
-    localparam COUNTERS = 10;
+    localparam COUNTERS = 11;
 
     reg  [COUNTERS-1:0]    event_seen;
     reg                    clear_toggle_copy;
@@ -44,7 +46,8 @@
 
     // Events are registered here first because they come from all over the block.
     always @(posedge clk) begin
-        event_seen <= {ev_host_framing,
+        event_seen <= {ev_ack_ignored,
+                       ev_host_framing,
                        ev_rx_resync,
                        ev_rx_dropped,
                        ev_rx_crc_error,
@@ -101,5 +104,6 @@
     assign count_rx_dropped     = count[32*7 +: 32];
     assign count_rx_resyncs     = count[32*8 +: 32];
     assign count_host_framing   = count[32*9 +: 32];
+    assign count_acks_ignored   = count[32*10 +: 32];
 
 endmodule
--- a/rtl/mac_regs.v
+++ b/rtl/mac_regs.v
@@ -50,7 +50,8 @@
     input      [31:0] count_rx_crc_errors,
     input      [31:0] count_rx_dropped,
     input      [31:0] count_rx_resyncs,
-    input      [31:0] count_host_framing
+    input      [31:0] count_host_framing,
+    input      [31:0] count_acks_ignored
 );
 
     localparam [9:0] WORD_ID             = 10'h000;
@@ -70,6 +71,7 @@
     localparam [9:0] WORD_RX_DROPPED     = 10'h00F;
     localparam [9:0] WORD_RX_RESYNCS     = 10'h010;
     localparam [9:0] WORD_HOST_FRAMING   = 10'h011;
+    localparam [9:0] WORD_ACKS_IGNORED   = 10'h012;
 
     localparam [31:0] ID_VALUE          = 32'h4348_4D41;
     localparam [15:0] ACK_TIMEOUT_RESET = 16'h0200;
@@ -240,6 +242,7 @@
             WORD_RX_DROPPED:     read_value = count_rx_dropped;
             WORD_RX_RESYNCS:     read_value = count_rx_resyncs;
             WORD_HOST_FRAMING:   read_value = count_host_framing;
+            WORD_ACKS_IGNORED:   read_value = count_acks_ignored;
             default:             read_value = 32'd0;
         endcase
     end
--- a/rtl/cheddar_mac.v
+++ b/rtl/cheddar_mac.v
@@ -69,6 +69,7 @@
     wire        ev_tx_timeout;
     wire        ev_ack_sent;
     wire        ev_ack_received;
+    wire        ev_ack_ignored;
     wire        ev_host_framing;
     wire        ev_rx_subframe;
     wire        ev_rx_crc_error;
@@ -85,6 +86,7 @@
     wire [31:0] count_rx_dropped;
     wire [31:0] count_rx_resyncs;
     wire [31:0] count_host_framing;
+    wire [31:0] count_acks_ignored;
 
     // Transmit side
     wire        tx_new_allowed;
@@ -258,7 +260,8 @@
         .tx_synced       (tx_synced),
         .tx_waiting      (tx_waiting),
         .ev_tx_timeout   (ev_tx_timeout),
-        .ev_ack_received (ev_ack_received)
+        .ev_ack_received (ev_ack_received),
+        .ev_ack_ignored  (ev_ack_ignored)
     );
 
     mac_tx_mux u_tx_mux (
@@ -469,7 +472,8 @@
         .count_rx_crc_errors  (count_rx_crc_errors),
         .count_rx_dropped     (count_rx_dropped),
         .count_rx_resyncs     (count_rx_resyncs),
-        .count_host_framing   (count_host_framing)
+        .count_host_framing   (count_host_framing),
+        .count_acks_ignored   (count_acks_ignored)
     );
 
     mac_counters u_counters (
@@ -488,6 +492,7 @@
         .ev_rx_dropped        (ev_rx_dropped),
         .ev_rx_resync         (ev_rx_resync),
         .ev_host_framing      (ev_host_framing),
+        .ev_ack_ignored       (ev_ack_ignored),
         .count_tx_subframes   (count_tx_subframes),
         .count_tx_retransmits (count_tx_retransmits),
         .count_tx_timeouts    (count_tx_timeouts),
@@ -497,7 +502,8 @@
         .count_rx_crc_errors  (count_rx_crc_errors),
         .count_rx_dropped     (count_rx_dropped),
         .count_rx_resyncs     (count_rx_resyncs),
-        .count_host_framing   (count_host_framing)
+        .count_host_framing   (count_host_framing),
+        .count_acks_ignored   (count_acks_ignored)
     );
 
 endmodule
