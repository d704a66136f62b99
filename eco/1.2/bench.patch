diff --git a/model/mac_model.sv b/model/mac_model.sv
index 08166fd..5bb4081 100644
--- a/model/mac_model.sv
+++ b/model/mac_model.sv
@@ -25,6 +25,11 @@ package mac_model_pkg;
   localparam int C_ACKS_IGNORED = 10;
   localparam int COUNTERS = 11;
 
+  // What the transmit window makes of a valid ACK
+  localparam int ACK_IGNORED = 0;
+  localparam int ACK_APPLIED = 1;
+  localparam int ACK_ADOPTED = 2;
+
   function automatic string counter_name(int index);
     case (index)
       C_TX_SUBFRAMES: return "TX_SUBFRAMES";
@@ -262,6 +267,9 @@ package mac_model_pkg;
       return seq_diff(number, base) < outstanding();
     endfunction
 
+    // The CRC beat of a first transmission sets sent only while the number
+    // is still in [base, next), so a subframe that an ACK freed in flight
+    // stays free (rule 3 from release 1.2)
     function void crc_accepted(int number, bit retry);
       if (retry) begin
         count[C_TX_RETRANSMITS]++;
@@ -271,27 +279,36 @@ package mac_model_pkg;
       end
     endfunction
 
-    // Rule 5.4, and 5.1 while unsynced, where only the answer to a SYNC counts.
-    // Every valid ACK counts once, in ACKS_RECEIVED or ACKS_IGNORED.
-    function bit accept_ack(int ssn, bit [63:0] bitmap, bit sync_answer);
+    // Rule 4, and rule 1 while unsynced, where only the answer to a SYNC
+    // counts. Every valid ACK counts once, in ACKS_RECEIVED or ACKS_IGNORED.
+    function int judge_ack(int ssn, bit sync_answer);
       if (!synced) begin
         if (!sync_answer) begin
           count[C_ACKS_IGNORED]++;
           ignored_unsynced++;
-          return 0;
+          return ACK_IGNORED;
         end
-        reset_tx();
-        synced = 1;
-        base = ssn;
-        next = ssn;
         count[C_ACKS_RECEIVED]++;
-        return 1;
+        return ACK_ADOPTED;
       end
       if (seq_diff(ssn, base) > outstanding()) begin
         count[C_ACKS_IGNORED]++;
         ignored_out_of_range++;
-        return 0;
+        return ACK_IGNORED;
+      end
+      count[C_ACKS_RECEIVED]++;
+      return ACK_APPLIED;
+    endfunction
+
+    function void apply_ack(int ssn, bit [63:0] bitmap, int verdict);
+      if (verdict == ACK_ADOPTED) begin
+        reset_tx();
+        synced = 1;
+        base = ssn;
+        next = ssn;
+        return;
       end
+      if (verdict != ACK_APPLIED) return;
       for (int s = base; s != ssn; s = seq_add(s, 1)) begin
         sent[s] = 0;
         acked[s] = 0;
@@ -304,8 +321,13 @@ package mac_model_pkg;
           queued[s] = !bitmap[seq_diff(s, ssn)];
         end
       end
-      count[C_ACKS_RECEIVED]++;
-      return 1;
+    endfunction
+
+    // Judgement and application at once, as the peer takes an ACK
+    function bit accept_ack(int ssn, bit [63:0] bitmap, bit sync_answer);
+      int verdict = judge_ack(ssn, sync_answer);
+      apply_ack(ssn, bitmap, verdict);
+      return verdict != ACK_IGNORED;
     endfunction
 
     function bit any_queued();
diff --git a/tb/README.rst b/tb/README.rst
index d86fd3e..7e25205 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,10 +21,19 @@ resync (receive rule 4b) and head moves back to the peer's base, as the
 specification allows. Counters and status registers are read over AXI4-Lite
 and compared with the model. The model counts every valid ACK that reaches
 the transmit window once, in ACKS_RECEIVED when the window takes it and in
