-- Retransmission messages and release rules

const
  WINDOW: 2;
  SEQ: 8;
  ATTEMPTS: 2;
  LAG: 1;
  RELOAD: 2;
  LOSSES: 1;
  GHOST: 16;
  SLOTS: 6;
  PLACES: 2;

  -- Select the timeout rule: 0 as first planned, 1 as revised.
  TIMEOUT_RULE: 1;

type
  seq_t: 0..SEQ-1;
  number_t: 0..GHOST-1;
  attempt_t: 0..ATTEMPTS-1;
  outcome_t: 0..ATTEMPTS;
  entry_index_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  list_index_t: 0..WINDOW+LAG-1;
  list_count_t: 0..WINDOW+LAG;
  place_t: 0..PLACES-1;

  far_state_t: enum { OUT, RESEND, ACKED, ABANDONED };
  tap_state_t: enum { EMPTY, HELD, NAKED, DELIVERED, ACKED_MISSING };
  record_kind_t: enum { PACKET, INFERRED, MISSING };

  copy_t: record
    number: number_t;
    attempt: attempt_t;
  end;

  verdict_t: record
    number: number_t;
    attempt: attempt_t;
    ack: boolean;
  end;

  -- number is the checker's identity of the packet, never read by the rules
  entry_t: record
    state: tap_state_t;
    attempt: attempt_t;
    number: number_t;
  end;

  pending_t: record
    valid: boolean;
    seq: seq_t;
    entry: entry_t;
  end;

var
  -- far-end sender
  far_base: number_t;
  far_sent: count_t;
  far_state: array [entry_index_t] of far_state_t;
  far_attempt: array [entry_index_t] of attempt_t;
  far_stopped: boolean;

  -- forward line and reverse verdicts
  forward: array [entry_index_t] of copy_t;
  forward_count: count_t;
  verdicts: array [list_index_t] of verdict_t;
  verdict_count: list_count_t;
  tap_read: list_count_t;
  far_read: list_count_t;

  -- tap tracker
  rp: seq_t;
  rp_set: boolean;
  table: array [entry_index_t] of entry_t;
  pending: array [place_t] of pending_t;
  force: count_t;
  stale_zero: 0..RELOAD-1;
  flushing: boolean;
  gap: boolean;
  stalled: boolean;

  -- checker
  accepted: array [number_t] of outcome_t;
  next_release: number_t;
  release_set: boolean;
  degraded: boolean;
  losses: 0..LOSSES;
  lost_in_row: 0..WINDOW;

-- Number arithmetic

function Dist(s: seq_t): seq_t;
begin
  return (s + SEQ - rp) % SEQ;
end;

function Ahead(origin: number_t; target: number_t): number_t;
begin
  return (target + GHOST - origin) % GHOST;
end;

function Before(a: number_t; b: number_t): boolean;
begin
  return Ahead(a, b) > 0 & Ahead(a, b) < GHOST / 2;
end;

function FarNext(): number_t;
begin
  return (far_base + far_sent) % GHOST;
end;

function Resolved(n: number_t): boolean;
begin
  return !isundefined(accepted[n]);
end;

function AcceptedAttempt(n: number_t; a: attempt_t): boolean;
begin
  if isundefined(accepted[n]) then
    return false;
  end;
  return accepted[n] = a;
end;

-- Checker actions

procedure Emit(kind: record_kind_t; e: entry_t);
var
  n: number_t;
begin
  assert release_set "release with the checker unset";
  n := next_release;
  if kind = PACKET then
    assert e.number = n "alias: packet record for another number";
    assert AcceptedAttempt(n, e.attempt) "packet record is not the copy the far end accepted";
  elsif kind = INFERRED then
    assert e.number = n "alias: inferred record for another number";
    assert Resolved(n) "inferred record before the far end resolved the number";
  else
    assert Resolved(n) "missing record before the far end resolved the number";
  end;
  undefine accepted[n];
  next_release := (n + 1) % GHOST;
