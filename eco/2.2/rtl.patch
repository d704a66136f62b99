--- a/rtl/cheddar_mac.v
+++ b/rtl/cheddar_mac.v
@@ -164,6 +164,8 @@
     wire              drain_active;
     wire [5:0]        drain_slot;
     wire [WINDOW-1:0] rx_marks;
+    wire [11:0]       ack_head;
+    wire [6:0]        ack_gap;
 
     // The chains are stitched after placement, and no register holds bits 31:16
     // of the write data or their strobes.
@@ -376,6 +378,8 @@
         .rx_marks       (rx_marks),
         .rx_head        (rx_head),
         .rx_fresh       (rx_fresh),
+        .ack_head       (ack_head),
+        .ack_gap        (ack_gap),
         .ev_rx_subframe (ev_rx_subframe),
         .ev_rx_resync   (ev_rx_resync)
     );
@@ -428,7 +432,8 @@
         .ack_request      (ack_request),
         .ack_request_sync (ack_request_sync),
         .rx_marks         (rx_marks),
-        .rx_head          (rx_head),
+        .rx_head          (ack_head),
+        .rx_gap           (ack_gap),
         .ack_owed         (ack_owed),
         .ack_valid        (ack_valid),
         .ack_data         (ack_data),
--- a/rtl/mac_ack_generator.v
+++ b/rtl/mac_ack_generator.v
@@ -1,8 +1,11 @@
-// Block-ack source. On a request we load the ACK header for the current head
-// and, in the same cycle, rotate the marks by the head's upper bits. The lower
-// bits are rotated on the way into the output register, so the bitmap beat is
-// ready one cycle after the header. A request that arrives once the header has
-// gone is kept and served with a new snapshot after ack_sent.
+// Block-ack source. On a request we load the ACK header for the effective
+// head (the skip target while the receiver skips forward) and, in the same
+// cycle, rotate the marks by its upper bits. The lower bits are rotated on
+// the way into the output register, so the bitmap beat is ready one cycle
+// after the header. Bits that would stand for entries below the effective
+// head, from WINDOW minus the gap up, go out as 0. A request that arrives
+// once the header has gone is kept and served with a new snapshot after
+// ack_sent.
 module mac_ack_generator #(
     parameter WINDOW = 64
 ) (
@@ -14,6 +17,7 @@
     input               ack_request_sync,
     input  [WINDOW-1:0] rx_marks,
     input  [11:0]       rx_head,
+    input  [6:0]        rx_gap,
     output              ack_owed,
 
     output reg          ack_valid,
@@ -65,6 +69,7 @@
 
     reg [WINDOW-1:0] coarse;
     reg [2:0]        fine_shift;
+    reg [6:0]        bit_limit;
     wire             snapshot_clk;
 
     mac_clock_gate u_snapshot_gate (
@@ -77,18 +82,27 @@
     always @(posedge snapshot_clk) begin
         coarse     <= marks_turned;
         fine_shift <= rx_head[2:0];
+        bit_limit  <= WINDOW[6:0] - rx_gap;
     end
 
     // Fine rotate into the output register
     wire [INDEX_BITS-1:0] fine_back     = {INDEX_BITS{1'b0}} - {{(INDEX_BITS - 3){1'b0}}, fine_shift};
     wire [WINDOW-1:0]     coarse_turned = (coarse >> fine_shift) | (coarse << fine_back);
     wire [63:0]           bitmap;
+    reg  [WINDOW-1:0]     below_limit;
+
+    integer bit_index;
+    always @(*) begin
+        for (bit_index = 0; bit_index < WINDOW; bit_index = bit_index + 1) begin
+            below_limit[bit_index] = (bit_index < bit_limit);
+        end
+    end
 
     generate
         if (WINDOW < 64) begin : g_pad
-            assign bitmap = {{(64 - WINDOW){1'b0}}, coarse_turned};
+            assign bitmap = {{(64 - WINDOW){1'b0}}, coarse_turned & below_limit};
         end else begin : g_full
-            assign bitmap = coarse_turned;
+            assign bitmap = coarse_turned & below_limit;
         end
     endgenerate
 
--- a/rtl/mac_rx_scoreboard.v
+++ b/rtl/mac_rx_scoreboard.v
@@ -1,8 +1,13 @@
 // Receive window. We hold one mark per entry, the head (the next number owed
-// to the host) and the fresh flag. A DATA header is judged when it arrives,
-// but its effect on the head (adoption while fresh, or a resync) and its mark
-// are applied only when the subframe's CRC beat passes, so a cut or corrupted
-// subframe changes nothing. The head entry starts a release once it is marked.
+// to the host), the fresh flag and, while we skip forward, the skip target.
+// A DATA header is judged when it arrives, but its effect on the head
+// (adoption while fresh, or a resync) and its mark are applied only when the
+// subframe's CRC beat passes, so a cut or corrupted subframe changes nothing.
+// The head entry starts a release once it is marked. A resync to a base
+// ahead of the head, up to WINDOW past the effective head, keeps the marks:
+// the peer has freed every number below its base, so the marked ones go to
+// the host first and the others are passed over until the head reaches the
+// base.
 module mac_rx_scoreboard #(
     parameter WINDOW = 64
 ) (
@@ -29,6 +34,8 @@
     output [WINDOW-1:0] rx_marks,
     output [11:0]       rx_head,
     output              rx_fresh,
+    output [11:0]       ack_head,
+    output [6:0]        ack_gap,
 
     output reg          ev_rx_subframe,
     output reg          ev_rx_resync
@@ -40,13 +47,32 @@
     reg [11:0]       head;
     reg              fresh;
 
+    reg              skipping;
+    reg [11:0]       target;
+
     // Header judgement
-    wire [11:0] behind     = head - header_base;
+    // The window is judged against the effective head, the skip target
+    // while we skip forward. A base outside it moves the window: forward to
+    // the base, keeping the marks, when the base lies between head and
+    // WINDOW past the effective head, and otherwise by clearing the
+    // scoreboard. The peer's own base never lies further on, so a base that
+    // does is false and clears, as before. A subframe is written only inside
+    // the window of both the head and the effective head that the move
+    // would give, so no number below the skip target is written.
+    wire [11:0] effective  = skipping ? target : head;
+    wire [11:0] behind     = effective - header_base;
+    wire [11:0] ahead_by   = header_base - head;
+    wire [11:0] lead       = effective - head;
+    wire [12:0] reach      = {1'b0, lead} + WINDOW[12:0];
     wire        outside    = ({20'd0, behind} > WINDOW);
+    wire        ahead      = ({1'b0, ahead_by} <= reach);
     wire        move       = fresh | outside;
-    wire [11:0] new_head   = move ? header_base : head;
+    wire        clears     = fresh | (outside & ~ahead);
+    wire [11:0] new_head   = clears ? header_base : head;
+    wire [11:0] new_ahead  = move ? header_base : effective;
     wire [11:0] offset     = header_seq - new_head;
-    wire        in_window  = ({20'd0, offset} < WINDOW);
+    wire [11:0] offset_e   = header_seq - new_ahead;
+    wire        in_window  = ({20'd0, offset} < WINDOW) & ({20'd0, offset_e} < WINDOW);
     // A subframe that would move the head is still held to the marks of the
     // current window, because the move only happens if its CRC passes.
     wire        entry_free = ~marks[header_seq[INDEX_BITS-1:0]];
@@ -57,6 +83,7 @@
     reg                  pending;
     reg                  pending_move;
     reg                  pending_resync;
+    reg                  pending_clears;
     reg [11:0]           pending_head;
     reg [INDEX_BITS-1:0] pending_index;
 
@@ -76,7 +103,8 @@
         if (header_valid) begin
             pending_move   <= move;
             pending_resync <= ~fresh & outside;
-            pending_head   <= new_head;
+            pending_clears <= clears;
+            pending_head   <= header_base;
             pending_index  <= header_seq[INDEX_BITS-1:0];
         end
     end
@@ -87,35 +115,59 @@
     // being released is never the one that subframe writes.
     wire head_marked = marks[head[INDEX_BITS-1:0]];
 
+
     assign release_start = release_ready & head_marked & ~sync_clear;
 
     // Base reached
-    // Releases go on while a subframe that moves the head is pending. Once
-    // they have brought head to its base, the move is dropped and head and
-    // marks stay as they are, because moving head back would deliver those
-    // subframes twice. A release that lands on the commit edge itself is
-    // caught by the compare.
+    // Releases and skips go on while a subframe that moves the head is
+    // pending. Once they have brought head to its base, or head is there
+    // when the header is judged, the move is dropped and head and marks stay
+    // as they are, because moving head back would deliver those subframes
+    // twice. A release that lands on the commit edge itself is caught by the
+    // compare.
     wire at_base = (head == pending_head);
     reg  base_reached;
 
     always @(posedge clk) begin
         if (!rst_n) begin
             base_reached <= 1'b0;
+        end else if (header_valid) begin
+            base_reached <= (head == header_base);
         end else begin
-            base_reached <= ~header_valid & (base_reached | at_base);
+            base_reached <= base_reached | at_base;
         end
     end
 
+    // Skip forward
+    // While head is below the skip target, an entry that is not marked is
+    // passed over, one a cycle. Never in the cycle that judges a header,
+    // whose decision is not registered yet, never the entry that the pending
+    // subframe writes, and never from the base of a pending move on once
+    // head has reached it, even when a release has carried head past it.
+    wire [INDEX_BITS-1:0] head_index = head[INDEX_BITS-1:0];
+    wire at_target  = (head == target);
+    wire own_entry  = pending & header_accept & (pending_index == head_index);
+    wire move_base  = pending & pending_move & (at_base | base_reached);
+    wire skip       = skipping & ~at_target & ~head_marked & ~own_entry & ~move_base & ~header_valid & ~sync_clear;
+    wire [11:0] gap = target - head;
+
+    assign ack_head = effective;
+    assign ack_gap  = ~skipping ? 7'd0 : (({20'd0, gap} >= WINDOW) ? WINDOW[6:0] : gap[6:0]);
+
     // Window update
     wire commit    = pending & subframe_done;
     wire set_mark  = commit & header_accept & subframe_pass;
-    wire moved     = commit & subframe_pass & pending_move & (fresh | ~(base_reached | at_base));
-    wire clear_all = sync_clear | (moved & pending_resync);
-    wire update    = release_start | commit | sync_clear;
+    wire reached   = base_reached | at_base;
+    wire moved     = commit & subframe_pass & pending_move & (fresh | ~reached);
+    wire dropped   = commit & subframe_pass & pending_move & ~fresh & reached;
+    wire clear_all = sync_clear | (moved & pending_resync & pending_clears);
+    wire forward   = moved & ~pending_clears;
+    wire advance   = release_start | skip;
+    wire update    = advance | commit | sync_clear | (skipping & at_target);
 
     wire [WINDOW-1:0] one       = {{(WINDOW - 1){1'b0}}, 1'b1};
     wire [WINDOW-1:0] set_bits  = set_mark ? (one << pending_index) : {WINDOW{1'b0}};
-    wire [WINDOW-1:0] head_bit  = release_start ? (one << head[INDEX_BITS-1:0]) : {WINDOW{1'b0}};
+    wire [WINDOW-1:0] head_bit  = release_start ? (one << head_index) : {WINDOW{1'b0}};
     wire [WINDOW-1:0] keep_bits = clear_all ? {WINDOW{1'b0}} : ~head_bit;
 
     wire window_clk;
@@ -129,17 +181,27 @@
 
     always @(posedge window_clk) begin
         if (!rst_n) begin
-            marks <= {WINDOW{1'b0}};
-            head  <= 12'd0;
-            fresh <= 1'b1;
+            marks    <= {WINDOW{1'b0}};
+            head     <= 12'd0;
+            fresh    <= 1'b1;
+            skipping <= 1'b0;
+            target   <= 12'd0;
         end else begin
             marks <= (marks & keep_bits) | set_bits;
-            if (moved) begin
+            if (moved & pending_clears) begin
                 head  <= pending_head;
                 fresh <= 1'b0;
-            end else if (release_start) begin
+            end else if (advance) begin
                 head  <= head + 12'd1;
             end
+            if (sync_clear | (moved & pending_clears) | dropped) begin
+                skipping <= 1'b0;
+            end else if (forward) begin
+                skipping <= 1'b1;
+                target   <= pending_head;
+            end else if (skipping & at_target) begin
+                skipping <= 1'b0;
+            end
             if (sync_clear) begin
                 fresh <= 1'b0;
             end
