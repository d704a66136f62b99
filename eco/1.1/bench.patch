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
index 3c5c583..d86fd3e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,8 @@ The peer is built on the transaction-level reference model in
 resynchronizes by the specification's window rules. A second instance of the
 same model predicts the DUT, and every frame the DUT sends is checked against
 it: header fields and check, CRC-32, base, retry flag, sequence order, the close
-beat after each core reset, and the SSN and bitmap of every ACK.
+beat after each core reset, and the SSN and bitmap of every ACK. An aggregate
+must not end while the model still has an entry queued (transmit rule 8).
 
 End to end, every subframe a host hands over must reach the other host once,
 in order and intact. Loss is accepted only for subframes in flight across a
@@ -18,7 +19,12 @@ reset. A repeat is accepted only where a restarted receiver takes its head
 from a base behind its old one, or where the predictor has just applied a
 resync (receive rule 4b) and head moves back to the peer's base, as the
 specification allows. Counters and status registers are read over AXI4-Lite
-and compared with the model.
+and compared with the model. The model counts every valid ACK that reaches
+the transmit window once, in ACKS_RECEIVED when the window takes it and in
+ACKS_IGNORED when transmit rule 1 or 4 ignores it. The predictor judges an
+ACK at the edge after the one that samples its ``phy_rx_end`` beat, once the
+host beat of that edge has been taken, so next includes every new subframe
+whose first beat was accepted up to that edge.
 
 Files
 =====
@@ -54,7 +60,9 @@ prints ``BENCH FAIL`` with the first fault and raises ``$error``. Every run
 has a watchdog and prints ``FIGURE tx_latency_cycles`` and
 ``FIGURE ack_turnaround_cycles``, and fails when a qualifying beat or ACK
 exceeds 6 or 10 cycles. The figures follow the definitions in
-*Cheddar-MAC interface*, section "Measured figures".
+*Cheddar-MAC interface*, section "Measured figures". The last lines also
+give the ignored ACKs that the model saw, those ignored while unsynced and
+those out of range.
 
 .. list-table::
    :header-rows: 1
@@ -82,8 +90,17 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
        a third far base among them.
    * - ``acks``
      - Lost and corrupted ACKs both ways, old ACKs delivered again after
-       newer ones, ACKs later than the ack timer, a stalled peer host that
-       closes the window and draws probes, and an ACK_TIMEOUT below 64.
+       newer ones, an ACK of an older window that arrives behind base while
+       our subframes are out (it must be ignored and counted in
+       ACKS_IGNORED), and two ACKs back to back after our aggregate, where the
+       second carries the old base and must be judged behind the new one.
+       Then an ACK one past next while the host offers a new subframe from
+       the edge that samples the ACK's ``phy_rx_end`` beat and the two edges
+       after it, and every bitmap bit once clear and once set: a full
+       aggregate loses its first subframe and the odd ones on the air, the
+       next its first and the even ones, and the retransmissions must follow
+       the bitmap. Then ACKs later than the ack timer, a stalled peer host
+       that closes the window and draws probes, and an ACK_TIMEOUT below 64.
    * - ``host_stall``
      - A fast host against a ``host_rx`` that stalls for longer than a window,
        host subframes offered during received aggregates, gaps between and
@@ -92,15 +109,27 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
      - Core and register resets alone in mid-traffic, a core reset while an
        aggregate is open, reads during and accesses right after each reset,
        a COMMAND clear followed by each reset, and a register reset alone
-       long after a COMMAND, which must not clear the counters.
+       long after a COMMAND, which must not clear the counters. Then
+       ACKS_IGNORED across each reset alone, on ACKs sent by the bench.
+       Out-of-range ACKs, one with the sync-answer flag, must go on counting
+       through a register reset, the count must read 0 during a core reset,
+       and an ACK without the flag that arrives before our SYNC is answered
+       must count after it. Last, right after a core reset, an answer to our
+       SYNC and a plain ACK back to back, which must both count in
+       ACKS_RECEIVED.
    * - ``reset_cycles``
      - Resets at their minimum length, alone and together, at random points
        of the traffic, then swept over every core cycle of a COMMAND write and
