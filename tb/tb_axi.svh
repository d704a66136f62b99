// AXI4-Lite master, register model and register-domain checks

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CONTROL = 12'h004;
  localparam bit [11:0] A_ACK_TIMEOUT = 12'h008;
  localparam bit [11:0] A_COMMAND = 12'h00C;
  localparam bit [11:0] A_WINDOW = 12'h010;
  localparam bit [11:0] A_TX_STATUS = 12'h014;
  localparam bit [11:0] A_RX_STATUS = 12'h018;
  localparam bit [11:0] A_COUNTERS = 12'h020;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  longint last_command_edge = -100;
  longint pre_clear[COUNTERS];
  bit [31:0] reg_control = 32'h1;
  bit [31:0] reg_ack_timeout = 32'h200;
  bit reg_reset_seen = 0;
  bit reg_reset_acted = 0;
  int reg_resets = 0;
  int bready_pct = 100;
  int rready_pct = 100;
  bit b_hold = 0;
  bit [1:0] b_hold_resp;
  bit r_hold = 0;
  bit [33:0] r_hold_value;

  always @(posedge reg_clk) reg_edge();

  function automatic void reg_edge();
    bit reset_now = !reg_rst_n;
    if (reg_reset_seen) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("an AXI ready or valid is not 0 during register reset");
    end else if (reg_reset_acted) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("an AXI ready or valid is unknown");
      if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_hold_resp)) fail("axi_bvalid or axi_bresp changed before it was taken");
      if (r_hold && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_hold_value)) fail("axi_rvalid or read data changed before it was taken");
    end
    if (reg_reset_seen) reg_reset_acted = 1;
    if (reset_now && !reg_reset_seen) begin
      reg_resets++;
      reg_control = 32'h1;
      reg_ack_timeout = 32'h200;
      if (started) apply_registers();
      // A clear written at the edge before may have been masked by the reset
      if (started && edge_index() - last_command_edge <= 2)
        for (int i = 0; i < COUNTERS; i++) pred.slack[i] += pre_clear[i];
    end
    b_hold = axi_bvalid && !axi_bready && !reset_now;
    b_hold_resp = axi_bresp;
    r_hold = axi_rvalid && !axi_rready && !reset_now;
    r_hold_value = {axi_rresp, axi_rdata};
    reg_reset_seen = reset_now;
  endfunction

  function automatic void apply_registers();
    pred.tx_enable = reg_control[0];
    pred.m.ack_timeout = reg_ack_timeout[15:0];
  endfunction

  // One process serves writes and one serves reads, so a read and a write
  // can be in progress together. Requests start 1 ns after an edge and drive
  // with blocking assignments, so the DUT samples them at the next edge
  // whatever the simulator's process order.
  bit write_go = 0;
  bit write_busy = 0;
  bit write_finished = 0;
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_order;
  bit [1:0] write_response;
  bit write_ok;
  longint write_complete;

  initial forever begin
    int aw_delay;
    int w_delay;
    bit aw_done;
    bit w_done;
    wait (write_go);
    write_go = 0;
    aw_delay = write_order == ORDER_W_FIRST ? $urandom_range(3, 1) : 0;
    w_delay = write_order == ORDER_AW_FIRST ? $urandom_range(3, 1) : 0;
    aw_done = 0;
    w_done = 0;
    write_ok = 0;
    write_response = 2'b11;
    write_complete = -1;
    while (!(aw_done && w_done) && !write_finished) begin
      if (aw_delay == 0 && !aw_done) begin
        axi_awvalid = 1;
        axi_awaddr = write_address;
      end
      if (w_delay == 0 && !w_done) begin
        axi_wvalid = 1;
        axi_wdata = write_data;
        axi_wstrb = write_strobe;
      end
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        write_finished = 1;
      end else begin
        if (axi_awvalid && axi_awready) aw_done = 1;
        if (axi_wvalid && axi_wready) w_done = 1;
        if (aw_done && w_done) begin
          write_complete = edge_index();
          model_write(write_address, write_data, write_strobe);
        end
      end
      #1;
      if (aw_done || write_finished) axi_awvalid = 0;
      if (w_done || write_finished) axi_wvalid = 0;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
    end
    while (!write_finished) begin
      axi_bready = roll(bready_pct);
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        write_finished = 1;
      end else if (axi_bvalid && axi_bready) begin
        write_response = axi_bresp;
        write_ok = 1;
        write_finished = 1;
      end
      #1;
    end
    axi_bready = 0;
  end

  // ok is 0 when a register reset aborted the write. complete_edge is the
  // core edge index of the edge that accepted the later of AW and W.
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int order, output bit [1:0] response, output bit ok,
                           output longint complete_edge);
    wait (!write_busy);
    write_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_finished = 0;
    write_go = 1;
    wait (write_finished);
    #1;
    response = write_response;
    ok = write_ok;
    complete_edge = write_complete;
    write_busy = 0;
  endtask

  bit read_go = 0;
  bit read_busy = 0;
  bit read_finished = 0;
  bit [11:0] read_address;
  bit [31:0] read_data;
  bit [1:0] read_response;
  bit read_ok;
  longint read_ar_edge;
  longint read_r_edge;

  initial forever begin
    wait (read_go);
    read_go = 0;
    read_ok = 0;
    read_data = 0;
    read_response = 2'b11;
    read_ar_edge = -1;
    read_r_edge = -1;
    axi_arvalid = 1;
    axi_araddr = read_address;
    while (!read_finished && read_ar_edge < 0) begin
      @(posedge reg_clk);
      if (!reg_rst_n) read_finished = 1;
      else if (axi_arvalid && axi_arready) read_ar_edge = edge_index();
      #1;
    end
    axi_arvalid = 0;
    while (!read_finished) begin
      axi_rready = roll(rready_pct);
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        read_finished = 1;
      end else if (axi_rvalid && axi_rready) begin
        read_r_edge = edge_index();
        read_data = axi_rdata;
        read_response = axi_rresp;
        read_ok = 1;
        read_finished = 1;
      end
      #1;
    end
    axi_rready = 0;
  end

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit ok, output longint ar_edge, output longint r_edge);
    wait (!read_busy);
    read_busy = 1;
    read_address = address;
    read_finished = 0;
    read_go = 1;
    wait (read_finished);
    #1;
    data = read_data;
    response = read_response;
    ok = read_ok;
    ar_edge = read_ar_edge;
    r_edge = read_r_edge;
    read_busy = 0;
  endtask

  // Register effects of a completed write, as the core domain sees them
  function automatic void model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address[1:0] != 0) return;
    case (address)
      A_CONTROL: reg_control = ((reg_control & ~mask) | (data & mask)) & 32'h1;
      A_ACK_TIMEOUT: reg_ack_timeout = ((reg_ack_timeout & ~mask) | (data & mask)) & 32'hFFFF;
      A_COMMAND: if (data[0] && strobe[0] && core_rst_n) clear_counters(edge_index());
      default: ;
    endcase
    if (started) apply_registers();
  endfunction

  // The clear fires within two core cycles of the completing edge; events
  // the model saw shortly before may still land after it, and events in the
  // two cycles after may be lost to it.
  localparam int COUNT_LAG = 12;
  longint clear_settle = -1;
  longint clear_count[COUNTERS];

  function automatic void clear_counters(longint at);
    if (!started) return;
    last_command_edge = at;
    pred.forced_expiries = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      longint earlier = count_history[(at - COUNT_LAG + HISTORY) % HISTORY][i];
      longint late = pred.m.count[i] - earlier;
      pre_clear[i] = pred.m.count[i] + pred.slack[i];
      pred.m.count[i] = 0;
      pred.slack[i] = late > 0 ? late : 0;
      clear_count[i] = 0;
    end
    clear_settle = at + 3;
  endfunction

  always @(posedge core_clk) begin
    if (started && clear_settle >= 0 && edge_index() >= clear_settle) begin
      for (int i = 0; i < COUNTERS; i++) begin
        longint early;
        early = pred.m.count[i] - clear_count[i];
        if (early > 0) begin
          pred.m.count[i] -= early;
          pred.slack[i] += early;
        end
      end
      clear_settle = -1;
    end
  end

  // Expected value of a read, or -1 when it depends on timing the bench
  // does not fix (counters use check_counter_read instead)
  function automatic longint expected_register(bit [11:0] address);
    case (address)
      A_ID: return 32'h43484D41;
      A_CONTROL: return reg_control;
      A_ACK_TIMEOUT: return reg_ack_timeout;
      A_COMMAND: return 0;
      A_WINDOW: return window;
      A_TX_STATUS: return {6'b0, pred.waiting, pred.m.synced, pred.m.next[11:0], pred.m.base[11:0]};
      A_RX_STATUS: return {19'b0, pred.m.fresh, pred.m.head[11:0]};
      default: return address >= A_COUNTERS && address < A_COUNTERS + 4 * COUNTERS ? -1 : 0;
    endcase
  endfunction

  function automatic void check_counter_read(int index, bit [31:0] value, longint ar_edge, longint r_edge);
    longint low = 64'h7FFFFFFFFFFFFFFF;
    longint high = 0;
    for (longint c = ar_edge - COUNT_LAG; c <= r_edge; c++) begin
      longint v = count_history[c % HISTORY][index] & 32'hFFFFFFFF;
      longint s = slack_history[c % HISTORY][index];
      if (v < low) low = v;
      if (v + s > high) high = v + s;
    end
    if (index == C_TX_TIMEOUTS) begin
      low -= pred.timeout_tolerance();
      high += pred.timeout_tolerance();
    end
    if (low < 0) low = 0;
    if (trace) $display("%0d read %s %0d: model %0d slack %0d tolerance %0d", now_cycle, counter_name(index), value, pred.m.count[index], pred.slack[index], pred.timeout_tolerance());
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d (read between cycles %0d and %0d)",
                     counter_name(index), value, low, high, ar_edge, r_edge));
  endfunction

  task automatic read_check_now(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] response;
    bit ok;
    longint ar_edge;
    longint r_edge;
    longint expected;
    axi_read(address, data, response, ok, ar_edge, r_edge);
    if (!ok) return;
    if (response != 2'b00) fail($sformatf("read of 0x%03h answered %b", address, response));
    if (address >= A_COUNTERS && address < A_COUNTERS + 4 * COUNTERS) begin
      check_counter_read((address - A_COUNTERS) / 4, data, ar_edge, r_edge);
    end else begin
      expected = expected_register(address);
      if (expected >= 0 && data != expected[31:0])
        fail($sformatf("read of 0x%03h gives %h, expected %h", address, data, expected[31:0]));
    end
  endtask

  task automatic write_check_now(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    bit ok;
    longint complete;
    axi_write(address, data, 4'hF, $urandom_range(2), response, ok, complete);
    if (ok && response != 2'b00) fail($sformatf("write of 0x%03h answered %b", address, response));
  endtask

  task automatic check_all_counters_now();
    for (int i = 0; i < COUNTERS; i++) read_check_now(A_COUNTERS + 4 * i);
  endtask

  task automatic check_status_now();
    read_check_now(A_TX_STATUS);
    read_check_now(A_RX_STATUS);
  endtask
