-- Replay and ordering protocol of one link direction, message level

const
  WINDOW : 2;
  SEQ_MOD : 8;
  SLOTS : 2;
  A_RESETS : 1;
  B_RESETS : 1;

  -- An ACK that answers a SYNC carries a flag, and an unsynced transmitter
  -- accepts no other ACK. Without it, an ACK for a data frame of the
  -- transmitter's previous session synchronizes it to a receiver that still
  -- holds that session's marked subframes.
  SYNC_ANSWER_FLAG : true;

  -- A fresh receiver leaves a data frame unanswered until a valid delimiter
  -- has given it a head. Without it, the reset value of the head goes out
  -- as an SSN and can free subframes that were never delivered.
  FRESH_RECEIVER_SILENT : true;

type
  seq_t : 0..SEQ_MOD-1;
  distance_t : 0..SEQ_MOD-1;
  count_t : 0..WINDOW;
  index_t : 0..WINDOW-1;
  slot_t : 0..SLOTS-1;
  epoch_t : 0..A_RESETS;
  kind_t : enum { IDLE, DATA, ACK, SYNC };
  outcome_t : enum { GOOD, BAD_CRC, BAD_HEADER };

  data_t : record
    good : boolean;
    seq : seq_t;
    epoch : epoch_t;
  end;

  entry_t : record
    sent : boolean;
    acked : boolean;
    queued : boolean;
  end;

var
  -- transmitter (end A)
  tx_synced : boolean;
  tx_waiting : boolean;
  tx_sync_owed : boolean;
  tx_base : seq_t;
  tx_next : seq_t;
  tx_entry : array [index_t] of entry_t;
  tx_epoch : epoch_t;
  tx_resets_left : 0..A_RESETS;

  -- half-duplex medium, one frame at a time
  link_kind : kind_t;
  link_lost : boolean;
  link_open : boolean;
  link_count : count_t;
  link_received : count_t;
  link_seq : array [index_t] of seq_t;
  link_base : seq_t;
  link_epoch : epoch_t;
  link_ssn : seq_t;
  link_bitmap : array [index_t] of boolean;
  link_sync_answer : boolean;

  -- receiver (end B)
  rx_fresh : boolean;
  rx_head : seq_t;
  rx_marked : array [index_t] of boolean;
  rx_slot : array [slot_t] of data_t;
  rx_releasing : boolean;
  rx_release_slot : slot_t;
  rx_release_seq : seq_t;
  rx_release_first : data_t;
  rx_ack_owed : boolean;
  rx_ack_ssn : seq_t;
  rx_ack_bitmap : array [index_t] of boolean;
  rx_ack_sync : boolean;
  rx_resets_left : 0..B_RESETS;

  -- checker state
  resets_enabled : boolean;
  slot_owned : array [slot_t] of boolean;
  epoch_next : array [epoch_t] of seq_t;
  last_epoch : epoch_t;
  session_next : seq_t;
  replaying : boolean;

function distance(origin : seq_t; target : seq_t) : distance_t;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function plus(s : seq_t; n : distance_t) : seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

function tx_outstanding() : distance_t;
begin
  return distance(tx_base, tx_next);
end;

function tx_any_queued() : boolean;
begin
  for i : 0..WINDOW-1 do
    if i < tx_outstanding() then
      if tx_entry[plus(tx_base, i) % WINDOW].queued then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tx_window_open() : boolean;
begin
  return tx_synced & tx_outstanding() < WINDOW;
end;

-- Transmitter helpers

procedure tx_clear();
begin
  tx_synced := false;
  tx_waiting := false;
  tx_sync_owed := true;
  tx_base := 0;
  tx_next := 0;
  undefine tx_entry;
end;

procedure link_clear();
begin
  link_kind := IDLE;
  link_lost := false;
  link_open := false;
  link_count := 0;
  link_received := 0;
  undefine link_seq;
  undefine link_base;
  undefine link_epoch;
  undefine link_ssn;
  undefine link_bitmap;
  undefine link_sync_answer;