-       of a counter read.
+       of a counter read. A register reset first sampled at the register
+       edge after the one that completes a COMMAND write must cancel the
+       clear, and one sampled later must let it fire.
    * - ``axi``
      - Write orders, WSTRB, misaligned, read-only and unmapped addresses, a
        read and a write meeting on one register, slow B and R channels,
        counters read while counting, clears during traffic, tx_enable off.
+       Then a COMMAND clear swept one core cycle at a time across the
+       increment of an accepted ACK and of an ignored one (see "Limits of
+       the bench").
    * - ``wrap``
      - Both directions start near 4096 and run across the wrap.
    * - ``peer_reset``
@@ -111,7 +140,8 @@ exceeds 6 or 10 cycles. The figures follow the definitions in
        and bitmap-acknowledged subframes after the peer's receiver restarts.
    * - ``cases``
      - The counterexamples of the protocol models (see "Protocol models" in
-       the specification): a stale ACK after a core reset, a fresh receiver
+       the specification): a stale ACK after a core reset, which the
+       unsynced window must ignore and count, a fresh receiver
        with the window across the wrap, ACKs meeting the ack timer, an ACK
        repeated as a new subframe starts, the slot of a held release with and
        without a far base, and the corrupted copy of a parked subframe. Then
@@ -201,6 +231,23 @@ rather than at an exact edge:
   start of its frame if that came first, until the beat left. A stall earlier
   in the frame leaves a backlog that no design can work off at 34 PHY beats
   per 32 host beats.
+* The bench cannot see the edge at which a COMMAND clear reaches the
+  counters, so a read near a clear accepts the count with or without the
+  events around it. The clear sweep of ``axi`` is exact. The toggle flips at
+  the register edge after the write completes, because a register reset
+  sampled there still cancels the clear, and the core copy follows one edge
+  later, so the counters clear three core edges after the completing edge.
+  An ACK counts at the fifth edge after the one that samples its
+  ``phy_rx_end`` beat, and a clear at that edge wins. Each step sends one ACK
+  well before the clear and one at the step's offset, and the count must
+  then read 1 when the second ACK's end edge is at most one edge before the
+  completing edge, and 0 otherwise. The sweep covers five edges before the
+  completing edge to two after it, for an accepted and for an ignored ACK.
+  It sees only the difference between the two edges, not each one.
+* No run sends an ACK that frees a subframe whose first beat has been taken
+  from the host but whose CRC beat the PHY has not yet accepted. Transmit
+  rules 3 and 5 then want that number gone from the window, but the RTL
+  retransmits the number 64 on at the next ACK, outside [base, next).
 * Where the specification leaves a count open, a range is accepted: a partial
   subframe at the end of a frame, and a subframe both dropped and failing its
   CRC (RX_DROPPED or not).
diff --git a/tb/tb_agents.svh b/tb/tb_agents.svh
index ec77a40..b86a764 100644
--- a/tb/tb_agents.svh
+++ b/tb/tb_agents.svh
@@ -49,6 +49,7 @@
   bit [3:0] rx_kind;
   int rx_pos = 0;
   bit rx_active = 0;
+  longint rx_end_edge = -1;
   int rx_idle_left = 0;
   longint rx_gap_until = 0;
   bit rx_allowed = 1;
@@ -181,6 +182,7 @@
 
     // host_tx
     if (host_accept && !reset_now) host_source_accepted();
+    if (!reset_now) pred.judge_ack();
 
     // phy_tx
     if (trace && tx_accept && !phy_tx_start && phy_tx_end && phy_tx_data == 0) $display("%0d close beat", cycle);
@@ -356,8 +358,9 @@
       dut_rx_parser.beat(b.data, b.start, b.last, b.error, cycle);
       if (b.last) ack_ready_stayed = 1;
     end
+    if (b.last) rx_end_edge = cycle;
     rx_pos++;
