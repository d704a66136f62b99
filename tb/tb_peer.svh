// The peer MAC on the far side of the PHY, built on the reference model

class peer_mac extends frame_sink;
  mac_model m;
  int window;

  // Transmit side
  bit waiting;
  longint timer;
  int timeout;
  bit sync_due;
  bit sending;
  int host_next_id;
  int host_budget;
  int max_aggregate;
  stream_checker offered_to;

  // Receive side
  ack_t owed[$];
  longint owed_due[$];
  int ack_delay_min;
  int ack_delay_max;
  bit host_stalled;
  int cur_seq;
  rx_decision_t cur_decision;
  stream_checker received;

  int data_frames_sent;

  function new(int window_size, stream_checker to_dut, stream_checker from_dut);
    window = window_size;
    m = new(window_size);
    offered_to = to_dut;
    received = from_dut;
    timeout = 300;
    host_next_id = 0;
    host_budget = 0;
    max_aggregate = window_size;
    ack_delay_min = 1;
    ack_delay_max = 6;
    host_stalled = 0;
    data_frames_sent = 0;
    reset_tx();
    reset_rx();
  endfunction

  function void reset_tx();
    m.reset_tx();
    waiting = 0;
    timer = 0;
    sync_due = 1;
    sending = 0;
  endfunction

  function void reset_rx();
    m.reset_rx();
    owed.delete();
    owed_due.delete();
  endfunction

  // Start as a peer that has been running: synced at tx_base, receiving at rx_head
  function void preset(int tx_base, int rx_head);
    reset_tx();
    reset_rx();
    m.synced = 1;
    m.base = tx_base;
    m.next = tx_base;
    sync_due = 0;
    m.fresh = 0;
    m.head = rx_head;
  endfunction

  function int oldest_resendable();
    if (m.base == m.next) return -1;
    return m.tx_id[m.base];
  endfunction

  function bit has_data();
    return host_budget != 0;
  endfunction

  // Rule 5.6, counted in cycles in which the peer sends nothing
  function void tick();
    if (!sending && m.timer_counts(waiting)) timer++;
    if (timer >= (timeout < 64 ? 64 : timeout)) begin
      if (m.expire()) sync_due = 1;
      waiting = 0;
      timer = 0;
    end
    if (!host_stalled) release_all();
  endfunction

  function void release_all();
    while (m.release_ready()) received.deliver(m.release_head());
  endfunction

  // The next frame to send when the link is free, 0 when there is none
  function bit [3:0] next_frame(ref phy_beat_t frame[$], input longint now);
    frame.delete();
    if (owed.size() > 0 && now >= owed_due[0]) begin
      ack_t a = owed.pop_front();
      void'(owed_due.pop_front());
      push_control(frame, TYPE_ACK, a.ssn, a.bitmap, a.sync_answer);
      return TYPE_ACK;
    end
    if (owed.size() > 0) return 0;
    if (!m.synced) begin
      if (!sync_due) return 0;
      sync_due = 0;
      push_control(frame, TYPE_SYNC, 0, 0, 0);
      return TYPE_SYNC;
    end
    if (waiting) return 0;
    for (int s = m.base; s != m.next && frame.size() < max_aggregate * SUBFRAME_BEATS; s = seq_add(s, 1)) begin
      if (m.queued[s]) begin
        push_subframe(frame, ORIGIN_PEER, m.tx_id[s], s, m.base, 1);
        m.queued[s] = 0;
      end
    end
    while (frame.size() < max_aggregate * SUBFRAME_BEATS && m.window_open() && host_budget != 0) begin
      int id = host_next_id++;
      int s = m.take_number(id);
      if (host_budget > 0) host_budget--;
      offered_to.offered = id + 1;
      push_subframe(frame, ORIGIN_PEER, id, s, m.base, 0);
      m.sent[s] = 1;
    end
    if (frame.size() == 0) return 0;
    frame[frame.size() - 1].last = 1;
    data_frames_sent++;
    return TYPE_DATA;
  endfunction

  function void frame_done(bit [3:0] kind);
    sending = 0;
    if (kind == TYPE_DATA || kind == TYPE_SYNC) timer = 0;
    if (kind == TYPE_DATA) waiting = 1;
  endfunction

  function void owe_ack(longint now, bit sync_answer);
    m.count[C_ACKS_SENT]++;
    if (!host_stalled) release_all();
    owed.push_back(m.make_ack(sync_answer));
    owed_due.push_back(now + $urandom_range(ack_delay_max, ack_delay_min));
  endfunction

  // Frames from the DUT, as the air delivered them

  virtual function void subframe_header(int index, bit [63:0] header, longint now);
    cur_seq = header_number(header);
    cur_decision = m.decide(cur_seq, header_base(header), -1);
  endfunction

  virtual function void subframe_crc(int index, bit header_ok, bit crc_ok, bit [63:0] header,
                                     bit [63:0] first_data, longint now);
    if (header_ok && crc_ok) begin
      m.subframe_passed(cur_decision, cur_seq, int'(first_data[31:0]));
      if (!host_stalled) release_all();
    end
  endfunction

  virtual function void frame_end(frame_summary_t f, bit partial_valid);
    if (f.beats == 3 && f.control_ok) begin
      if (f.kind == TYPE_ACK) begin
        bit was_synced = m.synced;
        if (m.accept_ack(header_number(f.header), f.payload, header_retry(f.header))) begin
          waiting = 0;
          timer = 0;
          if (!was_synced) sync_due = 0;
        end
      end else begin
        m.sync_received();
        owe_ack(f.time_end, 1);
      end
    end else if (f.beats >= SUBFRAME_BEATS && !m.fresh) begin
      owe_ack(f.time_end, 0);
    end
  endfunction
endclass
