-- mac_tx_window pipeline, one rule firing per core_clk edge

const
  WINDOW : 3;

  -- Entries are indexed by sequence number modulo WINDOW, so SEQ_MOD must be
  -- a multiple of WINDOW, as 4096 is of 32 and 64.
  SEQ_MOD : 6;

  -- No queue pick starts in a cycle with an ACK pulse or a pending ACK
  -- write, because the write can free the entry that the pick chose.
  PICK_HOLD : true;

  -- The CRC beat of a new subframe sets its entry only while the entry's
  -- index lies less than next - base above base's index, and an ACK write at
  -- the same edge clears it again, as from release 1.2. Releases 1.0 and 1.1
  -- set it always, and an ACK that has freed the subframe then leaves an
  -- entry that stands for the number WINDOW higher.
  SENT_IN_WINDOW : true;

type
  seq_t : 0..SEQ_MOD-1;
  distance_t : 0..SEQ_MOD-1;
  index_t : 0..WINDOW-1;
  bitmap_t : 0..(1 << WINDOW) - 1;
  depth_t : 0..2;
  action_t : enum { NONE, PICK, NEW, PARK, START, FINISH };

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

  -- New subframes whose first host beat was taken and whose CRC beat has
  -- not been written, the last new_flight numbers before next. The next
  -- subframe's first beat can be taken while the PHY still holds the CRC
  -- beat of the one before, so there can be two.
  new_flight : depth_t;

  -- The first host beat takes next two edges after host_tx_ready was set
  -- from tx_new_allowed, so a new number can still issue for two edges after
  -- an entry was queued. These say whether nothing was queued one and two
  -- edges ago.
  queue_empty_1 : boolean;
  queue_empty_2 : boolean;

  -- queue pick, stage 1 result
  pick_pending : boolean;
  pick_seq : seq_t;

  -- ACK, stage 1 result
  ack_pending : boolean;
  ack_accept : boolean;
  ack_ssn : seq_t;
  ack_bitmap : bitmap_t;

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

function in_flight(s : seq_t) : boolean;
begin
  return s != next & distance(s, next) <= new_flight;
end;

-- The entry with index i stands for the number in [base, base + WINDOW)
-- that has this index, whatever number last set it.
function standing(i : index_t) : seq_t;
begin
  return plus(base, (i + WINDOW - base % WINDOW) % WINDOW);
end;

function any_queued() : boolean;
begin
  for i : index_t do
    if entry[i].queued then
      return true;
    endif;
  endfor;
  return false;
end;

function any_unacked() : boolean;
begin
  for i : index_t do
    if entry[i].sent & !entry[i].acked then
      return true;
    endif;
  endfor;
  return false;
end;

-- Like the RTL's search this looks at every entry from base's index upwards
-- and wraps, not only at [base, next), so a stale entry gives a number past
-- next.
function first_queued() : seq_t;
begin
  for i : 0..WINDOW-1 do
    if entry[plus(base, i) % WINDOW].queued then
      return plus(base, i);
    endif;
  endfor;
  error "queue pick with nothing queued";
end;

startstate
begin
  base := 0;
  next := 0;
  for i : index_t do
    entry[i].sent := false;
    entry[i].acked := false;
    entry[i].queued := false;
  endfor;
  waiting := false;
  frame_open := false;
  new_flight := 0;
  queue_empty_1 := true;
  queue_empty_2 := true;
  pick_pending := false;
  undefine pick_seq;
  ack_pending := false;
  undefine ack_accept;
  undefine ack_ssn;
  undefine ack_bitmap;
end;

-- A stale or false ACK can carry any SSN and bitmap and can come at any
-- cycle, also while one of our frames is open, so the pulse is limited only
-- by the length of a control frame.
ruleset action : action_t; crc : boolean; expiry : boolean;
        pulse : boolean; d : distance_t; b : bitmap_t do
rule "clock"
  -- inputs that this cycle can present
  (crc -> (frame_open & new_flight > 0)) &
  (pulse -> !ack_pending) &
  (!pulse -> (d = 0 & b = 0)) &
  (expiry -> (!frame_open & !pick_pending & !ack_pending &
              (waiting | (next != base & !any_queued())))) &
  (action != NONE -> (!pick_pending & !expiry)) &
  (action = PICK -> (any_queued() &
                     (frame_open | (!waiting & new_flight = 0)) &
                     (PICK_HOLD -> (!pulse & !ack_pending)))) &
  ((action = NEW | action = PARK) ->
     (distance(base, next) < WINDOW & !waiting &
      (!any_queued() | queue_empty_2))) &
  (action = NEW -> ((frame_open | new_flight = 0) & (new_flight < 2 | crc))) &
  (action = PARK -> (!frame_open & new_flight = 0)) &
  (action = START -> (!frame_open & new_flight > 0)) &
  (action = FINISH -> (frame_open & (new_flight = 0 | (new_flight = 1 & crc))))
