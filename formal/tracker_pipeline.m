-- Tracker pipeline, cycle by cycle

const
  WINDOW: 2;
  SEQ: 8;
  ATTEMPTS: 2;
  SLOTS: 5;
  LENGTHS: 2;
  CREDITS: 1;
  RUN_MAX: 1;

  -- Select how a copy or verdict for the pending number is steered:
  -- 0 by distance alone, 1 to the pending image while it is valid.
  PENDING_STEER: 1;

  -- Select whether the engine commits rp from a pending image for rp:
  -- 0 no (the image must drain first), 1 yes.
  PENDING_COMMIT: 1;

type
  seq_t: 0..SEQ-1;
  attempt_t: 0..ATTEMPTS-1;
  length_t: 0..LENGTHS-1;
  slot_t: scalarset(SLOTS);
  entry_index_t: 0..WINDOW-1;
  force_t: 0..WINDOW;
  credit_t: 0..CREDITS;
  run_t: 0..RUN_MAX;

  tap_state_t: enum { EMPTY, HELD, NAKED, DELIVERED, ACKED_MISSING };
  owner_t: enum { FREE, WRITER, TABLE, PENDING, RELEASE };
  engine_t: enum { IDLE, READ, STREAM };

  entry_t: record
    state: tap_state_t;
    attempt: attempt_t;
    slot: slot_t;
  end;

  descriptor_t: record
    length: length_t;
    attempt: attempt_t;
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
  read_data: descriptor_t;
  pend_valid: boolean;
  pend_seq: seq_t;
  pend_entry: entry_t;
  pend_length: length_t;
  force: force_t;
  free_map: array [slot_t] of boolean;

  -- release engine
  engine: engine_t;
  engine_slot: slot_t;
  engine_seq: seq_t;
  engine_attempt: attempt_t;
  engine_left: 0..LENGTHS;
  missing_run: run_t;
  credits: credit_t;

  -- inputs stopped, for the deadlock check
  stopped: boolean;

  -- checker
  owner: array [slot_t] of owner_t;
  content: array [slot_t] of content_t;

function Dist(s: seq_t): seq_t;
begin
  return (s + SEQ - rp) % SEQ;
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

-- Copy rules, shared by the table entry and the pending image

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

procedure ApplyVerdict(var e: entry_t; holder: owner_t; a: attempt_t; ack: boolean; var dropped: boolean);
begin
  dropped := false;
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
        dropped := true;
      end;
    elsif a > e.attempt then
      FreeSlot(e.slot, holder);
      undefine e.slot;
      e.attempt := a;
      e.state := ack ? ACKED_MISSING : NAKED;
      dropped := true;
    end;
  case NAKED:
    if a > e.attempt then
      e.attempt := a;
      e.state := ack ? ACKED_MISSING : NAKED;
    end;
  else
  end;
end;

function ToPending(s: seq_t): boolean;
begin
  if PENDING_STEER = 1 then
    return pend_valid & pend_seq = s;
  end;
  return false;
end;

procedure RaiseForce(d: seq_t);
begin
  if d - WINDOW + 1 > force then
    force := d - WINDOW + 1;
  end;
end;

-- One cycle

procedure Cycle(start: boolean; start_offset: seq_t; start_attempt: attempt_t; start_length: length_t;
                word: boolean; cut: boolean;
                verdict: boolean; verdict_offset: seq_t; verdict_attempt: attempt_t; verdict_ack: boolean;
                credit_back: boolean);
var
  copy_valid: boolean;
  copy_seq: seq_t;
  copy_attempt: attempt_t;
  copy_length: length_t;
  copy_slot: slot_t;
  port_busy: boolean;
  touch_rp: boolean;
  taken: boolean;
  d: seq_t;
  i: entry_index_t;
  s: seq_t;
  st: tap_state_t;
  drain_ok: boolean;
  old_rp: seq_t;
  found: boolean;
  from_pending: boolean;
