diff --git a/model/mac_model.sv b/model/mac_model.sv
index a71846c..08166fd 100644
--- a/model/mac_model.sv
+++ b/model/mac_model.sv
@@ -22,7 +22,8 @@ package mac_model_pkg;
   localparam int C_RX_DROPPED = 7;
   localparam int C_RX_RESYNCS = 8;
   localparam int C_HOST_FRAMING = 9;
-  localparam int COUNTERS = 10;
+  localparam int C_ACKS_IGNORED = 10;
+  localparam int COUNTERS = 11;
 
   function automatic string counter_name(int index);
     case (index)
@@ -35,7 +36,8 @@ package mac_model_pkg;
       C_RX_CRC_ERRORS: return "RX_CRC_ERRORS";
       C_RX_DROPPED: return "RX_DROPPED";
       C_RX_RESYNCS: return "RX_RESYNCS";
-      default: return "HOST_FRAMING";
+      C_HOST_FRAMING: return "HOST_FRAMING";
+      default: return "ACKS_IGNORED";
     endcase
   endfunction
 
@@ -194,8 +196,14 @@ package mac_model_pkg;
 
     longint count[COUNTERS];
 
+    // Ignored ACKs of each kind since the model was built, kept across resets
+    int ignored_unsynced;
+    int ignored_out_of_range;
+
     function new(int window_size);
       window = window_size;
+      ignored_unsynced = 0;
+      ignored_out_of_range = 0;
       reset();
     endfunction
 
@@ -263,10 +271,15 @@ package mac_model_pkg;
       end
     endfunction
 
-    // Rule 5.4, and 5.1 while unsynced, where only the answer to a SYNC counts
+    // Rule 5.4, and 5.1 while unsynced, where only the answer to a SYNC counts.
+    // Every valid ACK counts once, in ACKS_RECEIVED or ACKS_IGNORED.
     function bit accept_ack(int ssn, bit [63:0] bitmap, bit sync_answer);
       if (!synced) begin
-        if (!sync_answer) return 0;
+        if (!sync_answer) begin
+          count[C_ACKS_IGNORED]++;
+          ignored_unsynced++;
+          return 0;
+        end
         reset_tx();
         synced = 1;
         base = ssn;
@@ -274,7 +287,11 @@ package mac_model_pkg;
         count[C_ACKS_RECEIVED]++;
         return 1;
       end
-      if (seq_diff(ssn, base) > outstanding()) return 0;
+      if (seq_diff(ssn, base) > outstanding()) begin
+        count[C_ACKS_IGNORED]++;
+        ignored_out_of_range++;
+        return 0;
+      end
       for (int s = base; s != ssn; s = seq_add(s, 1)) begin
         sent[s] = 0;
         acked[s] = 0;
diff --git a/tb/README.rst b/tb/README.rst
index 3c5c583..ca032df 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,9 @@ reset. A repeat is accepted only where a restarted receiver takes its head
 from a base behind its old one, or where the predictor has just applied a
 resync (receive rule 4b) and head moves back to the peer's base, as the
 specification allows. Counters and status registers are read over AXI4-Lite
-and compared with the model.
+and compared with the model. The model counts every valid ACK that reaches
+the transmit window once, in ACKS_RECEIVED when the window takes it and in
+ACKS_IGNORED when transmit rule 1 or 4 ignores it.
 
 Files
 =====
@@ -54,7 +56,9 @@ prints ``BENCH FAIL`` with the first fault and raises ``$error``. Every run
 has a watchdog and prints ``FIGURE tx_latency_cycles`` and
 ``FIGURE ack_turnaround_cycles``, and fails when a qualifying beat or ACK
 exceeds 6 or 10 cycles. The figures follow the definitions in
-*Cheddar-MAC interface*, section "Measured figures".
+*Cheddar-MAC interface*, section "Measured figures". The last lines also
+give the ignored ACKs that the model saw, those ignored while unsynced and
+those out of range.
 
 .. list-table::
    :header-rows: 1
@@ -82,7 +86,9 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
        a third far base among them.
    * - ``acks``
      - Lost and corrupted ACKs both ways, old ACKs delivered again after
-       newer ones, ACKs later than the ack timer, a stalled peer host that
+       newer ones, an ACK of an older window that arrives behind base while
+       our subframes are out (it must be ignored and counted in
+       ACKS_IGNORED), ACKs later than the ack timer, a stalled peer host that
        closes the window and draws probes, and an ACK_TIMEOUT below 64.
    * - ``host_stall``
      - A fast host against a ``host_rx`` that stalls for longer than a window,
