diff --git a/tb/README.rst b/tb/README.rst
index a8885e7..5c1a76a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -202,7 +202,18 @@ those out of range.
        PHY: our first data beat waiting at a PHY that is
        not ready when a frame comes in, a SYNC arriving while our ACK waits
        for the PHY, and one retransmission ahead of new data from a host
-       that keeps offering.
+       that keeps offering. Then the faults of release 2.0 (issue 33) and
+       the edges of their repairs. A fresh receiver must leave a frame
+       unanswered whose only subframe fails, and answer one closed by the
+       close beat right after, or three idle cycles after, a passing
+       subframe. An aggregate must end at WINDOW subframes after an ACK
+       frees its first subframe while its start waits, also when a NACK
+       inside it queues one of its subframes once its last header has gone.
+       The ack timer then queues what is unacknowledged, and each of those
+       must go once, nearest to base first. Releases that pass the base of a pending
+       resync must leave head alone and count no resync, and a frame of h
+       under base h and h + 1 under base h + 1 must deliver both.
+       ``+case=NAME`` runs one case alone.
    * - ``ack_in_flight``
      - Valid ACKs with an SSN past a subframe in flight, which the window
        must accept and free without ever setting the subframe's entry or
@@ -558,6 +569,10 @@ rather than at an exact edge:
   release that the host is taking once 24 of its 32 beats are gone. Only
   ``cases`` checks that a draining slot takes no write, by its counters and
   its ACK.
+* The predictor takes a release as started once the host is shown its first
+  beat. A resync whose base only a release not yet shown would reach is
+  therefore predicted as applied, and ``released_to_base`` holds its CRC
+  beat back long enough for the releases to show.
 * Where the specification leaves a count open, a range is accepted: a partial
   subframe at the end of a frame, and a subframe both dropped and failing its
   CRC (RX_DROPPED or not).
diff --git a/tb/tb_agents.svh b/tb/tb_agents.svh
index 994c80f..08e78f4 100644
--- a/tb/tb_agents.svh
+++ b/tb/tb_agents.svh
@@ -103,10 +103,16 @@
   bit [63:0] next_rx_error_mask = 0;
   bit [63:0] next_rx_dup_mask = 0;
   bit [63:0] next_rx_near_base_mask = 0;
+  bit [63:0] next_rx_base_ahead_mask = 0;
+  int base_ahead_by = 1;
+  bit [63:0] next_rx_late_crc_mask = 0;
+  bit next_rx_close_beat = 0;
+  int next_rx_close_idle = 0;
   int next_rx_cut_copy = -1;
   int next_rx_lose_acks = 0;
   localparam int NEAR_BASE_AHEAD = 5;
   localparam int CUT_BEATS = 20;
+  localparam int LATE_CRC_IDLE = 64;
 
   // Far base on the last subframe of the next data frame that reaches the
   // DUT whole
@@ -452,6 +458,18 @@
       sub[0].data[7:0] = header_check(sub[0].data);
     end
     if (next_rx_near_base_mask[k]) sub[0].data = near_base_header(sub[0].data);
+
+    // The base base_ahead_by ahead (one unless a case asks for more) under
+    // a good check and CRC, as a transmitter sends it once an ACK has freed
+    // the first subframe of a frame not yet started
+    if (next_rx_base_ahead_mask[k]) begin
+      sub[0].data[31:20] += 12'(base_ahead_by);
+      sub[0].data[7:0] = header_check(sub[0].data);
+      recompute_crc(sub);
+    end
+
+    // Idle cycles ahead of the CRC beat keep the subframe pending longer
+    if (next_rx_late_crc_mask[k]) sub[SUBFRAME_BEATS - 1].idle_before = LATE_CRC_IDLE;
   endfunction
 
   function automatic void inject(ref phy_beat_t frame[$], input bit [3:0] kind, input bit delivered);
@@ -489,6 +507,8 @@
     next_rx_error_mask = 0;
     next_rx_dup_mask = 0;
     next_rx_near_base_mask = 0;
+    next_rx_base_ahead_mask = 0;
+    next_rx_late_crc_mask = 0;
 
     // Cut subframe with the number of a parked one, a near base and the data
     // of the next subframe, so an overwrite shows at host_rx