begin
  copy_valid := false;
  port_busy := false;
  touch_rp := false;
  old_rp := rp;

  -- Writer: cut, word, or start a new packet
  if writer_busy then
    if cut then
      FreeSlot(writer_slot, WRITER);
      writer_busy := false;
    elsif word then
      writer_words := writer_words + 1;
      if writer_words = writer_length + 1 then
        copy_valid := true;
        copy_seq := writer_seq;
        copy_attempt := writer_attempt;
        copy_length := writer_length;
        copy_slot := writer_slot;
        writer_busy := false;
      end;
    end;
  elsif start then
    found := false;
    for k: slot_t do
      if !found & free_map[k] then
        found := true;
        writer_slot := k;
      end;
    end;
    assert found "no free slot for a new copy";
    free_map[writer_slot] := false;
    Take(writer_slot, FREE, WRITER);
    writer_busy := true;
    writer_seq := (rp + start_offset) % SEQ;
    writer_attempt := start_attempt;
    writer_length := start_length;
    writer_words := 1;
    content[writer_slot].seq := writer_seq;
    content[writer_slot].attempt := start_attempt;
    content[writer_slot].length := start_length;

    -- a packet without payload is complete with its header
    if start_length = 0 then
      copy_valid := true;
      copy_seq := writer_seq;
      copy_attempt := writer_attempt;
      copy_length := writer_length;
      copy_slot := writer_slot;
      writer_busy := false;
    end;
  end;
  if !writer_busy then
    undefine writer_slot;
    undefine writer_seq;
    undefine writer_attempt;
    undefine writer_length;
    undefine writer_words;
  end;

  -- Copy
  if copy_valid then
    d := Dist(copy_seq);
    if d = 0 then
      touch_rp := true;
    end;
    if ToPending(copy_seq) then
      ApplyCopy(pend_entry, PENDING, copy_slot, copy_attempt, taken);
      if taken then
        pend_length := copy_length;
      end;
    elsif d < WINDOW then
      i := copy_seq % WINDOW;
      ApplyCopy(table[i], TABLE, copy_slot, copy_attempt, taken);
      if taken then
        sram[i].length := copy_length;
        sram[i].attempt := copy_attempt;
        port_busy := true;
      end;
    elsif d < 2 * WINDOW then
      RaiseForce(d);
      if !pend_valid then
        pend_valid := true;
        pend_seq := copy_seq;
        ClearEntry(pend_entry);
        ApplyCopy(pend_entry, PENDING, copy_slot, copy_attempt, taken);
        pend_length := copy_length;
      elsif pend_seq = copy_seq then
        ApplyCopy(pend_entry, PENDING, copy_slot, copy_attempt, taken);
        if taken then
          pend_length := copy_length;
        end;
      else
        FreeSlot(copy_slot, WRITER);
      end;
    else
      FreeSlot(copy_slot, WRITER);
    end;
  end;

  -- Verdict, after the copy of the same cycle
  if verdict then
    s := (rp + verdict_offset) % SEQ;
    d := verdict_offset;
    if d = 0 then
      touch_rp := true;
    end;
    if ToPending(s) then
      ApplyVerdict(pend_entry, PENDING, verdict_attempt, verdict_ack, taken);
      if taken then
        undefine pend_length;
      end;
    elsif d < WINDOW then
      ApplyVerdict(table[s % WINDOW], TABLE, verdict_attempt, verdict_ack, taken);
      if taken then
        undefine sram[s % WINDOW];
      end;
    elsif d < 2 * WINDOW then
      RaiseForce(d);
      if !pend_valid then
        pend_valid := true;
        pend_seq := s;
        ClearEntry(pend_entry);
        ApplyVerdict(pend_entry, PENDING, verdict_attempt, verdict_ack, taken);
        undefine pend_length;
      elsif pend_seq = s then
        ApplyVerdict(pend_entry, PENDING, verdict_attempt, verdict_ack, taken);
        if taken then
          undefine pend_length;
        end;
      end;
    end;
  end;

  -- Release engine: stream one word a credit
  if engine = STREAM then
    if credits > 0 then
      assert owner[engine_slot] = RELEASE "released slot owned by another copy";
      assert content[engine_slot].seq = engine_seq & content[engine_slot].attempt = engine_attempt
        "released slot holds another copy";
      credits := credits - 1;
      if engine_left = 0 then
        FreeSlot(engine_slot, RELEASE);
        engine := IDLE;
        undefine engine_slot;
        undefine engine_seq;
        undefine engine_attempt;
        undefine engine_left;
      else
        engine_left := engine_left - 1;
      end;
    end;
  elsif engine = READ then
    assert read_data.length = content[engine_slot].length & read_data.attempt = engine_attempt
      "descriptor read does not match the released copy";
    engine_left := read_data.length;
    engine := STREAM;
    undefine read_data;
  else
    -- commit the number at rp; a pending image for rp stands in for its entry
    i := old_rp % WINDOW;
    from_pending := pend_valid & pend_seq = rp & PENDING_COMMIT = 1;
    st := from_pending ? pend_entry.state : table[i].state;
    if rp = old_rp & !touch_rp & (st = DELIVERED | st = ACKED_MISSING | force > 0) then
      if st = DELIVERED | st = HELD then
        if missing_run > 0 then
          if credits > 0 then
            credits := credits - 1;
            missing_run := 0;
          end;
        elsif from_pending then
          read_data.length := pend_length;
          read_data.attempt := pend_entry.attempt;
          engine := READ;
          engine_slot := pend_entry.slot;
          engine_seq := rp;
          engine_attempt := pend_entry.attempt;
          assert content[engine_slot].seq = rp & content[engine_slot].attempt = engine_attempt
            "committed pending image holds another copy";
          Take(engine_slot, PENDING, RELEASE);
          pend_valid := false;
          undefine pend_seq;
          ClearEntry(pend_entry);
          undefine pend_length;
          rp := (rp + 1) % SEQ;
          if force > 0 then
            force := force - 1;
          end;
        elsif !port_busy then
          port_busy := true;
          read_data := sram[i];
          engine := READ;
          engine_slot := table[i].slot;
          engine_seq := rp;
          engine_attempt := table[i].attempt;
          assert content[engine_slot].seq = rp & content[engine_slot].attempt = engine_attempt
            "committed entry holds another copy";
          Take(engine_slot, TABLE, RELEASE);
          ClearEntry(table[i]);
          undefine sram[i];
          rp := (rp + 1) % SEQ;
          if force > 0 then
            force := force - 1;
          end;
        end;
      elsif missing_run = RUN_MAX then
        if credits > 0 then
          credits := credits - 1;
          missing_run := 0;
        end;
      else
        missing_run := missing_run + 1;
        if from_pending then
          pend_valid := false;
          undefine pend_seq;
          ClearEntry(pend_entry);
          undefine pend_length;
        end;
        ClearEntry(table[i]);
        rp := (rp + 1) % SEQ;
        if force > 0 then
          force := force - 1;
        end;
      end;
    elsif missing_run > 0 & credits > 0 then
      credits := credits - 1;
      missing_run := 0;
    end;
  end;

  -- Pending drain into a free entry
  if pend_valid then
    if Dist(pend_seq) < WINDOW then
      i := pend_seq % WINDOW;
      drain_ok := table[i].state = EMPTY;
      if pend_entry.state = HELD | pend_entry.state = DELIVERED then
        drain_ok := drain_ok & !port_busy;
      end;
      if drain_ok then
        table[i] := pend_entry;
        if pend_entry.state = HELD | pend_entry.state = DELIVERED then
          Take(pend_entry.slot, PENDING, TABLE);
          sram[i].length := pend_length;
          sram[i].attempt := pend_entry.attempt;
        end;
        pend_valid := false;
        undefine pend_seq;
        ClearEntry(pend_entry);
        undefine pend_length;
      end;
    end;
  end;

  -- Credit return from the output FIFO
  if credit_back & credits < CREDITS then
    credits := credits + 1;
  end;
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
    if pend_valid then
      pend_seq := (pend_seq + SEQ - k) % SEQ;
    end;
    if engine != IDLE then
      engine_seq := (engine_seq + SEQ - k) % SEQ;
    end;
    for j: slot_t do
      if owner[j] != FREE then
        content[j].seq := (content[j].seq + SEQ - k) % SEQ;
      end;
    end;
    rp := 0;
  end;