@@ -92,7 +98,12 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
      - Core and register resets alone in mid-traffic, a core reset while an
        aggregate is open, reads during and accesses right after each reset,
        a COMMAND clear followed by each reset, and a register reset alone
-       long after a COMMAND, which must not clear the counters.
+       long after a COMMAND, which must not clear the counters. Then
+       ACKS_IGNORED across each reset alone, on ACKs sent by the bench.
+       Out-of-range ACKs, one with the sync-answer flag, must go on counting
+       through a register reset, the count must read 0 during a core reset,
+       and an ACK without the flag that arrives before our SYNC is answered
+       must count after it.
    * - ``reset_cycles``
      - Resets at their minimum length, alone and together, at random points
        of the traffic, then swept over every core cycle of a COMMAND write and
@@ -101,6 +112,9 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
      - Write orders, WSTRB, misaligned, read-only and unmapped addresses, a
        read and a write meeting on one register, slow B and R channels,
        counters read while counting, clears during traffic, tx_enable off.
+       Then a COMMAND clear swept one core cycle at a time across the
+       increment of an accepted ACK and of an ignored one (see "Limits of
+       the bench").
    * - ``wrap``
      - Both directions start near 4096 and run across the wrap.
    * - ``peer_reset``
@@ -111,7 +125,8 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
        and bitmap-acknowledged subframes after the peer's receiver restarts.
    * - ``cases``
      - The counterexamples of the protocol models (see "Protocol models" in
-       the specification): a stale ACK after a core reset, a fresh receiver
+       the specification): a stale ACK after a core reset, which the
+       unsynced window must ignore and count, a fresh receiver
        with the window across the wrap, ACKs meeting the ack timer, an ACK
        repeated as a new subframe starts, the slot of a held release with and
        without a far base, and the corrupted copy of a parked subframe. Then
@@ -201,6 +216,15 @@ rather than at an exact edge:
   start of its frame if that came first, until the beat left. A stall earlier
   in the frame leaves a backlog that no design can work off at 34 PHY beats
   per 32 host beats.
+* The bench cannot see the edge at which a COMMAND clear reaches the
+  counters, so a read near a clear accepts the count with or without the
+  events around it. The clear sweep of ``axi`` is stricter. Each step sends
+  one ACK before the clear and one at the step's offset, so the count is at
+  least 1 when the clear comes and a read above 1 means the clear lost. At
+  every offset ACKS_IGNORED must read as ACKS_RECEIVED did for an accepted
+  ACK, and the sweep must cross from cleared to counted. This checks that
+  both counters take the event at the same edge and let the clear win,
+  which holds as far as ACKS_RECEIVED is right.
 * Where the specification leaves a count open, a range is accepted: a partial
   subframe at the end of a frame, and a subframe both dropped and failing its
   CRC (RX_DROPPED or not).
diff --git a/tb/tb_peer_reset.svh b/tb/tb_peer_reset.svh
index 01d17d9..6cc8664 100644
--- a/tb/tb_peer_reset.svh
+++ b/tb/tb_peer_reset.svh
@@ -118,7 +118,9 @@
   // M1: the peer's ACK of a frame cut by our core reset reaches us before
   // our SYNC goes; subframe 0 of that frame was lost, so 1 is parked.
   task automatic case_stale_ack_after_reset();
+    int unsynced;
     drain(20000);
+    unsynced = pred.m.ignored_unsynced;
     peer.ack_delay_min = 1;
     peer.ack_delay_max = 1;
     next_air_data_mask = 64'h1;
@@ -130,6 +132,7 @@
     traffic(4, 0);
     settle_and_check();
     peer.ack_delay_max = 6;
+    if (pred.m.ignored_unsynced == unsynced) fail("the stale ACK did not reach the window while it was unsynced");
   endtask
 
   // M2: our receiver restarts with the peer's window across 4095 to 0 and
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index a42b553..a8eb60e 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -151,6 +151,34 @@
     if (peer.data_frames_sent < target) fail($sformatf("the peer sent no data frame within %0d cycles", limit));
   endtask
 