end;

procedure link_append(s : seq_t);
begin
  if link_kind = IDLE then
    link_kind := DATA;
    link_open := true;
    link_base := tx_base;
    link_epoch := tx_epoch;
  endif;
  link_seq[link_count] := s;
  link_count := link_count + 1;
end;

procedure tx_take_ack();
var
  s : seq_t;
begin
  if !tx_synced then
    if !SYNC_ANSWER_FLAG | link_sync_answer then
      tx_synced := true;
      tx_waiting := false;
      tx_sync_owed := false;
      tx_base := link_ssn;
      tx_next := link_ssn;
      undefine tx_entry;
      epoch_next[tx_epoch] := link_ssn;
    endif;
    return;
  endif;

  if distance(tx_base, link_ssn) > tx_outstanding() then
    return;
  endif;

  -- free everything below the SSN
  while tx_base != link_ssn do
    undefine tx_entry[tx_base % WINDOW];
    tx_base := plus(tx_base, 1);
  endwhile;

  -- apply the bitmap to sent entries
  for i : 0..WINDOW-1 do
    if i < tx_outstanding() then
      s := plus(tx_base, i);
      if tx_entry[s % WINDOW].sent then
        tx_entry[s % WINDOW].acked := link_bitmap[i];
        tx_entry[s % WINDOW].queued := !link_bitmap[i];
      endif;
    endif;
  endfor;
  tx_waiting := false;
end;

-- Receiver helpers

procedure rx_clear_scoreboard();
begin
  for i : 0..WINDOW-1 do
    rx_marked[i] := false;
  endfor;
  for j : 0..SLOTS-1 do
    if !(rx_releasing & rx_release_slot = j) then
      slot_owned[j] := false;
    endif;
  endfor;
end;

procedure rx_owe_ack(for_sync : boolean);
begin
  rx_ack_owed := true;
  rx_ack_ssn := rx_head;
  rx_ack_sync := for_sync;
  for i : 0..WINDOW-1 do
    rx_ack_bitmap[i] := rx_marked[plus(rx_head, i) % WINDOW];
  endfor;
end;

procedure rx_take_subframe(outcome : outcome_t);
var
  s : seq_t;
  slot : slot_t;
begin
  s := link_seq[link_received];
  link_received := link_received + 1;
  if outcome = BAD_HEADER then
    return;
  endif;

  -- head adoption and resync
  if rx_fresh then
    rx_head := link_base;
    rx_fresh := false;
  elsif distance(link_base, rx_head) > WINDOW then
    rx_clear_scoreboard();
    rx_head := link_base;
  endif;

  -- write only into a clear entry of the window, never the released slot
  slot := s % SLOTS;
  if distance(rx_head, s) >= WINDOW then
    return;
  endif;
  if rx_marked[s % WINDOW] then
    return;
  endif;
  if rx_releasing & rx_release_slot = slot then
    return;
  endif;

  assert !slot_owned[slot] "slot overwritten while it holds marked or released data";
  rx_slot[slot].good := (outcome = GOOD);
  rx_slot[slot].seq := s;
  rx_slot[slot].epoch := link_epoch;
  if outcome = GOOD then
    rx_marked[s % WINDOW] := true;
    slot_owned[slot] := true;
  endif;
end;

procedure check_delivery(value : data_t; s : seq_t);
var
  e : epoch_t;
begin
  e := value.epoch;

  -- order inside a receiver session
  if !isundefined(session_next) then
    assert s = session_next "delivery out of sequence order";
  endif;
  session_next := plus(s, 1);

  -- never back to an older transmitter session
  if !isundefined(last_epoch) then
    assert e >= last_epoch "data of an older session delivered after newer data";
  endif;
  last_epoch := e;

  -- no gap inside a transmitter session, replay only after a receiver reset
  assert !isundefined(epoch_next[e]) "data of a session that never synchronized";
  if s = epoch_next[e] then
    epoch_next[e] := plus(s, 1);
    replaying := false;
  else
    assert replaying "subframe skipped or repeated inside a session";
    assert distance(s, epoch_next[e]) <= WINDOW "replay from beyond the window";
  endif;
