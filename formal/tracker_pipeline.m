-- Tracker pipeline, cycle by cycle

const
  WINDOW: 2;
  SEQ: 8;

  -- One attempt keeps the run within 5 minutes. Replacement by a newer
  -- attempt is checked in the messages model.
  ATTEMPTS: 1;
  PLACES: 2;
  LENGTHS: 2;
  RUN_MAX: 1;

  -- Full slots: window, packet writer and two shared by the pending queue
  -- and released packets, one fewer than the design's ratio, to keep the run
  -- within 5 minutes. One more slot is the short one, which fits only a
  -- packet without payload.
  SLOTS: WINDOW + 4;

type
  seq_t: 0..SEQ-1;
  attempt_t: 0..ATTEMPTS-1;
  length_t: 0..LENGTHS-1;
  slot_t: scalarset(SLOTS);
  entry_index_t: 0..WINDOW-1;
  place_t: 0..PLACES-1;
  place_pick_t: 0..PLACES;
  force_t: 0..WINDOW;
  run_t: 0..RUN_MAX;

  tap_state_t: enum { EMPTY, HELD, NAKED, DELIVERED, ACKED_MISSING };
  owner_t: enum { FREE, OFFER, WRITER, TABLE, PENDING, RELEASE };

  entry_t: record
    state: tap_state_t;
    attempt: attempt_t;
    slot: slot_t;
  end;

  image_t: record
    valid: boolean;
    seq: seq_t;
    entry: entry_t;
    length: length_t;
  end;

  descriptor_t: record
    length: length_t;
    attempt: attempt_t;
  end;

  packet_t: record
    valid: boolean;
    seq: seq_t;
    slot: slot_t;
    attempt: attempt_t;
    length: length_t;
    left: length_t;
    first: boolean;
  end;

  beat_t: record
    valid: boolean;
    missing: boolean;
    slot: slot_t;
    last: boolean;
  end;

  content_t: record
    seq: seq_t;
    attempt: attempt_t;
    length: length_t;
  end;

var
  -- packet writer
  writer_busy: boolean;
  writer_slot: slot_t;
  writer_seq: seq_t;
  writer_attempt: attempt_t;
  writer_length: length_t;
  writer_words: 0..LENGTHS;

  -- tracker
  rp: seq_t;
  table: array [entry_index_t] of entry_t;
  sram: array [entry_index_t] of descriptor_t;
  table_write: boolean;
  rp_touched: boolean;
  pending: array [place_t] of image_t;
  force: force_t;
  free_map: array [slot_t] of boolean;
  offer_valid: boolean;
  offer_slot: slot_t;
  short_slot: slot_t;

  -- release engine and the beat waiting for its bank read
  read: packet_t;
  queued: packet_t;
  stream: packet_t;
  missing_run: run_t;
  release_beat: beat_t;

  -- inputs stopped, for the deadlock check
  stopped: boolean;

  -- checker
  owner: array [slot_t] of owner_t;
  content: array [slot_t] of content_t;
  next_record: seq_t;

function Dist(s: seq_t): seq_t;
begin
  return (s + SEQ - rp) % SEQ;
end;

function Holds(st: tap_state_t): boolean;
begin
  return st = HELD | st = DELIVERED;
end;

procedure Take(slot: slot_t; previous: owner_t; next_owner: owner_t);
begin
  assert owner[slot] = previous "slot taken from the wrong owner";
  owner[slot] := next_owner;
end;

procedure FreeSlot(slot: slot_t; previous: owner_t);
begin
  assert owner[slot] = previous "slot freed by a copy that does not own it";
  owner[slot] := FREE;
  undefine content[slot];
  free_map[slot] := true;
end;

procedure ClearEntry(var e: entry_t);
begin
  e.state := EMPTY;
  undefine e.attempt;
  undefine e.slot;
end;

procedure ClearImage(var m: image_t);
begin
  m.valid := false;
  undefine m.seq;
  ClearEntry(m.entry);
  undefine m.length;
end;

procedure ClearPacket(var p: packet_t);
begin
  p.valid := false;
  undefine p.seq;
  undefine p.slot;
  undefine p.attempt;
  undefine p.length;
  undefine p.left;
  undefine p.first;
end;

procedure ClearBeat(var b: beat_t);
begin
  b.valid := false;
  undefine b.missing;
  undefine b.slot;
  undefine b.last;
end;

-- Copy rules, shared by the table entry and the pending images

