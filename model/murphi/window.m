-- ============================================================================
-- window.m  Message model of the station receive window
-- ============================================================================

-- One station, two lanes with one staging slot each, a window of three slots
-- and sequence numbers modulo 12. The sender numbers its PBs 0..PBS-1 (the
-- ghost "abs" number) and puts SSN = (SSN_BASE + abs) mod SSN_MOD on the
-- wire, so the run crosses the SSN wrap. Time is abstract: the head's age
-- stamp may expire at any moment. A window is closed only once the sender
-- has given up every PB below the head and no older copy waits in a lane,
-- which stands for an aging limit longer than the sender's PB lifetime.

const
  LANES         : 2;
  WINDOW        : 3;
  SSN_MOD       : 12;
  SSN_BASE      : 10;
  PBS           : 5;
  SENDER_WINDOW : 2;
  EVENT_DEPTH   : 2;
  ADVANCE_DEPTH : 1;

  -- release keeps the station busy until its advances are taken
  BUSY_COVERS_ADVANCE : true;

  -- aging may discard a landed head whose next frame is incomplete
  STALLED_DISCARD : true;

  -- that discard also needs a hole, since the stalled mark may be stale
  HOLE_DISCARD : true;

type
  lane_t    : 0..LANES-1;
  slot_t    : 0..WINDOW-1;
  ssn_t     : 0..SSN_MOD-1;
  abs_t     : 0..PBS-1;
  head_abs_t: 0..PBS+WINDOW;
  count_t   : 0..PBS;

  staging_state_t : enum { FREE, JUDGE, QUEUED };
  fate_t          : enum { NONE, ACCEPTED, RELEASED, DISCARDED };
  event_kind_t    : enum { OPENED, DROPPED };

  staging_t : record
    state  : staging_state_t;
    pb     : abs_t;
    oldest : boolean;
    bad    : boolean;
  end;

  landing_t : record
    valid : boolean;
    pb    : abs_t;
  end;

  event_t : record
    kind     : event_kind_t;
    head     : ssn_t;
    head_abs : head_abs_t;
  end;

var
  -- sender
  acked       : array [abs_t] of boolean;
  sender_base : count_t;

  -- lanes and merge
  staging : array [lane_t] of staging_t;
  landing : array [lane_t] of landing_t;

  -- tracker station record and landed bits
  active   : boolean;
  head     : ssn_t;
  accepted : array [slot_t] of boolean;
  landed   : array [slot_t] of boolean;
  expired  : boolean;

  -- window events and advances between tracker and release
  events       : array [0..EVENT_DEPTH-1] of event_t;
  event_count  : 0..EVENT_DEPTH;
  advances     : array [0..ADVANCE_DEPTH-1] of head_abs_t;
  advance_count: 0..ADVANCE_DEPTH;

  -- release
  release_head     : ssn_t;
  release_head_abs : head_abs_t;
  busy             : boolean;
  stalled          : boolean;

  -- ghost state
  head_abs      : head_abs_t;
  fate          : array [abs_t] of fate_t;
  next_release  : 0..PBS;

-- ---------------------------------------------------------------- functions
function ssn_of(n : abs_t) : ssn_t;
begin
  return (SSN_BASE + n) % SSN_MOD;
end;

function offset(ssn : ssn_t; base : ssn_t) : ssn_t;
begin
  return (ssn + SSN_MOD - base) % SSN_MOD;
end;

-- A frame that starts in PB 1 ends in PB 2, and one that starts in PB 3 ends in PB 4.
function continues(n : head_abs_t) : boolean;
begin
  return n = 1 | n = 3;
end;

function window_empty() : boolean;
begin
  for k : slot_t do
    if accepted[k] then
      return false;
    end;
  end;
  return true;
end;

function judging() : boolean;
begin
  for l : lane_t do
    if staging[l].state = JUDGE then
      return true;
    end;
  end;
  return false;
end;

