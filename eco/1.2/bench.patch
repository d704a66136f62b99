diff --git a/design.json b/design.json
index 056de85..705ca16 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=axi",
       "+test=wrap",
       "+test=peer_reset",
-      "+test=cases"
+      "+test=cases",
+      "+test=ack_in_flight"
     ]
   },
   "spec": "doc/specification.rst",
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
index d86fd3e..2c35642 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,7 +11,9 @@ resynchronizes by the specification's window rules. A second instance of the
 same model predicts the DUT, and every frame the DUT sends is checked against
 it: header fields and check, CRC-32, base, retry flag, sequence order, the close
 beat after each core reset, and the SSN and bitmap of every ACK. An aggregate
-must not end while the model still has an entry queued (transmit rule 8).
+must not end while the model still has an entry queued (transmit rule 8), nor
+on a CRC beat that the MAC committed at or after the edge that took the next
+subframe's first host beat.
 
 End to end, every subframe a host hands over must reach the other host once,
 in order and intact. Loss is accepted only for subframes in flight across a
@@ -21,10 +23,19 @@ resync (receive rule 4b) and head moves back to the peer's base, as the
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
+one the base after the later of that edge and the edge before the one at
+which the last data beat ahead of it entered the PHY output register, and
+for a retransmission the current base.
 
 Files
 =====
@@ -47,7 +58,7 @@ Files
      - PHY with fault injection in both directions, host source and sink
    * - ``tb/tb_axi.svh``
      - AXI4-Lite master, register model, register-domain checks
-   * - ``tb/tb_tests.svh``, ``tb/tb_peer_reset.svh``
+   * - ``tb/tb_tests.svh``, ``tb/tb_peer_reset.svh``, ``tb/tb_in_flight.svh``
      - The runs
    * - ``tb/bench.f``
      - Bench file list, after ``rtl/files.f``
@@ -81,7 +92,12 @@ those out of range.
        subframe that takes the number of a parked one (which must reach the
        host intact). Then two far bases, one on the retransmission of a lost
        subframe while the three after it are parked, and one behind three
-       whole subframes of its own frame. Then delimiter fields changed with a
+       whole subframes of its own frame. Then three-beat frames to be dropped
+       unanswered: a SYNC whose CRC beat fails, one whose header check
+       fails under a CRC beat that passes, and a DATA header whose CRC
+       passes, which counts in
+       RX_DROPPED but not in RX_CRC_ERRORS. Then delimiter fields
+       changed with a
        correct header check, a wrong signature under a correct header check
        and CRC,
        numbers one window past head while the host holds parked subframes,
@@ -99,12 +115,20 @@ those out of range.
        after it, and every bitmap bit once clear and once set: a full
        aggregate loses its first subframe and the odd ones on the air, the
        next its first and the even ones, and the retransmissions must follow
-       the bitmap. Then ACKs later than the ack timer, a stalled peer host
-       that closes the window and draws probes, and an ACK_TIMEOUT below 64.
+       the bitmap. Then a full aggregate that loses its first subframe on
+       the air twice, once with the others and once as the retransmission,
+       so that the timer finds every other entry acknowledged and may queue
+       only the first. Then ACKs later than the ack timer, a stalled peer host
+       that closes the window and draws probes, a probe with 1, 2, 4, 8, 16
+       and 32 numbers outstanding, each count on a base whose bit of that
+       count is clear, and an ACK_TIMEOUT below 64.
    * - ``host_stall``
      - A fast host against a ``host_rx`` that stalls for longer than a window,
        host subframes offered during received aggregates, gaps between and
-       inside host subframes, and wrong ``host_tx_last`` flags.
+       inside host subframes, and wrong ``host_tx_last`` flags. Then two
+       subframes with the second one's first beat offered 0 to 8 cycles after
+       the last beat of the first, so that one of them meets the edge at
+       which the MAC decides whether the aggregate ends.
    * - ``resets``
      - Core and register resets alone in mid-traffic, a core reset while an
        aggregate is open, reads during and accesses right after each reset,
@@ -149,6 +173,86 @@ those out of range.
        not ready when a frame comes in, a SYNC arriving while our ACK waits
        for the PHY, and one retransmission ahead of new data from a host
        that keeps offering.
