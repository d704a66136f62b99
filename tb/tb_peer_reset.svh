// The peer losing its state, and the cases the second review of the plan raised

  bit peer_rx_reset_on_ack = 0;

  function automatic int dut_oldest_resendable();
    return pred.m.base == pred.m.next ? -1 : pred.m.tx_id[pred.m.base];
  endfunction

  task automatic peer_reset_tx();
    wait (!rx_active);
    pred.host_rx_stream.reset_event(-1, 1);
    peer.reset_tx();
  endtask

  function automatic void peer_reset_rx();
    host_to_peer.reset_event(dut_oldest_resendable(), 0);
    peer.reset_rx();
  endfunction

  always @(posedge core_clk) begin
    if (started && peer_rx_reset_on_ack && rx_active && rx_kind == TYPE_ACK && rx_pos == 0) begin
      peer_rx_reset_on_ack = 0;
      peer_reset_rx();
    end
  end

  // 1. A timeout while a subframe is only partly taken from the host
  task automatic partly_buffered_timeout();
    drain(20000);
    set_ack_timeout(64);
    src_stall_beat = 4;
    rx_allowed = 0;
    rx_start_after_host_beat = 1;
    peer.host_budget = window;
    traffic(2, window);
    cycles(200);
    src_stall_beat = -1;
    settle_and_check();
    set_ack_timeout(150);
  endtask

  // 2. The peer's transmitter restarts inside its old window
  task automatic sender_reset_in_window();
    traffic(window, 2 * window);
    cycles($urandom_range(2500, 1200));
    while (peer.m.next == peer.m.base) cycles(1);
    peer_reset_tx();
    settle_and_check();
  endtask

  // 3. SYNC, then a far base, while a release is held up by the host
  task automatic resync_during_release();
    traffic(0, 2 * window);
    while (!(pred.release_shown() && sink_beat >= 3)) cycles(1);
    sink_stall_until = cycle + 2500;
    peer_reset_tx();
    cycles(2600);
    traffic(0, window);
    while (!(pred.release_shown() && sink_beat >= 3)) cycles(1);
    sink_stall_until = cycle + 100000;
    far_base_resync(6000);
    cycles(400);
    sink_stall_until = 0;
    settle_and_check();
  endtask

  // 4. Core reset while our aggregate is open at the PHY
  task automatic reset_during_transmission();
    peer.ack_delay_min = 1;
    peer.ack_delay_max = 3;
    traffic(3 * window, window);
    repeat (3) begin
      while (!(phy_open && pred.frame_kind == TYPE_DATA)) cycles(1);
      cycles($urandom_range(200, 1));
      core_reset_pulse(2);
      cycles($urandom_range(900, 300));
    end
    peer.ack_delay_max = 6;
    settle_and_check();
  endtask

  // 5. Our next aggregate waits for the ACK while the host keeps offering
  task automatic kept_off_while_ack_due();
    peer.ack_delay_min = 40;
    peer.ack_delay_max = 70;
    src_gap_pct = 40;
    traffic(2 * window, window);
    settle_and_check();
    src_gap_pct = 0;
    peer.ack_delay_min = 1;
    peer.ack_delay_max = 6;
  endtask

  // 6. Subframes the peer acknowledged by bitmap, lost when its receiver restarts
  task automatic bitmap_acked_after_receiver_reset();
    drain(20000);
    next_air_data_mask = 64'h4;
    peer_rx_reset_on_ack = 1;
    traffic(window / 2, 0);
    settle_and_check();
    if (peer_rx_reset_on_ack) fail("the peer receiver was never reset");
  endtask

  task automatic test_peer_reset();
    cycle_limit = 120000;
    set_ack_timeout(150);
    peer.timeout = 200;
    partly_buffered_timeout();
    sender_reset_in_window();
    resync_during_release();
    reset_during_transmission();
    kept_off_while_ack_due();
    bitmap_acked_after_receiver_reset();
  endtask

  // Counterexamples of the protocol models

  // M1: the peer's ACK of a frame cut by our core reset reaches us before
  // our SYNC goes; subframe 0 of that frame was lost, so 1 is parked.
  task automatic case_stale_ack_after_reset();
    drain(20000);
    peer.ack_delay_min = 1;
    peer.ack_delay_max = 1;
    next_air_data_mask = 64'h1;
    traffic(4, 0);
    while (!(phy_open && pred.frame_kind == TYPE_DATA && pred.frame_beats >= 2 * SUBFRAME_BEATS + 3)) cycles(1);
    hold_after_close = 1;
    core_reset_pulse(2);
    cycles(400);
    traffic(4, 0);
    settle_and_check();
    peer.ack_delay_max = 6;
  endtask

  // M2: our receiver restarts with the peer's window across 4095 to 0 and
  // the first delimiter after the reset corrupted
  task automatic case_fresh_head_across_wrap();
    int skipped;
    drain(20000);
    peer.preset(4093, peer.m.head);
    pred.host_rx_stream.reset_event(-1, 0);
    peer.max_aggregate = 3;
    sink_stall_until = cycle + 100000;
    traffic(0, 3);
    while (!(peer.m.base != 4093 && !peer.waiting && !rx_active && peer.owed.size() == 0)) cycles(1);
    skipped = pred.host_rx_stream.skipped;
    core_reset_pulse(2);
    inj_header_pct = 100;
    traffic(0, 1);
    while (peer.data_frames_sent < 2) cycles(1);
    cycles(200);
    inj_header_pct = 0;
    sink_stall_until = 0;
    peer.max_aggregate = window;
    settle_and_check();
    // Only 4093, whose release the reset cut, may be lost
    if (pred.host_rx_stream.skipped - skipped > 1)
      fail($sformatf("%0d subframes lost across a receiver reset with the window across the wrap",
                     pred.host_rx_stream.skipped - skipped));
  endtask

  // P1: ACKs that arrive around the ack timer expiry
  task automatic case_late_ack_at_pick();
    set_ack_timeout(64);
    peer.ack_delay_min = 58;
    peer.ack_delay_max = 76;
    peer.max_aggregate = 4;
    traffic(40, 0);
    settle_and_check();
    peer.ack_delay_min = 1;
    peer.ack_delay_max = 6;
    peer.max_aggregate = window;
    set_ack_timeout(150);
  endtask

  // An old ACK delivered again just as a new subframe's first beat is taken
  task automatic case_replayed_ack_at_new_subframe();
    drain(20000);
    repeat (3) begin
      replay_ack_on_host_beat = 1;
      traffic(2, 0);
      drain(20000);
    end
    replay_ack_on_host_beat = 0;
    settle_and_check();
  endtask

  // The host holds the release of h; h + 64 arrives for the same slot,
  // first under the normal base and then with a resync
  task automatic case_release_slot(bit resync);
    drain(20000);
    peer.max_aggregate = 1;
    traffic(0, 1);
    while (!(pred.release_shown() && sink_beat >= 3)) cycles(1);
    sink_stall_until = cycle + 6000;
    peer.max_aggregate = window;
    cycles(300);
    traffic(0, window);
    if (resync) far_base_resync(4000);
    settle_and_check();
  endtask

  // Our first data beat waits at a PHY that is not ready when a frame
  // comes in. The answering ACK must go ahead of it.
  task automatic case_start_waiting_at_rx();
    drain(20000);
    rx_allowed = 0;
    phy_hold_until = cycle + 100000;
    traffic(1, 1);
    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_DATA)) cycles(1);
    rx_allowed = 1;
    while (!rx_active) cycles(1);
    phy_hold_until = 0;
    settle_and_check();
  endtask

  // A one-beat frame comes in while our first data beat waits, and the PHY
  // is ready again right after it. The beat is then accepted, and the frame
  // must run on.
  task automatic case_start_waiting_at_short_rx();
    drain(20000);
    phy_hold_until = cycle + 100000;
    traffic(1, 0);
    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_DATA)) cycles(1);
    rx_noise = 1;
    phy_hold_until = 0;
    settle_and_check();
  endtask

  // A SYNC, or a repeat of the data frame, comes in while our ACK of that
  // frame waits for the PHY. Its answer is held behind that ACK and must
  // carry the sync-answer flag of its own frame.
  task automatic case_frame_behind_waiting_ack(bit sync);
    phy_beat_t held_frame[$];
    drain(20000);
    peer.max_aggregate = 1;
    traffic(0, 1);
    while (!(rx_active && rx_kind == TYPE_DATA)) cycles(1);
    phy_hold_until = cycle + 100000;
    if (sync) push_control(held_frame, TYPE_SYNC, 0, 0, 0);
    else held_frame = rx_frame;
    while (!(phy_tx_valid && phy_tx_start && header_type(phy_tx_data) == TYPE_ACK)) cycles(1);
    cycles(4);
    replay_frame = held_frame;
    replay_pending = 1;
    while (replay_pending || rx_active) cycles(1);
    cycles(20);
    phy_hold_until = 0;
    peer.max_aggregate = window;
    settle_and_check();
  endtask

  // One retransmission ahead of new data from a host that keeps offering
  task automatic case_new_data_behind_retransmission();
    drain(20000);
    next_air_data_mask = 64'h20;
    traffic(window + 4, 0);
    settle_and_check();
  endtask

  task automatic test_cases();
    cycle_limit = 150000;
    set_ack_timeout(150);
    peer.timeout = 200;
    case_stale_ack_after_reset();
    case_fresh_head_across_wrap();
    case_late_ack_at_pick();
    case_replayed_ack_at_new_subframe();
    case_release_slot(0);
    case_release_slot(1);
    case_start_waiting_at_rx();
    case_start_waiting_at_short_rx();
    case_frame_behind_waiting_ack(1);
    case_frame_behind_waiting_ack(0);
    case_new_data_behind_retransmission();
    // The wrap across 4096 is the wrap run
    test_errors_parked_copy();
  endtask