function in_flight() : boolean;
begin
  for k : slot_t do
    if accepted[k] & !landed[k] then
      return true;
    end;
  end;
  return false;
end;

-- A slot between the head and the highest accepted PB holds no PB.
function hole() : boolean;
var gap : boolean;
begin
  gap := false;
  for j : slot_t do
    if accepted[(head + j) % WINDOW] then
      if gap then
        return true;
      end;
    else
      gap := true;
    end;
  end;
  return false;
end;

-- The station holds landed PBs from its head without a hole, and the last
-- of them starts a frame that continues into a PB the sender gave up. Only
-- a later PB from the sender, which makes a hole, lets aging discard it.
function cut_short() : boolean;
var top : head_abs_t;
begin
  if sender_base < PBS | !active | window_empty() | in_flight() | hole() then
    return false;
  end;
  top := head_abs;
  for j : slot_t do
    if accepted[(head + j) % WINDOW] then
      top := head_abs + j;
    end;
  end;
  if !continues(top) then
    return false;
  end;
  return fate[top + 1] = NONE;
end;

-- Release sees a slot only inside the tracker's window, that is, behind its
-- own head by the advances the tracker has not yet applied.
function visible(j : 0..WINDOW) : boolean;
begin
  if j + advance_count >= WINDOW then
    return false;
  end;
  if release_head_abs + j >= PBS then
    return false;
  end;
  return landed[(release_head + j) % WINDOW];
end;

procedure sender_ack(n : abs_t);
begin
  acked[n] := true;
  while sender_base < PBS & acked[sender_base] do
    sender_base := sender_base + 1;
  end;
end;

procedure push_event(kind : event_kind_t; h : ssn_t; h_abs : head_abs_t);
begin
  assert event_count < EVENT_DEPTH "event buffer overflow";
  events[event_count].kind := kind;
  events[event_count].head := h;
  events[event_count].head_abs := h_abs;
  event_count := event_count + 1;
end;

procedure free_staging(l : lane_t);
begin
  staging[l].state := FREE;
  undefine staging[l].pb;
  undefine staging[l].oldest;
  undefine staging[l].bad;
end;

-- ---------------------------------------------------------------- start
startstate "reset"
begin
  for n : abs_t do
    acked[n] := false;
    fate[n] := NONE;
  end;
  sender_base := 0;
  for l : lane_t do
    free_staging(l);
    landing[l].valid := false;
    undefine landing[l].pb;
  end;
  active := false;
  head := 0;
  for k : slot_t do
    accepted[k] := false;
    landed[k] := false;
  end;
  expired := false;
  undefine events;
  event_count := 0;
  undefine advances;
  advance_count := 0;
  release_head := 0;
  release_head_abs := 0;
  busy := false;
  stalled := false;
  undefine head_abs;
  next_release := 0;
end;

-- ---------------------------------------------------------------- sender and lanes
ruleset l : lane_t; n : abs_t; bad : boolean do
  rule "send PB"
    staging[l].state = FREE & n >= sender_base & n < sender_base + SENDER_WINDOW
  ==>
  begin
    staging[l].state := JUDGE;
    staging[l].pb := n;
    staging[l].oldest := (n = sender_base);
    staging[l].bad := bad;
  end;
end;

rule "sender gives up oldest PB"
  sender_base < PBS
==>
begin
  sender_base := sender_base + 1;
  while sender_base < PBS & acked[sender_base] do
    sender_base := sender_base + 1;
  end;
end;

