// Runs, selected by +test=NAME

  string test_name;
  longint cycle_limit = 200000;
  int resyncs_handled = 0;

  // Test steps end 1 ns after a core edge, where the test drives ports
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic traffic(int to_peer, int to_dut);
    src_on = 1;
    src_budget = to_peer;
    peer.host_budget = to_dut;
  endtask

  function automatic bit quiet();
    return src_budget == 0 && src_beat == 0 && !src_presenting &&
           peer.host_budget == 0 && pred.pending_new.size() == 0 &&
           pred.m.synced && pred.m.base == pred.m.next && !pred.m.any_queued() &&
           peer.m.synced && peer.m.base == peer.m.next &&
           !pred.waiting && !peer.waiting && pred.owed.size() == 0 && peer.owed.size() == 0 &&
           !rx_active && !phy_open && !pred.in_frame && pred.release_idle() &&
           !pred.m.release_ready() && !peer.m.release_ready() && sink_beat == 0 &&
           host_to_peer.complete() && pred.host_rx_stream.complete();
  endfunction

  task automatic drain_now(int limit);
    longint deadline = cycle + limit;
    if (src_budget < 0) src_budget = src_beat != 0 || src_presenting ? 1 : 0;
    if (peer.host_budget < 0) peer.host_budget = 0;
    while (cycle < deadline) begin
      if (quiet()) begin
        cycles(40);
        if (quiet()) return;
      end
      cycles(8);
    end
    fail($sformatf("traffic did not drain: dut base %0d next %0d queued %0d waiting %0d, peer base %0d next %0d waiting %0d, delivered %0d/%0d and %0d/%0d",
                   pred.m.base, pred.m.next, pred.m.any_queued(), pred.waiting, peer.m.base, peer.m.next, peer.waiting,
                   host_to_peer.last + 1, host_to_peer.offered, pred.host_rx_stream.last + 1, pred.host_rx_stream.offered));
  endtask

  // Checks run in one helper process and the tests call it, which keeps
  // the simulator from copying them into every call site.
  localparam int H_READ = 1;
  localparam int H_WRITE = 2;
  localparam int H_COUNTERS = 3;
  localparam int H_STATUS = 4;
  localparam int H_DRAIN = 5;
  localparam int H_SETTLE = 6;
  int helper_request = 0;
  bit helper_done = 0;
  bit [11:0] helper_address;
  bit [31:0] helper_data;
  int helper_limit;

  initial forever begin
    wait (helper_request != 0);
    case (helper_request)
      H_READ: read_check_now(helper_address);
      H_WRITE: write_check_now(helper_address, helper_data);
      H_COUNTERS: check_all_counters_now();
      H_STATUS: check_status_now();
      H_DRAIN: drain_now(helper_limit);
      default: begin
        drain_now(30000);
        check_all_counters_now();
        check_status_now();
      end
    endcase
    helper_request = 0;
    helper_done = 1;
  end

  task automatic helper(int request, bit [11:0] address, bit [31:0] data, int limit);
    wait (helper_request == 0);
    helper_address = address;
    helper_data = data;
    helper_limit = limit;
    helper_done = 0;
    helper_request = request;
    wait (helper_done);
    #1;
  endtask

  task automatic read_check(bit [11:0] address);
    helper(H_READ, address, 0, 0);
  endtask

  task automatic write_check(bit [11:0] address, bit [31:0] data);
    helper(H_WRITE, address, data, 0);
  endtask

  task automatic check_all_counters();
    helper(H_COUNTERS, 0, 0, 0);
  endtask

  task automatic check_status();
    helper(H_STATUS, 0, 0, 0);
  endtask

  task automatic drain(int limit);
    helper(H_DRAIN, 0, 0, limit);
  endtask

  task automatic settle_and_check();
    helper(H_SETTLE, 0, 0, 0);
  endtask

  task automatic set_ack_timeout(int value);
    write_check(A_ACK_TIMEOUT, value);
  endtask

  // Resets as the test drives them, on their own clock edges
  task automatic core_reset_pulse(int length);
    cycles(1);
    core_rst_n = 0;
    cycles(length);
    core_rst_n = 1;
    rx_noise = 1;
  endtask

  task automatic reg_reset_pulse(int length);
    @(posedge reg_clk);
    #1;
    reg_rst_n = 0;
    repeat (length) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
  endtask

  task automatic both_reset_pulse();
    @(posedge reg_clk);
    #1;
    reg_rst_n = 0;
    core_rst_n = 0;
    cycles(2);
    core_rst_n = 1;
    rx_noise = 1;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
  endtask

  task automatic wait_peer_frames(int target, int limit);
    longint deadline = cycle + limit;
    while (peer.data_frames_sent < target && cycle < deadline) cycles(1);
    if (peer.data_frames_sent < target) fail($sformatf("the peer sent no data frame within %0d cycles", limit));
  endtask

  always @(posedge core_clk) begin
    if (started && pred.resyncs_seen != resyncs_handled) begin
      resyncs_handled = pred.resyncs_seen;
      pred.host_rx_stream.reset_event(peer.oldest_resendable(), 0);
    end
  end

  // Bring-up: WINDOW is read while the core is still in reset
  task automatic bring_up();
    bit [31:0] data;
    bit [1:0] response;
    bit ok;
    longint ar_edge;
    longint r_edge;
    repeat (3) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    @(posedge reg_clk);
    #1;
    axi_read(A_WINDOW, data, response, ok, ar_edge, r_edge);
    if (!ok || response != 2'b00 || (data != 32 && data != 64)) begin
      fail($sformatf("WINDOW reads %0d (response %b)", data, response));
      data = 64;
    end
    create_agents(int'(data));
    apply_registers();
    started = 1;
    cycles(2);
    core_rst_n = 1;
    cycles(2);
  endtask

  task automatic finish_run();
    if (pred == null) begin
      $display("BENCH FAIL: %s", first_error);
      $finish(0);
    end
    $display("FIGURE tx_latency_cycles %0d", pred.max_tx_latency);
    $display("FIGURE ack_turnaround_cycles %0d", pred.max_ack_turnaround);
    if (test_name == "workload") begin
      real tx_rate = pred.tx_spacing_count ? real'(pred.tx_spacing_sum) / pred.tx_spacing_count : 0.0;
      real rx_rate = pred.rx_spacing_count ? real'(pred.rx_spacing_sum) / pred.rx_spacing_count : 0.0;
      real turnaround = pred.turnaround_count ? real'(pred.turnaround_sum) / pred.turnaround_count : 0.0;
      $display("FIGURE tx_cycles_per_subframe %0.2f", tx_rate);
      $display("FIGURE rx_cycles_per_subframe %0.2f", rx_rate);
      $display("FIGURE aggregate_turnaround_cycles %0.1f", turnaround);
      if (pred.tx_spacing_count == 0 || tx_rate > 34.0) fail($sformatf("tx_cycles_per_subframe %0.2f (limit 34.0)", tx_rate));
      if (pred.rx_spacing_count == 0 || rx_rate > 34.0) fail($sformatf("rx_cycles_per_subframe %0.2f (limit 34.0)", rx_rate));
    end
    $display("delivered %0d subframes to the peer and %0d to host_rx in %0d cycles, %0d core and %0d register resets",
             host_to_peer.delivered, pred.host_rx_stream.delivered, cycle, core_resets, reg_resets);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    bring_up();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "acks": test_acks();
      "host_stall": test_host_stall();
      "resets": test_resets();
      "reset_cycles": test_reset_cycles();
      "axi": test_axi();
      "wrap": test_wrap();
      "peer_reset": test_peer_reset();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    do @(posedge core_clk); while (edge_index() < cycle_limit);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
    finish_run();
  end

  // Stop early once errors pile up
  always @(posedge core_clk) if (error_count > 20) finish_run();

  // Workload: both hosts and the PHY never stall

  task automatic test_workload();
    cycle_limit = 40000;
    pred.measure = 1;
    traffic(3 * window, 3 * window);
    drain(30000);
    pred.measure = 0;
    check_all_counters();
    check_status();
  endtask

  // A parked subframe, then a corrupted copy of it (design review finding 3)
  task automatic test_errors_parked_copy();
    int frames;
    drain(20000);
    traffic(0, 12);
    peer.max_aggregate = 8;
    next_rx_data_mask = 64'h1;
    next_air_lose_acks = 1;
    frames = peer.data_frames_sent;
    wait_peer_frames(frames + 1, 4000);
    next_rx_data_mask = 64'h20;
    wait_peer_frames(frames + 2, 4000);
    settle_and_check();
    peer.max_aggregate = window;
  endtask

  // SSN and bitmap of the next ACK that leaves on phy_tx
  task automatic next_ack(input int limit, output bit found, output int ssn, output bit [63:0] bitmap);
    longint deadline = cycle + limit;
    found = 0;
    while (!(phy_tx_valid && phy_tx_ready && phy_tx_start && header_type(phy_tx_data) == TYPE_ACK) && cycle < deadline)
      cycles(1);
    if (cycle >= deadline) begin
      fail($sformatf("no ACK within %0d cycles", limit));
      return;
    end
    ssn = header_number(phy_tx_data);
    cycles(1);
    while (!(phy_tx_valid && phy_tx_ready) && cycle < deadline) cycles(1);
    if (cycle >= deadline) begin
      fail("ACK bitmap beat not sent");
      return;
    end
    bitmap = phy_tx_data;
    found = 1;
    cycles(1);
  endtask

  task automatic check_next_ack_ssn(int expected, int limit, string after);
    bit found;
    int ssn;
    bit [63:0] bitmap;
    next_ack(limit, found, ssn, bitmap);
    if (found && ssn != expected) fail($sformatf("ACK after %s has SSN %0d, expected head %0d", after, ssn, expected));
  endtask

  // A far base under a header check and CRC that both pass, on the last
  // subframe of the next data frame. The ACK that answers that frame must
  // carry the false base as SSN and an empty bitmap.
  task automatic far_base_resync(int limit);
    longint deadline = cycle + limit;
    int resyncs = pred.resyncs_seen;
    longint counted = pred.m.count[C_RX_RESYNCS];
    bit found;
    int ssn;
    bit [63:0] bitmap;
    if (pred.m.fresh) fail("far base sent to a fresh receiver, which adopts it instead");
    next_rx_far_base = 1;
    while (pred.resyncs_seen == resyncs && cycle < deadline) cycles(1);
    if (pred.resyncs_seen == resyncs) begin
      fail($sformatf("no resync on a far base within %0d cycles (far base %0s)", limit,
                     next_rx_far_base ? "never sent" : "sent"));
      next_rx_far_base = 0;
      return;
    end
    if (pred.m.head != far_base_sent || pred.m.count[C_RX_RESYNCS] != counted + 1)
      fail($sformatf("model took far base %0d as head %0d with %0d resyncs", far_base_sent, pred.m.head,
                     pred.m.count[C_RX_RESYNCS] - counted));
    next_ack(2000, found, ssn, bitmap);
    if (found && (ssn != far_base_sent || bitmap != 0))
      fail($sformatf("ACK after far base %0d has SSN %0d and bitmap %h, expected SSN %0d and bitmap 0",
                     far_base_sent, ssn, bitmap, far_base_sent));
    read_check(A_RX_STATUS);
    read_check(A_COUNTERS + 4 * C_RX_RESYNCS);
  endtask

  // A base just ahead of head under a good header check, and a CRC that
  // fails, must leave head where it is (design review row L1)
  task automatic test_errors_near_base();
    int head;
    drain(20000);
    head = pred.m.head;
    peer.max_aggregate = 8;
    next_rx_near_base_mask = 64'h1;
    traffic(0, 8);
    check_next_ack_ssn(head, 4000, "a near base");
    settle_and_check();
    peer.max_aggregate = window;
  endtask

  // The same base on a cut subframe that takes the number of a parked one,
  // while head is still missing
  task automatic test_errors_cut_near_base();
    int head;
    int frames;
    drain(20000);
    head = pred.m.head;
    peer.max_aggregate = 8;
    next_rx_data_mask = 64'h1;
    frames = peer.data_frames_sent;
    traffic(0, 8);
    wait_peer_frames(frames + 1, 4000);
    next_rx_data_mask = 64'h1;
    next_rx_cut_copy = seq_add(head, 6);
    wait_peer_frames(frames + 2, 4000);
    check_next_ack_ssn(head, 2000, "a near base");
    settle_and_check();
    peer.max_aggregate = window;
  endtask

  // Subframe 0 of a frame of four is corrupted, so 1 to 3 wait in the scoreboard
  // when its retransmission brings a far base. The peer refuses the ACK at
  // the false base and retransmits 0 under its own base after its timer,
  // which moves head back. Because the resync cleared 1 to 3, that ACK must
  // show them missing and the peer must send them again.
  task automatic test_errors_far_base();
    int head;
    int frames;
    bit found;
    int ssn;
    bit [63:0] bitmap;
    drain(20000);
    head = pred.m.head;
    peer.max_aggregate = 4;
    next_rx_data_mask = 64'h1;
    frames = peer.data_frames_sent;
    traffic(0, 4);
    wait_peer_frames(frames + 1, 4000);
    far_base_resync(4000);
    next_ack(2000, found, ssn, bitmap);
    if (found) begin
      if (seq_diff(ssn, head) > 1)
        fail($sformatf("ACK after the return from a far base has SSN %0d, expected %0d or %0d", ssn, head, seq_add(head, 1)));
      else if (bitmap[seq_diff(seq_add(head, 3), ssn) -: 3] != 0)
        fail($sformatf("ACK SSN %0d bitmap %h still holds subframes the resync cleared", ssn, bitmap));
    end
    settle_and_check();
    peer.max_aggregate = window;
  endtask

  // A far base on the last of four whole subframes, after some of the first
  // three have gone to the host. The peer sends all four again under its
  // own base, so those reach the host a second time, which is allowed only
  // because of the resync. How many go before the clear depends on bank
  // conflicts in the release, so the count is taken when head moves back.
  task automatic test_errors_far_base_repeat();
    int repeated;
    int first;
    int resyncs;
    int expected;
    longint deadline;
    drain(20000);
    repeated = pred.host_rx_stream.repeated;
    first = pred.host_rx_stream.offered;
    peer.max_aggregate = 4;
    traffic(0, 4);
    far_base_resync(4000);
    resyncs = pred.resyncs_seen;
    deadline = cycle + 2000;
    while (pred.resyncs_seen == resyncs && cycle < deadline) cycles(1);
    expected = pred.host_rx_stream.last - first + 1;
    if (pred.resyncs_seen == resyncs) fail("head did not move back from the far base");
    else if (expected < 1) fail("no subframe reached the host ahead of the far base");
    settle_and_check();
    if (pred.host_rx_stream.repeated - repeated != expected)
      fail($sformatf("%0d subframes repeated at host_rx after a far base, expected %0d",
                     pred.host_rx_stream.repeated - repeated, expected));
    peer.max_aggregate = window;
  endtask

  // Errors on both directions of the link

  task automatic test_errors();
    cycle_limit = 60000;
    set_ack_timeout(200);
    peer.timeout = 200;

    test_errors_parked_copy();
    test_errors_near_base();
    test_errors_cut_near_base();
    test_errors_far_base();
    test_errors_far_base_repeat();

    // A delimiter whose check passes but whose fields are wrong
    peer.max_aggregate = window;
    inj_seq_field_pct = 10;
    inj_base_field_pct = 10;
    inj_signature_pct = 10;
    traffic(window, window);
    settle_and_check();
    inj_seq_field_pct = 0;
    inj_base_field_pct = 0;
    inj_signature_pct = 0;

    // Numbers one window past head while the host holds parked subframes
    traffic(0, window);
    sink_stall_until = cycle + 1800;
    inj_edge_seq_pct = 15;
    cycles(1800);
    inj_edge_seq_pct = 0;
    settle_and_check();

    // Everything at once, with a PHY that stalls inside our frames
    phy_ready_pct = 85;
    inj_data_pct = 4;
    inj_header_pct = 3;
    inj_seq_field_pct = 2;
    inj_base_field_pct = 2;
    inj_dup_pct = 5;
    inj_error_pct = 4;
    inj_idle_pct = 3;
    inj_truncate_pct = 15;
    air_data_pct = 4;
    air_header_pct = 3;
    traffic(2 * window, 2 * window);
    cycles(3000);
    far_base_resync(8000);
    cycles(3000);
    inj_data_pct = 0;
    inj_header_pct = 0;
    inj_seq_field_pct = 0;
    inj_base_field_pct = 0;
    inj_dup_pct = 0;
    inj_error_pct = 0;
    inj_idle_pct = 0;
    inj_truncate_pct = 0;
    air_data_pct = 0;
    air_header_pct = 0;
    phy_ready_pct = 100;
    settle_and_check();
  endtask

  // Lost, corrupted and late block acks, timeouts, probes, a closed window

  task automatic test_acks();
    cycle_limit = 70000;
    set_ack_timeout(100);
    peer.timeout = 150;

    inj_ack_lose_pct = 25;
    air_ack_lose_pct = 25;
    traffic(window, window);
    settle_and_check();
    inj_ack_lose_pct = 0;
    air_ack_lose_pct = 0;

    inj_ack_corrupt_pct = 25;
    air_ack_corrupt_pct = 25;
    traffic(window, window);
    settle_and_check();
    inj_ack_corrupt_pct = 0;
    air_ack_corrupt_pct = 0;

    // Old ACKs delivered again after newer ones
    inj_stale_ack_pct = 50;
    peer.max_aggregate = 4;
    traffic(window, window / 2);
    settle_and_check();
    inj_stale_ack_pct = 0;
    peer.max_aggregate = window;

    // Late: the peer answers after our timer has expired
    peer.ack_delay_min = 120;
    peer.ack_delay_max = 180;
    peer.max_aggregate = 6;
    traffic(24, 0);
    settle_and_check();
    peer.ack_delay_min = 1;
    peer.ack_delay_max = 6;
    peer.max_aggregate = window;

    // A stalled peer host closes our window; probes keep the link alive
    peer.host_stalled = 1;
    traffic(window + 10, 0);
    cycles(4000);
    if (pred.m.outstanding() != window) fail($sformatf("window not closed by a stalled peer (%0d outstanding)", pred.m.outstanding()));
    peer.host_stalled = 0;
    settle_and_check();

    // A timeout below 64 acts as 64
    set_ack_timeout(10);
    read_check(A_ACK_TIMEOUT);
    next_rx_lose_acks = 2;
    traffic(8, 0);
    settle_and_check();
  endtask

  // Host-side stalls, gaps and framing errors

  task automatic test_host_stall();
    cycle_limit = 60000;
    traffic(2 * window, 3 * window);
    sink_ready_pct = 80;
    cycles(1500);
    sink_stall_until = cycle + 3000;
    cycles(4500);
    sink_ready_pct = 60;
    cycles(2000);
    sink_stall_until = cycle + 2500;
    sink_ready_pct = 100;
    settle_and_check();

    // Gaps between and inside host subframes, wrong last flags, PHY stalls
    phy_ready_pct = 80;
    inj_idle_pct = 5;
    src_gap_pct = 30;
    src_stall_beat = 12;
    src_framing_pct = 30;
    traffic(window, window / 2);
    settle_and_check();
    src_gap_pct = 0;
    src_stall_beat = -1;
    src_framing_pct = 0;
    phy_ready_pct = 100;
    inj_idle_pct = 0;
  endtask

  // Each reset alone in mid-traffic

  task automatic test_resets();
    bit [1:0] response;
    bit ok;
    longint complete;
    cycle_limit = 90000;
    set_ack_timeout(150);
    peer.timeout = 200;
    phy_ready_pct = 90;
    traffic(-1, -1);

    repeat (3) begin
      cycles($urandom_range(2500, 500));
      fork
        core_reset_pulse($urandom_range(26, 22));
        begin
          cycles(3);
          read_check(A_RX_STATUS);
          read_check(A_TX_STATUS);
          read_check(A_COUNTERS + 4 * C_RX_SUBFRAMES);
        end
      join
      read_check(A_COUNTERS + 4 * C_ACKS_SENT);
    end

    // Core reset while our aggregate is open at the PHY
    repeat (2) begin
      cycles($urandom_range(800, 200));
      while (!(phy_open && pred.frame_kind == TYPE_DATA)) cycles(1);
      cycles($urandom_range(60, 1));
      core_reset_pulse(2);
    end

    // Register reset with reads and writes in flight
    repeat (2) begin
      cycles($urandom_range(1500, 300));
      write_check(A_ACK_TIMEOUT, 300);
      fork
        begin
          cycles($urandom_range(6, 0));
          reg_reset_pulse($urandom_range(4, 2));
          read_check(A_ACK_TIMEOUT);
        end
        begin
          bit [31:0] data;
          longint ar_edge;
          longint r_edge;
          repeat (4) axi_read(A_COUNTERS + 4 * C_TX_SUBFRAMES, data, response, ok, ar_edge, r_edge);
        end
      join
      read_check(A_CONTROL);
    end

    // COMMAND, then each reset alone
    cycles(600);
    axi_write(A_COMMAND, 1, 4'hF, ORDER_TOGETHER, response, ok, complete);
    reg_reset_pulse(2);
    cycles(600);
    check_all_counters();
    axi_write(A_COMMAND, 1, 4'hF, ORDER_AW_FIRST, response, ok, complete);
    core_reset_pulse(2);
    cycles(600);
    check_all_counters();

    // The toggle is now 1; a register reset alone clears it, and the
    // counts built up since must survive that
    cycles(900);
    reg_reset_pulse(2);
    cycles(60);
    check_all_counters();

    settle_and_check();
  endtask

  // Minimum-length resets from random states, and swept across register transfers

  task automatic sweep_once(int kind, int offset, bit command);
    bit [1:0] response;
    bit ok;
    longint complete;
    bit [31:0] data;
    longint ar_edge;
    longint r_edge;
    traffic(2, 2);
    drain(6000);
    @(posedge reg_clk);
    #1;
    fork
      if (command) axi_write(A_COMMAND, 1, 4'hF, ORDER_TOGETHER, response, ok, complete);
      else begin
        axi_read(A_COUNTERS + 4 * C_ACKS_SENT, data, response, ok, ar_edge, r_edge);
        if (ok) check_counter_read(C_ACKS_SENT, data, ar_edge, r_edge);
      end
      begin
        cycles(offset);
        case (kind)
          0: core_reset_pulse(2);
          1: reg_reset_pulse(2);
          default: both_reset_pulse();
        endcase
      end
    join
    cycles(100);
    check_all_counters();
  endtask

  task automatic test_reset_cycles();
    cycle_limit = 150000;
    set_ack_timeout(150);
    peer.timeout = 200;
    traffic(-1, -1);
    for (int i = 0; i < 9; i++) begin
      cycles($urandom_range(1200, 50));
      case (i % 3)
        0: core_reset_pulse(2);
        1: reg_reset_pulse(2);
        default: both_reset_pulse();
      endcase
      set_ack_timeout(150);
    end
    drain(30000);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        sweep_once(kind, offset, 1);
        set_ack_timeout(150);
      end
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        sweep_once(kind, offset, 0);
        set_ack_timeout(150);
      end
    settle_and_check();
  endtask

  // AXI4-Lite corner cases

  task automatic race_read_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] old_value = expected_register(address);
    bit [31:0] new_value;
    bit [31:0] data;
    bit [1:0] read_response;
    bit [1:0] write_response;
    bit read_ok;
    bit write_ok;
    longint complete;
    longint ar_edge;
    longint r_edge;
    @(posedge reg_clk);
    #1;
    fork
      axi_write(address, value, 4'hF, ORDER_TOGETHER, write_response, write_ok, complete);
      axi_read(address, data, read_response, read_ok, ar_edge, r_edge);
    join
    new_value = expected_register(address);
    if (trace) $display("%0d race on 0x%03h: read accepted at %0d, write completed at %0d, read %h", cycle, address, ar_edge, complete, data);
    if (ar_edge == complete && data != old_value)
      fail($sformatf("read accepted with the write returns %h, expected the old %h", data, old_value));
    if (ar_edge < complete && data != old_value)
      fail($sformatf("read accepted before the write returns %h, expected %h", data, old_value));
    if (data != old_value && data != new_value)
      fail($sformatf("racing read returns %h, neither %h nor %h", data, old_value, new_value));
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] response;
    bit ok;
    longint complete;
    longint ar_edge;
    longint r_edge;
    cycle_limit = 50000;

    read_check(A_ID);
    read_check(A_CONTROL);
    read_check(A_ACK_TIMEOUT);
    read_check(A_COMMAND);
    read_check(A_WINDOW);
    read_check(12'h01C);
    read_check(12'h048);
    read_check(12'h100);
    read_check(12'hFFC);

    // Orders, strobes and back-to-back
    for (int order = 0; order < 3; order++) begin
      bit [31:0] value = 32'hA5A50000 | $urandom_range(16'hFFFF, 300);
      axi_write(A_ACK_TIMEOUT, value, 4'hF, order, response, ok, complete);
      if (response != 0) fail("ACK_TIMEOUT write not OKAY");
      read_check(A_ACK_TIMEOUT);
    end
    axi_write(A_ACK_TIMEOUT, 32'h0000_3400, 4'b0010, ORDER_TOGETHER, response, ok, complete);
    read_check(A_ACK_TIMEOUT);
    axi_write(A_ACK_TIMEOUT, 32'h0000_0077, 4'b0001, ORDER_W_FIRST, response, ok, complete);
    read_check(A_ACK_TIMEOUT);
    axi_write(A_ACK_TIMEOUT, 32'hFFFF_FFFF, 4'b1100, ORDER_AW_FIRST, response, ok, complete);
    read_check(A_ACK_TIMEOUT);
    axi_write(A_CONTROL, 32'hFFFF_FFFF, 4'b1110, ORDER_TOGETHER, response, ok, complete);
    read_check(A_CONTROL);
    for (int i = 0; i < 6; i++) begin
      write_check(A_ACK_TIMEOUT, 200 + i);
      read_check(A_ACK_TIMEOUT);
    end

    // Misaligned, read-only and unmapped
    axi_read(12'h005, data, response, ok, ar_edge, r_edge);
    if (response != 2'b10) fail($sformatf("misaligned read answered %b", response));
    axi_write(12'h00A, 32'h0, 4'hF, ORDER_TOGETHER, response, ok, complete);
    if (response != 2'b10) fail($sformatf("misaligned write answered %b", response));
    axi_write(12'h007, 32'h0, 4'hF, ORDER_W_FIRST, response, ok, complete);
    if (response != 2'b10) fail($sformatf("misaligned write answered %b", response));
    read_check(A_ACK_TIMEOUT);
    read_check(A_CONTROL);
    write_check(A_ID, 32'h0);
    write_check(A_WINDOW, 32'h0);
    write_check(A_TX_STATUS, 32'hFFFFFFFF);
    write_check(A_COUNTERS + 4 * C_RX_SUBFRAMES, 32'h1234);
    write_check(12'h01C, 32'hFFFFFFFF);
    write_check(12'h800, 32'hFFFFFFFF);
    read_check(A_ID);
    read_check(A_WINDOW);
    read_check(12'h01C);
    read_check(12'h800);

    // Read and write meeting on one register
    for (int i = 0; i < 4; i++) begin
      race_read_write(A_ACK_TIMEOUT, 500 + 7 * i);
      race_read_write(A_CONTROL, i % 2 ? 32'h1 : 32'h3);
    end
    write_check(A_CONTROL, 1);
    set_ack_timeout(400);

    // Slow masters, and counters read while they count
    bready_pct = 40;
    rready_pct = 40;
    traffic(window, window);
    repeat (30) begin
      read_check(A_COUNTERS + 4 * $urandom_range(COUNTERS - 1));
      read_check(A_CONTROL);
    end

    // Clear meeting increments
    repeat (4) begin
      cycles($urandom_range(400, 50));
      axi_write(A_COMMAND, 1, 4'hF, $urandom_range(2), response, ok, complete);
      repeat (6) read_check(A_COUNTERS + 4 * $urandom_range(COUNTERS - 1));
    end
    bready_pct = 100;
    rready_pct = 100;
    settle_and_check();

    // tx_enable off holds new data back
    write_check(A_CONTROL, 0);
    traffic(6, 2);
    cycles(1500);
    if (pred.m.next != pred.m.base || host_to_peer.offered != host_to_peer.last + 1)
      fail("new subframes taken from the host while tx_enable is 0");
    write_check(A_CONTROL, 1);
    settle_and_check();
  endtask

  // Sequence numbers wrapping at 4096 in both directions

  task automatic test_wrap();
    cycle_limit = 60000;
    peer.preset(4000, 4030);
    traffic(3 * window, 3 * window);
    settle_and_check();
    if (pred.m.next > 1000 || peer.m.next > 1000) fail("sequence numbers did not wrap");
  endtask

  `include "tb_peer_reset.svh"