@@ -505,6 +525,16 @@
       int cut = $urandom_range(SUBFRAME_BEATS - 1, 1);
       repeat (cut) void'(out.pop_back());
     end
+
+    // The close beat after the last CRC beat, as our own MAC ends a frame
+    // after a PHY fault
+    if (next_rx_close_beat) begin
+      phy_beat_t close = '{default: 0};
+      close.idle_before = next_rx_close_idle;
+      out.push_back(close);
+      next_rx_close_beat = 0;
+      next_rx_close_idle = 0;
+    end
     foreach (out[j]) if (j > 0 && roll(inj_idle_pct)) out[j].idle_before = $urandom_range(3, 1);
     out[0].start = 1;
     out[out.size() - 1].last = 1;
diff --git a/tb/tb_peer_reset.svh b/tb/tb_peer_reset.svh
index 35eb2a3..324643b 100644
--- a/tb/tb_peer_reset.svh
+++ b/tb/tb_peer_reset.svh
@@ -323,22 +323,352 @@
     settle_and_check();
   endtask
 
+  // Faults of release 2.0 (issue 33)
+
+  // A fresh receiver takes a data frame whose only DATA subframe has a
+  // valid header but fails, first at its CRC beat and then by phy_rx_error
+  // on beat 9. It must leave the frame unanswered and count it in
+  // RX_CRC_ERRORS and RX_DROPPED.
+  task automatic case_fresh_receiver();
+    bit [31:0] status;
+    bit [31:0] errors[2];
+    bit [31:0] dropped[2];
+    longint deadline;
+
+    drain(20000);
+    core_reset_pulse(2);
+    deadline = cycle + 4000;
+    while (!(pred.m.synced && !pred.ack_pending && !rx_active && !phy_open && pred.owed.size() == 0) && cycle < deadline)
+      cycles(1);
+    if (!pred.m.synced) fail("fresh receiver: no SYNC exchange after the core reset");
+    read_register(A_RX_STATUS, status);
+    if (status != 32'h0000_1000) fail($sformatf("fresh receiver: RX_STATUS reads %h after the core reset", status));
+
+    for (int variant = 0; variant < 2; variant++) begin
+      phy_beat_t frame[$];
+      string fault = variant == 0 ? "a failing CRC beat" : "phy_rx_error on beat 9";
+      bit answered = 0;
+
+      read_register(A_COUNTERS + 4 * C_RX_CRC_ERRORS, errors[0]);
+      read_register(A_COUNTERS + 4 * C_RX_DROPPED, dropped[0]);
+
+      // The data bit is flipped after the CRC beat was computed
+      push_subframe(frame, ORIGIN_PEER, peer.host_next_id, 4094, 4094, 0);
+      frame[SUBFRAME_BEATS - 1].last = 1;
+      if (variant == 0) frame[5].data[17] = !frame[5].data[17];
+      else frame[9].error = 1;
+      inject_frames(frame);
+      wait_injected(400);
+
+      // An ACK header is caught while it is offered, ahead of the
+      // predictor's own check at its CRC beat
+      deadline = cycle + 100;
+      while (cycle < deadline && !answered) begin
+        if (phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_ACK) begin
+          fail($sformatf("fresh receiver: ACK (SSN %0d) answers a data frame whose only subframe had %s",
+                         header_number(phy_tx_data), fault));
+          answered = 1;
+        end
+        cycles(1);
+      end
+
+      read_register(A_COUNTERS + 4 * C_RX_CRC_ERRORS, errors[1]);
+      read_register(A_COUNTERS + 4 * C_RX_DROPPED, dropped[1]);
+      if (errors[1] - errors[0] != 1 || dropped[1] - dropped[0] != 1)
+        fail($sformatf("fresh receiver: %s raised RX_CRC_ERRORS by %0d and RX_DROPPED by %0d, expected 1 and 1",
+                       fault, errors[1] - errors[0], dropped[1] - dropped[0]));
+      read_register(A_RX_STATUS, status);
+      if (status != 32'h0000_1000) fail($sformatf("fresh receiver: RX_STATUS reads %h after %s", status, fault));
+    end
+    settle_and_check();
+  endtask
+
+  // The first beat of subframe base is taken while the PHY is not ready, and
+  // an ACK with SSN base + 1 frees it before its frame starts. With the host
+  // at full rate the aggregate must still end at WINDOW subframes.
+  task automatic case_aggregate_bound();
+    int base;
+    bit opened = 0;
+    longint deadline;
+
+    drain(20000);
+    base = pred.m.base;
+    phy_hold_until = cycle + 100000;
+    traffic(window + 2, 0);
+    deadline = cycle + 2000;
+    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_DATA) && cycle < deadline) cycles(1);
+    if (pred.m.next != seq_add(base, 1))
+      fail($sformatf("aggregate bound: %0d numbers taken ahead of the ACK, expected 1", pred.m.outstanding()));
+
+    inject_ack(seq_add(base, 1), 0);
+    wait_injected(400);
+    if (pred.m.base != seq_add(base, 1))
+      fail($sformatf("aggregate bound: base %0d after the ACK with SSN %0d", pred.m.base, seq_add(base, 1)));
+    phy_hold_until = 0;
+
+    // The beat offered after the last subframe of a full aggregate is seen
+    // before the PHY takes it
+    deadline = cycle + (window + 4) * SUBFRAME_BEATS;
+    while (cycle < deadline) begin
+      if (pred.in_frame && pred.frame_kind == TYPE_DATA) opened = 1;
+      else if (opened) break;
+      if (opened && pred.subframes_in_frame == window && pred.frame_beats == window * SUBFRAME_BEATS &&
+          phy_tx_valid && !(phy_tx_end && phy_tx_data == 0)) begin
+        fail($sformatf("aggregate bound: the data frame from seq %0d goes on past WINDOW (%0d) subframes after an ACK with SSN %0d freed its first",
+                       base, window, seq_add(base, 1)));
+        break;
+      end
+      cycles(1);
+    end
+    settle_and_check();
+  endtask
+
+  // Receiver not fresh and nothing marked at head h. One frame brings h
+  // under base h and h + 1 under base h + 1. The host must get both.
+  task automatic case_marked_head();
+    int head;
+    int first;
+    longint deadline;
+
+    drain(20000);
+    if (pred.m.fresh) begin
+      traffic(0, 1);
+      drain(20000);
+    end
+    head = pred.m.head;
+    first = pred.host_rx_stream.offered;
+    peer.max_aggregate = 2;
+    next_rx_base_ahead_mask = 64'h2;
+    traffic(0, 2);
+
+    // The first beat is seen while it is offered, before the host takes it
+    deadline = cycle + 4000;
+    while (!(host_rx_valid && sink_beat == 0 && !sink_first_seen) && cycle < deadline) cycles(1);
+    if (!host_rx_valid) fail($sformatf("marked head: nothing reached host_rx after seq %0d and %0d", head, seq_add(head, 1)));
+    else if (host_rx_data[31:0] != first)
+      fail($sformatf("marked head: host_rx offers subframe %0d first, expected %0d, so seq %0d marked at head was lost",
+                     host_rx_data[31:0], first, head));
+    while (pred.host_rx_stream.last < first + 1 && cycle < deadline) cycles(1);
+    if (pred.host_rx_stream.last < first + 1)
+      fail($sformatf("marked head: seq %0d and %0d did not both reach host_rx", head, seq_add(head, 1)));
+    peer.max_aggregate = window;
+    settle_and_check();
+  endtask
+
+  // Edges of release 2.1's repairs
+
+  // A fresh receiver takes a peer frame closed by the close beat right
+  // after the CRC beat of its one subframe, as our MAC ends a frame after a
+  // PHY fault. A passing subframe gives the receiver its head, so the frame
+  // must be answered, with the close beat next to the CRC beat or three
+  // idle cycles later. A failing one leaves it fresh and unanswered.
+  task automatic case_fresh_close_beat();
+    string shape[3] = '{"a passing subframe and the close beat at once",
+                        "a passing subframe and the close beat after 3 idle cycles",
+                        "a failing subframe and the close beat at once"};
+    bit passing;
+    bit answered;
+    int frames;
+    longint deadline;
+
+    for (int variant = 0; variant < 3; variant++) begin
+      passing = variant != 2;
+      answered = 0;
+      drain(20000);
+      core_reset_pulse(2);
+      deadline = cycle + 4000;
+      while (!(pred.m.synced && !pred.ack_pending && !rx_active && !phy_open && pred.owed.size() == 0) && cycle < deadline)
+        cycles(1);
+      if (!pred.m.fresh) fail("fresh close beat: the receiver is not fresh after the core reset");
+
+      frames = peer.data_frames_sent;
+      peer.max_aggregate = 1;
+      next_rx_close_beat = 1;
+      next_rx_close_idle = variant == 1 ? 3 : 0;
+      if (!passing) next_rx_data_mask = 64'h1;
+      traffic(0, 1);
+      deadline = cycle + 4000;
+      while (!(peer.data_frames_sent > frames && !rx_active) && cycle < deadline) cycles(1);
+
+      // The ACK header is caught while it is offered, ahead of the
+      // predictor's own check at its CRC beat
+      deadline = rx_end_edge + 24;
+      while (cycle < deadline && !answered) begin
+        answered = phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_ACK;
+        if (answered && !passing)
+          fail($sformatf("fresh close beat: ACK (SSN %0d) answers %s", header_number(phy_tx_data), shape[variant]));
+        cycles(1);
+      end
+      if (passing && !answered)
+        fail($sformatf("fresh close beat: no ACK within 24 cycles of a frame of %s", shape[variant]));
+      peer.max_aggregate = window;
+    end
+    settle_and_check();
+  endtask
+
+  // Releases bring head past the base of a pending resync. Head is h and
+  // h + 1 to h + 3 are parked. One frame brings h, then h + 4 under base
+  // h + 2 with its CRC beat LATE_CRC_IDLE cycles late, so the releases of h
+  // and h + 1 reach that base and the release of h + 2 passes it before the
+  // CRC beat. Nothing may move, every subframe reaches the host once, and
+  // no resync is counted.
+  task automatic case_released_to_base();
+    int head;
+    int first;
+    int frames;
+    int base;
+    int ssn;
+    bit answered = 0;
+    bit [31:0] resyncs[2];
+    longint deadline;
+
+    drain(20000);
+    if (pred.m.fresh) begin
+      traffic(0, 1);
+      drain(20000);
+    end
+    head = pred.m.head;
+    base = seq_add(head, 2);
+    first = pred.host_rx_stream.offered;
+    frames = peer.data_frames_sent;
+    read_register(A_COUNTERS + 4 * C_RX_RESYNCS, resyncs[0]);
+
+    // The first frame loses h, and the peer sends it again with h + 4
+    peer.max_aggregate = 4;
+    next_rx_data_mask = 64'h1;
+    traffic(0, 5);
+    deadline = cycle + 4000;
+    while (peer.data_frames_sent == frames && cycle < deadline) cycles(1);
+    base_ahead_by = 2;
+    next_rx_base_ahead_mask = 64'h2;
+    next_rx_late_crc_mask = 64'h2;
+    while (!(peer.data_frames_sent > frames + 1 && !rx_active) && cycle < deadline) cycles(1);
+    if (peer.data_frames_sent <= frames + 1) fail("released to base: the peer did not send h again");
+
+    // The ACK header is caught while it is offered, and its SSN may not lie
+    // behind a head that the host has seen
+    deadline = cycle + 40;
+    while (cycle < deadline && !answered) begin
+      ssn = header_number(phy_tx_data);
+      answered = phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_ACK;
+      if (answered && seq_diff(pred.m.head, ssn) > 0 && seq_diff(pred.m.head, ssn) <= window)
+        fail($sformatf("released to base: ACK SSN %0d puts head back to the resync base %0d after releases brought head to %0d",
+                       ssn, base, pred.m.head));
+      cycles(1);
+    end
+
+    deadline = cycle + 4000;
+    while (pred.host_rx_stream.last < first + 4 && cycle < deadline) cycles(1);
+    if (pred.host_rx_stream.last < first + 4)
+      fail($sformatf("released to base: seq %0d to %0d did not all reach host_rx", head, seq_add(head, 4)));
+    read_register(A_COUNTERS + 4 * C_RX_RESYNCS, resyncs[1]);
+    if (resyncs[1] != resyncs[0])
+      fail($sformatf("released to base: RX_RESYNCS rose by %0d for a base the releases had reached", resyncs[1] - resyncs[0]));
+    base_ahead_by = 1;
+    peer.max_aggregate = window;
+    settle_and_check();
+  endtask
+
+  // The aggregate bound with a retransmission taken for the boundary that
+  // it closes. An ACK frees the first subframe while its frame start waits,
+  // so the frame would run past WINDOW, and a NACK of base + 3 comes inside the
+  // frame once its WINDOW-th header has gone. The peer's answer is lost, so
+  // the ack timer queues what is unacknowledged, and the next frame must
+  // send each of those once, nearest to base first.
+  task automatic case_bound_retransmission();
+    int base;
+    int number;
+    int last;
+    longint offered;
+    bit header;
+    bit opened = 0;
+    bit [63:0] bitmap;
+    phy_beat_t frame[$];
+    longint deadline;
+
+    drain(20000);
+    base = pred.m.base;
+    phy_hold_until = cycle + 100000;
+    traffic(window + 2, 0);
+    deadline = cycle + 2000;
+    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_DATA) && cycle < deadline) cycles(1);
+    inject_ack(seq_add(base, 1), 0);
+    wait_injected(400);
+    phy_hold_until = 0;
+
+    phy_delivers_open = 1;
+    deadline = cycle + (window + 4) * SUBFRAME_BEATS;
+    while (!(pred.in_frame && pred.subframes_in_frame == window) && cycle < deadline) cycles(1);
+    bitmap = ~64'd0;
+    bitmap[2] = 0;
+    push_control(frame, TYPE_ACK, seq_add(base, 1), bitmap, 0);
+    inject_frames(frame);
+    wait_injected(400);
+    phy_delivers_open = 0;
+    next_rx_lose_acks = 1;
+    while (pred.in_frame && cycle < deadline) cycles(1);
+    if (!pred.frame_met_ack || pred.subframes_in_frame != window)
+      fail($sformatf("bound retransmission: the NACK met an aggregate of %0d subframes, expected one of %0d", pred.subframes_in_frame, window));
+
+    // Each retransmission header is checked while it is offered, ahead of
+    // the predictor's own check at its acceptance. A beat offered for
+    // several cycles counts once.
+    deadline = cycle + 4000;
+    last = -1;
+    offered = -1;
+    while (!(opened && !pred.in_frame) && cycle < deadline) begin
+      header = pred.in_frame ? pred.frame_beats % SUBFRAME_BEATS == 0 : phy_tx_start;
+      if (pred.in_frame) opened = 1;
+      if (phy_tx_valid && header && header_type(phy_tx_data) == TYPE_DATA && header_retry(phy_tx_data) &&
+          !(phy_tx_end && phy_tx_data == 0) && pred.beats_accepted != offered) begin
+        number = header_number(phy_tx_data);
+        offered = pred.beats_accepted;
+        if (last >= 0 && seq_diff(number, pred.m.base) <= seq_diff(last, pred.m.base)) begin
+          fail($sformatf("bound retransmission: seq %0d follows seq %0d in the frame after the full aggregate, so not each once and nearest to base first",
+                         number, last));
+          break;
+        end
+        last = number;
+      end
+      cycles(1);
+    end
+    settle_and_check();
+  endtask
+
+  // +case=NAME runs that case alone
+  string only_case = "";
+  int cases_run = 0;
+
+  function automatic bit chosen(string name);
+    if (only_case != "" && only_case != name) return 0;
+    cases_run++;
+    return 1;
+  endfunction
+
   task automatic test_cases();
     cycle_limit = 150000;