end;

-- A verdict in a cycle with a writer word is only explored when the word
-- completes a copy of the same number, to keep the run short.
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

-- Inputs

ruleset start_offset: 0..2*WINDOW-1; start_attempt: attempt_t; start_length: length_t;
        verdict_kind: 0..2; verdict_offset: 0..2*WINDOW-1; verdict_attempt: attempt_t;
        word: boolean; credit_back: boolean do
rule "cycle"
  !stopped &
  (verdict_kind != 0 | verdict_offset = 0 & verdict_attempt = 0) &
  (word & !writer_busy | start_offset = 0 & start_attempt = 0 & start_length = 0) &
  (!credit_back | credits < CREDITS) &
  (word | !writer_busy) &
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
        verdict_kind != 0, verdict_seq, verdict_attempt, verdict_kind = 1, credit_back);
  Normalize();
end;
end;

rule "cycle with a cut packet"
  !stopped & writer_busy
==>
begin
  Cycle(false, 0, 0, 0, false, true, false, 0, 0, false, false);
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
  if writer_busy | pend_valid | force > 0 | engine != IDLE | missing_run > 0 | credits < CREDITS then
    return false;
  end;
  for i: entry_index_t do
    if table[i].state = DELIVERED | table[i].state = ACKED_MISSING then
      if i = rp % WINDOW then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "inputs resume"
  stopped & Done()