+   * - ``ack_in_flight``
+     - Valid ACKs with an SSN past a subframe in flight, which the window
+       must accept and free without ever setting the subframe's entry or
+       sending its number again (design review L2). The ACK is applied at
+       every beat of the subframe from three edges before its header to two
+       edges after its CRC beat, across the wrap with the window full, and
+       with a retransmission queued that the same ACK drops. The trace of
+       the window pipeline model (``make model``) under the rule of
+       releases 1.0 and 1.1 is one case: the only subframe in flight and an
+       ACK with SSN one past it applied at its entry write. Then a
+       retransmission waiting at a PHY that is not ready when an ACK frees
+       its number, and the first host beat on either side of the ACK's
+       judgement. See "ACK covering a subframe in flight".
+
+ACK covering a subframe in flight
+=================================
+
+A subframe is in flight from the acceptance of its first host beat until
+the PHY takes its CRC beat. ``ack_in_flight`` sends one valid ACK whose SSN
+is one past that subframe, so that it frees every number up to it. An honest
+peer never sends it. We place the ACK by the edge at which the window
+applies it (R + 4) and count its position as the beat of the subframe that
+the PHY took last by that edge: 0 for the header, 1 to 32 for the data beats
+and 33 for the CRC beat. Past the CRC beat the position counts edges, so 34
+is the edge at which the CRC beat would set the entry and 35 the edge after
+it. Before the header it counts edges back from the header. The run fails
+unless every position from -3 to 35 is reached with an ACK that the window
+applied.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 22 60
+
+   * - Positions
+     - Frame
+     - How the bench gets there
+   * - -3 to 1
+     - The subframe alone
+     - Inside the PHY contract. The PHY holds ``phy_tx_ready`` low while the
+       start waits, the ACK arrives, the MAC withdraws its start, and the PHY
+       takes the start again at the edge that gives the position.
+   * - 2 to 35
+     - Second of two
+     - Outside the contract. The PHY delivers the ACK while our frame is
+       open and keeps taking our beats (``phy_duplex``). The first subframe
+       cannot be reached at 2 to 4, because the MAC offers no start while a
+       frame comes in and withdraws a waiting one.
+   * - 34
+     - The subframe alone
+     - Outside the contract, as the trace of the window pipeline model
+       under the rule of releases 1.0 and 1.1.
+   * - -1, 33, 34, 35
+     - 63 numbers kept and the subframe alone, 64 outstanding
+     - The peer's own ACK of the 63 is lost and the bench acknowledges them
+       by bitmap with SSN at base. The case at -1 is inside the contract and
+       the others outside. The case at 34 comes first and runs number 4095
+       with SSN 0. The case at 35 also queues a kept number.
+   * - -1, then 8, 16, 33, 34, 35 as second of two
+     - One number kept
+     - An ACK right ahead of the freeing one clears the kept number's bit
+       and queues it again, and the freeing ACK drops it before it is read.
+   * - 33, 34, 35
+     - First of two
+     - The ACK frees the first subframe only. At 35 the second one has been
+       taken from the host when the ACK is applied. Nearer the CRC beat the
+       MAC holds the second one's first host beat back while the ACK comes
+       in and the window takes it.
+
+At 2 the ACK ends two edges before the header. The frame comes in just as
+the host hands over the subframe's first beat, and the MAC idles a cycle
+after the first data beat, so that ACK lands on beat 1. A second ACK at 2
+has an idle beat inside its frame and lands on beat 2.
+
+The first host beat cannot be accepted at the edge of the ACK's
+``phy_rx_end`` beat or in the four edges after it, because the MAC keeps
+``host_tx_ready`` low between subframes while a frame comes in and while the
+window takes the ACK. The run therefore checks the judgement with the first
+beat one to three edges before that end, where the ACK counts the subframe,
+and five edges after it, where the SSN is out of range and the ACK is
+ignored.
 
 Resync on a far base
 ====================
@@ -200,7 +304,7 @@ from the repository root::
         $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
     build/tb/obj/Vcheddar_mac_tb +test=workload +period_ns=8.7
 
-``+cycles=N`` overrides a run's watchdog. ``make bench`` runs all ten in the
+``+cycles=N`` overrides a run's watchdog. ``make bench`` runs all eleven in the
 team's four-state simulator with the same file lists, writes a log for each
 run to ``build/bench/`` and fails unless every log ends with ``BENCH PASS``.
 Its command line is in ``tools/``.
@@ -244,10 +348,24 @@ rather than at an exact edge:
   completing edge, and 0 otherwise. The sweep covers five edges before the
   completing edge to two after it, for an accepted and for an ignored ACK.
   It sees only the difference between the two edges, not each one.
-* No run sends an ACK that frees a subframe whose first beat has been taken
-  from the host but whose CRC beat the PHY has not yet accepted. Transmit
-  rules 3 and 5 then want that number gone from the window, but the RTL
-  retransmits the number 64 on at the next ACK, outside [base, next).
+* The bench sees a data beat enter the PHY output register, not leave the
+  data path that feeds it, so it takes the base of a later subframe's
+  header from the edge before the one at which the beat ahead of it entered
+  that register. The two differ only while the skid register holds the
+  beat, when ``phy_tx_ready`` is low. Base does not move near that edge
+  in any run. An ACK applied there comes in during our frame, and in
+  trials aimed at one to eight edges before the next header none took
+  effect later than five edges before that header with the next subframe
+  still in the frame. The ACK came in while that subframe's first host
+  beat was due, and the MAC held the beat back and ended the frame. This
+  part of the header base rule is therefore checked away from its edge
+  only.
+* Positions 2 to 35 of ``ack_in_flight`` need a PHY that delivers during
+  our open frame, which the interface rules out.
+* The edge that commits an aggregate's last CRC beat shows at the port only
+  when the last data beat went at its first offer. After a PHY stall the
+  CRC beat may wait in the skid register, and the check that no first host
+  beat was taken by that edge is then left out.
 * Where the specification leaves a count open, a range is accepted: a partial
   subframe at the end of a frame, and a subframe both dropped and failing its
   CRC (RX_DROPPED or not).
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
index b86a764..e0e8edf 100644
--- a/tb/tb_agents.svh
+++ b/tb/tb_agents.svh
@@ -19,6 +19,7 @@
   int src_framing_pct = 0;
   int src_stall_beat = -1;
   int src_stall_cycles = 0;