end;

startstate "both ends after reset"
begin
  tx_clear();
  tx_epoch := 0;
  tx_resets_left := A_RESETS;
  link_clear();

  rx_fresh := true;
  rx_head := 0;
  for i : 0..WINDOW-1 do
    rx_marked[i] := false;
  endfor;
  undefine rx_slot;
  rx_releasing := false;
  undefine rx_release_slot;
  undefine rx_release_seq;
  undefine rx_release_first;
  rx_ack_owed := false;
  undefine rx_ack_ssn;
  undefine rx_ack_bitmap;
  undefine rx_ack_sync;
  rx_resets_left := B_RESETS;

  resets_enabled := true;
  for j : 0..SLOTS-1 do
    slot_owned[j] := false;
  endfor;
  undefine epoch_next;
  undefine last_epoch;
  undefine session_next;
  replaying := true;
end;

-- Transmitter rules

rule "A: append retransmission"
  tx_synced & tx_any_queued() & link_count < WINDOW &
  ((link_kind = IDLE & !tx_waiting) | (link_kind = DATA & link_open))
==>
var
  s : seq_t;
  found : boolean;
begin
  found := false;
  for i : 0..WINDOW-1 do
    if !found & i < tx_outstanding() then
      s := plus(tx_base, i);
      if tx_entry[s % WINDOW].queued then
        found := true;
        tx_entry[s % WINDOW].queued := false;
        link_append(s);
      endif;
    endif;
  endfor;
end;

rule "A: append new subframe"
  tx_window_open() & !tx_any_queued() & link_count < WINDOW &
  ((link_kind = IDLE & !tx_waiting) | (link_kind = DATA & link_open))
==>
begin
  tx_entry[tx_next % WINDOW].sent := true;
  tx_entry[tx_next % WINDOW].acked := false;
  tx_entry[tx_next % WINDOW].queued := false;
  link_append(tx_next);
  tx_next := plus(tx_next, 1);
end;

rule "A: end aggregate"
  link_kind = DATA & link_open & !tx_any_queued()
==>
begin
  link_open := false;
  tx_waiting := true;
end;

rule "A: send SYNC"
  tx_sync_owed & link_kind = IDLE
==>
begin
  tx_sync_owed := false;
  link_kind := SYNC;
end;

-- The ACK turnaround (at most 10 cycles and 3 beats) is far below the
-- smallest ack timeout (64 cycles), so the timer cannot expire while the
-- peer owes or sends an ACK.
rule "A: ack timer expires"
  link_kind = IDLE & !rx_ack_owed & !tx_sync_owed &
  (tx_waiting | !tx_synced | (tx_next != tx_base & !tx_any_queued()))
==>
var
  unacked : boolean;
  s : seq_t;
begin
  tx_waiting := false;
  if !tx_synced then
    tx_sync_owed := true;
    return;
  endif;

  unacked := false;
  for i : 0..WINDOW-1 do
    if i < tx_outstanding() then
      s := plus(tx_base, i);
      if tx_entry[s % WINDOW].sent & !tx_entry[s % WINDOW].acked then
        tx_entry[s % WINDOW].queued := true;
        unacked := true;
      endif;
    endif;
  endfor;

  if !unacked & tx_next != tx_base then
    tx_entry[tx_base % WINDOW].queued := true;
  endif;
end;

rule "A: receive ACK"
  link_kind = ACK & !link_lost
==>
begin
  tx_take_ack();
  link_clear();
end;

rule "A: core reset"
  resets_enabled & tx_resets_left > 0
==>
begin
  tx_resets_left := tx_resets_left - 1;
  tx_epoch := tx_epoch + 1;
  tx_clear();

  -- the close beat ends an open aggregate after its last whole subframe
  if link_kind = DATA & link_open then
    link_open := false;
  endif;