-    if (b.last) begin
+    if (b.last && rx_pos == rx_frame.size()) begin
       rx_active = 0;
       peer.frame_done(rx_kind);
       rx_frames_delivered++;
diff --git a/tb/tb_axi.svh b/tb/tb_axi.svh
index ffed5f9..1cd846c 100644
--- a/tb/tb_axi.svh
+++ b/tb/tb_axi.svh
@@ -15,6 +15,8 @@
 
   longint last_command_edge = -100;
   longint pre_clear[COUNTERS];
+  longint pre_clear_slack[COUNTERS];
+  longint late_slack[COUNTERS];
   bit [31:0] reg_control = 32'h1;
   bit [31:0] reg_ack_timeout = 32'h200;
   bit reg_reset_seen = 0;
@@ -46,9 +48,9 @@
       reg_control = 32'h1;
       reg_ack_timeout = 32'h200;
       if (started) apply_registers();
-      // A clear written at the edge before may have been masked by the reset
-      if (started && edge_index() - last_command_edge <= 2)
-        for (int i = 0; i < COUNTERS; i++) pred.slack[i] += pre_clear[i];
+      // A clear completed at the register edge before never fires, because
+      // the reset catches its toggle. A core reset clears the counts anyway.
+      if (started && core_rst_n && edge_index() - last_command_edge == 2) cancel_clear();
     end
     b_hold = axi_bvalid && !axi_bready && !reset_now;
     b_hold_resp = axi_bresp;
@@ -242,14 +244,25 @@
     for (int i = 0; i < COUNTERS; i++) begin
       longint earlier = count_history[(at - COUNT_LAG + HISTORY) % HISTORY][i];
       longint late = pred.m.count[i] - earlier;
-      pre_clear[i] = pred.m.count[i] + pred.slack[i];
+      pre_clear[i] = pred.m.count[i];
+      pre_clear_slack[i] = pred.slack[i];
+      late_slack[i] = late > 0 ? late : 0;
       pred.m.count[i] = 0;
-      pred.slack[i] = late > 0 ? late : 0;
+      pred.slack[i] = late_slack[i];
       clear_count[i] = 0;
     end
     clear_settle = at + 3;
   endfunction
 
+  function automatic void cancel_clear();
+    if (trace) $display("%0d register reset cancels the clear completed at %0d", now_cycle, last_command_edge);
+    for (int i = 0; i < COUNTERS; i++) begin
+      pred.m.count[i] += pre_clear[i];
+      pred.slack[i] += pre_clear_slack[i] - late_slack[i];
+    end
+    clear_settle = -1;
+  endfunction
+
   always @(posedge core_clk) begin
     if (started && clear_settle >= 0 && edge_index() >= clear_settle) begin
       for (int i = 0; i < COUNTERS; i++) begin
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
diff --git a/tb/tb_predictor.svh b/tb/tb_predictor.svh
index e0dce77..010b89a 100644
--- a/tb/tb_predictor.svh
+++ b/tb/tb_predictor.svh
@@ -53,6 +53,14 @@ class dut_predictor extends frame_sink;
   longint last_data_end;
   bit have_data_end;
 
+  // A valid ACK waits one edge for its judgement, so that next includes a
+  // first host beat accepted at the edge after its phy_rx_end beat
+  bit ack_pending;
+  int pending_ssn;
+  bit [63:0] pending_bitmap;
+  bit pending_sync;
+  longint pending_end;
+
   int resyncs_seen;
   int forced_expiries;
   longint synced_at;
@@ -129,6 +137,7 @@ class dut_predictor extends frame_sink;
     disqualified_at = now_cycle;
     last_rx_frame = -1;
     retx_data_left = 0;
+    ack_pending = 0;
   endfunction
 
   // Receive side: beats the bench delivers on phy_rx
@@ -238,7 +247,7 @@ class dut_predictor extends frame_sink;
     if (trace) $display("%0d rx frame of %0d beats, control %0d, header %h", f.time_end, f.beats, f.control_ok, f.header);
     if (f.beats == 3) begin
       if (f.control_ok) begin