-ACKS_IGNORED when transmit rule 1 or 4 ignores it. The predictor judges an
-ACK at the edge after the one that samples its ``phy_rx_end`` beat, once the
-host beat of that edge has been taken, so next includes every new subframe
-whose first beat was accepted up to that edge.
+ACKS_IGNORED when transmit rule 1 or 4 ignores it.
+
+The predictor follows the window's pipeline as the interface states it. An
+ACK whose ``phy_rx_end`` beat is sampled at edge R is judged against the
+state after edge R + 2, so next includes every new subframe whose first beat
+was accepted up to R + 1, and it is applied at R + 4. The CRC beat of a new
+subframe accepted at edge C sets its entry at C + 1, after an ACK applied at
+that edge, and only while the number is still in [base, next). Each DATA
+header must carry the base the interface gives it: for the first subframe of
+a frame the base after the edge that took its first host beat, for a later
+one the base after the later of that edge and the edge at which the last
+data beat before it entered the PHY output register, and for a
+retransmission the current base.
 
 Files
 =====
diff --git a/tb/cheddar_tb_pkg.sv b/tb/cheddar_tb_pkg.sv
index bb8bae2..a500121 100644
--- a/tb/cheddar_tb_pkg.sv
+++ b/tb/cheddar_tb_pkg.sv
@@ -83,6 +83,7 @@ package cheddar_tb_pkg;
   class host_subframe;
     int id;
     int seq;
+    int base;
     int beats;
     longint beat_time[DATA_BEATS];
   endclass
diff --git a/tb/tb_agents.svh b/tb/tb_agents.svh
index b86a764..ea454ac 100644
--- a/tb/tb_agents.svh
+++ b/tb/tb_agents.svh
@@ -39,6 +39,7 @@
   longint phy_hold_until = 0;
   bit phy_open = 0;
   bit tx_hold = 0;
+  longint tx_loaded = -1;
   bit [63:0] tx_hold_data;
   bit tx_hold_start;
   bit tx_hold_end;
@@ -180,11 +181,15 @@
                                pred.in_frame && pred.frame_kind != TYPE_DATA);
     peer.tick();
 
+    // The window's own steps come before the host beat of the edge
+    if (!reset_now) pred.window_edge(cycle);
+
     // host_tx
     if (host_accept && !reset_now) host_source_accepted();
-    if (!reset_now) pred.judge_ack();
 
-    // phy_tx
+    // phy_tx: a beat that was not held at the last edge entered the output
+    // register at that edge
+    if (phy_tx_valid === 1'b1 && !tx_hold) tx_loaded = cycle - 1;
     if (trace && tx_accept && !phy_tx_start && phy_tx_end && phy_tx_data == 0) $display("%0d close beat", cycle);
     if (trace && tx_accept && phy_tx_start) $display("%0d tx frame starts %h", cycle, phy_tx_data);
     if (tx_accept) begin
@@ -198,7 +203,7 @@
           (src_presenting || src_beat != 0 || pred.pending_new.size() > 0))
         rx_gap_until = cycle + 12;
       air_beat(phy_tx_data, phy_tx_start, phy_tx_end);
-      if (!reset_now) pred.tx_beat(phy_tx_data, phy_tx_start, phy_tx_end, cycle, ack_ready_stayed);
+      if (!reset_now) pred.tx_beat(phy_tx_data, phy_tx_start, phy_tx_end, cycle, ack_ready_stayed, tx_loaded);
       if (phy_tx_start) phy_open = 1;
       if (phy_tx_end) phy_open = 0;
     end
diff --git a/tb/tb_predictor.svh b/tb/tb_predictor.svh
index 010b89a..766d3de 100644
--- a/tb/tb_predictor.svh
+++ b/tb/tb_predictor.svh
@@ -53,13 +53,33 @@ class dut_predictor extends frame_sink;
   longint last_data_end;
   bit have_data_end;
 