end;

-- Medium

rule "frame lost"
  link_kind != IDLE & !link_lost & link_received = 0
==>
begin
  link_lost := true;
end;

rule "lost frame ends"
  link_kind != IDLE & link_lost & !link_open
==>
begin
  link_clear();
end;

-- Receiver rules

ruleset outcome : outcome_t do
  rule "B: receive subframe"
    link_kind = DATA & !link_lost & !link_open & link_received < link_count
  ==>
  begin
    rx_take_subframe(outcome);
  end;
endruleset;

rule "B: data frame ends"
  link_kind = DATA & !link_lost & !link_open & link_received = link_count
==>
begin
  -- a frame cut inside its first subframe is shorter than 34 beats
  if link_count > 0 & !(FRESH_RECEIVER_SILENT & rx_fresh) then
    rx_owe_ack(false);
  endif;
  link_clear();
end;

ruleset good : boolean do
  rule "B: receive SYNC"
    link_kind = SYNC & !link_lost
  ==>
  begin
    if good then
      rx_clear_scoreboard();
      rx_fresh := false;
      rx_owe_ack(true);
    endif;
    link_clear();
  end;
endruleset;

rule "B: send ACK"
  rx_ack_owed & link_kind = IDLE
==>
begin
  link_kind := ACK;
  link_ssn := rx_ack_ssn;
  link_bitmap := rx_ack_bitmap;
  link_sync_answer := rx_ack_sync;
  rx_ack_owed := false;
  undefine rx_ack_ssn;
  undefine rx_ack_bitmap;
  undefine rx_ack_sync;
end;

rule "B: release starts"
  !rx_releasing & rx_marked[rx_head % WINDOW]
==>
begin
  rx_marked[rx_head % WINDOW] := false;
  rx_releasing := true;
  rx_release_slot := rx_head % SLOTS;
  rx_release_seq := rx_head;
  rx_release_first := rx_slot[rx_head % SLOTS];
  rx_head := plus(rx_head, 1);
end;

rule "B: host takes last beat"
  rx_releasing
==>
var
  last : data_t;
begin
  last := rx_slot[rx_release_slot];
  assert rx_release_first.good "host received a corrupted subframe";
  assert last = rx_release_first "host received a mixture of two subframes";
  assert rx_release_first.seq = rx_release_seq "host received another number's data";
  check_delivery(rx_release_first, rx_release_seq);

  slot_owned[rx_release_slot] := false;
  rx_releasing := false;
  undefine rx_release_slot;
  undefine rx_release_seq;
  undefine rx_release_first;
end;

rule "B: core reset"
  resets_enabled & rx_resets_left > 0
==>
var
  e : epoch_t;
begin
  rx_resets_left := rx_resets_left - 1;

  -- the subframe cut short at the host is lost, not skipped
  if rx_releasing then
    if rx_release_first.good then
      e := rx_release_first.epoch;
      if !isundefined(epoch_next[e]) then
        if epoch_next[e] = rx_release_seq then
          epoch_next[e] := plus(rx_release_seq, 1);
        endif;
      endif;
    endif;
  endif;

  rx_fresh := true;
  rx_head := 0;
  rx_releasing := false;
  undefine rx_release_slot;
  undefine rx_release_seq;
  undefine rx_release_first;
  rx_clear_scoreboard();
  undefine rx_slot;
  rx_ack_owed := false;
  undefine rx_ack_ssn;
  undefine rx_ack_bitmap;
  undefine rx_ack_sync;

  -- frames to or from B are cut
  if link_kind != IDLE then
    link_lost := true;
  endif;

  undefine session_next;
  replaying := true;
end;

rule "no further resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- Properties

invariant "window within bounds"
  tx_outstanding() <= WINDOW;

liveness "all data delivered and acknowledged"
  tx_synced & tx_base = tx_next & link_kind = IDLE & !rx_ack_owed & !rx_releasing;
