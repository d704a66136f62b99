-- mac_tx_window pipeline, one rule firing per core_clk edge

const
  WINDOW : 3;

  -- Entries are indexed by sequence number modulo WINDOW, so SEQ_MOD must be
  -- a multiple of WINDOW, as 4096 is of 32 and 64.
  SEQ_MOD : 6;

  -- A late ACK arrives after the ack timer has expired, which needs PHY
  -- delays longer than the timeout. We allow it, so the pipeline is checked
  -- with an ACK pulse up to ACK_LAG cycles into a new frame.
  LATE_ACKS : true;

  -- No queue pick starts in a cycle with an ACK pulse or a pending ACK
  -- write, because the write can free the entry that the pick chose.
  PICK_HOLD : true;

  -- Cycles from the end beat of a received ACK to its rx_ack_valid pulse.
  ACK_LAG : 2;

type
  seq_t : 0..SEQ_MOD-1;
  distance_t : 0..SEQ_MOD-1;
  offset_t : 0..WINDOW;
  index_t : 0..WINDOW-1;
  bitmap_t : 0..(1 << WINDOW) - 1;
  action_t : enum { NONE, PICK, NEW, FINISH };

  entry_t : record
    sent : boolean;
    acked : boolean;
    queued : boolean;
  end;

var
  -- window state
  base : seq_t;
  next : seq_t;
  entry : array [index_t] of entry_t;
  waiting : boolean;

  -- transmit mux
  frame_open : boolean;
  frame_age : 0..ACK_LAG + 1;
  flight : boolean;
  flight_new : boolean;
  flight_seq : seq_t;

  -- queue pick, stage 1 result
  pick_pending : boolean;
  pick_seq : seq_t;

  -- ACK, stage 1 result
  ack_pending : boolean;
  ack_accept : boolean;
  ack_ssn : seq_t;
  ack_bitmap : bitmap_t;

  -- checker: first number whose CRC beat has not been accepted
  sent_upto : seq_t;

function distance(origin : seq_t; target : seq_t) : distance_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function plus(s : seq_t; n : distance_t) : seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

function inside(s : seq_t; low : seq_t; high : seq_t) : boolean;
begin
  return distance(low, s) < distance(low, high);
end;

function bit(b : bitmap_t; i : index_t) : boolean;
begin
  return ((b >> i) & 1) = 1;
end;

function any_queued() : boolean;
begin
  for i : 0..WINDOW-1 do
    if inside(plus(base, i), base, next) then
      if entry[plus(base, i) % WINDOW].queued then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function first_queued() : seq_t;
begin
  for i : 0..WINDOW-1 do
    if inside(plus(base, i), base, next) then
      if entry[plus(base, i) % WINDOW].queued then
        return plus(base, i);
      endif;
    endif;
  endfor;
  error "queue pick with nothing queued";
end;

-- An honest peer acknowledges only numbers whose CRC beat has gone out.
function honest_ack(d : offset_t; b : bitmap_t) : boolean;
var
  ssn : seq_t;
begin
  if d > distance(base, sent_upto) then
    return false;
  endif;
  ssn := plus(base, d);
  for i : 0..WINDOW-1 do
    if bit(b, i) & !inside(plus(ssn, i), ssn, sent_upto) then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  base := 0;
  next := 0;
  undefine entry;
  waiting := false;
  frame_open := false;
  frame_age := 0;
  flight := false;
  undefine flight_new;
  undefine flight_seq;
  pick_pending := false;
  undefine pick_seq;
  ack_pending := false;
  undefine ack_accept;
  undefine ack_ssn;
  undefine ack_bitmap;
  sent_upto := 0;
end;

ruleset action : action_t; crc : boolean; expiry : boolean;
        pulse : boolean; d : offset_t; b : bitmap_t do
rule "clock"
  -- inputs that this cycle can present
  (crc -> flight) &
  (pulse -> (!ack_pending & honest_ack(d, b) &
             (LATE_ACKS -> (!frame_open | frame_age <= ACK_LAG)) &
             (!LATE_ACKS -> (waiting & !frame_open)))) &
  (!pulse -> (d = 0 & b = 0)) &
  (expiry -> (!frame_open & !flight & !pick_pending & !ack_pending &
              (waiting | (next != base & !any_queued())) &
              (pulse -> LATE_ACKS))) &
  (action != NONE -> ((!flight | crc) & !pick_pending & !expiry)) &
  (action = PICK -> (any_queued() & (frame_open | !waiting) &
                     (PICK_HOLD -> (!pulse & !ack_pending)))) &
  (action = NEW -> (distance(base, next) < WINDOW & !any_queued() &
                    !waiting)) &
  (action = FINISH -> (frame_open & !any_queued()))
