diff --git a/design.json b/design.json
index 65c832d..c062065 100644
--- a/design.json
+++ b/design.json
@@ -42,10 +42,10 @@
       "+test=resets",
       "+test=reset_cycles",
       "+test=axi",
-      "+test=wrap",
       "+test=peer_reset",
       "+test=cases",
       "+test=ack_in_flight",
+      "+test=ack_in_open_frame",
       "+test=scan_capture"
     ]
   },
diff --git a/tb/README.rst b/tb/README.rst
index ee5d9be..6574928 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,7 +35,9 @@ header must carry the base the interface gives it: for the first subframe of
 a frame the base after the edge that took its first host beat, for a later
 one the base after the later of that edge and the edge before the one at
 which the last data beat ahead of it entered the PHY output register, and
-for a retransmission the current base.
+for a retransmission the current base. A retransmission whose header was
+already in the output stage when an ACK inside our open frame is applied
+carries the base from before that ACK.
 
 Files
 =====
@@ -59,7 +61,7 @@ Files
    * - ``tb/tb_axi.svh``
      - AXI4-Lite master, register model, register-domain checks
    * - ``tb/tb_tests.svh``, ``tb/tb_peer_reset.svh``, ``tb/tb_in_flight.svh``,
-       ``tb/tb_scan.svh``
+       ``tb/tb_open_frame.svh``, ``tb/tb_scan.svh``
      - The runs
    * - ``tb/bench.f``
      - Bench file list, after ``rtl/files.f``