end;

procedure DropCopy(c: copy_t);
begin
  if AcceptedAttempt(c.number, c.attempt) & release_set then
    if !Before(c.number, next_release) then
      assert degraded "accepted copy dropped on a healthy link";
    end;
  end;
end;

procedure Discard(e: entry_t);
begin
  assert !AcceptedAttempt(e.number, e.attempt) "accepted copy discarded";
end;

-- Tracker rules

procedure ApplyCopy(var e: entry_t; c: copy_t);
begin
  if e.state != EMPTY then
    assert e.number = c.number "alias: copy taken for another number";
  end;
  switch e.state
  case EMPTY:
    e.state := HELD;
    e.attempt := c.attempt;
    e.number := c.number;
  case NAKED:
    assert c.attempt > e.attempt "unexpected copy for a discarded attempt";
    e.state := HELD;
    e.attempt := c.attempt;
  case HELD:
    assert c.attempt > e.attempt "unexpected older copy";
    Discard(e);
    e.attempt := c.attempt;
  else
    error "unexpected copy after an ACK";
  end;
end;

procedure ApplyVerdict(var e: entry_t; v: verdict_t);
begin
  if e.state != EMPTY then
    assert e.number = v.number "alias: verdict taken for another number";
  end;
  switch e.state
  case EMPTY:
    e.attempt := v.attempt;
    e.number := v.number;
    if v.ack then
      e.state := ACKED_MISSING;
    else
      e.state := NAKED;
    end;
  case HELD:
    if v.attempt = e.attempt then
      if v.ack then
        e.state := DELIVERED;
      else
        Discard(e);
        e.state := NAKED;
      end;
    elsif v.attempt > e.attempt then
      Discard(e);
      e.attempt := v.attempt;
      if v.ack then
        e.state := ACKED_MISSING;
      else
        e.state := NAKED;
      end;
    else
      assert !v.ack "unexpected ACK for an older attempt";
    end;
  case NAKED:
    assert v.attempt > e.attempt "unexpected verdict for a discarded attempt";
    e.attempt := v.attempt;
    if v.ack then
      e.state := ACKED_MISSING;
    end;
  else
    error "unexpected verdict after an ACK";
  end;
end;

procedure Force(n: count_t);
begin
  if n > force then
    force := n;
  end;
end;

procedure ClearEntry(i: entry_index_t);
begin
  table[i].state := EMPTY;
  undefine table[i].attempt;
  undefine table[i].number;
end;

procedure ClearPlace(k: place_t);
begin
  pending[k].valid := false;
  undefine pending[k].seq;
  pending[k].entry.state := EMPTY;
  undefine pending[k].entry.attempt;
  undefine pending[k].entry.number;
end;

procedure ClearPending();
begin
  for k: place_t do
    ClearPlace(k);
  end;
end;

-- Keep a single image in place 0. The places are alike, so this keeps one
-- state for each pair of swapped queues.
procedure CompactPending();
begin
  if !pending[0].valid & pending[1].valid then
    pending[0] := pending[1];
    ClearPlace(1);
  end;
end;

procedure DropPending();
var
  c: copy_t;
begin
  for k: place_t do
    if pending[k].valid & pending[k].entry.state = HELD then
      c.number := pending[k].entry.number;
      c.attempt := pending[k].entry.attempt;
      DropCopy(c);
    end;
  end;
  ClearPending();
end;

function PlaceOf(s: seq_t): 0..PLACES;
begin
  for k: place_t do
    if pending[k].valid & pending[k].seq = s then
      return k;
    end;
  end;
  return PLACES;
end;

function EmptyPlace(): 0..PLACES;
begin
  for k: place_t do
    if !pending[k].valid then
      return k;
    end;
  end;
  return PLACES;
end;

procedure Load(s: seq_t; n: number_t);
var
  missing: seq_t;