-  // A valid ACK waits one edge for its judgement, so that next includes a
-  // first host beat accepted at the edge after its phy_rx_end beat
+  // Valid ACKs in the window's pipeline, oldest first. Each is judged two
+  // edges after the edge that sampled its phy_rx_end beat and applied two
+  // edges after that, as the interface states.
+  localparam int JUDGE_EDGES = 2;
+  localparam int APPLY_EDGES = 4;
+  ack_t acks[$];
+  longint ack_end[$];
+  int ack_verdict[$];
   bit ack_pending;
-  int pending_ssn;
-  bit [63:0] pending_bitmap;
-  bit pending_sync;
-  longint pending_end;
+
+  // The CRC beat of a new subframe sets its entry at the edge after the PHY
+  // accepts it, after any ACK applied at that edge
+  int sent_seq[$];
+  longint sent_edge[$];
+
+  // Base after each edge at which it changed, for the header base rule
+  longint base_change_edge[$];
+  int base_change_value[$];
+
+  // An ACK reached us while our frame was open, which the PHY must not do
+  bit frame_met_ack;
+
+  // The edge at which the last data beat of the previous subframe entered
+  // the PHY output register, and the bases the current header may carry
+  longint last_data_loaded;
+  int expected_base;
+  longint expected_base_edge;
 
   int resyncs_seen;
   int forced_expiries;
@@ -137,7 +157,16 @@ class dut_predictor extends frame_sink;
     disqualified_at = now_cycle;
     last_rx_frame = -1;
     retx_data_left = 0;
+    acks.delete();
+    ack_end.delete();
+    ack_verdict.delete();
     ack_pending = 0;
+    sent_seq.delete();
+    sent_edge.delete();
+    base_change_edge.delete();
+    base_change_value.delete();
+    note_base(now_cycle);
+    frame_met_ack = 0;
   endfunction
 
   // Receive side: beats the bench delivers on phy_rx
@@ -247,7 +276,7 @@ class dut_predictor extends frame_sink;
     if (trace) $display("%0d rx frame of %0d beats, control %0d, header %h", f.time_end, f.beats, f.control_ok, f.header);
     if (f.beats == 3) begin
       if (f.control_ok) begin