+    void'($value$plusargs("case=%s", only_case));
     set_ack_timeout(150);
     peer.timeout = 200;
-    case_stale_ack_after_reset();
-    case_fresh_head_across_wrap();
-    case_late_ack_at_pick();
-    case_replayed_ack_at_new_subframe();
-    case_release_slot(0);
-    case_release_slot(1);
-    case_drain_slot();
-    case_start_waiting_at_rx();
-    case_start_waiting_at_short_rx();
-    case_frame_behind_waiting_ack(1);
-    case_frame_behind_waiting_ack(0);
-    case_new_data_behind_retransmission();
+    if (chosen("stale_ack_after_reset")) case_stale_ack_after_reset();
+    if (chosen("fresh_head_across_wrap")) case_fresh_head_across_wrap();
+    if (chosen("late_ack_at_pick")) case_late_ack_at_pick();
+    if (chosen("replayed_ack_at_new_subframe")) case_replayed_ack_at_new_subframe();
+    if (chosen("release_slot")) case_release_slot(0);
+    if (chosen("release_slot_resync")) case_release_slot(1);
+    if (chosen("drain_slot")) case_drain_slot();
+    if (chosen("start_waiting_at_rx")) case_start_waiting_at_rx();
+    if (chosen("start_waiting_at_short_rx")) case_start_waiting_at_short_rx();
+    if (chosen("sync_behind_waiting_ack")) case_frame_behind_waiting_ack(1);
+    if (chosen("data_behind_waiting_ack")) case_frame_behind_waiting_ack(0);
+    if (chosen("new_data_behind_retransmission")) case_new_data_behind_retransmission();
+    if (chosen("fresh_receiver")) case_fresh_receiver();
+    if (chosen("fresh_close_beat")) case_fresh_close_beat();
+    if (chosen("aggregate_bound")) case_aggregate_bound();
+    if (chosen("bound_retransmission")) case_bound_retransmission();
+    if (chosen("released_to_base")) case_released_to_base();
+    if (chosen("marked_head")) case_marked_head();
     // The wrap across 4096 is the wrap run