begin
  if gap then
    missing := Dist(s);
    assert release_set "gap record with the checker unset";
    assert Ahead(next_release, n) % SEQ = missing "gap record covers the wrong count";
    for i: 0..GHOST-1 do
      if Before(next_release, n) then
        undefine accepted[next_release];
        next_release := (next_release + 1) % GHOST;
      end;
    end;
  else
    for i: 0..GHOST-1 do
      if Before(i, n) then
        undefine accepted[i];
      end;
    end;
    next_release := n;
    release_set := true;
  end;
  rp := s;
  rp_set := true;
  gap := false;
end;

procedure Reload();
begin
  assert degraded "pointer reload on a healthy link";
  DropPending();
  flushing := true;
  force := WINDOW;
  stale_zero := 0;
end;

procedure TapCopy(c: copy_t);
var
  s: seq_t;
  d: seq_t;
  k: 0..PLACES;
begin
  s := c.number % SEQ;

  if flushing then
    DropCopy(c);
    return;
  end;

  if !rp_set then
    if c.attempt != 0 then
      DropCopy(c);
      return;
    end;
    Load(s, c.number);
  end;

  d := Dist(s);
  if d < WINDOW then
    stale_zero := 0;
    ApplyCopy(table[s % WINDOW], c);
  elsif d < 2 * WINDOW then
    stale_zero := 0;
    Force(d - WINDOW + 1);
    k := PlaceOf(s);
    if k = PLACES then
      k := EmptyPlace();
      if k != PLACES then
        pending[k].valid := true;
        pending[k].seq := s;
      end;
    end;
    if k != PLACES then
      ApplyCopy(pending[k].entry, c);
    else
      DropCopy(c);
    end;
  else
    DropCopy(c);
    if c.attempt = 0 then
      if stale_zero = RELOAD - 1 then
        Reload();
      else
        stale_zero := stale_zero + 1;
      end;
    end;
  end;
end;

procedure TapVerdict(v: verdict_t);
var
  s: seq_t;
  d: seq_t;
  k: 0..PLACES;
begin
  if flushing | !rp_set then
    return;
  end;

  s := v.number % SEQ;
  d := Dist(s);
  if d < WINDOW then
    ApplyVerdict(table[s % WINDOW], v);
  elsif d < 2 * WINDOW then
    Force(d - WINDOW + 1);
    k := PlaceOf(s);
    if k = PLACES then
      k := EmptyPlace();
      if k != PLACES then
        pending[k].valid := true;
        pending[k].seq := s;
      end;
    end;
    if k != PLACES then
      ApplyVerdict(pending[k].entry, v);
    end;
  end;
end;

-- A good header proves that the far end sent its number, so an overrun
-- header forces the release even when the rest of the copy is lost.
procedure TapHeader(c: copy_t);
var
  d: seq_t;
begin
  if rp_set & !flushing then
    d := Dist(c.number % SEQ);
    if d >= WINDOW & d < 2 * WINDOW then
      Force(d - WINDOW + 1);
    end;
  end;
end;

function Releasable(): boolean;
var
  st: tap_state_t;
begin
  if !rp_set then
    return false;
  end;
  st := table[rp % WINDOW].state;
  return force > 0 | st = DELIVERED | st = ACKED_MISSING;
end;

procedure DrainPending();
var
  i: entry_index_t;
begin
  for k: place_t do
    if pending[k].valid & rp_set then
      if Dist(pending[k].seq) < WINDOW then
        i := pending[k].seq % WINDOW;
        assert table[i].state = EMPTY "pending entry written over a live entry";
        table[i] := pending[k].entry;
        ClearPlace(k);
      end;
    end;
  end;
  CompactPending();
end;

procedure ReleaseOne();
var
  i: entry_index_t;
  e: entry_t;