-- ---------------------------------------------------------------- tracker: verdict
ruleset l : lane_t do
  rule "verdict"
    staging[l].state = JUDGE
    & !(staging[l].oldest & !staging[l].bad & !active & event_count = EVENT_DEPTH)
  ==>
  var n : abs_t;
      ssn : ssn_t;
      off : ssn_t;
      k : slot_t;
  begin
    n := staging[l].pb;
    ssn := ssn_of(n);
    k := ssn % WINDOW;

    if staging[l].bad then
      free_staging(l);

    elsif !active then
      if staging[l].oldest then
        assert fate[n] = NONE "PB accepted twice";
        for m : abs_t do
          if m < n then
            assert fate[m] != ACCEPTED "window opened above an unresolved PB";
          end;
        end;
        for j : slot_t do
          assert !landed[j] "landed bit left in an inactive station";
        end;
        active := true;
        head := ssn;
        head_abs := n;
        accepted[k] := true;
        expired := false;
        fate[n] := ACCEPTED;
        push_event(OPENED, ssn, n);
        sender_ack(n);
        staging[l].state := QUEUED;
      else
        free_staging(l);
      end;

    else
      off := offset(ssn, head);
      if off < WINDOW then
        if accepted[k] then
          assert fate[n] = ACCEPTED | fate[n] = RELEASED "duplicate verdict for a PB that is not held";
          sender_ack(n);
          free_staging(l);
        else
          assert fate[n] = NONE "PB accepted twice";
          assert n = head_abs + off "window position disagrees with the PB";
          if window_empty() then
            expired := false;
          end;
          accepted[k] := true;
          fate[n] := ACCEPTED;
          sender_ack(n);
          staging[l].state := QUEUED;
        end;
      elsif off >= SSN_MOD / 2 then
        sender_ack(n);
        free_staging(l);
      else
        free_staging(l);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- merge and landing
ruleset l : lane_t do
  rule "merge reads staging slot"
    staging[l].state = QUEUED & !landing[l].valid
  ==>
  begin
    landing[l].valid := true;
    landing[l].pb := staging[l].pb;
    free_staging(l);
  end;

  rule "PB lands"
    landing[l].valid
  ==>
  var n : abs_t;
      k : slot_t;
  begin
    n := landing[l].pb;
    k := ssn_of(n) % WINDOW;
    assert active "landing for an inactive station";
    assert offset(ssn_of(n), head) < WINDOW "landing outside the window";
    assert n = head_abs + offset(ssn_of(n), head) "landing for a PB of another window";
    assert accepted[k] "landing for a PB that is not accepted";
    assert !landed[k] "landed bit already set";
    landed[k] := true;
    landing[l].valid := false;
    undefine landing[l].pb;
  end;
end;

-- ---------------------------------------------------------------- tracker: advance
rule "tracker takes advance"
  advance_count > 0
==>
var k : slot_t;
begin
  k := head % WINDOW;
  assert active "advance for an inactive station";
  assert accepted[k] & landed[k] "advance of a head that has not landed";
  assert advances[0] = head_abs "advance applied to another head";
  accepted[k] := false;
  landed[k] := false;
  head := (head + 1) % SSN_MOD;
  head_abs := head_abs + 1;
  expired := false;
  for i : 0..ADVANCE_DEPTH-1 do
    if i + 1 < advance_count then
      advances[i] := advances[i + 1];
    end;
  end;
  undefine advances[advance_count - 1];
  advance_count := advance_count - 1;
end;

-- ---------------------------------------------------------------- aging
rule "head stamp expires"
  active & !expired
==>
begin
  expired := true;
end;

-- Closing waits for release to leave the station as a discard does, or a turn
-- that outlives the close would carry its old head into the next window.
rule "aging closes empty window"
  active & expired & window_empty() & !busy & sender_base >= head_abs
  & forall l : lane_t do staging[l].state = JUDGE -> staging[l].pb >= sender_base end
==>
begin
  active := false;
  expired := false;
  undefine head_abs;
end;

rule "aging discards window"
  active & expired & !window_empty() & !in_flight() & !busy
  & (!landed[head % WINDOW] | (STALLED_DISCARD & stalled & (hole() | !HOLE_DISCARD)))
  & event_count < EVENT_DEPTH