+  // A valid ACK of our own making, sent ahead of the peer's next frame
+  task automatic inject_ack(int ssn, bit sync_answer);
+    phy_beat_t frame[$];
+    push_control(frame, TYPE_ACK, ssn, 0, sync_answer);
+    while (replay_pending) cycles(1);
+    replay_frame = frame;
+    replay_pending = 1;
+  endtask
+
+  // An SSN half the sequence space past base is out of range at any window
+  task automatic inject_ignored_ack();
+    inject_ack(seq_add(pred.m.base, SEQ_MODULUS / 2), 0);
+  endtask
+
+  task automatic wait_injected(int limit);
+    longint deadline = cycle + limit;
+    while ((replay_pending || rx_active) && cycle < deadline) cycles(1);
+    if (replay_pending || rx_active) fail($sformatf("injected ACK not delivered within %0d cycles", limit));
+  endtask
+
+  task automatic read_counter(int index, output bit [31:0] data, output bit ok);
+    bit [1:0] response;
+    longint ar_edge;
+    longint r_edge;
+    axi_read(A_COUNTERS + 4 * index, data, response, ok, ar_edge, r_edge);
+    if (ok) check_counter_read(index, data, ar_edge, r_edge);
+  endtask
+
   always @(posedge core_clk) begin
     if (started && pred.resyncs_seen != resyncs_handled) begin
       resyncs_handled = pred.resyncs_seen;
@@ -202,6 +230,7 @@
     end
     $display("delivered %0d subframes to the peer and %0d to host_rx in %0d cycles, %0d core and %0d register resets",
              host_to_peer.delivered, pred.host_rx_stream.delivered, cycle, core_resets, reg_resets);
+    $display("ignored ACKs: %0d while unsynced, %0d out of range", pred.m.ignored_unsynced, pred.m.ignored_out_of_range);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
     $finish(0);
@@ -484,6 +513,8 @@
   // Lost, corrupted and late block acks, timeouts, probes, a closed window
 
   task automatic test_acks();
+    int ignored;
+    int old_base;
     cycle_limit = 70000;
     set_ack_timeout(100);
     peer.timeout = 150;
@@ -510,6 +541,17 @@
     inj_stale_ack_pct = 0;
     peer.max_aggregate = window;
 
+    // An ACK of an older window, behind base while our subframes are out
+    ignored = pred.m.ignored_out_of_range;
+    old_base = pred.m.base;
+    traffic(4, 0);
+    drain(20000);
+    traffic(8, 0);
+    while (pred.m.next == pred.m.base) cycles(1);
+    inject_ack(old_base, 0);
+    settle_and_check();
+    if (pred.m.ignored_out_of_range == ignored) fail("the ACK behind base was not ignored as out of range");
+
     // Late: the peer answers after our timer has expired
     peer.ack_delay_min = 120;
     peer.ack_delay_max = 180;
@@ -639,6 +681,61 @@
     check_all_counters();
 
     settle_and_check();
+    ignored_across_resets();
+    settle_and_check();
+  endtask
+
+  // ACKS_IGNORED across each reset alone. The first ACK carries the
+  // sync-answer flag, which a synced window ignores out of range all the
+  // same. The count goes on through a register reset and is 0 during a core
+  // reset. After the core reset an ACK without the flag comes in ahead of
+  // the answer to our SYNC.
+  task automatic ignored_across_resets();
+    bit [31:0] data;
+    bit ok;
+    longint earlier;
+    int unsynced;
+    drain(30000);
+    inject_ack(seq_add(pred.m.base, SEQ_MODULUS / 2), 1);
+    wait_injected(200);
+    repeat (2) begin
+      inject_ignored_ack();
+      wait_injected(200);
+    end
+    cycles(30);
+    earlier = pred.m.count[C_ACKS_IGNORED];
+    if (earlier < 3) fail($sformatf("the model counts %0d ignored ACKs, expected at least 3", earlier));
+    read_counter(C_ACKS_IGNORED, data, ok);
+
+    fork
+      reg_reset_pulse(8);
+      begin
+        cycles(2);
+        repeat (2) begin
+          inject_ignored_ack();
+          wait_injected(200);
+        end
+      end
+    join
+    cycles(30);
+    read_counter(C_ACKS_IGNORED, data, ok);
+    if (ok && data != earlier + 2)
+      fail($sformatf("ACKS_IGNORED reads %0d after a register reset, expected %0d", data, earlier + 2));
+
+    fork
+      core_reset_pulse(40);
+      begin
+        cycles(16);
+        read_counter(C_ACKS_IGNORED, data, ok);
+        if (ok && data != 0) fail($sformatf("ACKS_IGNORED reads %0d during a core reset", data));
+      end
+    join
+    unsynced = pred.m.ignored_unsynced;
+    inject_ack(pred.m.base, 0);
+    wait_injected(400);
+    if (pred.m.ignored_unsynced != unsynced + 1) fail("the ACK sent after the core reset was not judged while unsynced");
+    cycles(200);
+    read_counter(C_ACKS_IGNORED, data, ok);
   endtask
 
   // Minimum-length resets from random states, and swept across register transfers
