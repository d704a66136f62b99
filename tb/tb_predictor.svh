// Prediction and checking of everything the DUT shows on phy_tx and host_rx

class dut_predictor extends frame_sink;
  mac_model m;
  int window;

  // Counter bounds: the model count is the low end, slack the extra allowed
  longint slack[COUNTERS];

  // Receive side. A release the host has not seen yet may already have
  // started inside the DUT, so head is known to be m.head or m.head + 1.
  // Started releases are kept oldest first; the host sees the front one
  // once front_shown is set.
  release_t releases[$];
  bit front_shown;
  int release_id;
  int release_taken;
  longint release_end_time;
  int last_released_seq;
  release_t maybe_release;

  longint maybe_release_until;
  bit unknown[SEQ_MODULUS];  // write decision not known; resolved by a bitmap or a release
  int rx_frame_of[SEQ_MODULUS];
  int rx_frame_count;
  bit rx_in_frame;
  int cur_seq;
  rx_decision_t cur_move;    // applied at a passing CRC beat
  int cur_decision;          // 0 write, 1 drop, 2 unknown
  owed_ack_t owed[$];

  // Transmit side
  bit expect_close;
  bit sync_due;
  bit waiting;
  longint timer;
  bit tx_enable;
  host_subframe pending_new[$];
  bit in_frame;
  int frame_beats;
  bit [3:0] frame_kind;
  bit [31:0] crc;
  bit [63:0] frame_header;
  bit [63:0] frame_payload;
  int sub_seq;
  bit sub_retry;
  int sub_id;
  host_subframe sub_host;
  int subframes_in_frame;
  longint header_time;
  longint prev_header_time;
  longint frame_start_time;
  longint last_data_end;
  bit have_data_end;

  int resyncs_seen;
  int forced_expiries;
  longint synced_at;
  int release_wait;

  // Host-side blocking conditions (rule 5.7)
  longint blocked_since;
  longint disqualified_at;
  int retx_data_left;

  // Figures
  int max_tx_latency;
  int max_ack_turnaround;
  longint tx_spacing_sum;
  int tx_spacing_count;
  longint rx_spacing_sum;
  int rx_spacing_count;
  longint turnaround_sum;
  int turnaround_count;
  int last_rx_frame;
  longint last_rx_first_time;
  bit measure;

  stream_checker host_rx_stream;

  localparam int EARLY_SLACK = 0;
  localparam int LATE_SLACK = 12;
  localparam int HOLD_TOLERANCE = 6;
  // The read of a retransmission may end this many data beats before the
  // PHY has taken its last one, because of the read pipeline
  localparam int RETX_TAIL = 4;

  function new(int window_size);
    window = window_size;
    m = new(window_size);
    host_rx_stream = new("peer to host_rx");
    tx_enable = 1;
    max_tx_latency = 0;
    max_ack_turnaround = 0;
    tx_spacing_sum = 0;
    tx_spacing_count = 0;
    rx_spacing_sum = 0;
    rx_spacing_count = 0;
    turnaround_sum = 0;
    turnaround_count = 0;
    measure = 0;
    rx_frame_count = 0;
    resyncs_seen = 0;
    forced_expiries = 0;
    core_reset();
    foreach (m.count[i]) m.count[i] = 0;
  endfunction

  function void core_reset();
    if (trace) $display("%0d core reset", now_cycle);
    m.reset();
    forced_expiries = 0;
    foreach (slack[i]) slack[i] = 0;
    foreach (unknown[i]) unknown[i] = 0;
    releases.delete();
    front_shown = 0;
    maybe_release_until = -1;
    release_end_time = -100;
    rx_in_frame = 0;
    owed.delete();
    expect_close = 1;
    sync_due = 1;
    waiting = 0;
    timer = 0;
    pending_new.delete();
    in_frame = 0;
    have_data_end = 0;
    blocked_since = -1;
    disqualified_at = now_cycle;
    last_rx_frame = -1;
    retx_data_left = 0;
  endfunction

  // Receive side: beats the bench delivers on phy_rx

  function bit release_idle();
    return releases.size() == 0;
  endfunction

  function bit release_shown();
    return releases.size() > 0 && front_shown;
  endfunction

  // The DUT may start the next release while the last beats of the current
  // one still sit in its output registers.
  function bit hidden_start_possible();
    if (m.fresh || !m.marked[m.head]) return 0;
    if (releases.size() == 0) return 1;
    return releases.size() == 1 && front_shown && release_taken >= DATA_BEATS - 8;
  endfunction

  function int decision_for(int head, int number, int base, bit marked, int slots[$]);
    rx_decision_t d = rx_decide(window, head, m.fresh, number, base, marked, -1);
    foreach (slots[i]) if (number % 64 == slots[i]) d.write = 0;
    return d.write ? 0 : 1;
  endfunction

  virtual function void subframe_header(int index, bit [63:0] header, longint now);
    int number = header_number(header);
    int base = header_base(header);
    rx_decision_t d;
    int outcome;
    int slots[$];

    foreach (releases[i]) slots.push_back(releases[i].seq % 64);
    d = m.decide(number, base, -1);
    foreach (slots[i]) if (number % 64 == slots[i]) d.write = 0;
    outcome = d.write ? 0 : 1;

    // Other timings the DUT may see: a release started but not yet shown,
    // a release just finishing, or one that finished a few cycles ago.
    if (!m.fresh) begin
      int other;
      int more[$];
      if (hidden_start_possible()) begin
        more = slots;
        more.push_back(m.head % 64);
        other = decision_for(seq_add(m.head, 1), number, base, m.marked[number] && number != m.head, more);
        if (other != outcome) outcome = 2;
      end
      if (release_shown() && release_taken >= DATA_BEATS - 8) begin
        more = slots;
        void'(more.pop_front());
        other = decision_for(m.head, number, base, m.marked[number], more);
        if (other != outcome) outcome = 2;
      end
      if (now - release_end_time <= 4) begin
        more = slots;
        more.push_back(last_released_seq % 64);
        other = decision_for(m.head, number, base, m.marked[number], more);
        if (other != outcome) outcome = 2;
      end
    end

    if (trace) $display("%0d rx seq %0d base %0d: head %0d fresh %0d -> head %0d resync %0d outcome %0d",
                        now, number, base, m.head, m.fresh, d.head, d.resync, outcome);
    cur_move = d;
    cur_seq = number;
    cur_decision = outcome;
  endfunction

  virtual function void subframe_crc(int index, bit header_ok, bit crc_ok, bit [63:0] header,
                                     bit [63:0] first_data, longint now);
    if (!header_ok) begin
      m.count[C_RX_CRC_ERRORS]++;
      return;
    end
    if (!crc_ok) m.count[C_RX_CRC_ERRORS]++;
    if (crc_ok && cur_move.move) begin
      if (cur_move.clear) clearing(now);
      if (cur_move.resync) resyncs_seen++;
      m.apply_decision(cur_move);
    end
    case (cur_decision)
      0: if (crc_ok) begin
        m.mark(cur_seq, int'(first_data[31:0]));
        unknown[cur_seq] = 0;
        rx_frame_of[cur_seq] = rx_frame_count;
      end
      // A subframe both dropped and failing its CRC may count in either way
      1: if (crc_ok) m.count[C_RX_DROPPED]++;
         else slack[C_RX_DROPPED]++;
      default: begin
        slack[C_RX_DROPPED]++;
        if (crc_ok) begin
          m.mark(cur_seq, int'(first_data[31:0]));
          m.count[C_RX_SUBFRAMES]--;
          slack[C_RX_SUBFRAMES]++;
          unknown[cur_seq] = 1;
          rx_frame_of[cur_seq] = rx_frame_count;
        end
      end
    endcase
  endfunction

  virtual function void frame_end(frame_summary_t f, bit partial_valid);
    rx_in_frame = 0;
    if (trace) $display("%0d rx frame of %0d beats, control %0d, header %h", f.time_end, f.beats, f.control_ok, f.header);
    if (f.beats == 3) begin
      if (f.control_ok) begin
        if (f.kind == TYPE_ACK) ack_received(header_number(f.header), f.payload, header_retry(f.header), f.time_end);
        else begin
          clearing(f.time_end);
          m.sync_received();
          owe_ack(f.time_end, 1);
        end
      end else if (header_valid(f.header) && f.short_crc_ok) begin
        m.count[C_RX_DROPPED]++;
      end else begin
        m.count[C_RX_DROPPED]++;
        m.count[C_RX_CRC_ERRORS]++;
      end
    end else if (f.beats >= SUBFRAME_BEATS) begin
      if (f.beats % SUBFRAME_BEATS != 0) begin
        slack[C_RX_DROPPED]++;
        slack[C_RX_CRC_ERRORS]++;
      end
      // A receiver still fresh has no head to report and stays silent
      if (m.fresh) m.count[C_RX_DROPPED]++;
      else owe_ack(f.time_end, 0);
      rx_frame_count++;
    end else begin
      m.count[C_RX_DROPPED]++;
    end
  endfunction

  function void owe_ack(longint now, bit sync);
    owed_ack_t o;
    o.end_time = now;
    o.low = m.head;
    o.sync = sync;
    o.ready_held = 0;
    owed.push_back(o);
  endfunction

  function void rx_frame_started(longint now);
    rx_in_frame = 1;
  endfunction

  // A valid ACK reached the transmit side (rule 5.4 or 5.1)
  function void ack_received(int ssn, bit [63:0] bitmap, bit sync_answer, longint now);
    longint t = m.effective_timeout();
    bit was_synced = m.synced;
    if (timer >= t - EARLY_SLACK - 4 && timer <= t + LATE_SLACK && m.timer_counts(waiting))
      slack[C_TX_TIMEOUTS]++;
    if (m.accept_ack(ssn, bitmap, sync_answer)) begin
      waiting = 0;
      timer = 0;
      if (!was_synced) begin
        sync_due = 0;
        synced_at = now;
      end
    end
  endfunction

  // The DUT sent an ACK; check it against the scoreboard
  function void check_ack(int ssn, bit [63:0] bitmap, bit sync_answer, longint header_at, bit ready_stayed);
    owed_ack_t o;
    int high;
    int turnaround;
    if (owed.size() == 0) begin
      fail($sformatf("ACK (SSN %0d) sent but none is owed", ssn));
      return;
    end
    o = owed.pop_front();
    if (trace) $display("%0d tx ACK SSN %0d bitmap %h, head %0d, releases %0d shown %0d taken %0d", header_at, ssn, bitmap, m.head, releases.size(), front_shown, release_taken);
    if (sync_answer != o.sync)
      fail($sformatf("ACK (SSN %0d) has sync-answer flag %0d, expected %0d", ssn, sync_answer, o.sync));
    turnaround = int'(header_at - o.end_time);
    if (ready_stayed) begin
      if (turnaround > max_ack_turnaround) max_ack_turnaround = turnaround;
      if (turnaround > 10) fail($sformatf("ACK header accepted %0d cycles after phy_rx_end (limit 10)", turnaround));
    end

    high = m.head;
    if (hidden_start_possible() || (releases.size() <= 1 && header_at <= maybe_release_until && maybe_release.seq == m.head))
      high = seq_add(high, 1);
    if (seq_diff(ssn, o.low) > seq_diff(high, o.low)) begin
      fail($sformatf("ACK SSN %0d outside the possible head range [%0d, %0d]", ssn, o.low, high));
      return;
    end
    if (ssn == seq_add(m.head, 1)) begin
      if (m.marked[m.head]) start_release();
      else begin
        releases.push_back(maybe_release);
        m.head = seq_add(m.head, 1);
        maybe_release_until = -1;
      end
    end

    for (int i = 0; i < 64; i++) begin
      int s = seq_add(ssn, i);
      bit expected;
      if (i >= window) expected = 0;
      else if (seq_diff(s, ssn) < seq_diff(m.head, ssn)) expected = 1;
      else if (unknown[s]) begin
        resolve(s, bitmap[i]);
        expected = bitmap[i];
      end else expected = m.marked[s];
      if (bitmap[i] != expected) begin
        fail($sformatf("ACK SSN %0d bitmap bit %0d (seq %0d) is %0d, expected %0d", ssn, i, s, bitmap[i], expected));
        break;
      end
    end
  endfunction

  function void resolve(int s, bit was_marked);
    unknown[s] = 0;
    slack[C_RX_DROPPED]--;
    slack[C_RX_SUBFRAMES]--;
    if (was_marked) m.count[C_RX_SUBFRAMES]++;
    else begin
      m.marked[s] = 0;
      m.count[C_RX_DROPPED]++;
    end
  endfunction

  // A release the DUT may have started just before a scoreboard clear still
  // runs to the host, so the entry at head is remembered for a few cycles.
  function void clearing(longint now);
    if (hidden_start_possible()) begin
      maybe_release.seq = m.head;
      maybe_release.id = m.rx_id[m.head];
      maybe_release.frame = rx_frame_of[m.head];
      maybe_release_until = releases.size() == 0 ? now + 8 : 64'h7FFFFFFFFFFFFFFF;
    end
    foreach (unknown[i]) unknown[i] = 0;
  endfunction

  function void start_release();
    release_t r;
    if (!m.marked[m.head]) begin
      fail($sformatf("release of seq %0d, which is not marked", m.head));
      return;
    end
    if (unknown[m.head]) resolve(m.head, 1);
    r.seq = m.head;
    r.frame = rx_frame_of[m.head];
    r.id = m.release_head();
    releases.push_back(r);
  endfunction

  // host_rx: the first beat of a subframe is presented
  function void host_first_beat_seen(int id_seen);
    if (releases.size() == 0 && now_cycle <= maybe_release_until && id_seen == maybe_release.id) begin
      releases.push_back(maybe_release);
      maybe_release_until = -1;
    end
    if (releases.size() == 0) begin
      if (m.fresh || !m.marked[m.head]) begin
        fail($sformatf("host_rx presents subframe %0d but no marked entry is at head %0d", id_seen, m.head));
        return;
      end
      start_release();
    end
    if (trace) $display("%0d host_rx shows subframe %0d", now_cycle, id_seen);
    front_shown = 1;
    release_taken = 0;
    release_id = releases[0].id;
    if (id_seen != release_id)
      fail($sformatf("host_rx presents subframe %0d, expected %0d (seq %0d)", id_seen, release_id, releases[0].seq));
  endfunction

  function void host_beat_taken(int beat, longint now);
    if (releases.size() == 0) return;
    if (beat == 0 && measure) begin
      if (releases[0].frame == last_rx_frame) begin
        rx_spacing_sum += now - last_rx_first_time;
        rx_spacing_count++;
      end
      last_rx_frame = releases[0].frame;
      last_rx_first_time = now;
    end
    release_taken = beat + 1;
    if (beat == DATA_BEATS - 1) begin
      release_t r = releases.pop_front();
      front_shown = 0;
      release_end_time = now;
      last_released_seq = r.seq;
      if (maybe_release_until == 64'h7FFFFFFFFFFFFFFF) maybe_release_until = now + 8;
      host_rx_stream.deliver(r.id);
    end
  endfunction

  // Transmit side: host_tx and phy_tx

  function bit window_blocked();
    return !m.synced || !m.window_open();
  endfunction

  function bit soft_blocked(bit link_busy);
    return m.any_queued() || waiting || !tx_enable || link_busy || owed.size() > 0;
  endfunction

  // Called every cycle before the port events of that edge
  function void track(bit link_busy, bit phy_ready, bit dut_sending, bit sending_control);
    if (soft_blocked(link_busy)) begin
      if (blocked_since < 0) blocked_since = now_cycle;
    end else begin
      blocked_since = -1;
    end
    if (!phy_ready || m.any_queued() || owed.size() > 0 || sync_due || sending_control || link_busy)
      disqualified_at = now_cycle;
    if (!dut_sending && m.timer_counts(waiting)) timer++;
    release_wait = release_idle() && m.release_ready() ? release_wait + 1 : 0;
    if (release_wait == 64) fail($sformatf("seq %0d is marked at head but its release does not start", m.head));
    // An expiry nobody saw: assume it came at the count, as the DUT's would
    if (timer >= m.effective_timeout() + LATE_SLACK) begin
      // Whether the timer runs while a SYNC waits for the link is left
      // open, so such an expiry may or may not be counted
      if (!m.synced && sync_due) begin
        m.count[C_TX_TIMEOUTS]--;
        slack[C_TX_TIMEOUTS]++;
      end
      expire();
      timer = LATE_SLACK - 1;
      forced_expiries++;
    end
  endfunction

  // Unseen expiries drift by up to two cycles each against the DUT's
  function int timeout_tolerance();
    int tolerance = forced_expiries == 0 ? 0 : 1 + forced_expiries / 16;
    if (m.timer_counts(waiting) && timer >= m.effective_timeout() - EARLY_SLACK - 2) tolerance++;
    return tolerance;
  endfunction

  function void expire();
    if (trace) $display("%0d ack timer expiry at count %0d (synced %0d waiting %0d base %0d next %0d sync due %0d count %0d slack %0d)",
                        now_cycle, timer, m.synced, waiting, m.base, m.next, sync_due, m.count[C_TX_TIMEOUTS], slack[C_TX_TIMEOUTS]);
    if (m.expire()) sync_due = 1;
    waiting = 0;
    timer = 0;
  endfunction

  function bit try_infer_expiry();
    if (timer >= m.effective_timeout() - EARLY_SLACK) begin
      expire();
      return 1;
    end
    return 0;
  endfunction

  function host_subframe host_first_beat(int id, bit link_busy, longint now);
    host_subframe h = new();
    if (!m.synced) fail("host_tx first beat accepted while the transmitter is unsynced");
    else if (!m.window_open()) fail($sformatf("host_tx first beat accepted with the window closed (base %0d next %0d)", m.base, m.next));
    else if (soft_blocked(link_busy) && blocked_since >= 0 && now - blocked_since >= HOLD_TOLERANCE)
      fail($sformatf("host_tx first beat accepted while new data is held back (queued %0d waiting %0d enable %0d link %0d owed %0d)",
                     m.any_queued(), waiting, tx_enable, link_busy, owed.size()));
    else if (in_frame && retx_data_left > RETX_TAIL)
      fail($sformatf("host_tx first beat accepted while retransmission %0d is still being read (%0d data beats to go)",
                     sub_seq, retx_data_left));
    h.id = id;
    h.seq = m.take_number(id);
    h.beats = 0;
    pending_new.push_back(h);
    return h;
  endfunction

  function void tx_beat(bit [63:0] data, bit start, bit last, longint now, bit ready_stayed_since_owed);
    int offset;
    if (expect_close) begin
      if (data != 0 || start || !last) fail($sformatf("first beat after core reset is not the close beat (%h start %0d end %0d)", data, start, last));
      expect_close = 0;
      return;
    end
    if (!in_frame) begin
      if (!start) begin
        fail($sformatf("beat %h accepted outside a frame", data));
        return;
      end
      in_frame = 1;
      frame_beats = 0;
      frame_start_time = now;
      frame_kind = header_type(data);
      subframes_in_frame = 0;
      if (frame_kind == TYPE_DATA && have_data_end && measure) begin
        turnaround_sum += now - last_data_end;
        turnaround_count++;
      end
      if (frame_kind == TYPE_DATA && (owed.size() > 0 || sync_due))
        fail("data frame started while an ACK or SYNC is due");
      if (frame_kind == TYPE_DATA && waiting && !try_infer_expiry())
        fail("data frame started while waiting for an ACK");
    end else if (start) begin
      fail("start beat inside an open frame");
    end

    if (frame_kind == TYPE_ACK || frame_kind == TYPE_SYNC) control_beat(data, last, now, ready_stayed_since_owed);
    else if (frame_kind == TYPE_DATA) data_beat(data, last, now);
    else begin
      fail($sformatf("frame with unknown header %h", data));
      in_frame = !last;
    end
    frame_beats++;
  endfunction

  function void control_beat(bit [63:0] data, bit last, longint now, bit ready_stayed);
    case (frame_beats)
      0: begin
        frame_header = data;
        crc = crc32_engine::update(CRC_INITIAL, data);
        header_time = now;
        if (!header_valid(data)) fail($sformatf("control header %h is not valid", data));
        if (frame_kind == TYPE_SYNC) begin
          if (trace) $display("%0d tx SYNC (timer %0d due %0d)", now, timer, sync_due);
          // A SYNC already on its way when the answer to the last one comes
          // in is harmless and may still go
          if (m.synced) begin
            if (now - synced_at > 6) fail("SYNC sent while synced");
          end
          else if (!sync_due && !try_infer_expiry()) fail("SYNC sent before the ack timer expired");
          else if (timer >= m.effective_timeout() - EARLY_SLACK) slack[C_TX_TIMEOUTS]++;
          sync_due = 0;
        end
      end
      1: begin
        frame_payload = data;
        crc = crc32_engine::update(crc, data);
        if (frame_kind == TYPE_SYNC && data != 0) fail("SYNC payload is not 0");
      end
      default: begin
        if (data != crc_beat(crc)) fail($sformatf("control frame CRC beat %h, expected %h", data, crc_beat(crc)));
        if (!last) fail("control frame longer than 3 beats");
        if (frame_kind == TYPE_ACK) begin
          check_ack(header_number(frame_header), frame_payload, header_retry(frame_header), header_time, ready_stayed);
          m.count[C_ACKS_SENT]++;
        end else begin
          timer = 0;
        end
      end
    endcase
    if (last) begin
      in_frame = 0;
      if (frame_beats != 2) fail($sformatf("control frame of %0d beats", frame_beats + 1));
    end
  endfunction

  function void data_beat(bit [63:0] data, bit last, longint now);
    int offset = frame_beats % SUBFRAME_BEATS;
    if (offset == 0) begin
      int number = header_number(data);
      bit retry = header_retry(data);
      crc = crc32_engine::update(CRC_INITIAL, data);
      subframes_in_frame++;
      if (subframes_in_frame > window) fail($sformatf("aggregate longer than WINDOW (%0d)", window));
      if (!header_valid(data) || header_type(data) != TYPE_DATA) fail($sformatf("subframe header %h is not a valid DATA header", data));
      if (subframes_in_frame > 1 && measure) begin
        tx_spacing_sum += now - header_time;
        tx_spacing_count++;
      end
      prev_header_time = subframes_in_frame > 1 ? header_time : now;
      header_time = now;
      if (trace) $display("%0d tx seq %0d base %0d retry %0d (model base %0d next %0d)", now, number, header_base(data), retry, m.base, m.next);
      sub_seq = number;
      sub_retry = retry;
      sub_host = null;
      retx_data_left = retry ? DATA_BEATS : 0;
      if (!retry) begin
        if (pending_new.size() == 0) begin
          fail($sformatf("new subframe %0d sent that the host never handed over", number));
          sub_id = -1;
        end else begin
          sub_host = pending_new.pop_front();
          sub_id = sub_host.id;
          if (number != sub_host.seq) fail($sformatf("new subframe carries seq %0d, expected %0d", number, sub_host.seq));
        end
      end else begin
        int expected;
        if (pending_new.size() > 0 && subframes_in_frame > 1)
          if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < prev_header_time)
            fail($sformatf("retransmission of %0d sent ahead of new subframe %0d already taken from the host", number, pending_new[0].seq));
        if (!m.any_queued()) void'(try_infer_expiry());
        expected = m.first_queued();
        if (expected < 0) begin
          fail($sformatf("retransmission of seq %0d with nothing queued (base %0d next %0d)", number, m.base, m.next));
          sub_id = -1;
        end else begin
          if (number != expected) fail($sformatf("retransmission of seq %0d, expected %0d (nearest to base)", number, expected));
          sub_id = m.tx_id[number];
          m.queued[number] = 0;
        end
      end
      if (header_base(data) != m.base) fail($sformatf("seq %0d header base %0d, expected %0d", number, header_base(data), m.base));
    end else if (offset < SUBFRAME_BEATS - 1) begin
      int beat = offset - 1;
      crc = crc32_engine::update(crc, data);
      if (sub_retry) retx_data_left--;
      if (sub_id >= 0 && data != payload_beat(ORIGIN_HOST, sub_id, beat))
        fail($sformatf("seq %0d beat %0d data %h, expected %h", sub_seq, beat, data, payload_beat(ORIGIN_HOST, sub_id, beat)));
      if (sub_host != null) begin
        if (beat >= sub_host.beats) fail($sformatf("seq %0d beat %0d sent before the host handed it over", sub_seq, beat));
        else begin
          int latency = int'(now - sub_host.beat_time[beat]);
          // A stall earlier in the frame or subframe leaves a backlog that
          // no design can work off, since the PHY carries 34 beats per 32
          // host beats
          longint since = sub_host.beat_time[0] < frame_start_time ? sub_host.beat_time[0] : frame_start_time;
          if (disqualified_at < since) begin
            if (latency > max_tx_latency) max_tx_latency = latency;
            if (latency > 6) fail($sformatf("host beat reached the PHY after %0d cycles (limit 6)", latency));
          end
        end
      end
    end else begin
      if (data != crc_beat(crc)) fail($sformatf("seq %0d CRC beat %h, expected %h", sub_seq, data, crc_beat(crc)));
      m.crc_accepted(sub_seq, sub_retry);
    end

    if (last) begin
      if (offset != SUBFRAME_BEATS - 1) fail("data frame ends on a beat that is not a CRC beat");
      in_frame = 0;
      retx_data_left = 0;
      waiting = 1;
      timer = 0;
      last_data_end = now;
      have_data_end = 1;
      if (pending_new.size() > 0)
        if (pending_new[0].beats > 0 && pending_new[0].beat_time[0] < header_time)
          fail($sformatf("aggregate ended while new subframe %0d was already taken from the host", pending_new[0].seq));
    end
  endfunction

  function void host_beat(host_subframe h, int beat, longint now);
    h.beat_time[beat] = now;
    h.beats = beat + 1;
  endfunction

endclass