procedure ApplyCopy(var e: entry_t; holder: owner_t; slot: slot_t; a: attempt_t; var taken: boolean);
begin
  taken := false;
  switch e.state
  case EMPTY:
    taken := true;
  case NAKED:
    taken := a > e.attempt;
  case HELD:
    if a > e.attempt then
      FreeSlot(e.slot, holder);
      taken := true;
    end;
  else
    taken := false;
  end;
  if taken then
    e.state := HELD;
    e.attempt := a;
    e.slot := slot;
    Take(slot, WRITER, holder);
  else
    FreeSlot(slot, WRITER);
  end;
end;

procedure ApplyVerdict(var e: entry_t; holder: owner_t; a: attempt_t; ack: boolean);
begin
  switch e.state
  case EMPTY:
    e.attempt := a;
    e.state := ack ? ACKED_MISSING : NAKED;
  case HELD:
    if a = e.attempt then
      if ack then
        e.state := DELIVERED;
      else
        FreeSlot(e.slot, holder);
        undefine e.slot;
        e.state := NAKED;
      end;
    elsif a > e.attempt then
      FreeSlot(e.slot, holder);
      undefine e.slot;
      e.attempt := a;
      e.state := ack ? ACKED_MISSING : NAKED;
    end;
  case NAKED:
    if a > e.attempt then
      e.attempt := a;
      e.state := ack ? ACKED_MISSING : NAKED;
    end;
  else
  end;
end;

function PlaceOf(s: seq_t): place_pick_t;
begin
  for k: place_t do
    if pending[k].valid & pending[k].seq = s then
      return k;
    end;
  end;
  return PLACES;
end;

function Raise(current: force_t; d: seq_t): force_t;
begin
  if d >= WINDOW & d < 2 * WINDOW & d - WINDOW + 1 > current then
    return d - WINDOW + 1;
  end;
  return current;
end;

