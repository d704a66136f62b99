// Transaction-level model of the Cheddar-MAC link protocol
`timescale 1ns / 1ps
package mac_model_pkg;

  localparam int SEQ_MODULUS = 4096;
  localparam int SUBFRAME_BEATS = 34;
  localparam int DATA_BEATS = 32;

  localparam bit [15:0] SIGNATURE = 16'h5A3C;
  localparam bit [3:0] TYPE_DATA = 4'h1;
  localparam bit [3:0] TYPE_ACK = 4'h2;
  localparam bit [3:0] TYPE_SYNC = 4'h3;

  // Counter register order, from 0x020 upward
  localparam int C_TX_SUBFRAMES = 0;
  localparam int C_TX_RETRANSMITS = 1;
  localparam int C_TX_TIMEOUTS = 2;
  localparam int C_ACKS_SENT = 3;
  localparam int C_ACKS_RECEIVED = 4;
  localparam int C_RX_SUBFRAMES = 5;
  localparam int C_RX_CRC_ERRORS = 6;
  localparam int C_RX_DROPPED = 7;
  localparam int C_RX_RESYNCS = 8;
  localparam int C_HOST_FRAMING = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      C_TX_SUBFRAMES: return "TX_SUBFRAMES";
      C_TX_RETRANSMITS: return "TX_RETRANSMITS";
      C_TX_TIMEOUTS: return "TX_TIMEOUTS";
      C_ACKS_SENT: return "ACKS_SENT";
      C_ACKS_RECEIVED: return "ACKS_RECEIVED";
      C_RX_SUBFRAMES: return "RX_SUBFRAMES";
      C_RX_CRC_ERRORS: return "RX_CRC_ERRORS";
      C_RX_DROPPED: return "RX_DROPPED";
      C_RX_RESYNCS: return "RX_RESYNCS";
      default: return "HOST_FRAMING";
    endcase
  endfunction

  function automatic int seq_add(int a, int b);
    return (a + b) & (SEQ_MODULUS - 1);
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b) & (SEQ_MODULUS - 1);
  endfunction

  // CRC-8 header check, polynomial 0x07, bits 63 down to 8
  function automatic bit [7:0] header_check(bit [63:0] header);
    bit [7:0] state = 8'h00;
    for (int i = 63; i >= 8; i--) begin
      state = {state[6:0], 1'b0} ^ ({8{state[7] ^ header[i]}} & 8'h07);
    end
    return state;
  endfunction

  function automatic bit [63:0] make_header(bit [3:0] kind, int number, int base, bit retry);
    bit [63:0] header;
    header = {SIGNATURE, kind, number[11:0], base[11:0], retry, 11'h000, 8'h00};
    header[7:0] = header_check(header);
    return header;
  endfunction

  function automatic bit [3:0] header_type(bit [63:0] header);
    return header[47:44];
  endfunction

  function automatic int header_number(bit [63:0] header);
    return int'(header[43:32]);
  endfunction

  function automatic int header_base(bit [63:0] header);
    return int'(header[31:20]);
  endfunction

  function automatic bit header_retry(bit [63:0] header);
    return header[19];
  endfunction

  // Field checks only; a beat error is the caller's to add
  function automatic bit header_valid(bit [63:0] header);
    if (header[63:48] != SIGNATURE) return 0;
    if (header[18:8] != 0) return 0;
    if (header[7:0] != header_check(header)) return 0;
    case (header[47:44])
      TYPE_DATA: return 1;
      TYPE_ACK: return header[31:20] == 0;
      TYPE_SYNC: return header[31:19] == 0 && header[43:32] == 0;
      default: return 0;
    endcase
  endfunction

  // CRC-32 as zlib computes it, byte 0 of each beat first
  class crc32_engine;
    static bit [31:0] table_[256];
    static bit ready = 0;

    static function void build();
      for (int n = 0; n < 256; n++) begin
        bit [31:0] c = n;
        for (int k = 0; k < 8; k++) c = c[0] ? (32'hEDB88320 ^ (c >> 1)) : (c >> 1);
        table_[n] = c;
      end
      ready = 1;
    endfunction

    static function bit [31:0] update(bit [31:0] state, bit [63:0] beat);
      if (!ready) build();
      for (int k = 0; k < 8; k++) state = table_[(state ^ beat[8*k +: 8]) & 8'hFF] ^ (state >> 8);
      return state;
    endfunction
  endclass

  localparam bit [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  function automatic bit [63:0] crc_beat(bit [31:0] state);
    return {32'h0, ~state};
  endfunction

  // Payload of subframe `id` from source `origin`; beat 0 carries both so a
  // delivered subframe names itself
  function automatic bit [63:0] payload_beat(int origin, int id, int beat);
    bit [63:0] x;
    if (beat == 0) return {16'hD47A, origin[7:0], 8'h00, id[31:0]};
    x = {origin[15:0], id[31:0], beat[15:0]} ^ 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  class ack_t;
    int ssn;
    bit [63:0] bitmap;
    bit sync_answer;
  endclass

  // Header decision of the receive side for one subframe (rule 6.4 a to c).
  // It takes effect at the CRC beat, and only if the CRC passes.
  typedef struct {
    int head;
    bit fresh;
    bit move;
    bit clear;
    bit resync;
    bit write;
  } rx_decision_t;

  function automatic rx_decision_t rx_decide(int window, int head, bit fresh, int number, int base,
                                             bit entry_marked, int release_slot);
    rx_decision_t d;
    d.head = head;
    d.fresh = fresh;
    d.move = 0;
    d.clear = 0;
    d.resync = 0;
    if (fresh) begin
      d.head = base;
      d.fresh = 0;
      d.move = 1;
    end else if (seq_diff(head, base) > window) begin
      d.clear = 1;
      d.resync = 1;
      d.head = base;
      d.move = 1;
    end

    // The marks are those of the current window, even when the header
    // would clear them, because the move waits for the CRC
    d.write = seq_diff(number, d.head) < window && !entry_marked &&
              !(release_slot >= 0 && (number % 64) == release_slot);
    return d;
  endfunction

  class mac_model;
    int window = 64;
    int ack_timeout = 512;

    // Transmit window
    bit synced;
    int base;
    int next;
    bit sent[SEQ_MODULUS];
    bit acked[SEQ_MODULUS];
    bit queued[SEQ_MODULUS];
    int tx_id[SEQ_MODULUS];

    // Receive side
    bit fresh;
    int head;
    bit marked[SEQ_MODULUS];
    int rx_id[SEQ_MODULUS];

    longint count[COUNTERS];

    function new(int window_size);
      window = window_size;
      reset();
    endfunction

    function void reset();
      reset_tx();
      reset_rx();
      foreach (count[i]) count[i] = 0;
    endfunction

    function void reset_tx();
      synced = 0;
      base = 0;
      next = 0;
      foreach (sent[i]) begin
        sent[i] = 0;
        acked[i] = 0;
        queued[i] = 0;
      end
    endfunction

    function void reset_rx();
      fresh = 1;
      head = 0;
      clear_scoreboard();
    endfunction

    function void clear_scoreboard();
      foreach (marked[i]) marked[i] = 0;
    endfunction

    function int effective_timeout();
      return ack_timeout < 64 ? 64 : ack_timeout;
    endfunction

    // Transmit side

    function int outstanding();
      return seq_diff(next, base);
    endfunction

    function bit window_open();
      return synced && outstanding() < window;
    endfunction

    function int take_number(int id);
      int number = next;
      sent[number] = 0;
      acked[number] = 0;
      queued[number] = 0;
      tx_id[number] = id;
      next = seq_add(next, 1);
      return number;
    endfunction

    function bit in_window(int number);
      return seq_diff(number, base) < outstanding();
    endfunction

    function void crc_accepted(int number, bit retry);
      if (retry) begin
        count[C_TX_RETRANSMITS]++;
      end else begin
        count[C_TX_SUBFRAMES]++;
        if (in_window(number)) sent[number] = 1;
      end
    endfunction

    // Rule 5.4, and 5.1 while unsynced, where only the answer to a SYNC counts
    function bit accept_ack(int ssn, bit [63:0] bitmap, bit sync_answer);
      if (!synced) begin
        if (!sync_answer) return 0;
        reset_tx();
        synced = 1;
        base = ssn;
        next = ssn;
        count[C_ACKS_RECEIVED]++;
        return 1;
      end
      if (seq_diff(ssn, base) > outstanding()) return 0;
      for (int s = base; s != ssn; s = seq_add(s, 1)) begin
        sent[s] = 0;
        acked[s] = 0;
        queued[s] = 0;
      end
      base = ssn;
      for (int s = base; s != next; s = seq_add(s, 1)) begin
        if (sent[s]) begin
          acked[s] = bitmap[seq_diff(s, ssn)];
          queued[s] = !bitmap[seq_diff(s, ssn)];
        end
      end
      count[C_ACKS_RECEIVED]++;
      return 1;
    endfunction

    function bit any_queued();
      for (int s = base; s != next; s = seq_add(s, 1)) if (queued[s]) return 1;
      return 0;
    endfunction

    function bit any_unacked();
      for (int s = base; s != next; s = seq_add(s, 1)) if (sent[s] && !acked[s]) return 1;
      return 0;
    endfunction

    function int first_queued();
      for (int s = base; s != next; s = seq_add(s, 1)) if (queued[s]) return s;
      return -1;
    endfunction

    function int queued_count();
      int n = 0;
      for (int s = base; s != next; s = seq_add(s, 1)) if (queued[s]) n++;
      return n;
    endfunction

    // Rule 5.6 condition; waiting is the caller's
    function bit timer_counts(bit waiting);
      return waiting || !synced || (next != base && !any_queued());
    endfunction

    // Rule 5.6 expiry; returns 1 when a SYNC is due. The probe is only
    // queued when the entry at base has been sent (rule 5.3).
    function bit expire();
      count[C_TX_TIMEOUTS]++;
      if (!synced) return 1;
      if (any_unacked()) begin
        for (int s = base; s != next; s = seq_add(s, 1)) if (sent[s] && !acked[s]) queued[s] = 1;
      end else if (next != base && sent[base]) begin
        queued[base] = 1;
      end
      return 0;
    endfunction

    // Receive side

    function rx_decision_t decide(int number, int sender_base, int release_slot);
      return rx_decide(window, head, fresh, number, sender_base, marked[number], release_slot);
    endfunction

    // Call at a passing CRC beat only
    function void apply_decision(rx_decision_t d);
      if (!d.move) return;
      if (d.clear) clear_scoreboard();
      if (d.resync) count[C_RX_RESYNCS]++;
      head = d.head;
      fresh = d.fresh;
    endfunction

    function void subframe_passed(rx_decision_t d, int number, int id);
      apply_decision(d);
      if (d.write) mark(number, id);
    endfunction

    function void mark(int number, int id);
      marked[number] = 1;
      rx_id[number] = id;
      count[C_RX_SUBFRAMES]++;
    endfunction

    function void sync_received();
      clear_scoreboard();
      fresh = 0;
      count[C_RX_RESYNCS]++;
    endfunction

    function bit release_ready();
      return !fresh && marked[head];
    endfunction

    function int release_head();
      int id = rx_id[head];
      marked[head] = 0;
      head = seq_add(head, 1);
      return id;
    endfunction

    function ack_t make_ack(bit sync_answer);
      ack_t a = new();
      a.sync_answer = sync_answer;
      a.ssn = head;
      a.bitmap = 0;
      for (int i = 0; i < window; i++) a.bitmap[i] = marked[seq_add(head, i)];
      return a;
    endfunction
  endclass

endpackage
