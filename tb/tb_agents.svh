// Core-domain agents: PHY with its air, peer, host source and host sink

  int window = 64;
  dut_predictor pred;
  peer_mac peer;
  stream_checker host_to_peer;
  frame_parser dut_rx_parser;
  frame_parser peer_parser;
  longint cycle = 0;
  bit started = 0;
  bit core_reset_seen = 0;
  bit core_reset_acted = 0;
  int core_resets = 0;

  // Host source
  bit src_on = 0;
  int src_budget = 0;
  int src_gap_pct = 0;
  int src_framing_pct = 0;
  int src_stall_beat = -1;
  int src_stall_cycles = 0;
  int src_id = 0;
  int src_beat = 0;
  int src_bad_last = -1;
  bit src_presenting = 0;
  host_subframe src_current;

  // Host sink
  int sink_ready_pct = 100;
  longint sink_stall_until = 0;
  int sink_beat = 0;
  bit sink_first_seen = 0;
  bit sink_hold = 0;
  bit [63:0] sink_hold_data;
  bit sink_hold_last;

  // PHY transmit side
  int phy_ready_pct = 100;
  longint phy_hold_until = 0;
  bit phy_open = 0;
  bit tx_hold = 0;
  bit [63:0] tx_hold_data;
  bit tx_hold_start;
  bit tx_hold_end;
  bit ack_ready_stayed = 1;

  // PHY receive side
  phy_beat_t rx_frame[$];
  bit [3:0] rx_kind;
  int rx_pos = 0;
  bit rx_active = 0;
  int rx_idle_left = 0;
  longint rx_gap_until = 0;
  bit rx_allowed = 1;
  int rx_frames_delivered = 0;
  bit rx_start_after_host_beat = 0;
  bit rx_noise = 0;
  bit hold_after_close = 0;
  bit replay_ack_on_host_beat = 0;
  bit replay_pending = 0;
  phy_beat_t last_ack_frame[$];
  phy_beat_t older_ack_frame[$];
  phy_beat_t replay_frame[$];
  int inj_stale_ack_pct = 0;
  int inj_edge_seq_pct = 0;

  // Faults on frames to the DUT: percent per subframe unless noted
  int inj_data_pct = 0;
  int inj_header_pct = 0;
  int inj_seq_field_pct = 0;
  int inj_base_field_pct = 0;
  int inj_signature_pct = 0;
  int inj_dup_pct = 0;
  int inj_error_pct = 0;
  int inj_idle_pct = 0;
  int inj_truncate_pct = 0;
  int inj_lose_frame_pct = 0;
  int inj_ack_lose_pct = 0;
  int inj_ack_corrupt_pct = 0;
  int inj_ack_delay = 0;
  bit [63:0] next_rx_data_mask = 0;
  bit [63:0] next_rx_error_mask = 0;
  bit [63:0] next_rx_dup_mask = 0;
  bit [63:0] next_rx_near_base_mask = 0;
  int next_rx_cut_copy = -1;
  int next_rx_lose_acks = 0;
  localparam int NEAR_BASE_AHEAD = 5;
  localparam int CUT_BEATS = 20;

  // Far base on the last subframe of the next data frame that reaches the
  // DUT whole
  bit next_rx_far_base = 0;
  int far_base_sent = -1;
  localparam int FAR_BASE_MIN = 200;
  localparam int FAR_BASE_MAX = 2000;

  // Faults on frames from the DUT, as the peer sees them
  int air_data_pct = 0;
  int air_header_pct = 0;
  int air_lose_frame_pct = 0;
  int air_ack_lose_pct = 0;
  int air_ack_corrupt_pct = 0;
  bit [63:0] next_air_data_mask = 0;
  int next_air_lose_acks = 0;
  int next_air_lose_frames = 0;
  bit air_lost = 0;
  bit air_corrupt = 0;
  bit air_is_ack = 0;
  int air_index = 0;
  int air_subframe = 0;

  function automatic bit roll(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic bit [63:0] flip(bit [63:0] value, int low, int high);
    int position = $urandom_range(high, low);
    value[position] = !value[position];
    return value;
  endfunction

  function automatic longint edge_index();
    return longint'($rtoi($realtime / period_ns));
  endfunction

  // Set up once WINDOW is known
  function automatic void create_agents(int window_size);
    window = window_size;
    host_to_peer = new("host_tx to peer");
    pred = new(window_size);
    peer = new(window_size, pred.host_rx_stream, host_to_peer);
    dut_rx_parser = new(pred);
    peer_parser = new(peer);
  endfunction

  always @(posedge core_clk) if (started) core_edge();

  function automatic void core_edge();
    bit reset_now = !core_rst_n;
    bit tx_accept = phy_tx_valid && phy_tx_ready;
    bit host_accept = host_tx_valid && host_tx_ready;
    bit rx_take = host_rx_valid && host_rx_ready;
    bit rx_sampled = phy_rx_valid;

    cycle = edge_index();
    now_cycle = cycle;
    if (trace && $test$plusargs("ports"))
      $display("%0d ports rst %0d tx v%0d r%0d s%0d e%0d %h rx v%0d s%0d e%0d host v%0d r%0d open %0d active %0d",
               cycle, core_rst_n, phy_tx_valid, phy_tx_ready, phy_tx_start, phy_tx_end, phy_tx_data,
               phy_rx_valid, phy_rx_start, phy_rx_end, host_tx_valid, host_tx_ready, phy_open, rx_active);

    // Port checks around core reset
    if (core_reset_seen) begin
      if (phy_tx_valid !== 1'b0 || host_tx_ready !== 1'b0 || host_rx_valid !== 1'b0)
        fail("a core-domain valid or ready is not 0 during core reset");
    end else if (core_reset_acted) begin
      if ($isunknown({phy_tx_valid, host_tx_ready, host_rx_valid}))
        fail("a core-domain valid or ready is unknown");
      if (phy_tx_valid && $isunknown({phy_tx_data, phy_tx_start, phy_tx_end})) fail("phy_tx beat is unknown");
      if (host_rx_valid && $isunknown({host_rx_data, host_rx_last})) fail("host_rx beat is unknown");
    end
    if (core_reset_seen) core_reset_acted = 1;
    if (reset_now && !core_reset_seen) core_reset_start();

    // Stability of presented beats
    if (!core_reset_seen && !reset_now) begin
      if (tx_hold && (phy_tx_valid !== 1'b1 || phy_tx_data !== tx_hold_data || phy_tx_start !== tx_hold_start || phy_tx_end !== tx_hold_end))
        fail("phy_tx beat changed or was withdrawn before it was accepted");
      if (sink_hold && (host_rx_valid !== 1'b1 || host_rx_data !== sink_hold_data || host_rx_last !== sink_hold_last))
        fail("host_rx beat changed or was withdrawn before it was taken");
    end

    if (!reset_now && !core_reset_seen && pred.expect_close && phy_tx_valid === 1'b1 &&
        (phy_tx_start !== 1'b0 || phy_tx_end !== 1'b1 || phy_tx_data !== 0))
      fail("after core reset the first beat offered is not the close beat");

    // A frame counts as being sent from the cycle its first beat is offered
    if (!reset_now) pred.track(pred.rx_in_frame, phy_tx_ready, phy_open || phy_tx_valid === 1'b1,
                               pred.in_frame && pred.frame_kind != TYPE_DATA);
    peer.tick();

    // host_tx
    if (host_accept && !reset_now) host_source_accepted();

    // phy_tx
    if (trace && tx_accept && !phy_tx_start && phy_tx_end && phy_tx_data == 0) $display("%0d close beat", cycle);
    if (trace && tx_accept && phy_tx_start) $display("%0d tx frame starts %h", cycle, phy_tx_data);
    if (tx_accept) begin
      if (hold_after_close && !phy_tx_start && phy_tx_end && phy_tx_data == 0) begin
        hold_after_close = 0;
        phy_hold_until = cycle + 6;
      end
      // The peer backs off after our ACK when we have data, so that both
      // ends get the link in turn
      if (phy_tx_end && pred.in_frame && pred.frame_kind == TYPE_ACK &&
          (src_presenting || src_beat != 0 || pred.pending_new.size() > 0))
        rx_gap_until = cycle + 12;
      air_beat(phy_tx_data, phy_tx_start, phy_tx_end);
      if (!reset_now) pred.tx_beat(phy_tx_data, phy_tx_start, phy_tx_end, cycle, ack_ready_stayed);
      if (phy_tx_start) phy_open = 1;
      if (phy_tx_end) phy_open = 0;
    end
    if (!phy_tx_ready) ack_ready_stayed = 0;

    // phy_rx: the beat presented in the last cycle was sampled now
    if (rx_sampled) rx_beat_sampled(reset_now);

    // host_rx
    if (host_rx_valid && !reset_now) host_sink_seen(rx_take);

    tx_hold = phy_tx_valid && !phy_tx_ready && !reset_now && (phy_open || (pred.expect_close && phy_tx_end && !phy_tx_start));
    tx_hold_data = phy_tx_data;
    tx_hold_start = phy_tx_start;
    tx_hold_end = phy_tx_end;
    sink_hold = host_rx_valid && !host_rx_ready && !reset_now;
    sink_hold_data = host_rx_data;
    sink_hold_last = host_rx_last;

    core_reset_seen = reset_now;
    record_history();
    drive_phy();
    drive_host_source();
    drive_host_sink();
  endfunction

  function automatic void core_reset_start();
    core_resets++;
    pred.core_reset();
    dut_rx_parser.abort();
    host_to_peer.reset_event(-1, 1);
    pred.host_rx_stream.reset_event(peer.oldest_resendable(), 1);
    if (src_beat != 0) begin
      src_id++;
      src_beat = 0;
    end
    src_presenting = 0;
    sink_beat = 0;
    sink_first_seen = 0;
  endfunction

  // Host source

  function automatic void host_source_accepted();
    if (src_beat == 0) begin
      if (replay_ack_on_host_beat && last_ack_frame.size() == 3) begin
        replay_ack_on_host_beat = 0;
        replay_frame = last_ack_frame;
        replay_pending = 1;
      end
      src_current = pred.host_first_beat(src_id, pred.rx_in_frame, cycle);
      host_to_peer.offered = src_id + 1;
      if (rx_start_after_host_beat) begin
        rx_start_after_host_beat = 0;
        rx_gap_until = 0;
        rx_allowed = 1;
      end
    end
    pred.host_beat(src_current, src_beat, cycle);
    if (host_tx_last != (src_beat == DATA_BEATS - 1)) pred.m.count[C_HOST_FRAMING]++;
    src_presenting = 0;
    src_beat++;
    if (src_beat == DATA_BEATS) begin
      src_beat = 0;
      src_id++;
      if (src_budget > 0) src_budget--;
      src_bad_last = roll(src_framing_pct) ? $urandom_range(DATA_BEATS - 1) : -1;
    end
    if (src_beat == src_stall_beat) src_stall_cycles = $urandom_range(40, 5);
  endfunction

  function automatic void drive_host_source();
    if (!src_presenting) begin
      if (src_stall_cycles > 0) src_stall_cycles--;
      else if (src_on && src_budget != 0 && !roll(src_gap_pct)) src_presenting = 1;
    end
    host_tx_valid <= src_presenting;
    host_tx_data <= payload_beat(ORIGIN_HOST, src_id, src_beat);
    host_tx_last <= (src_beat == DATA_BEATS - 1) ^ (src_bad_last == src_beat);
  endfunction

  // Host sink

  function automatic void host_sink_seen(bit taken);
    if (sink_beat == 0 && !sink_first_seen) begin
      if (host_rx_data[63:40] != {16'hD47A, 8'(ORIGIN_PEER)})
        fail($sformatf("host_rx first beat %h is not the first beat of a peer subframe", host_rx_data));
      pred.host_first_beat_seen(int'(host_rx_data[31:0]));
      sink_first_seen = 1;
    end
    if (taken) begin
      bit [63:0] expected = payload_beat(ORIGIN_PEER, pred.release_id, sink_beat);
      if (host_rx_data !== expected)
        fail($sformatf("host_rx subframe %0d beat %0d is %h, expected %h", pred.release_id, sink_beat, host_rx_data, expected));
      if (host_rx_last !== (sink_beat == DATA_BEATS - 1))
        fail($sformatf("host_rx_last is %0d on beat %0d", host_rx_last, sink_beat));
      pred.host_beat_taken(sink_beat, cycle);
      sink_beat++;
      if (sink_beat == DATA_BEATS) begin
        sink_beat = 0;
        sink_first_seen = 0;
      end
    end
  endfunction

  function automatic void drive_host_sink();
    host_rx_ready <= cycle >= sink_stall_until && !roll(100 - sink_ready_pct);
  endfunction

  // What the peer receives of a beat the DUT sent

  function automatic void air_beat(bit [63:0] data, bit start, bit last);
    bit error = 0;
    int offset;
    if (start) begin
      air_index = 0;
      air_is_ack = header_type(data) == TYPE_ACK;
      air_lost = 0;
      if (air_is_ack) begin
        if (next_air_lose_acks > 0) begin
          next_air_lose_acks--;
          air_lost = 1;
        end else air_lost = roll(air_ack_lose_pct);
        air_corrupt = roll(air_ack_corrupt_pct);
      end else begin
        if (next_air_lose_frames > 0) begin
          next_air_lose_frames--;
          air_lost = 1;
        end else air_lost = roll(air_lose_frame_pct);
        air_corrupt = 0;
      end
    end
    if (air_lost) return;
    offset = air_index % SUBFRAME_BEATS;
    if (!air_is_ack && offset == 0) begin
      air_subframe = air_index / SUBFRAME_BEATS;
      air_corrupt = (air_subframe < 64 && next_air_data_mask[air_subframe]) || roll(air_data_pct);
      if (air_subframe < 64) next_air_data_mask[air_subframe] = 0;
      if (roll(air_header_pct)) data = flip(data, 8, 63);
    end
    if (air_corrupt && ((air_is_ack && air_index == 1) || (!air_is_ack && offset == 5))) data = flip(data, 0, 63);
    peer_parser.beat(data, start, last, error, cycle);
    air_index++;
  endfunction

  // Frames to the DUT

  function automatic bit rx_can_start();
    return rx_allowed && !phy_open && !rx_active && cycle >= rx_gap_until &&
           (pred.owed.size() == 0 || core_reset_seen);
  endfunction

  function automatic void rx_beat_sampled(bit reset_now);
    phy_beat_t b = rx_frame[rx_pos];
    if (!reset_now) begin
      if (b.start) pred.rx_frame_started(cycle);
      dut_rx_parser.beat(b.data, b.start, b.last, b.error, cycle);
      if (b.last) ack_ready_stayed = 1;
    end
    rx_pos++;
    if (b.last) begin
      rx_active = 0;
      peer.frame_done(rx_kind);
      rx_frames_delivered++;
    end else begin
      rx_idle_left = rx_frame[rx_pos].idle_before;
    end
  endfunction

  // The check is recomputed, but the CRC beat still covers the true header
  function automatic bit [63:0] near_base_header(bit [63:0] header);
    header[31:20] = 12'(pred.m.head + NEAR_BASE_AHEAD);
    header[7:0] = header_check(header);
    return header;
  endfunction

  function automatic void recompute_crc(ref phy_beat_t sub[$]);
    bit [31:0] c = CRC_INITIAL;
    for (int j = 0; j < SUBFRAME_BEATS - 1; j++) c = crc32_engine::update(c, sub[j].data);
    sub[SUBFRAME_BEATS - 1].data = crc_beat(c);
  endfunction

  // Header check and CRC are both recomputed, so the subframe passes and
  // the receiver must resync to the false base
  function automatic void far_base_subframe(ref phy_beat_t sub[$]);
    far_base_sent = seq_add(pred.m.head, $urandom_range(FAR_BASE_MAX, FAR_BASE_MIN));
    sub[0].data[31:20] = 12'(far_base_sent);
    sub[0].data[7:0] = header_check(sub[0].data);
    recompute_crc(sub);
    next_rx_far_base = 0;
    if (trace) $display("%0d far base %0d on seq %0d", cycle, far_base_sent, header_number(sub[0].data));
  endfunction

  function automatic void add_faults(ref phy_beat_t sub[$], input int k);
    // A wrong signature under a correct header check and CRC
    if (roll(inj_signature_pct)) begin
      sub[0].data[63:48] ^= 16'h1 << $urandom_range(15);
      sub[0].data[7:0] = header_check(sub[0].data);
      recompute_crc(sub);
    end
    if (next_rx_data_mask[k] || roll(inj_data_pct)) begin
      int beat = $urandom_range(32, 1);
      sub[beat].data = flip(sub[beat].data, 0, 63);
    end
    if (next_rx_error_mask[k] || roll(inj_error_pct)) begin
      int beat = $urandom_range(33);
      sub[beat].error = 1;
    end
    if (roll(inj_header_pct)) sub[0].data = flip(sub[0].data, 8, 63);
    if (roll(inj_seq_field_pct)) begin
      sub[0].data[43:32] += 12'($urandom_range(window + 8, 1));
      sub[0].data[7:0] = header_check(sub[0].data);
    end
    // A number just past the window maps to the slot of head
    if (roll(inj_edge_seq_pct)) begin
      sub[0].data[43:32] = 12'(pred.m.head + window);
      sub[0].data[7:0] = header_check(sub[0].data);
    end
    if (roll(inj_base_field_pct)) begin
      sub[0].data[31:20] -= 12'($urandom_range(window / 2));
      sub[0].data[7:0] = header_check(sub[0].data);
    end
    if (next_rx_near_base_mask[k]) sub[0].data = near_base_header(sub[0].data);
  endfunction

  function automatic void inject(ref phy_beat_t frame[$], input bit [3:0] kind, input bit delivered);
    phy_beat_t out[$];
    int subframes = frame.size() / SUBFRAME_BEATS;
    bit far_frame = 0;
    if (kind == TYPE_ACK) begin
      if (roll(inj_ack_corrupt_pct)) begin
        if ($urandom_range(1)) frame[1].data = flip(frame[1].data, 0, 63);
        else begin
          int beat = $urandom_range(2);
          frame[beat].error = 1;
        end
      end
      return;
    end
    if (kind != TYPE_DATA) return;
    for (int k = 0; k < subframes; k++) begin
      phy_beat_t sub[$];
      bit far = next_rx_far_base && delivered && k == subframes - 1;
      for (int j = 0; j < SUBFRAME_BEATS; j++) sub.push_back(frame[k * SUBFRAME_BEATS + j]);
      sub[0].start = 0;
      sub[SUBFRAME_BEATS - 1].last = 0;
      if (far) begin
        far_base_subframe(sub);
        far_frame = 1;
      end else begin
        add_faults(sub, k);
      end
      foreach (sub[j]) out.push_back(sub[j]);
      if (!far && (next_rx_dup_mask[k] || roll(inj_dup_pct)) && out.size() / SUBFRAME_BEATS < window)
        foreach (sub[j]) out.push_back(sub[j]);
    end
    next_rx_data_mask = 0;
    next_rx_error_mask = 0;
    next_rx_dup_mask = 0;
    next_rx_near_base_mask = 0;

    // Cut subframe with the number of a parked one, a near base and the data
    // of the next subframe, so an overwrite shows at host_rx
    if (next_rx_cut_copy >= 0) begin
      phy_beat_t cut[$];
      push_subframe(cut, ORIGIN_PEER, peer.m.tx_id[next_rx_cut_copy] + 1, next_rx_cut_copy, peer.m.base, 1);
      cut[0].data = near_base_header(cut[0].data);
      cut[0].start = 0;
      repeat (SUBFRAME_BEATS - CUT_BEATS) void'(cut.pop_back());
      foreach (cut[j]) out.push_back(cut[j]);
      next_rx_cut_copy = -1;
    end
    if (!far_frame && out.size() > SUBFRAME_BEATS && !pred.m.fresh && roll(inj_truncate_pct)) begin
      int cut = $urandom_range(SUBFRAME_BEATS - 1, 1);
      repeat (cut) void'(out.pop_back());
    end
    foreach (out[j]) if (j > 0 && roll(inj_idle_pct)) out[j].idle_before = $urandom_range(3, 1);
    out[0].start = 1;
    out[out.size() - 1].last = 1;
    frame = out;
  endfunction

  function automatic void drive_phy();
    bit ready;

    // A one-beat frame of noise, which the DUT must drop
    if (rx_noise && !rx_active && !phy_open) begin
      phy_beat_t b;
      b.data = {$urandom, $urandom};
      b.start = 1;
      b.last = 1;
      b.error = 0;
      b.idle_before = 0;
      rx_frame.delete();
      rx_frame.push_back(b);
      rx_kind = 0;
      rx_active = 1;
      rx_pos = 0;
      rx_idle_left = 0;
      rx_noise = 0;
    end

    // A copy of an earlier ACK, as a PHY that repeats a frame would deliver it
    if (replay_pending && !rx_active && !phy_open) begin
      rx_frame = replay_frame;
      rx_kind = 0;
      rx_active = 1;
      rx_pos = 0;
      rx_idle_left = 0;
      replay_pending = 0;
    end

    if (!rx_active && rx_can_start()) begin
      rx_kind = peer.next_frame(rx_frame, cycle);
      if (rx_kind == TYPE_ACK) begin
        if (older_ack_frame.size() == 3 && roll(inj_stale_ack_pct)) begin
          replay_frame = older_ack_frame;
          replay_pending = 1;
        end
        older_ack_frame = last_ack_frame;
        last_ack_frame = rx_frame;
      end
      if (rx_kind != 0) begin
        bit lose;
        if (rx_kind == TYPE_ACK) begin
          lose = roll(inj_ack_lose_pct);
          if (next_rx_lose_acks > 0) begin
            next_rx_lose_acks--;
            lose = 1;
          end
        end else lose = roll(inj_lose_frame_pct);
        inject(rx_frame, rx_kind, !lose);
        if (rx_kind == TYPE_ACK && inj_ack_delay > 0) rx_frame[0].idle_before = inj_ack_delay;
        if (lose) begin
          peer.frame_done(rx_kind);
        end else begin
          rx_active = 1;
          rx_pos = 0;
          rx_idle_left = rx_frame[0].idle_before;
          peer.sending = 1;
        end
      end
    end

    if (rx_active && rx_idle_left == 0) begin
      phy_beat_t b = rx_frame[rx_pos];
      phy_rx_valid <= 1;
      phy_rx_data <= b.data;
      phy_rx_start <= b.start;
      phy_rx_end <= b.last;
      phy_rx_error <= b.error;
    end else begin
      if (rx_active) rx_idle_left--;
      phy_rx_valid <= 0;
      phy_rx_start <= 0;
      phy_rx_end <= 0;
      phy_rx_error <= 0;
      phy_rx_data <= {$urandom, $urandom};
    end

    ready = !rx_active && cycle >= phy_hold_until && !roll(100 - phy_ready_pct);
    phy_tx_ready <= ready;
  endfunction

  // Model counters by cycle, for reads that race the traffic
  localparam int HISTORY = 64;
  longint count_history[HISTORY][COUNTERS];
  longint slack_history[HISTORY][COUNTERS];

  function automatic void record_history();
    for (int i = 0; i < COUNTERS; i++) begin
      count_history[cycle % HISTORY][i] = pred.m.count[i];
      slack_history[cycle % HISTORY][i] = pred.slack[i];
    end
  endfunction