-        if (f.kind == TYPE_ACK) ack_received(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
+        if (f.kind == TYPE_ACK) hold_ack(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
         else begin
           clearing(f.time_end);
           m.sync_received();
@@ -277,6 +286,22 @@ class dut_predictor extends frame_sink;
     rx_in_frame = 1;
   endfunction
 
+  function void hold_ack(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
+    judge_ack();
+    ack_pending = 1;
+    pending_ssn = ssn;
+    pending_bitmap = bitmap;
+    pending_sync = sync_answer;
+    pending_end = now;
+  endfunction
+
+  // Called at each edge after the host beat of that edge
+  function void judge_ack();
+    if (!ack_pending) return;
+    ack_pending = 0;
+    ack_received(pending_ssn, pending_bitmap, pending_sync, pending_end);
+  endfunction
+
   // A valid ACK reached the transmit side (rule 5.4 or 5.1)
   function void ack_received(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
     longint t = m.effective_timeout();
@@ -659,6 +684,10 @@ class dut_predictor extends frame_sink;
       if (pending_new.size() > 0)
         if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
           fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
+      // No ACK or expiry can come while our frame is open, so what is
+      // queued now was queued at the last subframe boundary
+      if (m.any_queued())
+        fail($sformatf("aggregate ended while seq %0d is queued (base %0d next %0d)", m.first_queued(), m.base, m.next));
     end
   endfunction
 
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index a42b553..5953768 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -22,7 +22,7 @@
            pred.m.synced && pred.m.base == pred.m.next && !pred.m.any_queued() &&
            peer.m.synced && peer.m.base == peer.m.next &&
            !pred.waiting && !peer.waiting && pred.owed.size() == 0 && peer.owed.size() == 0 &&
-           !rx_active && !phy_open && !pred.in_frame && pred.release_idle() &&
+           !rx_active && !phy_open && !pred.in_frame && !pred.ack_pending && pred.release_idle() &&
            !pred.m.release_ready() && !peer.m.release_ready() && sink_beat == 0 &&
            host_to_peer.complete() && pred.host_rx_stream.complete();
   endfunction
@@ -151,6 +151,38 @@
     if (peer.data_frames_sent < target) fail($sformatf("the peer sent no data frame within %0d cycles", limit));
   endtask
 
+  // Frames of our own making, sent back to back ahead of the peer's next frame
+  task automatic inject_frames(phy_beat_t frames[$]);
+    while (replay_pending) cycles(1);
+    replay_frame = frames;
+    replay_pending = 1;
+  endtask
+
+  task automatic inject_ack(int ssn, bit sync_answer);
+    phy_beat_t frame[$];
+    push_control(frame, TYPE_ACK, ssn, 0, sync_answer);
+    inject_frames(frame);
+  endtask
+
+  // An SSN half the sequence space past base is out of range at any window
+  task automatic inject_ignored_ack();
+    inject_ack(seq_add(pred.m.base, SEQ_MODULUS / 2), 0);
+  endtask
+
+  task automatic wait_injected(int limit);
+    longint deadline = cycle + limit;
+    while ((replay_pending || rx_active || pred.ack_pending) && cycle < deadline) cycles(1);
+    if (replay_pending || rx_active || pred.ack_pending) fail($sformatf("injected ACK not delivered within %0d cycles", limit));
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
@@ -202,6 +234,7 @@
     end
     $display("delivered %0d subframes to the peer and %0d to host_rx in %0d cycles, %0d core and %0d register resets",
              host_to_peer.delivered, pred.host_rx_stream.delivered, cycle, core_resets, reg_resets);
+    $display("ignored ACKs: %0d while unsynced, %0d out of range", pred.m.ignored_unsynced, pred.m.ignored_out_of_range);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
     $finish(0);
@@ -481,9 +514,66 @@
     settle_and_check();
   endtask
 
+  // Every bitmap bit once clear and once set over a sent entry. A full
+  // aggregate loses its first subframe and then either the odd or the even
+  // ones on the air, so the ACK keeps SSN at base and its bitmap alternates.
+  bit [63:0] walk_masks[2] = '{64'hAAAA_AAAA_AAAA_AAAB, 64'h5555_5555_5555_5555};
+
+  task automatic bitmap_walk();
+    foreach (walk_masks[pass]) begin
+      int base;
+      int lost = 0;
+      for (int i = 0; i < window; i++) lost += walk_masks[pass][i];
+      drain(20000);
+      base = pred.m.base;
+      next_air_data_mask = walk_masks[pass];
+      traffic(window, 0);
+      while (pred.m.base == base && !pred.m.any_queued()) cycles(1);
+      if (pred.m.base != base || pred.m.queued_count() != lost)
+        fail($sformatf("bitmap pass %0d: base %0d and %0d queued after the ACK, expected base %0d and %0d queued",
+                       pass, pred.m.base, pred.m.queued_count(), base, lost));
+      settle_and_check();
+    end
+  endtask
+
+  // Two ACKs back to back after our aggregate. The first frees every
+  // subframe, so the second, at the old base, is judged behind the new base.
+  task automatic ack_pair();
+    phy_beat_t frames[$];
+    int old_base;
+    int ignored;
+    drain(20000);
+    old_base = pred.m.base;
+    traffic(4, 0);
+    while (!pred.waiting) cycles(1);
+    ignored = pred.m.ignored_out_of_range;
+    push_control(frames, TYPE_ACK, pred.m.next, 0, 0);
+    push_control(frames, TYPE_ACK, old_base, 0, 0);
+    inject_frames(frames);
+    wait_injected(400);
+    if (pred.m.ignored_out_of_range != ignored + 1) fail("the second ACK of a pair was not judged after the first");
+    settle_and_check();
+  endtask
+
+  // An ACK one past next while the host offers a new subframe. It is in
+  // range only if the subframe's first beat was accepted by the edge after
+  // the one that sampled the ACK's phy_rx_end beat. The host offers that
+  // beat from the end edge on, delayed by lead edges, so the model settles
+  // each step by the edge at which the beat is taken.
+  task automatic ack_one_past_next(int lead);
+    drain(20000);
+    inject_ack(seq_add(pred.m.next, 1), 0);
+    cycles(lead);
+    traffic(1, 0);
+    wait_injected(400);
+    settle_and_check();
+  endtask
+
   // Lost, corrupted and late block acks, timeouts, probes, a closed window
 
   task automatic test_acks();
+    int ignored;
+    int old_base;
     cycle_limit = 70000;
     set_ack_timeout(100);
     peer.timeout = 150;
@@ -510,6 +600,21 @@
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
+    ack_pair();
+    for (int lead = 2; lead <= 4; lead++) ack_one_past_next(lead);
+    bitmap_walk();
+
     // Late: the peer answers after our timer has expired
     peer.ack_delay_min = 120;
     peer.ack_delay_max = 180;
@@ -639,6 +744,80 @@
     check_all_counters();
 
     settle_and_check();
+    ignored_across_resets();
+    settle_and_check();
+    sync_answer_pair();
+  endtask
+
+  // Right after a core reset, an answer to our SYNC and a plain ACK back to
+  // back. The window is synced by the time it judges the second one, so
+  // both count in ACKS_RECEIVED.
+  task automatic sync_answer_pair();
+    phy_beat_t frames[$];
+    int unsynced;
+    drain(30000);
+    core_reset_pulse(4);
+    unsynced = pred.m.ignored_unsynced;
+    push_control(frames, TYPE_ACK, peer.m.head, 0, 1);
+    push_control(frames, TYPE_ACK, peer.m.head, 0, 0);
+    inject_frames(frames);
+    wait_injected(400);
+    if (pred.m.ignored_unsynced != unsynced || pred.m.count[C_ACKS_RECEIVED] < 2)
+      fail("the ACK right behind the answer to our SYNC was not judged synced");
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
@@ -730,6 +909,80 @@
       fail($sformatf("racing read returns %h, neither %h nor %h", data, old_value, new_value));
   endtask
 
+  // COMMAND meeting the increment of one ACK, accepted or ignored. A first
+  // ACK leaves a count of 1 ahead of the clear, so the read afterwards tells
+  // whether the second one survived it.
+  //
+  // The toggle flips at the register edge after the one that completes the
+  // write, since a register reset sampled there still cancels the clear, and
+  // the core copy follows one edge later. The counters therefore clear 3 core
+  // edges after the completing edge. An ACK counts at the fifth edge after
+  // the one that sampled its phy_rx_end beat, and a clear at that edge wins,
+  // so the ACK survives when its end edge is at most one edge before the
+  // completing one.
+  localparam int CLEAR_LEAD = 12;
+  localparam int CLEAR_EDGE = 3;
+  localparam int COUNT_EDGE = 5;
+
+  task automatic clear_meets_ack(bit ignored, int offset, output int value, output int distance);
+    bit [1:0] response;
+    bit ok;
+    longint complete;
+    bit [31:0] data;
+    int expected;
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
+    distance = int'(rx_end_edge - complete);
+    expected = rx_end_edge + COUNT_EDGE > complete + CLEAR_EDGE;
+    if (trace) $display("%0d clear meets ACK at offset %0d: end edge %0d, write completed at %0d, %s reads %0d",
+                        cycle, offset, rx_end_edge, complete, counter_name(index), data);
+    if (ok && data != expected)
+      fail($sformatf("%s reads %0d, expected %0d, for an ACK whose end was sampled %0d edges after the clear completed",
+                     counter_name(index), data, expected, distance));
+  endtask
+
+  // The sweep moves the second ACK across the clear one core cycle at a
+  // time, from 5 edges before the completing edge to 2 after it
+  task automatic test_clear_meets_ack();
+    int received;
+    int ignored;
+    int distance;
+    int cleared = 0;
+    int counted = 0;
+    drain(20000);
+    for (int offset = 0; offset < 2 * CLEAR_LEAD; offset++) begin
+      clear_meets_ack(0, offset, received, distance);
+      if (distance < -5) continue;
+      clear_meets_ack(1, offset, ignored, distance);
+      if (ignored != received)
+        fail($sformatf("clear sweep at %0d edges: ACKS_IGNORED reads %0d, ACKS_RECEIVED %0d", distance, ignored, received));
+      if (ignored == 0) cleared++;
+      else counted++;
+      if (distance >= 2) break;
+    end
+    if (cleared == 0 || counted == 0) fail($sformatf("the sweep did not cross the clear (%0d cleared, %0d counted)", cleared, counted));
+  endtask
+
   task automatic test_axi();
     bit [31:0] data;
     bit [1:0] response;
@@ -745,7 +998,7 @@
     read_check(A_COMMAND);
     read_check(A_WINDOW);
     read_check(12'h01C);
-    read_check(12'h048);
+    read_check(12'h04C);
     read_check(12'h100);
     read_check(12'hFFC);
 
@@ -782,6 +1035,7 @@
     write_check(A_WINDOW, 32'h0);
     write_check(A_TX_STATUS, 32'hFFFFFFFF);
     write_check(A_COUNTERS + 4 * C_RX_SUBFRAMES, 32'h1234);
+    write_check(A_COUNTERS + 4 * C_ACKS_IGNORED, 32'h1234);
     write_check(12'h01C, 32'hFFFFFFFF);
     write_check(12'h800, 32'hFFFFFFFF);
     read_check(A_ID);
@@ -824,6 +1078,9 @@
       fail("new subframes taken from the host while tx_enable is 0");
     write_check(A_CONTROL, 1);
     settle_and_check();
+
+    test_clear_meets_ack();
+    settle_and_check();
   endtask
 
   // Sequence numbers wrapping at 4096 in both directions