begin
  i := rp % WINDOW;
  e := table[i];
  switch e.state
  case DELIVERED:
    Emit(PACKET, e);
  case ACKED_MISSING:
    Emit(MISSING, e);
  case HELD:
    assert force > 0 "held copy released without force";
    Emit(INFERRED, e);
  else
    assert force > 0 "empty number released without force";
    Emit(MISSING, e);
  end;
  ClearEntry(i);
  rp := (rp + 1) % SEQ;
  if force > 0 then
    force := force - 1;
  end;

  if flushing & force = 0 then
    flushing := false;
    rp_set := false;
    gap := true;
  end;

  DrainPending();
end;

function TimeoutCondition(): boolean;
var
  st: tap_state_t;
  later: boolean;
begin
  st := table[rp % WINDOW].state;
  later := false;
  for o: 1..WINDOW-1 do
    if table[(rp + o) % WINDOW].state != EMPTY then
      later := true;
    end;
  end;
  if TIMEOUT_RULE = 0 then
    return (st = EMPTY | st = NAKED | st = HELD) & later;
  end;
  return st = HELD | st = NAKED | later;
end;

-- The timer can only expire once the far end has settled the number and
-- nothing about it is still on its way to the tap (timeout longer than the
-- far end's round trip).
function Quiet(n: number_t): boolean;
begin
  if !Resolved(n) then
    return false;
  end;
  for i: entry_index_t do
    if i < forward_count then
      if forward[i].number = n then
        return false;
      end;
    end;
  end;
  for i: list_index_t do
    if i >= tap_read & i < verdict_count then
      if verdicts[i].number = n then
        return false;
      end;
    end;
  end;
  return true;
end;

function TapBusy(): boolean;
begin
  return !stalled & Releasable();
end;

function CaughtUp(): boolean;
var
  n: number_t;
begin
  if !release_set then
    return true;
  end;
  for o: 0..GHOST/2 do
    n := (next_release + o) % GHOST;
    if Before(n, FarNext()) then
      if !isundefined(accepted[n]) then
        if accepted[n] < ATTEMPTS then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function SlotsUsed(): 0..WINDOW+PLACES;
var
  used: 0..WINDOW+PLACES;
begin
  used := 0;
  for i: entry_index_t do
    if table[i].state = HELD | table[i].state = DELIVERED then
      used := used + 1;
    end;
  end;
  for k: place_t do
    if pending[k].valid & pending[k].entry.state = HELD then
      used := used + 1;
    end;
  end;
  return used;
end;

function TapEmpty(): boolean;
begin
  for i: entry_index_t do
    if table[i].state != EMPTY then
      return false;
    end;
  end;
  return !pending[0].valid & !pending[1].valid & force = 0 & !flushing;
end;

function Quiescent(): boolean;
begin
  if !far_stopped | stalled | forward_count > 0 | tap_read < verdict_count | far_read < verdict_count then
    return false;
  end;
  for i: entry_index_t do
    if i < far_sent then
      if far_state[i] = RESEND then
        return false;
      end;
    end;
  end;
  if Releasable() then
    return false;
  end;
  if rp_set & !flushing & force = 0 then
    if TimeoutCondition() & Quiet(next_release) then
      return false;
    end;
  end;
  return true;
end;

procedure Settle();
begin
  if !stalled & rp_set & release_set & !flushing & !pending[0].valid & !pending[1].valid & force = 0 &
     forward_count = 0 & verdict_count = 0 & next_release = far_base & far_sent = 0 then
    degraded := false;
    losses := 0;
  end;
end;

procedure Compact();
begin
  while tap_read > 0 & far_read > 0 do
    for i: list_index_t do
      if i + 1 < verdict_count then
        verdicts[i] := verdicts[i + 1];
      end;
    end;
    undefine verdicts[verdict_count - 1];
    verdict_count := verdict_count - 1;
    tap_read := tap_read - 1;
    far_read := far_read - 1;
  end;
end;

-- Renumber every packet one lower so that the far end's oldest number
-- stays 0. The rules only use differences, so this keeps one state for
-- each class of shifted states.
procedure ShiftDown();
var
  saved: outcome_t;
  first_entry: entry_t;
begin
  for i: entry_index_t do
    if i < forward_count then
      forward[i].number := (forward[i].number + GHOST - 1) % GHOST;
    end;
  end;
  for i: list_index_t do
    if i < verdict_count then
      verdicts[i].number := (verdicts[i].number + GHOST - 1) % GHOST;
    end;
  end;

  if !isundefined(rp) then
    rp := (rp + SEQ - 1) % SEQ;
  end;
  for k: place_t do
    if pending[k].valid then
      pending[k].seq := (pending[k].seq + SEQ - 1) % SEQ;
      pending[k].entry.number := (pending[k].entry.number + GHOST - 1) % GHOST;
    end;
  end;
  first_entry := table[0];
  for i: entry_index_t do
    if i + 1 < WINDOW then
      table[i] := table[i + 1];
    else
      table[i] := first_entry;
    end;
    if table[i].state != EMPTY then
      table[i].number := (table[i].number + GHOST - 1) % GHOST;
    end;
  end;

  if isundefined(accepted[0]) then
    for i: number_t do
      if i + 1 < GHOST then
        if isundefined(accepted[i + 1]) then
          undefine accepted[i];
        else
          accepted[i] := accepted[i + 1];
        end;
      end;
    end;
    undefine accepted[GHOST - 1];
  else
    saved := accepted[0];
    for i: number_t do
      if i + 1 < GHOST then
        if isundefined(accepted[i + 1]) then
          undefine accepted[i];
        else
          accepted[i] := accepted[i + 1];
        end;
      end;
    end;
    accepted[GHOST - 1] := saved;
  end;
  if release_set then
    next_release := (next_release + GHOST - 1) % GHOST;
  end;
end;

-- Far end

rule "far end sends a new packet"
  !far_stopped & far_sent < WINDOW & forward_count < WINDOW &
  Ahead(release_set ? next_release : far_base, FarNext()) < GHOST / 2 - 1
==>
begin
  forward[forward_count].number := FarNext();
  forward[forward_count].attempt := 0;
  forward_count := forward_count + 1;
  far_state[far_sent] := OUT;
  far_attempt[far_sent] := 0;
  far_sent := far_sent + 1;
end;

rule "far end stops sending new packets"
  !far_stopped
==>
begin
  far_stopped := true;
end;

ruleset o: entry_index_t do
rule "far end resends after a NAK"
  o < far_sent & far_state[o] = RESEND & forward_count < WINDOW
==>
begin
  far_attempt[o] := far_attempt[o] + 1;
  far_state[o] := OUT;
  forward[forward_count].number := (far_base + o) % GHOST;
  forward[forward_count].attempt := far_attempt[o];
  forward_count := forward_count + 1;
end;
end;

rule "far end reads a verdict"
  far_read < verdict_count & far_read + 1 <= tap_read + LAG
==>
var
  v: verdict_t;
  o: number_t;
begin
  v := verdicts[far_read];
  far_read := far_read + 1;
  o := Ahead(far_base, v.number);
  assert o < far_sent "verdict outside the far end's window";
  assert far_state[o] = OUT & far_attempt[o] = v.attempt "verdict the far end does not expect";
  if v.ack then
    far_state[o] := ACKED;
  elsif v.attempt = ATTEMPTS - 1 then
    far_state[o] := ABANDONED;
  else
    far_state[o] := RESEND;
  end;

  while far_sent > 0 & (far_state[0] = ACKED | far_state[0] = ABANDONED) do
    for i: entry_index_t do
      if i + 1 < far_sent then
        far_state[i] := far_state[i + 1];
        far_attempt[i] := far_attempt[i + 1];
      end;
    end;
    undefine far_state[far_sent - 1];
    undefine far_attempt[far_sent - 1];
    far_sent := far_sent - 1;
    if !release_set then
      undefine accepted[far_base];
    end;
    ShiftDown();
  end;

  Compact();
  Settle();
end;

-- Line: the copy passes the tap, then the far-end receiver gives its verdict.

-- seen: 0 lost, 1 taken whole, 2 only its header taken (the packet is cut)
ruleset seen: 0..2; ack: boolean do
rule "copy passes the tap and the receiver"
  forward_count > 0 & (seen = 1 | losses < LOSSES) & (stalled | !TapBusy())
==>
var
  c: copy_t;
begin
  c := forward[0];
  for i: entry_index_t do
    if i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  undefine forward[forward_count - 1];
  forward_count := forward_count - 1;

  if !release_set | !Before(c.number, next_release) then
    if ack then
      accepted[c.number] := c.attempt;
    elsif c.attempt = ATTEMPTS - 1 then
      accepted[c.number] := ATTEMPTS;
    end;
  end;
  verdicts[verdict_count].number := c.number;
  verdicts[verdict_count].attempt := c.attempt;
  verdicts[verdict_count].ack := ack;
  verdict_count := verdict_count + 1;

  -- Losing a whole window of copies in a row is an outage of the tap.
  if seen = 1 then
    lost_in_row := 0;
    TapCopy(c);
  else
    if seen = 2 then
      TapHeader(c);
    end;
    losses := losses + 1;
    lost_in_row := lost_in_row + 1;
    if lost_in_row = WINDOW then
      degraded := true;
      lost_in_row := 0;
    end;
  end;
  Settle();
end;
end;

ruleset seen: boolean do
rule "verdict reaches the tap"
  tap_read < verdict_count & (seen | losses < LOSSES) & (stalled | !TapBusy())
==>
var
  v: verdict_t;
begin
  v := verdicts[tap_read];
  tap_read := tap_read + 1;
  if seen then
    TapVerdict(v);
  else
    losses := losses + 1;
  end;
  Compact();
  Settle();
end;
end;

-- Tap

rule "tap releases a number"
  !stalled & Releasable()
==>
begin
  ReleaseOne();
  Settle();
end;

rule "release timeout"
  !stalled & rp_set & !flushing & force = 0 & !Releasable() & TimeoutCondition() & Quiet(next_release)
==>
begin
  force := 1;
  ReleaseOne();
  Settle();
end;

rule "record port stalls"
  !stalled
==>
begin
  stalled := true;
  degraded := true;
end;

rule "record port resumes"
  stalled
==>
begin
  stalled := false;
  Settle();
end;

rule "tap reset"
  !degraded
==>
begin
  rp_set := false;
  undefine rp;
  for i: entry_index_t do
    ClearEntry(i);
  end;
  ClearPending();
  force := 0;
  stale_zero := 0;
  flushing := false;
  gap := false;
  release_set := false;
  undefine next_release;
  degraded := true;
end;

startstate
begin
  far_base := 0;
  far_sent := 0;
  far_stopped := false;
  forward_count := 0;
  verdict_count := 0;
  tap_read := 0;
  far_read := 0;
  rp_set := false;
  for i: entry_index_t do
    ClearEntry(i);
  end;
  ClearPending();
  force := 0;
  stale_zero := 0;
  flushing := false;
  gap := false;
  stalled := false;
  release_set := false;
  degraded := true;
  losses := 0;
  lost_in_row := 0;
end;

-- Properties

invariant "pointer matches the checker"
  !rp_set | (release_set & next_release % SEQ = rp);

invariant "slots within the buffer"
  SlotsUsed() <= SLOTS;

invariant "pending only in the overrun range"
  forall k: place_t do
    !pending[k].valid |
      (rp_set & Dist(pending[k].seq) >= WINDOW & Dist(pending[k].seq) < 2 * WINDOW & force > 0)
  end;

invariant "pending places hold different numbers"
  !(pending[0].valid & pending[1].valid & pending[0].seq = pending[1].seq);

invariant "every accepted packet released once the far end stops"
  !Quiescent() | (TapEmpty() & (degraded | CaughtUp()));