==>
begin
  stopped := false;
end;

startstate
begin
  writer_busy := false;
  rp := 0;
  for i: entry_index_t do
    ClearEntry(table[i]);
  end;
  pend_valid := false;
  ClearEntry(pend_entry);
  force := 0;
  for k: slot_t do
    free_map[k] := true;
    owner[k] := FREE;
  end;
  engine := IDLE;
  missing_run := 0;
  credits := CREDITS;
  stopped := false;
end;

-- Properties

invariant "pending number never behind the pointer"
  pend_valid -> Dist(pend_seq) < 2 * WINDOW;

invariant "free map matches the owners"
  forall k: slot_t do free_map[k] = (owner[k] = FREE) end;

invariant "each held copy owns its own slot"
  forall i: entry_index_t do
    (table[i].state = HELD | table[i].state = DELIVERED) ->
      (owner[table[i].slot] = TABLE &
       content[table[i].slot].seq % WINDOW = i &
       content[table[i].slot].attempt = table[i].attempt &
       forall j: entry_index_t do
         (j != i & (table[j].state = HELD | table[j].state = DELIVERED)) -> table[j].slot != table[i].slot
       end)
  end;

invariant "table entries hold numbers in the window"
  forall i: entry_index_t do
    (table[i].state = HELD | table[i].state = DELIVERED) ->
      Dist(content[table[i].slot].seq) < WINDOW
  end;

invariant "pending copy owns its slot"
  (pend_valid & (pend_entry.state = HELD | pend_entry.state = DELIVERED)) ->
    (owner[pend_entry.slot] = PENDING & content[pend_entry.slot].seq = pend_seq &
     content[pend_entry.slot].attempt = pend_entry.attempt & content[pend_entry.slot].length = pend_length);

invariant "every slot has one holder"
  forall k: slot_t do
    (owner[k] = TABLE ->
       exists i: entry_index_t do (table[i].state = HELD | table[i].state = DELIVERED) & table[i].slot = k end) &
    (owner[k] = PENDING -> (pend_valid & (pend_entry.state = HELD | pend_entry.state = DELIVERED) & pend_entry.slot = k)) &
    (owner[k] = WRITER -> (writer_busy & writer_slot = k)) &
    (owner[k] = RELEASE -> (engine != IDLE & engine_slot = k))
  end;

invariant "descriptor table matches the held copy"
  forall i: entry_index_t do
    (table[i].state = HELD | table[i].state = DELIVERED) ->
      (sram[i].length = content[table[i].slot].length & sram[i].attempt = table[i].attempt)
  end;
