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

  -- A resync to a base from head up to WINDOW past the effective head
  -- skips forward to it and keeps the marks. Without it every resync clears
  -- the scoreboard, as in releases 1.0 to 2.1, and a marked head entry
  -- whose release waits is lost.
  RESYNC_KEEPS_MARKS : true;

  -- ACKs that reach A from outside the exchange, stale or corrupted but
  -- passing both CRCs, with any SSN and bitmap. The PHY's delay is not
  -- bounded, so an old SSN can still lie inside A's window.
  STALE_ACKS : 0;

  BITMAPS : 1 << WINDOW;

type
  seq_t : 0..SEQ_MOD-1;
  distance_t : 0..SEQ_MOD-1;
  count_t : 0..WINDOW;
  index_t : 0..WINDOW-1;
  slot_t : 0..SLOTS-1;
  epoch_t : 0..A_RESETS;
  kind_t : enum { IDLE, DATA, ACK, SYNC };
  bitmap_t : array [index_t] of boolean;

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

  subframe_t : record
    seq : seq_t;
    base : seq_t;
    epoch : epoch_t;
    write : boolean;
    move : boolean;
    clears : boolean;
    resync : boolean;
    reached : boolean;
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
  tx_stale_left : 0..STALE_ACKS;

  -- half-duplex medium, one frame at a time
  link_kind : kind_t;
  link_lost : boolean;
  link_open : boolean;
  link_count : count_t;
  link_received : count_t;
  link_seq : array [index_t] of seq_t;
  link_base : array [index_t] of seq_t;
  link_first_new : boolean;
  link_epoch : epoch_t;
  link_ssn : seq_t;
  link_bitmap : bitmap_t;
  link_sync_answer : boolean;

  -- receiver (end B)
  rx_fresh : boolean;
  rx_head : seq_t;
  rx_skipping : boolean;
  rx_target : seq_t;
  rx_marked : array [index_t] of boolean;
  rx_pending : boolean;
  rx_subframe : subframe_t;
  rx_slot : array [slot_t] of data_t;
  rx_releasing : boolean;
  rx_release_slot : slot_t;
  rx_release_seq : seq_t;
  rx_release_first : data_t;
  rx_ack_owed : boolean;
  rx_ack_ssn : seq_t;
  rx_ack_bitmap : bitmap_t;
  rx_ack_sync : boolean;
  rx_resets_left : 0..B_RESETS;

  -- checker state
  resets_enabled : boolean;
  slot_owned : array [slot_t] of boolean;
  epoch_next : array [epoch_t] of seq_t;
  last_epoch : epoch_t;
  session_next : seq_t;
  replaying : boolean;

  -- per number: marked with its release not started, marked and not
  -- delivered since A issued it and since B's last reset, and freed by a
  -- stale ACK since A issued it
  taken : array [seq_t] of boolean;
  owed : array [seq_t] of boolean;
  stale_freed : array [seq_t] of boolean;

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

function rx_effective() : seq_t;
begin
  if rx_skipping then
    return rx_target;
  endif;
  return rx_head;
end;

-- A gap in the delivered numbers may hold only numbers that a stale ACK
-- freed at A and that B has not marked since A issued them. Owed is cleared
-- at delivery, which is safe because a gap spans less than half the number
-- space and so never holds a number delivered before.
function gap_allowed(first : seq_t; last : seq_t) : boolean;
var
  n : seq_t;
begin
  if distance(first, last) >= SEQ_MOD / 2 then
    return false;
  endif;
  n := first;
  while n != last do
    if !stale_freed[n] | owed[n] then
      return false;
    endif;
    n := plus(n, 1);
  endwhile;
  return true;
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
  undefine link_first_new;
  undefine link_epoch;
  undefine link_ssn;
  undefine link_bitmap;
  undefine link_sync_answer;
end;