==>
var
  new_base : seq_t;
  new_next : seq_t;
  new_entry : array [index_t] of entry_t;
  new_waiting : boolean;
  s : seq_t;
  unacked : boolean;
begin
  new_base := base;
  new_next := next;
  new_entry := entry;
  new_waiting := waiting;

  -- ACK stage 2: free, move base, apply bitmap to sent entries
  if ack_pending then
    if ack_accept then
      for i : 0..WINDOW-1 do
        s := plus(base, i);
        if inside(s, base, ack_ssn) then
          assert inside(s, base, sent_upto) "accepted ACK frees an unsent entry";
          undefine new_entry[s % WINDOW];
        endif;
      endfor;
      new_base := ack_ssn;
      for i : 0..WINDOW-1 do
        s := plus(ack_ssn, i);
        if inside(s, ack_ssn, next) then
          if entry[s % WINDOW].sent then
            new_entry[s % WINDOW].acked := bit(ack_bitmap, i);
            new_entry[s % WINDOW].queued := !bit(ack_bitmap, i);
          endif;
        endif;
      endfor;
      new_waiting := false;
    endif;
    ack_pending := false;
    undefine ack_accept;
    undefine ack_ssn;
    undefine ack_bitmap;
  endif;

  -- ACK stage 1: range check against this cycle's base and next
  if pulse then
    ack_pending := true;
    ack_ssn := plus(base, d);
    ack_bitmap := b;
    ack_accept := distance(base, ack_ssn) <= distance(base, next);
  endif;

  -- ack timer expiry
  if expiry then
    new_waiting := false;
    unacked := false;
    for i : 0..WINDOW-1 do
      s := plus(base, i);
      if inside(s, base, next) then
        if entry[s % WINDOW].sent & !entry[s % WINDOW].acked then
          new_entry[s % WINDOW].queued := true;
          unacked := true;
        endif;
      endif;
    endfor;
    if !unacked & next != base then
      new_entry[base % WINDOW].queued := true;
    endif;
  endif;

  -- CRC beat of the subframe in flight
  if crc then
    if flight_new then
      new_entry[flight_seq % WINDOW].sent := true;
      sent_upto := plus(flight_seq, 1);
    endif;
    flight := false;
    undefine flight_new;
    undefine flight_seq;
  endif;

  -- queue pick stage 2: header commit
  if pick_pending then
    assert inside(pick_seq, new_base, new_next)
      "retransmission outside [base, next)";
    new_entry[pick_seq % WINDOW].queued := false;
    flight := true;
    flight_new := false;
    flight_seq := pick_seq;
    pick_pending := false;
    undefine pick_seq;
  endif;

  -- subframe boundary
  switch action
  case PICK:
    pick_pending := true;
    pick_seq := first_queued();
    if !frame_open then
      frame_open := true;
      frame_age := 0;
    endif;
  case NEW:
    new_entry[next % WINDOW].sent := false;
    new_entry[next % WINDOW].acked := false;
    new_entry[next % WINDOW].queued := false;
    flight := true;
    flight_new := true;
    flight_seq := next;
    new_next := plus(next, 1);
    if !frame_open then
      frame_open := true;
      frame_age := 0;
    endif;
  case FINISH:
    frame_open := false;
    frame_age := 0;
    new_waiting := true;
  endswitch;

  if frame_open & frame_age <= ACK_LAG then
    frame_age := frame_age + 1;
  endif;

  base := new_base;
  next := new_next;
  entry := new_entry;
  waiting := new_waiting;
end;
endruleset;

invariant "only sent entries are queued"
  forall i : 0..WINDOW-1 do
    inside(plus(base, i), base, next) ->
      (entry[plus(base, i) % WINDOW].queued -> inside(plus(base, i), base, sent_upto))
  endforall;

invariant "window within bounds"
  distance(base, next) <= WINDOW;

liveness "queue drains"
  !any_queued() & !pick_pending & !flight;