-    test_errors_parked_copy();
+    if (chosen("parked_copy")) test_errors_parked_copy();
+    if (cases_run == 0) fail($sformatf("no case named %s", only_case));
   endtask
diff --git a/tb/tb_predictor.svh b/tb/tb_predictor.svh
index 542b732..a2b42e3 100644
--- a/tb/tb_predictor.svh
+++ b/tb/tb_predictor.svh
@@ -27,6 +27,8 @@ class dut_predictor extends frame_sink;
   int cur_seq;
   rx_decision_t cur_move;    // applied at a passing CRC beat
   int cur_decision;          // 0 write, 1 drop, 2 unknown
+  bit cur_resync_open;       // the resync of cur_move may not be counted
+  int cur_head;              // head when the header was judged
   owed_ack_t owed[$];
 
   // Transmit side
@@ -261,6 +263,11 @@ class dut_predictor extends frame_sink;
     return releases.size() == 1 && front_shown && release_taken >= DATA_BEATS - 8;
   endfunction
 
+  function bit marked_past_head();
+    for (int i = 1; i < window; i++) if (m.marked[seq_add(m.head, i)]) return 1;
+    return 0;
+  endfunction
+
   function int decision_for(int head, int number, int base, bit marked, int slots[$]);
     rx_decision_t d = rx_decide(window, head, m.fresh, number, base, marked, -1);
     foreach (slots[i]) if (number % 64 == slots[i]) d.write = 0;