@@ -156,7 +158,9 @@ those out of range.
        increment of an accepted ACK and of an ignored one (see "Limits of
        the bench").
    * - ``wrap``
-     - Both directions start near 4096 and run across the wrap.
+     - Both directions start near 4096 and run across the wrap. Sign-off
+       takes twelve runs at most, so ``design.json`` lists it only as the
+       start of ``ack_in_open_frame``.
    * - ``peer_reset``
      - The six cases of the second plan review: a timeout while a subframe is
        partly taken from the host, the peer's transmitter restarting inside
@@ -192,6 +196,15 @@ those out of range.
        retransmission waiting at a PHY that is not ready when an ACK frees
        its number, and the first host beat on either side of the ACK's
        judgement. See "ACK covering a subframe in flight".
+   * - ``ack_in_open_frame``
+     - The ``wrap`` run, then a core reset that the peer answers with head
+       2100, so that the rest retransmits numbers in the upper half of the
+       sequence space, which no other run does. Then valid ACKs applied
+       inside our open frame around a retransmission that the MAC takes
+       from the queue inside that frame (design review G9). An ACK that frees the number, one
+       that leaves it at SSN or above it, with its bitmap bit set or clear,
+       an ACK after the ack timer has expired, and a core reset at each edge
+       from R + 3 across the drop. See "ACK inside our open frame".
    * - ``scan_capture``
      - Scan mode without shift (``scan_mode`` = 1 from time 0, ``scan_en``
        = 0), so both clock roots take ``scan_clk``. The bench drives
@@ -271,6 +284,79 @@ beat one to three edges before that end, where the ACK counts the subframe,
 and five edges after it, where the SSN is out of range and the ACK is
 ignored.
 
+ACK inside our open frame
+=========================
+
+A PHY that breaks its contract can deliver an ACK while our frame is open.
+R is the edge that samples its ``phy_rx_end`` beat and the window applies it
+at R + 4. A retransmission whose header is still read from the retry buffer
+or waits in the data path at R + 3 must be dropped, and one whose header is
+in the output stage by then goes to its end. At the port that header can
+only be one of the two beats after the last beat accepted at or before
+R + 3, and only if a beat is presented in the cycle after R + 3. The
+predictor gives these two beats grace after every ACK applied inside our
+frame. Any other retransmission of a number that the ACK freed fails with
+``retransmission of seq N after the ACK that freed it``, and one of a number
+it acknowledged with ``after the ACK that acknowledged it``. A number that
+the ACK leaves unacknowledged must go again with the new base.
+
+The PHY has two modes for this. ``phy_delivers_open`` delivers while our
+frame is open and holds ``phy_tx_ready`` low while it receives, as the
+interface asks of a PHY. ``phy_duplex`` keeps taking our beats, as in
+``ack_in_flight``. The run adds a third case in which ``phy_tx_ready`` stays
+low for six more edges after R, so that the header waits in the data path
+or at the PHY across R + 4.
+
+The retransmission comes from one of three places:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 76
+
+   * - Origin
+     - How the bench gets there
+   * - After a retransmission
+     - Three subframes go in one frame whose ACK is lost, and a NACK queues
+       all three. The second is taken from the queue while the first is
+       sent.
+   * - After the ack timer
+     - The same three, queued by the ack timer instead of a NACK.
+   * - After a new subframe
+     - One kept number, acknowledged by bitmap, is queued again by a NACK
+       inside a frame of three new subframes. It is taken at once and read
+       while the first new subframe is sent.
+
+Each case runs twice. The first time the PHY stalls as it would for the ACK
+but nothing comes in, which gives the reference edges at which the header
+entered the PHY output register and was accepted. The second time the ACK
+is applied at the planned edge. The log gives R + 4 against both reference
+edges and what became of the retransmission: held back, sent ahead of the
+ACK, or sent through as a grace beat. The sweeps place R + 4 from before the
+take of the retransmission to after the acceptance of its header. The run
+fails unless ACKs that free the number reach the reference acceptance and
+every edge from the first in this table to one edge after the reference
+entry:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 30 40
+
+   * - Origin
+     - First edge, from the entry
+     - Also reached
+   * - After a retransmission
+     - -8
+     - An edge at which the header waits at the PHY
+   * - After the ack timer
+     - -6
+     -
+   * - After a new subframe
+     - -17
+     - An edge at which the header waits at the PHY
+
+A drop that leaves nothing after a CRC beat sent without end keeps the frame
+open, so the host offers one more subframe after every case.
+
 Resync on a far base
 ====================
 
@@ -379,6 +465,13 @@ rather than at an exact edge:
   only.
 * Positions 2 to 35 of ``ack_in_flight`` need a PHY that delivers during
   our open frame, which the interface rules out.
+* The bench sees when a retransmission's header enters the PHY output
+  register, not when it is taken from the queue, loaded into the data path
+  or enters the skid register. The grace beats are therefore the two beats
+  the interface names, also where the second one was still in the data
+  path at R + 3. For a number that the ACK leaves in the window, the second
+  beat is taken as committed before the ACK only if a beat waited
+  unaccepted at R + 3, since only then can the skid register have held it.
 * The edge that commits an aggregate's last CRC beat shows at the port only
   when the last data beat went at its first offer. After a PHY stall the
   CRC beat may wait in the skid register, and the check that no first host
diff --git a/tb/tb_agents.svh b/tb/tb_agents.svh
index e0e8edf..51d3ba0 100644
--- a/tb/tb_agents.svh
+++ b/tb/tb_agents.svh
@@ -70,6 +70,14 @@
   // keeps taking our beats meanwhile, as a faulty PHY that repeats a stale
   // ACK might. The in-flight sweep needs it to place an ACK inside a frame.
   bit phy_duplex = 0;
+
+  // Also outside the contract, but closer to a real PHY: frames are
+  // delivered while ours is open, and phy_tx_ready is held low while one
+  // comes in, as in the half-duplex case. A test can add a stall of its own
+  // over [phy_stall_from, phy_stall_until).
+  bit phy_delivers_open = 0;
+  longint phy_stall_from = -1;
+  longint phy_stall_until = -1;
   int inj_stale_ack_pct = 0;
   int inj_edge_seq_pct = 0;
 
@@ -189,7 +197,7 @@
     peer.tick();
 
     // The window's own steps come before the host beat of the edge
-    if (!reset_now) pred.window_edge(cycle);
+    if (!reset_now) pred.window_edge(cycle, phy_tx_valid === 1'b1, phy_tx_ready === 1'b1);
 
     // host_tx
     if (host_accept && !reset_now) host_source_accepted();
@@ -517,7 +525,7 @@
 
     // A copy of an earlier ACK, as a PHY that repeats a frame would deliver
     // it, or a frame of the test's making from a chosen edge on
-    if (replay_pending && !rx_active && (!phy_open || phy_duplex) && cycle >= inject_after) begin
+    if (replay_pending && !rx_active && (!phy_open || phy_duplex || phy_delivers_open) && cycle >= inject_after) begin
       rx_frame = replay_frame;
       rx_kind = 0;
       rx_active = 1;
@@ -574,7 +582,8 @@
       phy_rx_data <= {$urandom, $urandom};
     end
 
-    ready = (!rx_active || phy_duplex) && cycle >= phy_hold_until && !roll(100 - phy_ready_pct);
+    ready = (!rx_active || phy_duplex) && cycle >= phy_hold_until && !roll(100 - phy_ready_pct) &&
+            !(cycle >= phy_stall_from && cycle < phy_stall_until);
     phy_tx_ready <= ready;
   endfunction
 
diff --git a/tb/tb_open_frame.svh b/tb/tb_open_frame.svh
new file mode 100644
index 0000000..a237915
--- /dev/null
+++ b/tb/tb_open_frame.svh
@@ -0,0 +1,276 @@
+// Block acks inside our open frame (design review G9)
+
+  // Where the retransmission comes from
+  localparam int AFTER_RETRANSMISSION = 0;
+  localparam int AFTER_TIMER = 1;
+  localparam int AFTER_NEW = 2;
+
+  // What the PHY does with our frame while the ACK comes in
+  localparam int PHY_TAKES = 0;
+  localparam int PHY_RECEIVES = 1;
+  localparam int PHY_STALLS = 2;
+  localparam int STALL_AFTER = 6;
+
+  // What the ACK says about the retransmission's number
+  localparam int ACK_FREES = 0;
+  localparam int ACK_AT_SET = 1;
+  localparam int ACK_AT_CLEAR = 2;
+  localparam int ACK_BELOW_SET = 3;
+  localparam int ACK_BELOW_CLEAR = 4;
+
+  // What became of the retransmission
+  localparam int HELD = 0;
+  localparam int AHEAD = 1;
+  localparam int THROUGH = 2;
+
+  // The same case without the ACK: edges at which the header entered the
+  // PHY output register and was accepted, counted from the anchor
+  longint reference_entry;
+  longint reference_accept;
+
+  // Positions of the freeing ACK, per origin
+  localparam int REACH_FIRST = -20;
+  localparam int REACH_SPAN = 40;
+  int reached[3][REACH_SPAN];
+  int reached_waiting[3];
+  int reached_accept[3];
+  int reached_held[3];
+  int reached_through[3];
+  int reached_resets;
+  int span_first[3] = '{-8, -6, -17};
+
+  function automatic string origin_name(int origin);
+    case (origin)
+      AFTER_RETRANSMISSION: return "after a retransmission";
+      AFTER_TIMER: return "after the ack timer";
+      default: return "after a new subframe";
+    endcase
+  endfunction
+
+  task automatic wait_data_frame(int limit);
+    longint deadline = cycle + limit;
+    while (!(pred.in_frame && pred.frame_kind == TYPE_DATA) && cycle < deadline) cycles(1);
+    if (!pred.in_frame) fail($sformatf("no data frame within %0d cycles", limit));
+  endtask
+
+  // Three new subframes in one frame whose ACK is lost. With `missing` the
+  // peer does not get the second either.
+  task automatic three_unacknowledged(bit missing);
+    longint deadline;
+    drain(20000);
+    next_rx_lose_acks = 1;
+    next_air_data_mask = missing ? 64'b010 : 64'b0;
+    traffic(3, 0);
+    deadline = cycle + 4000;
+    while (!(pred.waiting && pred.m.outstanding() == 3 && peer.owed.size() == 0 && !rx_active) && cycle < deadline)
+      cycles(1);
+    if (!pred.waiting || pred.m.outstanding() != 3) fail("three subframes did not go in one frame ahead of the case");
+  endtask
+
+  // A retransmission that the MAC takes from the queue inside an open
+  // frame: the second of three that a NACK or the ack timer queued, or a
+  // kept number that a NACK queues while the host's subframes keep the
+  // frame open. The anchor is the edge at which its header would be
+  // accepted with nothing in the way.
+  task automatic retransmission_in_frame(int origin, bit missing, output int number, output longint anchor);
+    phy_beat_t frame[$];
+    int base;
+    if (origin == AFTER_NEW) begin
+      drain(20000);
+      next_air_data_mask = missing ? 64'b1 : 64'b0;
+      keep_acknowledged(1);
+      base = pred.m.base;
+      traffic(3, 0);
+      wait_data_frame(2000);
+      push_control(frame, TYPE_ACK, base, 0, 0);
+      inject_after = pred.frame_start_time + 3;
+      inject_frames(frame);
+      number = base;
+    end else begin
+      three_unacknowledged(missing);
+      base = pred.m.base;
+      if (origin == AFTER_RETRANSMISSION) begin
+        push_control(frame, TYPE_ACK, base, 0, 0);
+        inject_frames(frame);
+      end
+      traffic(1, 0);
+      wait_data_frame(pred.m.effective_timeout() + 400);
+      number = seq_add(base, 1);
+    end
+    anchor = pred.frame_start_time + SUBFRAME_BEATS;
+  endtask
+
+  function automatic int ssn_for(int kind, int number);
+    case (kind)
+      ACK_FREES: return seq_add(number, 1);
+      ACK_AT_SET, ACK_AT_CLEAR: return number;
+      default: return seq_add(number, -1);
+    endcase
+  endfunction
+
+  function automatic bit [63:0] bitmap_for(int kind);
+    case (kind)
+      ACK_AT_SET: return 64'b01;
+      ACK_BELOW_SET: return 64'b011;
+      ACK_BELOW_CLEAR: return 64'b001;
+      default: return 64'b0;
+    endcase
+  endfunction
+
+  // One case, with the ACK applied at `offset` edges from the anchor. A
+  // `kind` of -1 sends no ACK but stalls the PHY as the ACK would, which
+  // gives the reference edges. A `reset` of 0 or more holds core reset for
+  // two edges from R + 3 + reset.
+  //
+  // Every ACK but the freeing one finds the peer without the number, so
+  // that the peer's own ACK cannot free it before it goes again.
+  task automatic open_frame_case(int origin, int phy, int kind, int offset, int reset = -1);
+    phy_beat_t frame[$];
+    int number;
+    int outcome;
+    longint anchor;
+    longint apply_edge;
+
+    phy_duplex = phy == PHY_TAKES;
+    phy_delivers_open = phy != PHY_TAKES;
+    if (origin == AFTER_TIMER) set_ack_timeout(64);
+    retransmission_in_frame(origin, kind > ACK_FREES, number, anchor);
+    apply_edge = anchor + offset;
+    pred.watch_retx = number;
+    pred.watch_retx_loaded.delete();
+    pred.watch_retx_accepted.delete();
+    pred.watch_retx_grace.delete();
+
+    // The ACK's beats are sampled at R - 2 to R
+    while (replay_pending) cycles(1);
+    if (apply_edge - 7 <= cycle + 1) begin
+      fail($sformatf("offset %0d cannot be scheduled", offset));
+      return;
+    end
+    if (kind >= 0) begin
+      push_control(frame, TYPE_ACK, ssn_for(kind, number), bitmap_for(kind), 0);
+      inject_after = apply_edge - 7;
+      inject_frames(frame);
+    end
+    if (phy != PHY_TAKES) begin
+      phy_stall_from = apply_edge - 7;
+      phy_stall_until = phy == PHY_STALLS ? apply_edge - 3 + STALL_AFTER : apply_edge - 4;
+    end
+    if (reset >= 0) begin
+      while (cycle < apply_edge - 2 + reset) cycles(1);
+      core_rst_n = 0;
+      cycles(2);
+      core_rst_n = 1;
+      rx_noise = 1;
+    end
+    while (cycle < apply_edge + 40) cycles(1);
+
+    // A frame whose continuation was dropped stays open until the next
+    // subframe, so the host always has one more
+    traffic(src_budget + 1, 0);
+    inject_after = -1;
+    phy_stall_from = -1;
+    phy_stall_until = -1;
+    phy_duplex = 0;
+    phy_delivers_open = 0;
+    if (origin == AFTER_TIMER) set_ack_timeout(1000);
+    settle_and_check();
+
+    if (kind < 0) begin
+      if (pred.watch_retx_accepted.size() == 0) begin
+        fail($sformatf("seq %0d was not retransmitted in the case without the ACK", number));
+        return;
+      end
+      reference_entry = pred.watch_retx_loaded[0] - anchor;
+      reference_accept = pred.watch_retx_accepted[0] - anchor;
+      pred.watch_retx = -1;
+      return;
+    end
+
+    outcome = HELD;
+    foreach (pred.watch_retx_accepted[i]) begin
+      if (pred.watch_retx_accepted[i] < apply_edge) outcome = AHEAD;
+      else if (pred.watch_retx_grace[i]) outcome = THROUGH;
+    end
+    if ((kind == ACK_AT_CLEAR || kind == ACK_BELOW_CLEAR) && outcome == HELD && reset < 0) begin
+      bit again = 0;
+      foreach (pred.watch_retx_accepted[i])
+        if (pred.watch_retx_accepted[i] >= apply_edge && !pred.watch_retx_grace[i]) again = 1;
+      if (!again) fail($sformatf("seq %0d, left unacknowledged by the ACK, was not sent again", number));
+    end
+    $display("open frame %s, phy %0d, ACK %0d at offset %0d%s: R + 4 %0d edges from the header's entry, %0d from its acceptance, %s",
+             origin_name(origin), phy, kind, offset, reset >= 0 ? $sformatf(", reset at R + %0d", 3 + reset) : "",
+             offset - reference_entry, offset - reference_accept,
+             outcome == HELD ? "held back" : outcome == AHEAD ? "sent ahead" : "sent through");
+
+    if (reset >= 0) reached_resets++;
+    else if (kind == ACK_FREES) begin
+      int position = int'(offset - reference_entry) - REACH_FIRST;
+      if (position >= 0 && position < REACH_SPAN) reached[origin][position]++;
+      if (offset > reference_entry && offset < reference_accept) reached_waiting[origin]++;
+      if (offset == reference_accept) reached_accept[origin]++;
+      if (outcome == HELD) reached_held[origin]++;
+      if (outcome == THROUGH) reached_through[origin]++;
+    end
+    pred.watch_retx = -1;
+  endtask
+
+  task automatic sweep(int origin, int phy, int first, int last, int kinds[$]);
+    for (int offset = first; offset <= last; offset++) begin
+      open_frame_case(origin, phy, -1, offset);
+      foreach (kinds[i]) open_frame_case(origin, phy, kinds[i], offset);
+    end
+  endtask
+
+  task automatic test_ack_in_open_frame();
+    int frees[$] = '{ACK_FREES};
+    int kept[$] = '{ACK_AT_SET, ACK_AT_CLEAR, ACK_BELOW_SET, ACK_BELOW_CLEAR};
+    // Sign-off takes twelve runs at most, so the wrap run leads this one
+    test_wrap();
+    cycle_limit = 250000;
+    set_ack_timeout(1000);
+
+    // A core reset and the peer's head at 2100 move our numbers into the
+    // upper half, which no other run retransmits
+    drain(20000);
+    peer.preset(peer.m.next, 2100);
+    core_reset_pulse(2);
+    settle_and_check();
+    if (pred.m.base != 2100) fail($sformatf("base %0d after the resync, expected 2100", pred.m.base));
+
+    // ACKs that free the number, all around the retransmission
+    sweep(AFTER_RETRANSMISSION, PHY_TAKES, -9, 2, frees);
+    sweep(AFTER_RETRANSMISSION, PHY_RECEIVES, -6, 4, frees);
+    sweep(AFTER_RETRANSMISSION, PHY_STALLS, -3, 7, frees);
+    sweep(AFTER_TIMER, PHY_RECEIVES, -4, 4, frees);
+    sweep(AFTER_NEW, PHY_TAKES, -18, 2, frees);
+    sweep(AFTER_NEW, PHY_STALLS, -2, 9, frees);
+
+    // ACKs that leave it in the window
+    sweep(AFTER_RETRANSMISSION, PHY_TAKES, -3, 1, kept);
+    sweep(AFTER_RETRANSMISSION, PHY_RECEIVES, -2, 4, kept);
+    sweep(AFTER_RETRANSMISSION, PHY_STALLS, -2, 7, kept);
+    sweep(AFTER_TIMER, PHY_RECEIVES, -2, 4, '{ACK_AT_CLEAR});
+    sweep(AFTER_NEW, PHY_STALLS, 2, 9, '{ACK_AT_SET, ACK_AT_CLEAR});
+
+    // Core reset at each edge across the drop, with the header entering the
+    // output stage at R + 4, and with the PHY stalled while the one ahead
+    // is still being sent
+    open_frame_case(AFTER_RETRANSMISSION, PHY_TAKES, -1, -1);
+    for (int reset = 0; reset <= 2; reset++) open_frame_case(AFTER_RETRANSMISSION, PHY_TAKES, ACK_FREES, -1, reset);
+    open_frame_case(AFTER_RETRANSMISSION, PHY_STALLS, -1, -1);
+    for (int reset = 0; reset <= 10; reset++) open_frame_case(AFTER_RETRANSMISSION, PHY_STALLS, ACK_FREES, -1, reset);
+
+    // Coverage of the sweep
+    for (int origin = AFTER_RETRANSMISSION; origin <= AFTER_NEW; origin++) begin
+      int missing = 0;
+      for (int p = span_first[origin]; p <= 1; p++) if (reached[origin][p - REACH_FIRST] == 0) missing++;
+      $display("open frame %s: R + 4 from %0d to 1 edges from the header's entry with %0d missing, %0d while it waits at the PHY, %0d at its acceptance, %0d held back, %0d sent through",
+               origin_name(origin), span_first[origin], missing, reached_waiting[origin], reached_accept[origin],
+               reached_held[origin], reached_through[origin]);
+      if (missing > 0 || reached_accept[origin] == 0 || reached_held[origin] == 0 || reached_through[origin] == 0 ||
+          (origin != AFTER_TIMER && reached_waiting[origin] == 0))
+        fail($sformatf("the sweep %s missed a position of the retransmission", origin_name(origin)));
+    end
+    if (reached_resets != 14) fail($sformatf("%0d of 14 core resets at the drop were run", reached_resets));
+  endtask
diff --git a/tb/tb_predictor.svh b/tb/tb_predictor.svh
index 9e3f5c4..f34b9cb 100644
--- a/tb/tb_predictor.svh
+++ b/tb/tb_predictor.svh
@@ -85,6 +85,35 @@ class dut_predictor extends frame_sink;
   int applied_next;
   longint applied_end = -1;
 
+  // Beats the PHY has accepted since the bench started, and whether a beat
+  // waited unaccepted at the last edge
+  longint beats_accepted;
+  bit beat_held;
+
+  // ACKs applied inside our open frame whose grace beats are still to
+  // come. A retransmission whose header was in the output stage at R + 3
+  // goes to its end, and at the port it can only be one of the two beats
+  // after the last one accepted by R + 3, if a beat was presented in the
+  // cycle after R + 3. The second beat can only have been in the stage if
+  // a beat waited unaccepted at R + 3 (grace_skid).
+  longint grace_first[$];
+  bit grace_skid[$];
+  int grace_base[$];
+  int grace_number[$];
+
+  // Edge at which an ACK freed or acknowledged a number while it was
+  // queued, -1 for none
+  longint freed_queued[SEQ_MODULUS];
+  longint acked_queued[SEQ_MODULUS];
+
+  // Retransmission headers of one number that a test watches: the edges at
+  // which each entered the PHY output register and was accepted, and
+  // whether it was one of the grace beats of an ACK
+  int watch_retx = -1;
+  longint watch_retx_loaded[$];
+  longint watch_retx_accepted[$];
+  bit watch_retx_grace[$];
+
   // The edges at which the last data beat of the previous subframe and the
   // last CRC beat entered the PHY output register, and whether that data
   // beat went at its first offer
@@ -180,6 +209,12 @@ class dut_predictor extends frame_sink;
     base_change_value.delete();
     note_base(now_cycle);
     frame_met_ack = 0;
+    grace_first.delete();
+    grace_skid.delete();
+    grace_base.delete();
+    grace_number.delete();
+    foreach (freed_queued[i]) freed_queued[i] = -1;
+    foreach (acked_queued[i]) acked_queued[i] = -1;
   endfunction
 
   // Receive side: beats the bench delivers on phy_rx
@@ -361,11 +396,31 @@ class dut_predictor extends frame_sink;
   // judgement of ACKs whose phy_rx_end beat was sampled two edges ago. The
   // judgement therefore sees next with every first host beat accepted up to
   // the edge after the phy_rx_end edge.
-  function void window_edge(longint now);
+  function void window_edge(longint now, bit presented, bit ready);
+    bit held = beat_held;
+    beat_held = presented && !ready;
+    while (grace_first.size() > 0 && grace_first[0] + 1 <= beats_accepted) begin
+      void'(grace_first.pop_front());
+      void'(grace_skid.pop_front());
+      void'(grace_base.pop_front());
+      void'(grace_number.pop_front());
+    end
     while (acks.size() > 0 && ack_verdict[0] >= 0 && now >= ack_end[0] + APPLY_EDGES) begin
       ack_t a = acks.pop_front();
       longint ended = ack_end.pop_front();
       int verdict = ack_verdict.pop_front();
+      if (verdict == ACK_APPLIED && in_frame && presented) begin
+        grace_first.push_back(beats_accepted + 1);
+        grace_skid.push_back(held);
+        grace_base.push_back(m.base);
+        grace_number.push_back(m.first_queued());
+      end
+      if (verdict == ACK_APPLIED)
+        for (int s = m.base; s != m.next; s = seq_add(s, 1)) begin
+          if (seq_diff(s, m.base) < seq_diff(a.ssn, m.base)) begin
+            if (m.queued[s]) freed_queued[s] = now;
+          end else if (m.queued[s] && a.bitmap[seq_diff(s, a.ssn)]) acked_queued[s] = now;
+        end
       ack_applied(a, verdict, ended, now);
     end
     while (sent_seq.size() > 0 && now >= sent_edge[0]) begin
@@ -612,6 +667,8 @@ class dut_predictor extends frame_sink;
     h.id = id;
     h.base = m.base;
     h.seq = m.take_number(id);
+    freed_queued[h.seq] = -1;
+    acked_queued[h.seq] = -1;
     if (h.seq == watch_seq) watch_first = now;
     h.beats = 0;
     pending_new.push_back(h);
@@ -621,6 +678,7 @@ class dut_predictor extends frame_sink;
   // loaded is the edge at which the beat entered the PHY output register
   function void tx_beat(bit [63:0] data, bit start, bit last, longint now, bit ready_stayed_since_owed, longint loaded);
     int offset;
+    beats_accepted++;
     if (expect_close) begin
       if (data != 0 || start || !last) fail($sformatf("first beat after core reset is not the close beat (%h start %0d end %0d)", data, start, last));
       expect_close = 0;
@@ -704,6 +762,7 @@ class dut_predictor extends frame_sink;
     if (offset == 0) begin
       int number = header_number(data);
       bit retry = header_retry(data);
+      int retx_base = -1;
       crc = crc32_engine::update(CRC_INITIAL, data);
       subframes_in_frame++;
       if (subframes_in_frame > window) fail($sformatf("aggregate longer than WINDOW (%0d)", window));
@@ -731,26 +790,52 @@ class dut_predictor extends frame_sink;
         end
       end else begin
         int expected;
+        int grace = grace_of(beats_accepted);
         if (pending_new.size() > 0 && subframes_in_frame > 1)
           if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < prev_header_time)
             fail($sformatf("retransmission of %0d sent ahead of new subframe %0d already taken from the host", number, pending_new[0].seq));
-        if (!m.any_queued()) void'(try_infer_expiry());
-        expected = m.first_queued();
-        if (expected < 0) begin
-          fail($sformatf("retransmission of seq %0d with nothing queued (base %0d next %0d)", number, m.base, m.next));
-          sub_id = -1;
-        end else begin
-          if (number != expected) fail($sformatf("retransmission of seq %0d, expected %0d (nearest to base)", number, expected));
+        if (!m.in_window(number) && freed_queued[number] >= 0) begin
+          if (grace < 0)
+            fail($sformatf("retransmission of seq %0d after the ACK that freed it at edge %0d (base %0d next %0d)",
+                           number, freed_queued[number], m.base, m.next));
+          else retx_base = grace_base[grace];
           sub_id = m.tx_id[number];
-          m.queued[number] = 0;
+        end else if (grace >= 0 && number == grace_number[grace] &&
+                     (beats_accepted == grace_first[grace] || grace_skid[grace])) begin
+          // Its header was committed before the ACK, so the queued bit is
+          // the one the ACK left
+          retx_base = grace_base[grace];
+          sub_id = m.tx_id[number];
+        end else begin
+          if (!m.any_queued()) void'(try_infer_expiry());
+          expected = m.first_queued();
+          if (number != expected && acked_queued[number] >= 0 && m.in_window(number) && m.acked[number]) begin
+            fail($sformatf("retransmission of seq %0d after the ACK that acknowledged it at edge %0d (base %0d next %0d)",
+                           number, acked_queued[number], m.base, m.next));
+            sub_id = m.tx_id[number];
+          end else if (expected < 0) begin
+            fail($sformatf("retransmission of seq %0d with nothing queued (base %0d next %0d)", number, m.base, m.next));
+            sub_id = -1;
+          end else begin
+            if (number != expected) fail($sformatf("retransmission of seq %0d, expected %0d (nearest to base)", number, expected));
+            sub_id = m.tx_id[number];
+            m.queued[number] = 0;
+          end
+        end
+        if (number == watch_retx) begin
+          watch_retx_loaded.push_back(loaded);
+          watch_retx_accepted.push_back(now);
+          watch_retx_grace.push_back(retx_base >= 0);
         end
       end
       // A new header carries the base after the edge before it entered the
       // data path: the first host beat's edge for the first subframe of a
       // frame, else the later of that edge and the one before the last data
       // beat ahead of it entered the output register. A retransmission
-      // carries the base of its read, which no ACK can move before it goes.
-      if (retry || sub_host == null) expected_base = m.base;
+      // carries the base of its read, which only an ACK inside the frame
+      // can move before it goes.
+      if (retry && retx_base >= 0) expected_base = retx_base;
+      else if (retry || sub_host == null) expected_base = m.base;
       else if (subframes_in_frame == 1) expected_base = sub_host.base;
       else expected_base = base_at(sub_host.beat_time[0] > last_data_loaded - 1 ? sub_host.beat_time[0] : last_data_loaded - 1);
       if (header_base(data) != expected_base)
@@ -816,6 +901,13 @@ class dut_predictor extends frame_sink;
     end
   endfunction
 
+  // The grace entry that covers beat `count`, the latest first
+  function int grace_of(longint count);
+    for (int i = grace_first.size() - 1; i >= 0; i--)
+      if (count == grace_first[i] || count == grace_first[i] + 1) return i;
+    return -1;
+  endfunction
+
   function void host_beat(host_subframe h, int beat, longint now);
     h.beat_time[beat] = now;
     h.beats = beat + 1;
diff --git a/tb/tb_tests.svh b/tb/tb_tests.svh
index b0e35eb..6304f32 100644
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -258,6 +258,7 @@
       "peer_reset": test_peer_reset();
       "cases": test_cases();
       "ack_in_flight": test_ack_in_flight();
+      "ack_in_open_frame": test_ack_in_open_frame();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1180,4 +1181,5 @@
 
   `include "tb_peer_reset.svh"
   `include "tb_in_flight.svh"
+  `include "tb_open_frame.svh"
   `include "tb_scan.svh"