-        if (f.kind == TYPE_ACK) hold_ack(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
+        if (f.kind == TYPE_ACK) ack_arrived(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
         else begin
           clearing(f.time_end);
           m.sync_received();
@@ -286,35 +315,84 @@ class dut_predictor extends frame_sink;
     rx_in_frame = 1;
   endfunction
 
-  function void hold_ack(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
-    judge_ack();
+  function void ack_arrived(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
+    ack_t a = new();
+    a.ssn = ssn;
+    a.bitmap = bitmap;
+    a.sync_answer = sync_answer;
+    acks.push_back(a);
+    ack_end.push_back(now);
+    ack_verdict.push_back(-1);
     ack_pending = 1;
-    pending_ssn = ssn;
-    pending_bitmap = bitmap;
-    pending_sync = sync_answer;
-    pending_end = now;
+    if (in_frame) frame_met_ack = 1;
   endfunction
 
-  // Called at each edge after the host beat of that edge
-  function void judge_ack();
-    if (!ack_pending) return;
-    ack_pending = 0;
-    ack_received(pending_ssn, pending_bitmap, pending_sync, pending_end);
+  function int base_at(longint at);
+    for (int i = base_change_edge.size() - 1; i >= 0; i--)
+      if (base_change_edge[i] <= at) return base_change_value[i];
+    return base_change_value.size() > 0 ? base_change_value[0] : m.base;
   endfunction
 
-  // A valid ACK reached the transmit side (rule 5.4 or 5.1)
-  function void ack_received(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
+  function void note_base(longint now);
+    if (base_change_value.size() > 0 && base_change_value[base_change_value.size() - 1] == m.base) return;
+    base_change_edge.push_back(now);
+    base_change_value.push_back(m.base);
+    while (base_change_edge.size() > 16) begin
+      void'(base_change_edge.pop_front());
+      void'(base_change_value.pop_front());
+    end
+  endfunction
+
+  // The window at one edge, before the host beat of that edge: ACKs applied
+  // here, then the entry of a CRC beat accepted at the edge before, then the
+  // judgement of ACKs whose phy_rx_end beat was sampled two edges ago. The
+  // judgement therefore sees next with every first host beat accepted up to
+  // the edge after the phy_rx_end edge.
+  function void window_edge(longint now);
+    while (acks.size() > 0 && ack_verdict[0] >= 0 && now >= ack_end[0] + APPLY_EDGES) begin
+      ack_t a = acks.pop_front();
+      longint ended = ack_end.pop_front();
+      int verdict = ack_verdict.pop_front();
+      ack_applied(a, verdict, ended, now);
+    end
+    while (sent_seq.size() > 0 && now >= sent_edge[0]) begin
+      int number = sent_seq.pop_front();
+      bit retry = number < 0;
+      void'(sent_edge.pop_front());
+      if (retry) number = -1 - number;
+      if (trace && !retry && !m.in_window(number)) $display("%0d seq %0d was freed in flight, its entry stays free", now, number);
+      m.crc_accepted(number, retry);
+    end
+    foreach (acks[i]) begin
+      if (ack_verdict[i] < 0 && now >= ack_end[i] + JUDGE_EDGES) begin
+        ack_verdict[i] = m.judge_ack(acks[i].ssn, acks[i].sync_answer);
+        if (trace) $display("%0d ACK SSN %0d ended at %0d judged %0d (base %0d next %0d synced %0d)",
+                            now, acks[i].ssn, ack_end[i], ack_verdict[i], m.base, m.next, m.synced);
+        if (ack_verdict[i] == ACK_IGNORED) ack_verdict[i] = -2;
+      end
+    end
+    while (acks.size() > 0 && ack_verdict[0] == -2) begin
+      void'(acks.pop_front());
+      void'(ack_end.pop_front());
+      void'(ack_verdict.pop_front());
+    end
+    ack_pending = acks.size() > 0;
+    note_base(now);
+  endfunction
+
+  // A valid ACK takes effect in the transmit window (rule 4 or 1)
+  function void ack_applied(ack_t a, int verdict, longint ended, longint now);
     longint t = m.effective_timeout();
-    bit was_synced = m.synced;
     if (timer >= t - EARLY_SLACK - 4 && timer <= t + LATE_SLACK && m.timer_counts(waiting))
       slack[C_TX_TIMEOUTS]++;
-    if (m.accept_ack(ssn, bitmap, sync_answer)) begin
-      waiting = 0;
-      timer = 0;
-      if (!was_synced) begin
-        sync_due = 0;
-        synced_at = now;
-      end
+    if (trace) $display("%0d ACK SSN %0d applied (base %0d next %0d)", now, a.ssn, m.base, m.next);
+    m.apply_ack(a.ssn, a.bitmap, verdict);
+    if (in_frame) frame_met_ack = 1;
+    waiting = 0;
+    timer = 0;
+    if (verdict == ACK_ADOPTED) begin
+      sync_due = 0;
+      synced_at = now;
     end
   endfunction
 
@@ -517,13 +595,15 @@ class dut_predictor extends frame_sink;
       fail($sformatf("host_tx first beat accepted while retransmission %0d is still being read (%0d data beats to go)",
                      sub_seq, retx_data_left));
     h.id = id;
+    h.base = m.base;
     h.seq = m.take_number(id);
     h.beats = 0;
     pending_new.push_back(h);
     return h;
   endfunction
 
-  function void tx_beat(bit [63:0] data, bit start, bit last, longint now, bit ready_stayed_since_owed);
+  // loaded is the edge at which the beat entered the PHY output register
+  function void tx_beat(bit [63:0] data, bit start, bit last, longint now, bit ready_stayed_since_owed, longint loaded);
     int offset;
     if (expect_close) begin
       if (data != 0 || start || !last) fail($sformatf("first beat after core reset is not the close beat (%h start %0d end %0d)", data, start, last));
@@ -538,6 +618,7 @@ class dut_predictor extends frame_sink;
       in_frame = 1;
       frame_beats = 0;
       frame_start_time = now;
+      frame_met_ack = 0;
       frame_kind = header_type(data);
       subframes_in_frame = 0;
       if (frame_kind == TYPE_DATA && have_data_end && measure) begin
@@ -553,7 +634,7 @@ class dut_predictor extends frame_sink;
     end
 
     if (frame_kind == TYPE_ACK || frame_kind == TYPE_SYNC) control_beat(data, last, now, ready_stayed_since_owed);
-    else if (frame_kind == TYPE_DATA) data_beat(data, last, now);
+    else if (frame_kind == TYPE_DATA) data_beat(data, last, now, loaded);
     else begin
       fail($sformatf("frame with unknown header %h", data));
       in_frame = !last;
@@ -602,7 +683,7 @@ class dut_predictor extends frame_sink;
     end
   endfunction
 
-  function void data_beat(bit [63:0] data, bit last, longint now);
+  function void data_beat(bit [63:0] data, bit last, longint now, longint loaded);
     int offset = frame_beats % SUBFRAME_BEATS;
     if (offset == 0) begin
       int number = header_number(data);
@@ -647,10 +728,20 @@ class dut_predictor extends frame_sink;
           m.queued[number] = 0;
         end
       end
-      if (header_base(data) != m.base) fail($sformatf("seq %0d header base %0d, expected %0d", number, header_base(data), m.base));
+      // A new header carries the base after the edge before it entered the
+      // data path: the first host beat's edge for the first subframe of a
+      // frame, else the later of that edge and the one at which the last
+      // data beat before it entered the output register. A retransmission
+      // carries the base of its read, which no ACK can move before it goes.
+      if (retry || sub_host == null) expected_base = m.base;
+      else if (subframes_in_frame == 1) expected_base = sub_host.base;
+      else expected_base = base_at(sub_host.beat_time[0] > last_data_loaded ? sub_host.beat_time[0] : last_data_loaded);
+      if (header_base(data) != expected_base)
+        fail($sformatf("seq %0d header base %0d, expected %0d", number, header_base(data), expected_base));
     end else if (offset < SUBFRAME_BEATS - 1) begin
       int beat = offset - 1;
       crc = crc32_engine::update(crc, data);
+      if (offset == SUBFRAME_BEATS - 2) last_data_loaded = loaded;
       if (sub_retry) retx_data_left--;
       if (sub_id >= 0 && data != payload_beat(ORIGIN_HOST, sub_id, beat))
         fail($sformatf("seq %0d beat %0d data %h, expected %h", sub_seq, beat, data, payload_beat(ORIGIN_HOST, sub_id, beat)));
@@ -670,7 +761,8 @@ class dut_predictor extends frame_sink;
       end
     end else begin
       if (data != crc_beat(crc)) fail($sformatf("seq %0d CRC beat %h, expected %h", sub_seq, data, crc_beat(crc)));
-      m.crc_accepted(sub_seq, sub_retry);
+      sent_seq.push_back(sub_retry ? -1 - sub_seq : sub_seq);
+      sent_edge.push_back(now + 1);
     end
 
     if (last) begin
@@ -685,8 +777,9 @@ class dut_predictor extends frame_sink;
         if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
           fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
       // No ACK or expiry can come while our frame is open, so what is
-      // queued now was queued at the last subframe boundary
-      if (m.any_queued())
+      // queued now was queued at the last subframe boundary. A PHY that
+      // delivers an ACK inside our frame breaks that.
+      if (m.any_queued() && !frame_met_ack)
         fail($sformatf("aggregate ended while seq %0d is queued (base %0d next %0d)", m.first_queued(), m.base, m.next));
     end
   endfunction