function EngineCount(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if read.valid then n := n + 1; end;
  if queued.valid then n := n + 1; end;
  if stream.valid then n := n + 1; end;
  return n;
end;

-- One cycle

procedure Cycle(start: boolean; start_offset: seq_t; start_attempt: attempt_t; start_length: length_t;
                word: boolean; cut: boolean;
                verdict: boolean; verdict_offset: seq_t; verdict_attempt: attempt_t; verdict_ack: boolean;
                ready: boolean);
var
  copy_valid: boolean;
  copy_seq: seq_t;
  copy_attempt: attempt_t;
  copy_length: length_t;
  copy_slot: slot_t;
  copy_distance: seq_t;
  copy_place: place_pick_t;
  copy_in_window: boolean;
  copy_new: boolean;
  copy_new_place: place_t;
  copy_image: image_t;
  verdict_seq: seq_t;
  verdict_place: place_pick_t;
  verdict_new: boolean;
  verdict_new_place: place_t;
  verdict_image: image_t;
  raise: force_t;
  forced: boolean;
  blocked: boolean;
  st: tap_state_t;
  commit_packet: boolean;
  commit_missing: boolean;
  drain_now: boolean;
  drain_place: place_t;
  touch_rp: boolean;
  touch_next: boolean;
  table_write_next: boolean;
  idle: boolean;
  output_free: boolean;
  issue_run: boolean;
  issue_beat: boolean;
  stream_done: boolean;
  stream_free: boolean;
  issued: beat_t;
  released_slot: slot_t;
  released: boolean;
  take: boolean;
  swap: boolean;
  map_has_full: boolean;
  map_has_short: boolean;
  taken: boolean;
  i: entry_index_t;
  found: boolean;
begin
  copy_valid := false;
  take := false;
  raise := 0;
  forced := force > 0;
  touch_rp := false;
  touch_next := false;
  table_write_next := false;
  ClearImage(copy_image);
  ClearImage(verdict_image);
  copy_new := false;
  verdict_new := false;

  -- Writer: cut, word, or take the offered slot at a header
  if writer_busy then
    if cut then
      FreeSlot(writer_slot, WRITER);
      writer_busy := false;
    elsif word then
      writer_words := writer_words + 1;
      if writer_words = writer_length + 1 then
        copy_valid := true;
        writer_busy := false;
      end;
    end;
  elsif start then
    assert offer_valid & (offer_slot != short_slot | start_length = 0) "header without a fitting slot";
    take := true;
    writer_slot := offer_slot;
    Take(writer_slot, OFFER, WRITER);
    writer_busy := true;
    writer_seq := (rp + start_offset) % SEQ;
    writer_attempt := start_attempt;
    writer_length := start_length;
    writer_words := 1;
    content[writer_slot].seq := writer_seq;
    content[writer_slot].attempt := start_attempt;
    content[writer_slot].length := start_length;

    -- force from the header of an overrun copy
    raise := Raise(raise, start_offset);

    -- a packet without payload is complete with its header
    if start_length = 0 then
      copy_valid := true;
      writer_busy := false;
    end;
  end;
  if copy_valid then
    copy_seq := writer_seq;
    copy_attempt := writer_attempt;
    copy_length := writer_length;
    copy_slot := writer_slot;
    copy_distance := Dist(copy_seq);
  end;
  if !writer_busy then
    undefine writer_slot;
    undefine writer_seq;
    undefine writer_attempt;
    undefine writer_length;
    undefine writer_words;
  end;
  if verdict then
    verdict_seq := (rp + verdict_offset) % SEQ;
  end;

  -- Decide the commit from the state at the start of the cycle
  i := rp % WINDOW;
  st := table[i].state;
  blocked := rp_touched | PlaceOf(rp) != PLACES;
  if copy_valid then
    blocked := blocked | copy_distance = 0;
  end;
  if verdict then
    blocked := blocked | verdict_offset = 0;
  end;
  idle := EngineCount() = 0;
  commit_packet := !blocked & (st = DELIVERED | st = HELD & forced) & !table_write & EngineCount() < 2;
  commit_missing := !blocked & (st = ACKED_MISSING | (st = EMPTY | st = NAKED) & forced) & idle &
                    missing_run < RUN_MAX;

  -- Decide the drain, which yields to every copy for the window
  copy_place := PLACES;
  copy_in_window := false;
  if copy_valid then
    copy_place := PlaceOf(copy_seq);
    copy_in_window := copy_place = PLACES & copy_distance < WINDOW;
  end;
  drain_now := false;
  for k: place_t do
    if !drain_now & pending[k].valid & Dist(pending[k].seq) < WINDOW & !copy_in_window then
      drain_now := true;
      drain_place := k;
    end;
  end;

  -- Copy
  if copy_valid then
    if copy_distance = 0 then
      touch_rp := true;
    end;
    if copy_distance = 1 then
      touch_next := true;
    end;
    raise := Raise(raise, copy_distance);
    if copy_place != PLACES then
      ApplyCopy(pending[copy_place].entry, PENDING, copy_slot, copy_attempt, taken);
      if taken then
        pending[copy_place].length := copy_length;
      end;
    elsif copy_in_window then
      i := copy_seq % WINDOW;
      ApplyCopy(table[i], TABLE, copy_slot, copy_attempt, taken);
      if taken then
        sram[i].length := copy_length;
        sram[i].attempt := copy_attempt;
        table_write_next := true;
      end;
    elsif copy_distance < 2 * WINDOW then
      for k: place_t do
        if !copy_new & (!pending[k].valid | drain_now & drain_place = k) then
          copy_new := true;
          copy_new_place := k;
        end;
      end;
      if copy_new then
        copy_image.valid := true;
        copy_image.seq := copy_seq;
        ApplyCopy(copy_image.entry, PENDING, copy_slot, copy_attempt, taken);
        copy_image.length := copy_length;
      else
        FreeSlot(copy_slot, WRITER);
      end;
    else
      FreeSlot(copy_slot, WRITER);
    end;
  end;

  -- Verdict, after the copy of the same cycle
  if verdict then
    if verdict_offset = 0 then
      touch_rp := true;
    end;
    if verdict_offset = 1 then
      touch_next := true;
    end;
    raise := Raise(raise, verdict_offset);
    verdict_place := PlaceOf(verdict_seq);
    if verdict_place != PLACES then
      ApplyVerdict(pending[verdict_place].entry, PENDING, verdict_attempt, verdict_ack);
      if !Holds(pending[verdict_place].entry.state) then
        undefine pending[verdict_place].length;
      end;
    elsif copy_new & verdict_seq = copy_seq then
      ApplyVerdict(copy_image.entry, PENDING, verdict_attempt, verdict_ack);
      if !Holds(copy_image.entry.state) then
        undefine copy_image.length;
      end;
    elsif verdict_offset < WINDOW then
      i := verdict_seq % WINDOW;
      ApplyVerdict(table[i], TABLE, verdict_attempt, verdict_ack);
      if !Holds(table[i].state) then
        undefine sram[i];
      end;
    else
      for k: place_t do
        if !verdict_new & !pending[k].valid & !(copy_new & copy_new_place = k) then
          verdict_new := true;
          verdict_new_place := k;
        end;
      end;
      if verdict_new then
        verdict_image.valid := true;
        verdict_image.seq := verdict_seq;
        ApplyVerdict(verdict_image.entry, PENDING, verdict_attempt, verdict_ack);
      end;
    end;
  end;

  -- Drain one image into its entry
  if drain_now then
    i := pending[drain_place].seq % WINDOW;
    assert table[i].state = EMPTY "pending image written over a live entry";
    if Dist(pending[drain_place].seq) = 0 then
      touch_rp := true;
    end;
    if Dist(pending[drain_place].seq) = 1 then
      touch_next := true;
    end;
    table[i] := pending[drain_place].entry;
    if Holds(table[i].state) then
      Take(table[i].slot, PENDING, TABLE);
      sram[i].length := pending[drain_place].length;
      sram[i].attempt := table[i].attempt;
      table_write_next := true;
    end;
    table_write_next := true;
    ClearImage(pending[drain_place]);
  end;
  if copy_new then
    pending[copy_new_place] := copy_image;
  end;
  if verdict_new then
    pending[verdict_new_place] := verdict_image;
  end;

  -- Issue a beat or the missing run, and read the beat in front of the bank
  output_free := !release_beat.valid | ready;
  issue_run := output_free & missing_run > 0 & (!stream.valid | stream.first);
  issue_beat := output_free & stream.valid & !issue_run;
  stream_done := issue_beat & stream.left = 0;
  stream_free := !stream.valid | stream_done;
  ClearBeat(issued);
  if issue_run then
    issued.valid := true;
    issued.missing := true;
    next_record := (next_record + missing_run) % SEQ;
    missing_run := 0;
  elsif issue_beat then
    assert owner[stream.slot] = RELEASE "released slot owned by another copy";
    assert content[stream.slot].seq = stream.seq & content[stream.slot].attempt = stream.attempt
      "released slot holds another copy";
    if stream.first then
      assert stream.seq = next_record "record out of order";
      next_record := (next_record + 1) % SEQ;
    end;
    issued.valid := true;
    issued.missing := false;
    issued.slot := stream.slot;
    issued.last := stream.left = 0;
    stream.first := false;
    if stream.left > 0 then
      stream.left := stream.left - 1;
    end;
  end;

  released := false;
  if ready & release_beat.valid & !release_beat.missing then
    assert owner[release_beat.slot] = RELEASE "bank read from a slot that no longer holds the released copy";
    if release_beat.last then
      released := true;
      released_slot := release_beat.slot;
    end;
  end;
  if output_free then
    release_beat := issued;
  end;

  -- Move packets through read, queue and stream
  if read.valid then
    assert read.length = content[read.slot].length & read.attempt = content[read.slot].attempt
      "descriptor read does not match the released copy";
  end;
  if stream_done then
    ClearPacket(stream);
  end;
  if stream_free & queued.valid then
    stream := queued;
    ClearPacket(queued);
    if read.valid then
      queued := read;
    end;
  elsif stream_free & read.valid then
    stream := read;
  elsif read.valid then
    queued := read;
  end;
  if stream_free & stream.valid then
    stream.first := true;
    stream.left := stream.length;
  end;
  ClearPacket(read);

  -- Commit the number at rp
  i := rp % WINDOW;
  if commit_packet then
    read.valid := true;
    read.seq := rp;
    read.slot := table[i].slot;
    read.attempt := table[i].attempt;
    read.length := sram[i].length;
    assert content[read.slot].seq = rp & content[read.slot].attempt = read.attempt
      "committed entry holds another copy";
    Take(read.slot, TABLE, RELEASE);
    ClearEntry(table[i]);
    undefine sram[i];
  elsif commit_missing then
    assert (next_record + missing_run) % SEQ = rp "missing number out of order";
    missing_run := missing_run + 1;
    ClearEntry(table[i]);
  end;

  -- Offer a slot: a full one first, the short one only when no full one is free
  map_has_full := false;
  map_has_short := free_map[short_slot];
  for k: slot_t do
    if free_map[k] & k != short_slot then
      map_has_full := true;
    end;
  end;
  swap := offer_valid & offer_slot = short_slot & map_has_full & !take;
  if released then
    FreeSlot(released_slot, RELEASE);
  end;
  if !offer_valid | take | swap then
    if swap then
      Take(short_slot, OFFER, FREE);
      free_map[short_slot] := true;
    end;
    offer_valid := false;
    undefine offer_slot;
    found := false;
    for k: slot_t do
      if !found & map_has_full & k != short_slot & free_map[k] & !(released & k = released_slot) then
        found := true;
        offer_slot := k;
      end;
    end;
    if !found & !map_has_full & map_has_short & !(swap) then
      found := true;
      offer_slot := short_slot;
    end;
    if !found & !map_has_full & !map_has_short & released then
      found := true;
      offer_slot := released_slot;
    end;
    if found then
      offer_valid := true;
      free_map[offer_slot] := false;
      Take(offer_slot, FREE, OFFER);
    end;
  end;

  -- Pointer, forced count and the registered flags
  if commit_packet | commit_missing then
    rp := (rp + 1) % SEQ;
    rp_touched := touch_next;
    if raise < force then
      raise := force;
    end;
    if raise > 0 then
      raise := raise - 1;
    end;
  else
    rp_touched := touch_rp;
    if raise < force then
      raise := force;
    end;
  end;
  force := raise;
  table_write := table_write_next;
end;

-- Renumber so that rp is 0. The rules only use distances from rp, so
-- this keeps one state for each class of shifted states.
procedure Normalize();
var
  k: seq_t;
  rotated: array [entry_index_t] of entry_t;
  rotated_sram: array [entry_index_t] of descriptor_t;
begin
  k := rp;
  if k != 0 then
    for i: entry_index_t do
      rotated[i] := table[(i + k) % WINDOW];
      rotated_sram[i] := sram[(i + k) % WINDOW];
    end;
    table := rotated;
    sram := rotated_sram;
    if writer_busy then
      writer_seq := (writer_seq + SEQ - k) % SEQ;
    end;
    for p: place_t do
      if pending[p].valid then
        pending[p].seq := (pending[p].seq + SEQ - k) % SEQ;
      end;
    end;
    if read.valid then
      read.seq := (read.seq + SEQ - k) % SEQ;
    end;
    if queued.valid then
      queued.seq := (queued.seq + SEQ - k) % SEQ;
    end;
    if stream.valid then
      stream.seq := (stream.seq + SEQ - k) % SEQ;
    end;
    for j: slot_t do
      if owner[j] != FREE & owner[j] != OFFER then
        content[j].seq := (content[j].seq + SEQ - k) % SEQ;
      end;
    end;
    next_record := (next_record + SEQ - k) % SEQ;
    rp := 0;
  end;
end;

-- A verdict in a cycle with a writer word is only explored when the word
-- completes a copy of the same number, to keep the run short. For the same
-- reason a verdict names at most the first overrun number, and a NAK only a
-- number in the window.
function Completes(word: boolean; start_length: length_t): boolean;
begin
  if !word then
    return false;
  end;
  if writer_busy then
    return writer_words = writer_length;
  end;
  return start_length = 0;
end;

function Fits(start_length: length_t): boolean;
begin
  return offer_valid & (offer_slot != short_slot | start_length = 0);
end;

-- Inputs: verdict_kind 0 none, 1 ACK, 2 NAK. The record port stalls only
-- while the last beat of a packet waits for its bank read.

ruleset start_offset: 0..2*WINDOW-1; start_attempt: attempt_t; start_length: length_t;
        verdict_kind: 0..2; verdict_offset: 0..WINDOW; verdict_attempt: attempt_t;
        word: boolean; ready: boolean do
rule "cycle"
  !stopped & (ready | release_beat.valid & !release_beat.missing & release_beat.last) &
  (verdict_kind != 0 | verdict_offset = 0 & verdict_attempt = 0) &
  (verdict_kind != 2 | verdict_offset < WINDOW) &
  (word & !writer_busy | start_offset = 0 & start_attempt = 0 & start_length = 0) &
  (word | !writer_busy) &
  (!word | writer_busy | Fits(start_length)) &
  (verdict_kind = 0 | !word |
   Completes(word, start_length) & verdict_offset = (writer_busy ? writer_seq : start_offset))
==>
var
  start_offset_seq: seq_t;
  verdict_seq: seq_t;
begin
  start_offset_seq := start_offset;
  verdict_seq := verdict_offset;
  Cycle(word & !writer_busy, start_offset_seq, start_attempt, start_length, word, false,
        verdict_kind != 0, verdict_seq, verdict_attempt, verdict_kind = 1, ready);
  Normalize();
end;
end;

rule "cycle with a cut packet"
  !stopped & writer_busy
==>
begin
  Cycle(false, 0, 0, 0, false, true, false, 0, 0, false, true);
  Normalize();
end;

rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "idle cycle after the inputs stop"
  stopped
==>
begin
  Cycle(false, 0, 0, 0, true, false, false, 0, 0, false, true);
  Normalize();
end;

function Done(): boolean;
begin
  if writer_busy | force > 0 | EngineCount() > 0 | missing_run > 0 | release_beat.valid then
    return false;
  end;
  for k: place_t do
    if pending[k].valid then
      return false;
    end;
  end;
  if table[rp % WINDOW].state = DELIVERED | table[rp % WINDOW].state = ACKED_MISSING then
    return false;
  end;
  return true;
end;

rule "inputs resume"
  stopped & Done()
==>
begin
  stopped := false;
end;

ruleset k: slot_t do
startstate
begin
  writer_busy := false;
  rp := 0;
  for i: entry_index_t do
    ClearEntry(table[i]);
  end;
  table_write := false;
  rp_touched := true;
  for p: place_t do
    ClearImage(pending[p]);
  end;
  force := 0;
  for j: slot_t do
    free_map[j] := true;
    owner[j] := FREE;
  end;
  short_slot := k;
  offer_valid := false;
  ClearPacket(read);
  ClearPacket(queued);
  ClearPacket(stream);
  missing_run := 0;
  ClearBeat(release_beat);
  stopped := false;
  next_record := 0;
end;
end;

-- Properties

function ReleaseHolds(k: slot_t): boolean;
begin
  return (read.valid & read.slot = k) | (queued.valid & queued.slot = k) | (stream.valid & stream.slot = k) |
         (release_beat.valid & !release_beat.missing & release_beat.slot = k);
end;

invariant "pending numbers never behind the pointer"
  forall p: place_t do pending[p].valid -> Dist(pending[p].seq) < 2 * WINDOW end;

invariant "pending places hold different numbers"
  !(pending[0].valid & pending[1].valid & pending[0].seq = pending[1].seq);

invariant "free map matches the owners"
  forall k: slot_t do free_map[k] = (owner[k] = FREE) end;

invariant "offered slot is reserved"
  forall k: slot_t do (owner[k] = OFFER) = (offer_valid & offer_slot = k) end;

invariant "short slot holds only a packet without payload"
  (owner[short_slot] != FREE & owner[short_slot] != OFFER) -> content[short_slot].length = 0;

invariant "each held copy owns its own slot"
  forall i: entry_index_t do
    Holds(table[i].state) ->
      (owner[table[i].slot] = TABLE &
       content[table[i].slot].seq % WINDOW = i &
       content[table[i].slot].attempt = table[i].attempt &
       forall j: entry_index_t do
         (j != i & Holds(table[j].state)) -> table[j].slot != table[i].slot
       end)
  end;

invariant "table entries hold numbers in the window"
  forall i: entry_index_t do
    Holds(table[i].state) -> Dist(content[table[i].slot].seq) < WINDOW
  end;

invariant "pending copies own their slots"
  forall p: place_t do
    (pending[p].valid & Holds(pending[p].entry.state)) ->
      (owner[pending[p].entry.slot] = PENDING & content[pending[p].entry.slot].seq = pending[p].seq &
       content[pending[p].entry.slot].attempt = pending[p].entry.attempt &
       content[pending[p].entry.slot].length = pending[p].length)
  end;

invariant "every slot has one holder"
  forall k: slot_t do
    (owner[k] = TABLE ->
       exists i: entry_index_t do Holds(table[i].state) & table[i].slot = k end) &
    (owner[k] = PENDING ->
       exists p: place_t do pending[p].valid & Holds(pending[p].entry.state) & pending[p].entry.slot = k end) &
    (owner[k] = WRITER -> (writer_busy & writer_slot = k)) &
    (owner[k] = RELEASE -> ReleaseHolds(k))
  end;

invariant "descriptor table matches the held copy"
  forall i: entry_index_t do
    Holds(table[i].state) ->
      (sram[i].length = content[table[i].slot].length & sram[i].attempt = table[i].attempt)
  end;