@@ -281,6 +288,7 @@ class dut_predictor extends frame_sink;
 
     // Other timings the DUT may see: a release started but not yet shown,
     // a release just finishing, or one that finished a few cycles ago.
+    cur_resync_open = 0;
     if (!m.fresh) begin
       int other;
       int more[$];
@@ -289,6 +297,10 @@ class dut_predictor extends frame_sink;
         more.push_back(m.head % 64);
         other = decision_for(seq_add(m.head, 1), number, base, m.marked[number] && number != m.head, more);
         if (other != outcome) outcome = 2;
+        // A base one past a marked head is a resync only if the header is
+        // judged before the release of head starts. Both end at the same
+        // head, and the same scoreboard while nothing else is marked.
+        cur_resync_open = d.resync && base == seq_add(m.head, 1) && !marked_past_head();
       end
       if (release_shown() && release_taken >= DATA_BEATS - 8) begin
         more = slots;
@@ -308,9 +320,18 @@ class dut_predictor extends frame_sink;
                         now, number, base, m.head, m.fresh, d.head, d.resync, outcome);
     cur_move = d;
     cur_seq = number;
+    cur_head = m.head;
     cur_decision = outcome;
   endfunction
 
+  // Releases since the header have brought head to the base of its resync,
+  // so nothing moves (rule 4b). A release counts once the host is shown its
+  // first beat, so a base that only a release not yet shown would reach
+  // still takes the resync.
+  function bit base_reached();
+    return cur_move.resync && seq_diff(cur_move.head, cur_head) <= seq_diff(m.head, cur_head);
+  endfunction
+
   virtual function void subframe_crc(int index, bit header_ok, bit crc_ok, bit [63:0] header,
                                      bit [63:0] first_data, longint now);
     if (!header_ok) begin