-- Each subframe carries A's base when it is appended. The first one keeps
-- it even when an ACK comes before the frame starts.
procedure link_append(s : seq_t; new_number : boolean);
begin
  if link_kind = IDLE then
    link_kind := DATA;
    link_open := true;
    link_epoch := tx_epoch;
    link_first_new := new_number;
  else
    undefine link_first_new;
  endif;
  link_seq[link_count] := s;
  link_base[link_count] := tx_base;
  link_count := link_count + 1;
end;

procedure tx_take_ack(ssn : seq_t; bitmap : bitmap_t; sync_answer : boolean);
var
  s : seq_t;
begin
  if !tx_synced then
    if !SYNC_ANSWER_FLAG | sync_answer then
      tx_synced := true;
      tx_waiting := false;
      tx_sync_owed := false;
      tx_base := ssn;
      tx_next := ssn;
      undefine tx_entry;
      epoch_next[tx_epoch] := ssn;
    endif;
    return;
  endif;

  if distance(tx_base, ssn) > tx_outstanding() then
    return;
  endif;

  -- free everything below the SSN
  while tx_base != ssn do
    undefine tx_entry[tx_base % WINDOW];
    tx_base := plus(tx_base, 1);
  endwhile;

  -- apply the bitmap to sent entries
  for i : 0..WINDOW-1 do
    if i < tx_outstanding() then
      s := plus(tx_base, i);
      if tx_entry[s % WINDOW].sent then
        tx_entry[s % WINDOW].acked := bitmap[i];
        tx_entry[s % WINDOW].queued := !bitmap[i];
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

procedure rx_end_skip();
begin
  rx_skipping := false;
  undefine rx_target;
end;

procedure rx_advance();
begin
  rx_head := plus(rx_head, 1);
  if rx_skipping & rx_head = rx_target then
    rx_end_skip();
  endif;
  if rx_pending then
    if rx_subframe.move & rx_head = rx_subframe.base then
      rx_subframe.reached := true;
    endif;
  endif;
end;

-- The ACK starts at E and has no bit for an entry below it.
procedure rx_owe_ack(for_sync : boolean);
var
  effective : seq_t;
begin
  effective := rx_effective();
  rx_ack_owed := true;
  rx_ack_ssn := effective;
  rx_ack_sync := for_sync;
  for i : 0..WINDOW-1 do
    if i + distance(rx_head, effective) < WINDOW then
      rx_ack_bitmap[i] := rx_marked[plus(effective, i) % WINDOW];
    else
      rx_ack_bitmap[i] := false;
    endif;
  endfor;
end;

-- The header is judged on arrival. Its move and its mark wait for the CRC
-- beat, and releases and skips may go on in between.
procedure rx_take_header();
var
  s : seq_t;
  base : seq_t;
  slot : slot_t;
  effective : seq_t;
  outside : boolean;
  ahead : boolean;
  new_head : seq_t;
  new_effective : seq_t;
begin
  s := link_seq[link_received];
  base := link_base[link_received];
  slot := s % SLOTS;
  effective := rx_effective();

  -- resync or skip forward
  outside := distance(base, effective) > WINDOW;
  ahead := RESYNC_KEEPS_MARKS &
           distance(rx_head, base) <= distance(rx_head, effective) + WINDOW;
  rx_pending := true;
  rx_subframe.seq := s;
  rx_subframe.base := base;
  rx_subframe.epoch := link_epoch;
  rx_subframe.move := rx_fresh | outside;
  rx_subframe.clears := rx_fresh | (outside & !ahead);
  rx_subframe.resync := !rx_fresh & outside;
  rx_subframe.reached := rx_subframe.move & rx_head = base;

  new_head := rx_head;
  new_effective := effective;
  if rx_subframe.clears then
    new_head := base;
  endif;
  if rx_subframe.move then
    new_effective := base;
  endif;

  -- write only into a clear entry inside both windows, never the released slot
  rx_subframe.write :=
    distance(new_head, s) < WINDOW & distance(new_effective, s) < WINDOW &
    !rx_marked[s % WINDOW] & !(rx_releasing & rx_release_slot = slot);
  if rx_subframe.write then
    assert !slot_owned[slot] "slot overwritten while it holds marked or released data";
    rx_slot[slot].good := false;
    rx_slot[slot].seq := s;
    rx_slot[slot].epoch := link_epoch;
  endif;