==>
var highest : ssn_t;
begin
  if landed[head % WINDOW] then
    assert continues(head_abs)
           & !(accepted[(head + 1) % WINDOW] & landed[(head + 1) % WINDOW])
           "discard of a landed head whose frame is complete";
  end;
  highest := 0;
  for j : slot_t do
    if accepted[(head + j) % WINDOW] then
      highest := j;
      assert fate[head_abs + j] = ACCEPTED "accepted bit without a PB";
      fate[head_abs + j] := DISCARDED;
    end;
  end;
  for j : slot_t do
    accepted[j] := false;
    landed[j] := false;
  end;
  head := (head + highest + 1) % SSN_MOD;
  head_abs := head_abs + highest + 1;
  expired := false;
  push_event(DROPPED, head, head_abs);
end;

-- ---------------------------------------------------------------- release
-- Release applies a window event between its turns on the station, since a
-- turn in progress would write back the head it started with.
rule "release takes window event"
  event_count > 0 & !busy
==>
begin
  release_head := events[0].head;
  release_head_abs := events[0].head_abs;
  stalled := false;
  for i : 0..EVENT_DEPTH-1 do
    if i + 1 < event_count then
      events[i] := events[i + 1];
    end;
  end;
  undefine events[event_count - 1];
  event_count := event_count - 1;
end;

rule "release starts turn"
  !busy & event_count = 0 & visible(0)
==>
begin
  busy := true;
end;

rule "release consumes head PB"
  busy & visible(0) & (!continues(release_head_abs) | visible(1))
  & advance_count < ADVANCE_DEPTH
==>
var n : abs_t;
begin
  n := release_head_abs;
  assert fate[n] = ACCEPTED "release of a PB that is not held";
  assert n >= next_release "release out of order";
  fate[n] := RELEASED;
  next_release := n + 1;
  advances[advance_count] := n;
  advance_count := advance_count + 1;
  release_head := (release_head + 1) % SSN_MOD;
  release_head_abs := release_head_abs + 1;
  stalled := false;
end;

rule "release ends turn"
  busy & (advance_count = 0 | !BUSY_COVERS_ADVANCE)
==>
begin
  if visible(0) & continues(release_head_abs) & !visible(1) then
    stalled := true;
  end;
  busy := false;
end;

rule "idle after completion"
  sender_base = PBS & !judging() & !busy & event_count = 0 & advance_count = 0
  & forall l : lane_t do !landing[l].valid & staging[l].state = FREE end
==>
begin
end;

-- ---------------------------------------------------------------- properties
invariant "accepted bits match held PBs"
  active ->
    forall k : slot_t do
      accepted[k] =
        exists j : slot_t do
          head_abs + j < PBS & (head + j) % WINDOW = k
          & (fate[head_abs + j] = ACCEPTED | fate[head_abs + j] = RELEASED)
        end
    end;

invariant "landed implies accepted"
  forall k : slot_t do landed[k] -> (active & accepted[k]) end;

invariant "inactive station holds nothing"
  !active -> forall k : slot_t do !accepted[k] end;

invariant "no PB left behind the head"
  active ->
    forall n : abs_t do n < head_abs -> fate[n] != ACCEPTED end;

invariant "accepted PBs lie inside the window"
  forall n : abs_t do
    fate[n] = ACCEPTED -> (active & n >= head_abs & n < head_abs + WINDOW)
  end;

invariant "one staging slot per accepted PB"
  forall n : abs_t do
    forall l : lane_t do
      forall m : lane_t do
        (l != m & staging[l].state = QUEUED & staging[m].state = QUEUED)
          -> staging[l].pb != staging[m].pb
      end
    end
  end;

invariant "release never runs ahead of the window"
  release_head_abs <= PBS;

-- A station whose last frame the sender cut short and never followed keeps
-- its PBs (cut_short), since nothing tells an old frame from a late one.
liveness "every accepted PB is released or discarded, or waits for the sender"
  (sender_base = PBS & forall n : abs_t do fate[n] != ACCEPTED end)
  | cut_short();