+  int src_first_gap = 0;
   int src_id = 0;
   int src_beat = 0;
   int src_bad_last = -1;
@@ -39,6 +40,7 @@
   longint phy_hold_until = 0;
   bit phy_open = 0;
   bit tx_hold = 0;
+  longint tx_loaded = -1;
   bit [63:0] tx_hold_data;
   bit tx_hold_start;
   bit tx_hold_end;
@@ -62,6 +64,12 @@
   phy_beat_t last_ack_frame[$];
   phy_beat_t older_ack_frame[$];
   phy_beat_t replay_frame[$];
+  longint inject_after = -1;
+
+  // Outside the PHY contract: the PHY delivers frames while ours is open and
+  // keeps taking our beats meanwhile, as a faulty PHY that repeats a stale
+  // ACK might. The in-flight sweep needs it to place an ACK inside a frame.
+  bit phy_duplex = 0;
   int inj_stale_ack_pct = 0;
   int inj_edge_seq_pct = 0;
 
@@ -180,11 +188,15 @@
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
@@ -198,7 +210,7 @@
           (src_presenting || src_beat != 0 || pred.pending_new.size() > 0))
         rx_gap_until = cycle + 12;
       air_beat(phy_tx_data, phy_tx_start, phy_tx_end);
-      if (!reset_now) pred.tx_beat(phy_tx_data, phy_tx_start, phy_tx_end, cycle, ack_ready_stayed);
+      if (!reset_now) pred.tx_beat(phy_tx_data, phy_tx_start, phy_tx_end, cycle, ack_ready_stayed, tx_loaded);
       if (phy_tx_start) phy_open = 1;
       if (phy_tx_end) phy_open = 0;
     end
@@ -268,6 +280,7 @@
       src_bad_last = roll(src_framing_pct) ? $urandom_range(DATA_BEATS - 1) : -1;
     end
     if (src_beat == src_stall_beat) src_stall_cycles = $urandom_range(40, 5);
+    if (src_beat == 0 && src_first_gap > 0) src_stall_cycles = src_first_gap;
   endfunction
 
   function automatic void drive_host_source();
@@ -502,8 +515,9 @@
       rx_noise = 0;
     end
 
-    // A copy of an earlier ACK, as a PHY that repeats a frame would deliver it
-    if (replay_pending && !rx_active && !phy_open) begin
+    // A copy of an earlier ACK, as a PHY that repeats a frame would deliver
+    // it, or a frame of the test's making from a chosen edge on
+    if (replay_pending && !rx_active && (!phy_open || phy_duplex) && cycle >= inject_after) begin
       rx_frame = replay_frame;
       rx_kind = 0;
       rx_active = 1;
@@ -560,7 +574,7 @@
       phy_rx_data <= {$urandom, $urandom};
     end
 
-    ready = !rx_active && cycle >= phy_hold_until && !roll(100 - phy_ready_pct);
+    ready = (!rx_active || phy_duplex) && cycle >= phy_hold_until && !roll(100 - phy_ready_pct);
     phy_tx_ready <= ready;
   endfunction
 