end;

procedure rx_take_crc(pass : boolean);
var
  s : seq_t;
  slot : slot_t;
begin
  s := rx_subframe.seq;
  slot := s % SLOTS;
  if pass then

    -- adoption, resync or skip forward, dropped once head is at the base
    if rx_subframe.move then
      if rx_fresh | !rx_subframe.reached then
        if rx_subframe.clears then
          if rx_subframe.resync then
            rx_clear_scoreboard();
          endif;
          rx_head := rx_subframe.base;
          rx_fresh := false;
          rx_end_skip();
        else
          rx_skipping := true;
          rx_target := rx_subframe.base;
        endif;
      else
        rx_end_skip();
      endif;
    endif;

    if rx_subframe.write then
      assert !slot_owned[slot] "slot overwritten while it holds marked or released data";
      rx_slot[slot].good := true;
      rx_marked[s % WINDOW] := true;
      slot_owned[slot] := true;
      taken[s] := true;
      owed[s] := true;
    endif;
  endif;
  rx_pending := false;
  undefine rx_subframe;
end;

procedure check_delivery(value : data_t; s : seq_t);
var
  e : epoch_t;
begin
  e := value.epoch;

  -- order inside a receiver session
  if !isundefined(session_next) then
    assert s = session_next | gap_allowed(session_next, s) "delivery out of sequence order";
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
  elsif replaying & distance(s, epoch_next[e]) <= WINDOW then
    -- delivered again after a reset of B
  else
    assert gap_allowed(epoch_next[e], s) "subframe skipped or repeated inside a session";
    epoch_next[e] := plus(s, 1);
    replaying := false;
  endif;
end;

startstate "both ends after reset"
begin
  tx_clear();
  tx_epoch := 0;
  tx_resets_left := A_RESETS;
  tx_stale_left := STALE_ACKS;
  link_clear();

  rx_fresh := true;
  rx_head := 0;
  rx_skipping := false;
  undefine rx_target;
  for i : 0..WINDOW-1 do
    rx_marked[i] := false;
  endfor;
  rx_pending := false;
  undefine rx_subframe;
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
  for s : seq_t do
    taken[s] := false;
    owed[s] := false;
    stale_freed[s] := false;
  endfor;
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
        link_append(s, false);
      endif;
    endif;
  endfor;
end;

rule "A: append new subframe"
  tx_window_open() & !tx_any_queued() & link_count < WINDOW &
  ((link_kind = IDLE & !tx_waiting) | (link_kind = DATA & link_open))
==>
begin
  tx_entry[tx_next % WINDOW].sent := false;
  tx_entry[tx_next % WINDOW].acked := false;
  tx_entry[tx_next % WINDOW].queued := false;
  owed[tx_next] := false;
  stale_freed[tx_next] := false;
  link_append(tx_next, true);
  tx_next := plus(tx_next, 1);
end;

-- Sent is set as the subframes go, and only for numbers an ACK has not
-- freed meanwhile.
rule "A: end aggregate"
  link_kind = DATA & link_open & !tx_any_queued()
==>
var
  s : seq_t;
begin
  link_open := false;
  tx_waiting := true;
  for i : 0..WINDOW-1 do
    if i < link_count then
      s := link_seq[i];
      if distance(tx_base, s) < tx_outstanding() then
        tx_entry[s % WINDOW].sent := true;
      endif;
    endif;
  endfor;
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
  tx_take_ack(link_ssn, link_bitmap, link_sync_answer);
  link_clear();
end;

