// Frame parsing and building on the PHY beat stream

typedef struct {
  bit [63:0] data;
  bit start;
  bit last;
  bit error;
  int idle_before;
} phy_beat_t;

typedef struct {
  int beats;
  bit control_ok;
  bit short_crc_ok;
  bit [3:0] kind;
  bit [63:0] header;
  bit [63:0] payload;
  longint time_end;
} frame_summary_t;

virtual class frame_sink;
  // A valid DATA header at offset 34*index (rule 6.4)
  pure virtual function void subframe_header(int index, bit [63:0] header, longint now);
  // Offset 34*index+33; header_ok tells whether the header was valid
  pure virtual function void subframe_crc(int index, bit header_ok, bit crc_ok, bit [63:0] header,
                                          bit [63:0] first_data, longint now);
  pure virtual function void frame_end(frame_summary_t f, bit partial_valid);
endclass

class frame_parser;
  frame_sink sink;
  bit in_frame;
  int beats;
  bit [31:0] crc;
  bit unit_error;
  bit [63:0] header;
  bit header_ok;
  bit [63:0] first_data;
  bit [63:0] first_beats[3];
  bit first_errors[3];

  function new(frame_sink s);
    sink = s;
    in_frame = 0;
  endfunction

  function void abort();
    in_frame = 0;
  endfunction

  function void beat(bit [63:0] data, bit start, bit last, bit error, longint now);
    int offset;
    if (start) begin
      in_frame = 1;
      beats = 0;
    end else if (!in_frame) begin
      return;
    end
    offset = beats % SUBFRAME_BEATS;
    if (beats < 3) begin
      first_beats[beats] = data;
      first_errors[beats] = error;
    end

    // Only a valid DATA header is reported at once; an invalid one shows as
    // a skipped subframe at its CRC beat, which a control frame never reaches
    if (offset == 0) begin
      crc = crc32_engine::update(CRC_INITIAL, data);
      unit_error = error;
      header = data;
      header_ok = !error && header_valid(data) && header_type(data) == TYPE_DATA;
      if (header_ok) sink.subframe_header(beats / SUBFRAME_BEATS, data, now);
    end else if (offset < SUBFRAME_BEATS - 1) begin
      crc = crc32_engine::update(crc, data);
      unit_error |= error;
      if (offset == 1) first_data = data;
    end else begin
      bit crc_ok = data == crc_beat(crc) && !unit_error && !error;
      sink.subframe_crc(beats / SUBFRAME_BEATS, header_ok, crc_ok, header, first_data, now);
    end
    beats++;

    if (last) begin
      frame_summary_t f;
      bit partial_valid;
      in_frame = 0;
      f.beats = beats;
      f.header = first_beats[0];
      f.kind = header_type(first_beats[0]);
      f.payload = beats > 1 ? first_beats[1] : 0;
      f.time_end = now;
      f.control_ok = 0;
      f.short_crc_ok = 0;
      if (beats == 3) begin
        bit [31:0] c = crc32_engine::update(crc32_engine::update(CRC_INITIAL, first_beats[0]), first_beats[1]);
        f.short_crc_ok = !first_errors[0] && !first_errors[1] && !error && data == crc_beat(c);
        f.control_ok = header_valid(first_beats[0]) && !first_errors[0] && f.short_crc_ok &&
                       (f.kind == TYPE_ACK || f.kind == TYPE_SYNC);
      end
      partial_valid = beats >= SUBFRAME_BEATS && (beats % SUBFRAME_BEATS) != 0 && header_ok;
      sink.frame_end(f, partial_valid);
    end
  endfunction
endclass

// Beat lists for frames the bench sends

function automatic void push_control(ref phy_beat_t frame[$], input bit [3:0] kind, int number, bit [63:0] payload,
                                     bit sync_answer);
  phy_beat_t b;
  bit [31:0] c;
  b = '{default: 0};
  b.data = make_header(kind, number, 0, sync_answer);
  b.start = 1;
  frame.push_back(b);
  c = crc32_engine::update(CRC_INITIAL, b.data);
  b = '{default: 0};
  b.data = payload;
  frame.push_back(b);
  c = crc32_engine::update(c, payload);
  b = '{default: 0};
  b.data = crc_beat(c);
  b.last = 1;
  frame.push_back(b);
endfunction

function automatic void push_subframe(ref phy_beat_t frame[$], input int origin, int id, int number, int base, bit retry);
  phy_beat_t b;
  bit [31:0] c;
  b = '{default: 0};
  b.data = make_header(TYPE_DATA, number, base, retry);
  b.start = frame.size() == 0;
  frame.push_back(b);
  c = crc32_engine::update(CRC_INITIAL, b.data);
  for (int j = 0; j < DATA_BEATS; j++) begin
    b = '{default: 0};
    b.data = payload_beat(origin, id, j);
    frame.push_back(b);
    c = crc32_engine::update(c, b.data);
  end
  b = '{default: 0};
  b.data = crc_beat(c);
  frame.push_back(b);
endfunction