@@ -730,6 +827,67 @@
       fail($sformatf("racing read returns %h, neither %h nor %h", data, old_value, new_value));
   endtask
 
+  // COMMAND meeting the increment of one ACK, accepted or ignored. A first
+  // ACK leaves a count of at least 1 ahead of the clear, so a read above 1
+  // means the clear lost to the increment.
+  localparam int CLEAR_LEAD = 12;
+
+  task automatic clear_meets_ack(bit ignored, int offset, output int value);
+    bit [1:0] response;
+    bit ok;
+    longint complete;
+    bit [31:0] data;
+    int index = ignored ? C_ACKS_IGNORED : C_ACKS_RECEIVED;
+    if (ignored) inject_ignored_ack();
+    else inject_ack(pred.m.base, 0);
+    wait_injected(200);
+    cycles(30);
+    @(posedge reg_clk);
+    #1;
+    fork
+      begin
+        cycles(CLEAR_LEAD);
+        axi_write(A_COMMAND, 1, 4'hF, ORDER_TOGETHER, response, ok, complete);
+      end
+      begin
+        cycles(offset);
+        if (ignored) inject_ignored_ack();
+        else inject_ack(pred.m.base, 0);
+      end
+    join
+    wait_injected(200);
+    cycles(30);
+    read_counter(index, data, ok);
+    value = data;
+    if (trace) $display("%0d clear meets ACK at offset %0d: %s reads %0d", cycle, offset, counter_name(index), data);
+    if (ok && data > 1) fail($sformatf("%s reads %0d after a clear that met its increment, expected 0 or 1", counter_name(index), data));
+  endtask
+
+  // The sweep moves the ACK across the clear one core cycle at a time, and
+  // stops three offsets after the first counted one. Both counters take the
+  // event at the same edge, so ACKS_IGNORED must follow ACKS_RECEIVED at
+  // every offset.
+  task automatic test_clear_meets_ack();
+    int received;
+    int ignored;
+    int previous = 0;
+    int zeros = 0;
+    int ones = 0;
+    drain(20000);
+    for (int offset = 0; offset < 2 * CLEAR_LEAD && ones < 3; offset++) begin
+      clear_meets_ack(0, offset, received);
+      clear_meets_ack(1, offset, ignored);
+      if (ignored != received)
+        fail($sformatf("clear sweep offset %0d: ACKS_IGNORED reads %0d, ACKS_RECEIVED %0d",
+                       offset, ignored, received));
+      if (ignored < previous) fail($sformatf("clear sweep offset %0d: ACKS_IGNORED lost an ACK counted at an earlier offset", offset));
+      previous = ignored;
+      if (ignored == 0) zeros++;
+      else if (ignored == 1) ones++;
+    end
+    if (zeros == 0 || ones == 0) fail($sformatf("the sweep did not cross the clear (%0d cleared, %0d counted)", zeros, ones));
+  endtask
+
   task automatic test_axi();
     bit [31:0] data;
     bit [1:0] response;
@@ -745,7 +903,7 @@
     read_check(A_COMMAND);
     read_check(A_WINDOW);
     read_check(12'h01C);
-    read_check(12'h048);
+    read_check(12'h04C);
     read_check(12'h100);
     read_check(12'hFFC);
 
@@ -782,6 +940,7 @@
     write_check(A_WINDOW, 32'h0);
     write_check(A_TX_STATUS, 32'hFFFFFFFF);
     write_check(A_COUNTERS + 4 * C_RX_SUBFRAMES, 32'h1234);
+    write_check(A_COUNTERS + 4 * C_ACKS_IGNORED, 32'h1234);
     write_check(12'h01C, 32'hFFFFFFFF);
     write_check(12'h800, 32'hFFFFFFFF);
     read_check(A_ID);
@@ -824,6 +983,9 @@
       fail("new subframes taken from the host while tx_enable is 0");
     write_check(A_CONTROL, 1);
     settle_and_check();
+
+    test_clear_meets_ack();
+    settle_and_check();
   endtask
 
   // Sequence numbers wrapping at 4096 in both directions