==>
var
  new_base : seq_t;
  new_next : seq_t;
  new_entry : array [index_t] of entry_t;
  new_waiting : boolean;
  applied : boolean;
  acked : boolean;
  freed_flight : boolean;
  s : seq_t;
begin
  new_base := base;
  new_next := next;
  new_entry := entry;
  new_waiting := waiting;
  applied := ack_pending & ack_accept;
  freed_flight := false;

  -- ACK stage 2: free [base, SSN), apply the bitmap to the other sent entries
  if ack_pending then
    if applied then
      for i : 0..WINDOW-1 do
        s := plus(base, i);
        if inside(s, base, ack_ssn) then
          freed_flight := freed_flight | in_flight(s);
          new_entry[s % WINDOW].sent := false;
          new_entry[s % WINDOW].acked := false;
          new_entry[s % WINDOW].queued := false;
        elsif entry[s % WINDOW].sent then
          acked := bit(ack_bitmap, distance(ack_ssn, s) % WINDOW);
          new_entry[s % WINDOW].acked := acked;
          new_entry[s % WINDOW].queued := !acked;
        endif;
      endfor;
      if freed_flight then
        cover "ACK frees a subframe in flight, none queued" !any_queued();
        cover "ACK frees a subframe in flight, one queued" any_queued();
        cover "ACK frees two in flight and one queued, window full"
          new_flight = 2 & ack_ssn = next & any_queued() &
          distance(base, next) = WINDOW;
        cover "ACK frees a subframe in flight across the wrap" ack_ssn < base;
      endif;
      new_base := ack_ssn;
      new_waiting := false;
    endif;
    ack_pending := false;
    undefine ack_accept;
    undefine ack_ssn;
    undefine ack_bitmap;
  endif;

  -- ACK stage 1: range check against this cycle's base and next
  if pulse then
    cover "ACK out of range, subframe in flight"
      d > distance(base, next) & new_flight > 0;
    cover "ACK, first beat parked" !frame_open & new_flight > 0;
    ack_pending := true;
    ack_accept := d <= distance(base, next);
    if ack_accept then
      ack_ssn := plus(base, d);
      ack_bitmap := b;
    endif;
  endif;

  -- ack timer expiry
  if expiry then
    cover "expiry, first beat parked" new_flight > 0;
    new_waiting := false;
    if any_unacked() then
      for i : index_t do
        if entry[i].sent & !entry[i].acked then
          new_entry[i].queued := true;
        endif;
      endfor;
    elsif next != base & entry[base % WINDOW].sent then
      new_entry[base % WINDOW].queued := true;
    endif;
  endif;

  -- CRC beat of the oldest new subframe in flight
  if crc then
    s := plus(next, SEQ_MOD - new_flight);
    cover "CRC beat after the ACK write that freed it" !inside(s, base, next);
    cover "CRC beat at the ACK write that frees it"
      inside(s, base, next) & !inside(s, new_base, next);
    cover "CRC beat an edge before the ACK write that frees it"
      pulse & d <= distance(base, next) & distance(base, s) < d;
    if !SENT_IN_WINDOW then
      new_entry[s % WINDOW].sent := true;
    elsif (s + WINDOW - base % WINDOW) % WINDOW < distance(base, next) &
          !inside(s, base, new_base) then
      new_entry[s % WINDOW].sent := true;
    endif;
    new_flight := new_flight - 1;
  endif;

  -- queue pick stage 2: header commit
  if pick_pending then
    assert inside(pick_seq, new_base, new_next)
      "retransmission outside [base, next)";
    new_entry[pick_seq % WINDOW].queued := false;
    pick_pending := false;
    undefine pick_seq;
  endif;

  -- subframe boundary
  switch action
  case PICK:
    pick_pending := true;
    pick_seq := first_queued();
    frame_open := true;
  case NEW:
    cover "first beat taken with an entry queued" any_queued();
    new_next := plus(next, 1);
    new_flight := new_flight + 1;
    frame_open := true;
  case PARK:
    -- start pushed back by a received frame or an owed ACK
    new_next := plus(next, 1);
    new_flight := 1;
  case START:
    frame_open := true;
  case FINISH:
    -- an ACK written at the same edge wins
    frame_open := false;
    if !applied then
      new_waiting := true;
    endif;
  endswitch;

  queue_empty_2 := queue_empty_1;
  queue_empty_1 := !any_queued();

  base := new_base;
  next := new_next;
  entry := new_entry;
  waiting := new_waiting;
end;
endruleset;

invariant "every set entry stands for a number in [base, next)"
  forall i : index_t do
    (entry[i].sent | entry[i].acked | entry[i].queued) ->
      inside(standing(i), base, next)
  endforall;

invariant "an entry is sent only after its CRC beat"
  forall i : index_t do
    entry[i].sent -> !in_flight(standing(i))
  endforall;

invariant "only sent entries are queued"
  forall i : index_t do
    entry[i].queued -> entry[i].sent
  endforall;

invariant "window within bounds"
  distance(base, next) <= WINDOW;

liveness "queue drains"
  !any_queued() & !pick_pending & new_flight = 0;