@@ -318,10 +339,16 @@ class dut_predictor extends frame_sink;
       return;
     end
     if (!crc_ok) m.count[C_RX_CRC_ERRORS]++;
-    if (crc_ok && cur_move.move) begin
+    if (crc_ok && cur_move.move && base_reached()) begin
+      if (trace) $display("%0d rx seq %0d: head %0d has reached base %0d, nothing moves", now, cur_seq, m.head, cur_move.head);
+    end else if (crc_ok && cur_move.move) begin
       if (cur_move.clear) clearing(now);
       if (cur_move.resync) resyncs_seen++;
       m.apply_decision(cur_move);
+      if (cur_resync_open) begin
+        m.count[C_RX_RESYNCS]--;
+        slack[C_RX_RESYNCS]++;
+      end
     end
     case (cur_decision)
       0: if (crc_ok) begin
@@ -927,22 +954,26 @@ class dut_predictor extends frame_sink;
       timer = 0;
       last_data_end = now;
       have_data_end = 1;
-      if (pending_new.size() > 0)
-        if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
-          fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
-      // The MAC ends an aggregate on a CRC beat only when no first host beat
-      // can come at the edge that commits it. The bench sees that edge when
-      // the beat before went at its first offer, so the CRC beat went
-      // straight into the output register.
-      if (pending_new.size() > 0 && last_data_direct)
-        if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] <= crc_loaded)
-          fail($sformatf("aggregate ended at a CRC beat committed at edge %0d, but new subframe %0d was taken at edge %0d",
-                         crc_loaded, pending_new[0].seq, pending_new[0].beat_time[0]));
-      // No ACK or expiry can come while our frame is open, so what is
-      // queued now was queued at the last subframe boundary. A PHY that
-      // delivers an ACK or any other frame inside our frame breaks that.
-      if (m.any_queued() && !frame_met_ack && !frame_met_phy)
-        fail($sformatf("aggregate ended while seq %0d is queued (base %0d next %0d)", m.first_queued(), m.base, m.next));
+      // A full aggregate ends whatever is waiting, so only a shorter one is
+      // held to the rules of what may not end it
+      if (subframes_in_frame < window) begin
+        if (pending_new.size() > 0)
+          if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
+            fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
+        // The MAC ends an aggregate on a CRC beat only when no first host beat
+        // can come at the edge that commits it. The bench sees that edge when
+        // the beat before went at its first offer, so the CRC beat went
+        // straight into the output register.
+        if (pending_new.size() > 0 && last_data_direct)
+          if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] <= crc_loaded)
+            fail($sformatf("aggregate ended at a CRC beat committed at edge %0d, but new subframe %0d was taken at edge %0d",
+                           crc_loaded, pending_new[0].seq, pending_new[0].beat_time[0]));
+        // No ACK or expiry can come while our frame is open, so what is
+        // queued now was queued at the last subframe boundary. A PHY that
+        // delivers an ACK or any other frame inside our frame breaks that.
+        if (m.any_queued() && !frame_met_ack && !frame_met_phy)
+          fail($sformatf("aggregate ended while seq %0d is queued (base %0d next %0d)", m.first_queued(), m.base, m.next));
+      end
     end
   endfunction
 