diff --git a/tb/tb_in_flight.svh b/tb/tb_in_flight.svh
new file mode 100644
index 0000000..72eb789
--- /dev/null
+++ b/tb/tb_in_flight.svh
@@ -0,0 +1,245 @@
+// Block acks that free a subframe in flight (design review L2)
+
+  // A position is the beat of the subframe in flight that the PHY took last
+  // by the edge at which the window applies the ACK (R + 4): 0 is the
+  // header, 1 to 32 the data beats and 33 the CRC beat. Past the CRC beat it
+  // counts on by edges, so 34 is the edge at which the CRC beat would set
+  // the subframe's entry. Before the header it counts edges back from it.
+  localparam int POSITION_FIRST = -3;
+  localparam int POSITION_CRC = SUBFRAME_BEATS - 1;
+  localparam int POSITION_LAST = POSITION_CRC + 2;
+  int positions_reached[POSITION_LAST - POSITION_FIRST + 1];
+  int positions_queued;
+  int positions_full;
+  int count_edges[$];
+  int count_verdicts[$];
+  int first_beat_leads[4] = '{-3, -2, -1, 2};
+  int queued_targets[5] = '{8, 16, POSITION_CRC, POSITION_CRC + 1, POSITION_CRC + 2};
+
+  function automatic int position_of(longint apply_edge);
+    longint header = pred.watch_beat[0];
+    longint crc = pred.watch_beat[POSITION_CRC];
+    int beat = 0;
+    if (apply_edge < header) return int'(apply_edge - header);
+    if (apply_edge > crc) return POSITION_CRC + int'(apply_edge - crc);
+    while (beat < POSITION_CRC && pred.watch_beat[beat + 1] <= apply_edge) beat++;
+    return beat;
+  endfunction
+
+  function automatic bit [63:0] low_ones(int count);
+    return count >= 64 ? '1 : (64'h1 << count) - 1;
+  endfunction
+
+  // The window keeps `kept` numbers that are sent and acknowledged by
+  // bitmap, with base on the first. The peer's own ACK of their frame is
+  // lost, and the bench sends one with SSN at base and a bit for each.
+  task automatic keep_acknowledged(int kept);
+    int base;
+    longint deadline;
+    drain(20000);
+    if (kept == 0) return;
+    base = pred.m.base;
+    next_rx_lose_acks = 1;
+    traffic(kept, 0);
+    deadline = cycle + 4000;
+    while (!(pred.waiting && pred.m.outstanding() == kept && peer.owed.size() == 0 && !rx_active) &&
+           cycle < deadline) cycles(1);
+    if (!pred.waiting || pred.m.outstanding() != kept) begin
+      fail($sformatf("%0d subframes did not go in one frame ahead of the sweep", kept));
+      return;
+    end
+    begin
+      phy_beat_t frame[$];
+      push_control(frame, TYPE_ACK, base, low_ones(kept), 0);
+      inject_frames(frame);
+    end
+    wait_injected(400);
+    if (pred.m.base != base || pred.m.outstanding() != kept || pred.waiting)
+      fail($sformatf("the bitmap ACK left base %0d with %0d outstanding", pred.m.base, pred.m.outstanding()));
+  endtask
+
+  // One ACK with SSN one past the subframe in flight, the `freed`th of
+  // `subframes` new subframes, applied at position `target` of it. With
+  // `queue` a first ACK right ahead of it queues the oldest kept number
+  // again, so the second also drops a queued retransmission.
+  //
+  // Inside the PHY's contract an ACK can only meet the first subframe of a
+  // frame whose start waits: the PHY is held not ready, the ACK arrives,
+  // the MAC withdraws the start and offers it again, and the PHY takes it
+  // at the edge that gives the target. Later positions need `in_frame`, a
+  // PHY that delivers during our open frame. The header is then expected
+  // three edges after the first host beat, and 34 more for each subframe
+  // ahead of the one in flight.
+  task automatic ack_in_flight(int kept, bit queue, int subframes, int target, bit in_frame,
+                               int gap = 0, int freed = 0);
+    phy_beat_t frames[$];
+    int base;
+    int last;
+    int acks;
+    int position;
+    bit applied;
+    longint first_beat;
+    longint apply_edge;
+    longint start_edge;
+    longint ended;
+    longint deadline;
+
+    if (freed == 0) freed = subframes;
+    keep_acknowledged(kept);
+    base = pred.m.base;
+    last = seq_add(pred.m.next, freed - 1);
+    if (queue) push_control(frames, TYPE_ACK, base, low_ones(kept) & ~64'h1, 0);
+    push_control(frames, TYPE_ACK, seq_add(last, 1), 0, 0);
+    acks = frames.size() / 3;
+    frames[frames.size() - 2].idle_before = gap;
+    pred.watch_seq = last;
+    foreach (pred.watch_beat[i]) pred.watch_beat[i] = -1;
+    phy_duplex = in_frame;
+    if (!in_frame) phy_hold_until = cycle + 100000;
+
+    traffic(subframes, 0);
+    deadline = cycle + 2000;
+    while ((pred.pending_new.size() == 0 || pred.pending_new[0].beats == 0) && cycle < deadline) cycles(1);
+    if (pred.pending_new.size() == 0 || pred.pending_new[0].beats == 0) begin
+      fail("the host's first beat was not taken ahead of the sweep");
+      return;
+    end
+    first_beat = pred.pending_new[0].beat_time[0];
+    if (in_frame) apply_edge = first_beat + 3 + SUBFRAME_BEATS * (freed - 1) + target;
+    else apply_edge = first_beat + 4 + 3 * acks + 4;
+    start_edge = apply_edge - 4 - 3 * acks - gap;
+    if (start_edge <= cycle) begin
+      fail($sformatf("position %0d of the sweep cannot be scheduled", target));
+      return;
+    end
+    if (!in_frame) phy_hold_until = apply_edge - 1 - target;
+    inject_after = start_edge;
+    if (trace) $display("%0d sweep: first beat %0d, ACK planned to end at %0d", cycle, first_beat, start_edge + 3 * acks + gap);
+    inject_frames(frames);
+
+    while ((replay_pending || rx_active) && cycle < deadline) cycles(1);
+    ended = rx_end_edge;
+    while (cycle < ended + 5) cycles(1);
+    applied = pred.applied_end == ended && pred.applied_ssn == seq_add(last, 1);
+    if (trace && applied) $display("%0d next %0d when the ACK with SSN %0d was applied", cycle, pred.applied_next, pred.applied_ssn);
+    inject_after = -1;
+    drain(20000);
+    phy_duplex = 0;
+    pred.watch_seq = -1;
+
+    position = position_of(ended + 4);
+    if (trace) $display("%0d in flight: seq %0d first beat %0d header %0d CRC %0d, ACK ended %0d, applied %0d, position %0d",
+                        cycle, last, pred.watch_first, pred.watch_beat[0], pred.watch_beat[POSITION_CRC], ended, applied, position);
+    if (!applied || pred.watch_beat[POSITION_CRC] < 0) begin
+      fail($sformatf("position %0d of the sweep: the ACK did not free seq %0d in flight", target, last));
+      return;
+    end
+    if (position >= POSITION_FIRST && position <= POSITION_LAST) positions_reached[position - POSITION_FIRST]++;
+    if (queue) positions_queued++;
+    if (kept + subframes >= window) positions_full++;
+    settle_and_check();
+  endtask
+
+  // A retransmission whose start waits at a PHY held not ready when an ACK
+  // frees its number. The MAC must withdraw it and never send it.
+  task automatic ack_meets_waiting_retransmission();
+    phy_beat_t frame[$];
+    int number;
+    longint retransmits;
+    longint deadline;
+    keep_acknowledged(1);
+    number = pred.m.base;
+    retransmits = pred.m.count[C_TX_RETRANSMITS];
+    phy_hold_until = cycle + 100000;
+    push_control(frame, TYPE_ACK, number, 0, 0);
+    inject_frames(frame);
+    deadline = cycle + 400;
+    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_DATA) && cycle < deadline) cycles(1);
+    if (!(phy_tx_valid && phy_tx_start && header_retry(phy_tx_data) && header_number(phy_tx_data) == number))
+      fail($sformatf("the retransmission of seq %0d does not wait at the PHY", number));
+    inject_ack(seq_add(number, 1), 0);
+    wait_injected(400);
+    phy_hold_until = cycle + 8;
+    settle_and_check();
+    if (pred.m.count[C_TX_RETRANSMITS] != retransmits)
+      fail($sformatf("seq %0d was retransmitted after an ACK freed it", number));
+  endtask
+
+  // An ACK one past next while the host's first beat is taken `lead` edges
+  // after the ACK's phy_rx_end beat. The ACK counts the subframe only when
+  // that beat is taken by the edge after its end.
+  task automatic ack_meets_first_beat(int lead);
+    longint ended;
+    longint first_beat;
+    longint deadline;
+    drain(20000);
+    phy_hold_until = cycle + 100000;
+    inject_after = cycle + 2;
+    inject_ack(seq_add(pred.m.next, 1), 0);
+    ended = inject_after + 3;
+    while (cycle < ended + lead - 2) cycles(1);
+    traffic(1, 0);
+    deadline = cycle + 200;
+    while ((pred.pending_new.size() == 0 || pred.pending_new[0].beats == 0) && cycle < deadline) cycles(1);
+    first_beat = pred.pending_new.size() > 0 ? pred.pending_new[0].beat_time[0] : -1;
+    while (cycle < ended + 5) cycles(1);
+    count_edges.push_back(int'(first_beat - rx_end_edge));
+    count_verdicts.push_back(pred.applied_end == rx_end_edge);
+    if (trace) $display("%0d first beat %0d edges after the ACK's end, applied %0d", cycle, first_beat - rx_end_edge,
+                        pred.applied_end == rx_end_edge);
+    inject_after = -1;
+    phy_hold_until = cycle + 12;
+    settle_and_check();
+  endtask
+
+  task automatic test_ack_in_flight();
+    int missing = 0;
+    int counted = 0;
+    cycle_limit = 60000;
+    peer.preset(1000, SEQ_MODULUS - window);
+    set_ack_timeout(1000);
+
+    // A full window across the wrap: 63 kept, and 4095 in flight
+    ack_in_flight(window - 1, 0, 1, POSITION_CRC + 1, 1);
+    ack_in_flight(window - 1, 0, 1, -1, 0);
+    ack_in_flight(window - 1, 0, 1, POSITION_CRC, 1);
+    ack_in_flight(window - 1, 1, 1, POSITION_CRC + 2, 1);
+
+    // The trace of the window pipeline model under the rule of releases 1.0
+    // and 1.1: the only subframe in flight in an open frame, and an ACK with
+    // SSN one past it and bitmap 0 applied at the edge of its entry write
+    ack_in_flight(0, 0, 1, POSITION_CRC + 1, 1);
+
+    // The first host beat on either side of the judgement
+    foreach (first_beat_leads[i]) ack_meets_first_beat(first_beat_leads[i]);
+
+    // Every beat: in the contract up to the header, then inside the frame
+    for (int target = POSITION_FIRST; target <= 1; target++) ack_in_flight(0, 0, 1, target, 0);
+    for (int target = 2; target <= POSITION_LAST; target++) ack_in_flight(0, 0, 2, target, 1);
+
+    // An ACK that ends two edges ahead of the header makes the MAC idle a
+    // cycle after the first data beat, so the one above lands on beat 1.
+    // With an idle beat inside the ACK frame it lands on beat 2.
+    ack_in_flight(0, 0, 2, 3, 1, 1);
+
+    // The first of two freed while the second follows in the same frame
+    for (int target = POSITION_CRC; target <= POSITION_LAST; target++) ack_in_flight(0, 0, 2, target, 1, 0, 1);
+
+    // A queued retransmission dropped by the same ACK, and one that waits
+    // at the PHY
+    ack_in_flight(1, 1, 1, -1, 0);
+    ack_meets_waiting_retransmission();
+    foreach (queued_targets[i]) ack_in_flight(1, 1, 2, queued_targets[i], 1);
+
+    foreach (positions_reached[i]) if (positions_reached[i] == 0) missing++;
+    $display("in-flight positions reached: %0d of %0d, %0d with a retransmission queued, %0d with the window full",
+             $size(positions_reached) - missing, $size(positions_reached), positions_queued, positions_full);
+    foreach (count_edges[i]) begin
+      $display("first host beat %0d edges after the ACK's end: %s", count_edges[i], count_verdicts[i] ? "applied" : "ignored");
+      counted += count_verdicts[i];
+    end
+    if (counted == 0 || counted == count_edges.size())
+      fail($sformatf("the first host beat met %0d of %0d ACKs on the counting side of the judgement", counted, count_edges.size()));
+    foreach (positions_reached[i])
+      if (positions_reached[i] == 0) fail($sformatf("the sweep never applied an ACK at position %0d", i + POSITION_FIRST));
+  endtask
diff --git a/tb/tb_predictor.svh b/tb/tb_predictor.svh
index 010b89a..9e3f5c4 100644
--- a/tb/tb_predictor.svh
+++ b/tb/tb_predictor.svh
@@ -53,13 +53,45 @@ class dut_predictor extends frame_sink;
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
+  bit sent_retry[$];
+  longint sent_edge[$];
+
+  // Base after each edge at which it changed, for the header base rule
+  longint base_change_edge[$];
+  int base_change_value[$];
+
+  // An ACK reached us while our frame was open, which the PHY must not do
+  bit frame_met_ack;
+
+  // Edges of one new subframe that a test watches (its first host beat and
+  // each beat the PHY took), and the last ACK the window applied
+  int watch_seq = -1;
+  longint watch_first;
+  longint watch_beat[SUBFRAME_BEATS];
+  int applied_ssn;
+  int applied_next;
+  longint applied_end = -1;
+
+  // The edges at which the last data beat of the previous subframe and the
+  // last CRC beat entered the PHY output register, and whether that data
+  // beat went at its first offer
+  longint last_data_loaded;
+  bit last_data_direct;
+  longint crc_loaded;
+  int expected_base;
 
   int resyncs_seen;
   int forced_expiries;
@@ -137,7 +169,17 @@ class dut_predictor extends frame_sink;
     disqualified_at = now_cycle;
     last_rx_frame = -1;
     retx_data_left = 0;
+    acks.delete();
+    ack_end.delete();
+    ack_verdict.delete();
     ack_pending = 0;
+    sent_seq.delete();
+    sent_retry.delete();
+    sent_edge.delete();
+    base_change_edge.delete();
+    base_change_value.delete();
+    note_base(now_cycle);
+    frame_met_ack = 0;
   endfunction
 
   // Receive side: beats the bench delivers on phy_rx
@@ -247,7 +289,7 @@ class dut_predictor extends frame_sink;
     if (trace) $display("%0d rx frame of %0d beats, control %0d, header %h", f.time_end, f.beats, f.control_ok, f.header);
     if (f.beats == 3) begin
       if (f.control_ok) begin
-        if (f.kind == TYPE_ACK) hold_ack(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
+        if (f.kind == TYPE_ACK) ack_arrived(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
         else begin
           clearing(f.time_end);
           m.sync_received();
@@ -286,35 +328,86 @@ class dut_predictor extends frame_sink;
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
+  endfunction
+
+  function void note_base(longint now);
+    if (base_change_value.size() > 0 && base_change_value[base_change_value.size() - 1] == m.base) return;
+    base_change_edge.push_back(now);
+    base_change_value.push_back(m.base);
+    while (base_change_edge.size() > 16) begin
+      void'(base_change_edge.pop_front());
+      void'(base_change_value.pop_front());
+    end
   endfunction
 
-  // A valid ACK reached the transmit side (rule 5.4 or 5.1)
-  function void ack_received(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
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
+      bit retry = sent_retry.pop_front();
+      void'(sent_edge.pop_front());
+      if (trace && !retry && !m.in_window(number)) $display("%0d seq %0d was freed in flight, its entry stays free", now, number);
+      m.crc_accepted(number, retry);
+    end
+
+    // Control frames are three beats or more, so an ACK is applied before
+    // the next one is judged and the one judged here is the oldest
+    if (acks.size() > 0 && ack_verdict[0] < 0 && now >= ack_end[0] + JUDGE_EDGES) begin
+      ack_verdict[0] = m.judge_ack(acks[0].ssn, acks[0].sync_answer);
+      if (trace) $display("%0d ACK SSN %0d ended at %0d judged %0d (base %0d next %0d synced %0d)",
+                          now, acks[0].ssn, ack_end[0], ack_verdict[0], m.base, m.next, m.synced);
+      if (ack_verdict[0] == ACK_IGNORED) begin
+        void'(acks.pop_front());
+        void'(ack_end.pop_front());
+        void'(ack_verdict.pop_front());
+      end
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
+    applied_ssn = a.ssn;
+    applied_next = m.next;
+    applied_end = ended;
+    if (in_frame) frame_met_ack = 1;
+    waiting = 0;
+    timer = 0;
+    if (verdict == ACK_ADOPTED) begin
+      sync_due = 0;
+      synced_at = now;
     end
   endfunction
 
@@ -517,13 +610,16 @@ class dut_predictor extends frame_sink;
       fail($sformatf("host_tx first beat accepted while retransmission %0d is still being read (%0d data beats to go)",
                      sub_seq, retx_data_left));
     h.id = id;
+    h.base = m.base;
     h.seq = m.take_number(id);
+    if (h.seq == watch_seq) watch_first = now;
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
@@ -538,6 +634,7 @@ class dut_predictor extends frame_sink;
       in_frame = 1;
       frame_beats = 0;
       frame_start_time = now;
+      frame_met_ack = 0;
       frame_kind = header_type(data);
       subframes_in_frame = 0;
       if (frame_kind == TYPE_DATA && have_data_end && measure) begin
@@ -553,7 +650,7 @@ class dut_predictor extends frame_sink;
     end
 
     if (frame_kind == TYPE_ACK || frame_kind == TYPE_SYNC) control_beat(data, last, now, ready_stayed_since_owed);
-    else if (frame_kind == TYPE_DATA) data_beat(data, last, now);
+    else if (frame_kind == TYPE_DATA) data_beat(data, last, now, loaded);
     else begin
       fail($sformatf("frame with unknown header %h", data));
       in_frame = !last;
@@ -602,7 +699,7 @@ class dut_predictor extends frame_sink;
     end
   endfunction
 
-  function void data_beat(bit [63:0] data, bit last, longint now);
+  function void data_beat(bit [63:0] data, bit last, longint now, longint loaded);
     int offset = frame_beats % SUBFRAME_BEATS;
     if (offset == 0) begin
       int number = header_number(data);
@@ -620,6 +717,7 @@ class dut_predictor extends frame_sink;
       if (trace) $display("%0d tx seq %0d base %0d retry %0d (model base %0d next %0d)", now, number, header_base(data), retry, m.base, m.next);
       sub_seq = number;
       sub_retry = retry;
+      if (!retry && number == watch_seq) watch_beat[0] = now;
       sub_host = null;
       retx_data_left = retry ? DATA_BEATS : 0;
       if (!retry) begin
@@ -647,10 +745,24 @@ class dut_predictor extends frame_sink;
           m.queued[number] = 0;
         end
       end
-      if (header_base(data) != m.base) fail($sformatf("seq %0d header base %0d, expected %0d", number, header_base(data), m.base));
+      // A new header carries the base after the edge before it entered the
+      // data path: the first host beat's edge for the first subframe of a
+      // frame, else the later of that edge and the one before the last data
+      // beat ahead of it entered the output register. A retransmission
+      // carries the base of its read, which no ACK can move before it goes.
+      if (retry || sub_host == null) expected_base = m.base;
+      else if (subframes_in_frame == 1) expected_base = sub_host.base;
+      else expected_base = base_at(sub_host.beat_time[0] > last_data_loaded - 1 ? sub_host.beat_time[0] : last_data_loaded - 1);
+      if (header_base(data) != expected_base)
+        fail($sformatf("seq %0d header base %0d, expected %0d", number, header_base(data), expected_base));
     end else if (offset < SUBFRAME_BEATS - 1) begin
       int beat = offset - 1;
+      if (!sub_retry && sub_seq == watch_seq) watch_beat[offset] = now;
       crc = crc32_engine::update(crc, data);
+      if (offset == SUBFRAME_BEATS - 2) begin
+        last_data_loaded = loaded;
+        last_data_direct = now == loaded + 1;
+      end
       if (sub_retry) retx_data_left--;
       if (sub_id >= 0 && data != payload_beat(ORIGIN_HOST, sub_id, beat))
         fail($sformatf("seq %0d beat %0d data %h, expected %h", sub_seq, beat, data, payload_beat(ORIGIN_HOST, sub_id, beat)));
@@ -670,7 +782,11 @@ class dut_predictor extends frame_sink;
       end
     end else begin
       if (data != crc_beat(crc)) fail($sformatf("seq %0d CRC beat %h, expected %h", sub_seq, data, crc_beat(crc)));
-      m.crc_accepted(sub_seq, sub_retry);
+      if (!sub_retry && sub_seq == watch_seq) watch_beat[offset] = now;
+      crc_loaded = loaded;
+      sent_seq.push_back(sub_seq);
+      sent_retry.push_back(sub_retry);
+      sent_edge.push_back(now + 1);
     end
 
     if (last) begin
@@ -684,9 +800,18 @@ class dut_predictor extends frame_sink;
       if (pending_new.size() > 0)
         if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
           fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
+      // The MAC ends an aggregate on a CRC beat only when no first host beat
+      // can come at the edge that commits it. The bench sees that edge when
+      // the beat before went at its first offer, so the CRC beat went
+      // straight into the output register.
+      if (pending_new.size() > 0 && last_data_direct)
+        if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] <= crc_loaded)
+          fail($sformatf("aggregate ended at a CRC beat committed at edge %0d, but new subframe %0d was taken at edge %0d",
+                         crc_loaded, pending_new[0].seq, pending_new[0].beat_time[0]));
       // No ACK or expiry can come while our frame is open, so what is
-      // queued now was queued at the last subframe boundary
-      if (m.any_queued())
+      // queued now was queued at the last subframe boundary. A PHY that
+      // delivers an ACK inside our frame breaks that.
+      if (m.any_queued() && !frame_met_ack)
         fail($sformatf("aggregate ended while seq %0d is queued (base %0d next %0d)", m.first_queued(), m.base, m.next));
     end
   endfunction
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index 5953768..c987640 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -255,6 +255,7 @@
       "wrap": test_wrap();
       "peer_reset": test_peer_reset();
       "cases": test_cases();
+      "ack_in_flight": test_ack_in_flight();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -452,6 +453,37 @@
     peer.max_aggregate = window;
   endtask
 
+  // Three-beat frames that are no control frame: a SYNC whose CRC beat
+  // fails, one whose header check fails under a CRC beat that passes, and a
+  // valid DATA header with a passing CRC. All are dropped unanswered, and
+  // only the first two count as CRC errors.
+  task automatic test_errors_short_frames();
+    drain(20000);
+    for (int part = 0; part < 3; part++) begin
+      phy_beat_t frame[$];
+      bit [31:0] errors[2];
+      bit [31:0] dropped[2];
+      bit ok;
+      push_control(frame, part == 2 ? TYPE_DATA : TYPE_SYNC, part == 2 ? pred.m.head : 0, 0, 0);
+      if (part == 0) frame[2].data[5] = !frame[2].data[5];
+      if (part == 1) begin
+        frame[0].data[40] = !frame[0].data[40];
+        frame[2].data = crc_beat(crc32_engine::update(crc32_engine::update(CRC_INITIAL, frame[0].data), frame[1].data));
+      end
+      read_counter(C_RX_CRC_ERRORS, errors[0], ok);
+      read_counter(C_RX_DROPPED, dropped[0], ok);
+      inject_frames(frame);
+      wait_injected(400);
+      cycles(20);
+      read_counter(C_RX_CRC_ERRORS, errors[1], ok);
+      read_counter(C_RX_DROPPED, dropped[1], ok);
+      if (errors[1] - errors[0] != (part < 2) || dropped[1] - dropped[0] != 1)
+        fail($sformatf("three-beat frame %0d counted %0d CRC errors and %0d drops, expected %0d and 1",
+                       part, errors[1] - errors[0], dropped[1] - dropped[0], part < 2));
+    end
+    settle_and_check();
+  endtask
+
   // Errors on both directions of the link
 
   task automatic test_errors();
@@ -464,6 +496,7 @@
     test_errors_cut_near_base();
     test_errors_far_base();
     test_errors_far_base_repeat();
+    test_errors_short_frames();
 
     // A delimiter whose check passes but whose fields are wrong
     peer.max_aggregate = window;
@@ -569,6 +602,31 @@
     settle_and_check();
   endtask
 
+  // Probes with 1, 2, 4, 8, 16 and 32 numbers outstanding, all of them
+  // acknowledged by bitmap while the peer's host stalls. Before each count
+  // the bit of base that it sets must be clear, so that next and base
+  // differ in that bit alone, and a subframe count fills it first.
+  task automatic probes_outstanding();
+    for (int count = 1; count < window; count *= 2) begin
+      longint probes;
+      longint deadline;
+      drain(20000);
+      if (pred.m.base & count) begin
+        traffic(count, 0);
+        drain(20000);
+      end
+      probes = pred.m.count[C_TX_RETRANSMITS];
+      peer.host_stalled = 1;
+      traffic(count, 0);
+      deadline = cycle + 2000 + SUBFRAME_BEATS * count;
+      while (pred.m.count[C_TX_RETRANSMITS] == probes && cycle < deadline) cycles(1);
+      if (pred.m.count[C_TX_RETRANSMITS] == probes)
+        fail($sformatf("no probe with %0d outstanding (base %0d next %0d)", count, pred.m.base, pred.m.next));
+      peer.host_stalled = 0;
+    end
+    settle_and_check();
+  endtask
+
   // Lost, corrupted and late block acks, timeouts, probes, a closed window
 
   task automatic test_acks();
@@ -615,6 +673,19 @@
     for (int lead = 2; lead <= 4; lead++) ack_one_past_next(lead);
     bitmap_walk();
 
+    // A full aggregate loses its first subframe on the air, and so does the
+    // retransmission of it. The timer then finds every other entry
+    // acknowledged by bitmap, and only the first may go again.
+    begin
+      longint deadline = cycle + 4000;
+      drain(20000);
+      next_air_data_mask = 64'h1;
+      traffic(window, 0);
+      while (!pred.m.any_queued() && cycle < deadline) cycles(1);
+      next_air_lose_frames = 1;
+      settle_and_check();
+    end
+
     // Late: the peer answers after our timer has expired
     peer.ack_delay_min = 120;
     peer.ack_delay_max = 180;
@@ -632,6 +703,7 @@
     if (pred.m.outstanding() != window) fail($sformatf("window not closed by a stalled peer (%0d outstanding)", pred.m.outstanding()));
     peer.host_stalled = 0;
     settle_and_check();
+    probes_outstanding();
 
     // A timeout below 64 acts as 64
     set_ack_timeout(10);
@@ -669,6 +741,17 @@
     src_framing_pct = 0;
     phy_ready_pct = 100;
     inj_idle_pct = 0;
+
+    // The next first beat offered 0 to 8 cycles after the last beat of a
+    // subframe, so that one of them comes at the edge where the MAC decides
+    // whether the aggregate ends there
+    for (int gap = 0; gap <= 8; gap++) begin
+      src_first_gap = gap;
+      traffic(2, 0);
+      drain(4000);
+    end
+    src_first_gap = 0;
+    settle_and_check();
   endtask
 
   // Each reset alone in mid-traffic
@@ -1094,3 +1177,4 @@
   endtask
 
   `include "tb_peer_reset.svh"
+  `include "tb_in_flight.svh"