-- A stale ACK comes while the medium is idle or while the start of a frame
-- whose first new subframe was taken still waits. Only ACKs inside the
-- window are tried, since A ignores the others.
ruleset ssn : seq_t; bits : 0..BITMAPS-1 do
  rule "A: stale ACK"
    tx_stale_left > 0 & tx_synced & distance(tx_base, ssn) <= tx_outstanding() &
    (link_kind = IDLE | (link_kind = DATA & link_open & link_count = 1 & link_first_new))
  ==>
  var
    bitmap : bitmap_t;
    s : seq_t;
  begin
    tx_stale_left := tx_stale_left - 1;
    for i : 0..WINDOW-1 do
      bitmap[i] := ((bits >> i) & 1) = 1;
    endfor;
    s := tx_base;
    while s != ssn do
      stale_freed[s] := true;
      s := plus(s, 1);
    endwhile;
    tx_take_ack(ssn, bitmap, false);
  end;
endruleset;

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

ruleset valid : boolean do
  rule "B: subframe header"
    link_kind = DATA & !link_lost & !link_open & !rx_pending &
    link_received < link_count
  ==>
  begin
    if valid then
      rx_take_header();
    endif;
    link_received := link_received + 1;
  end;
endruleset;

ruleset pass : boolean do
  rule "B: subframe CRC beat"
    rx_pending
  ==>
  begin
    rx_take_crc(pass);
  end;
endruleset;

rule "B: data frame ends"
  link_kind = DATA & !link_lost & !link_open & !rx_pending &
  link_received = link_count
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
      rx_end_skip();
      rx_fresh := false;
      rx_owe_ack(true);
      for s : seq_t do
        taken[s] := false;
      endfor;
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
  taken[rx_head] := false;
  rx_releasing := true;
  rx_release_slot := rx_head % SLOTS;
  rx_release_seq := rx_head;
  rx_release_first := rx_slot[rx_head % SLOTS];
  rx_advance();
end;

-- One entry a step, never the one the pending subframe will write, nor any
-- once head has reached the base of a pending move.
rule "B: pass over entry"
  rx_skipping & rx_head != rx_target & !rx_marked[rx_head % WINDOW] &
  !(rx_pending & rx_subframe.write & rx_subframe.seq % WINDOW = rx_head % WINDOW) &
  !(rx_pending & rx_subframe.move & rx_subframe.reached)
==>
begin
  rx_advance();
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
  owed[rx_release_seq] := false;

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
        if epoch_next[e] = rx_release_seq | gap_allowed(epoch_next[e], rx_release_seq) then
          epoch_next[e] := plus(rx_release_seq, 1);
        endif;
      endif;
    endif;
  endif;

  rx_fresh := true;
  rx_head := 0;
  rx_end_skip();
  rx_pending := false;
  undefine rx_subframe;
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
  for s : seq_t do
    taken[s] := false;
    owed[s] := false;
  endfor;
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

invariant "a marked number is kept until its release starts"
  forall s : seq_t do
    taken[s] -> (distance(rx_head, s) < WINDOW & rx_marked[s % WINDOW])
  endforall;

-- cases reached only with stale ACKs
cover "skip forward, marked head entry waits behind a release"
  STALE_ACKS = 0 | (rx_skipping & rx_releasing & rx_marked[rx_head % WINDOW]);
cover "skip forward, unmarked head entry"
  STALE_ACKS = 0 | (rx_skipping & !rx_marked[rx_head % WINDOW]);
cover "forward move pending, head at its base"
  STALE_ACKS = 0 |
  (rx_pending & !rx_fresh & rx_subframe.move & !rx_subframe.clears & rx_subframe.reached);
cover "ACK owed with SSN above head"
  STALE_ACKS = 0 | (rx_ack_owed & rx_ack_ssn != rx_head);

liveness "all data delivered and acknowledged"
  tx_synced & tx_base = tx_next & link_kind = IDLE & !rx_ack_owed & !rx_releasing;
