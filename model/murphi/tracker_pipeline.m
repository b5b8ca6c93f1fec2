-- ============================================================================
-- tracker_pipeline.m  Cycle model of the station-record pipeline
-- ============================================================================

-- One rule firing is one clk_core edge. Two stations, one lane, one advance
-- source and one age source, a window of two slots and heads modulo 2. A
-- second lane is left out to keep the run under five minutes; the forwarding
-- paths do not depend on the kind of request, so the three requesters reach
-- every distance between grants that two lanes would. The
-- head and bitmap values stand for the data flow only, so a PB ahead of the
-- window is left out: like a duplicate, it leaves the record as it was.
--
-- Schedule of a request granted at edge g (the station-record SRAM latches
-- its head-word address at g):
--   g    P1 loaded, bitmap address driven for edge g+1
--   g+1  P2 loaded, head word registered by the SRAM wrapper
--   g+2  P3 loaded with the selected head word and a landed snapshot,
--        bitmap registered by the wrapper
--   g+3  result registered: history H0/H1, architectural record, write-back
--   g+4  head word written (SRAM latches the write)
--   g+5  bitmap written
-- A request for a station that one of the requests granted at g-2, g-3 or
-- g-4 also holds does not read the SRAM and takes that request's result
-- from H0 (youngest) or H1.

const
  STATIONS : 2;
  LANES    : 1;
  WINDOW   : 2;
  HEAD_MOD : 2;

type
  station_t : 0..STATIONS-1;
  lane_t    : 0..LANES-1;
  slot_t    : 0..WINDOW-1;
  head_t    : 0..HEAD_MOD-1;
  address_t : 0..2*STATIONS-1;

  kind_t : enum { VERDICT, ADVANCE, AGE };
  bitmap_t : array [slot_t] of boolean;

  record_t : record
    head   : head_t;
    active : boolean;
    bitmap : bitmap_t;
  end;

  request_t : record
    valid   : boolean;
    kind    : kind_t;
    lane    : lane_t;
    station : station_t;
    ssn     : head_t;
    stalled : boolean;
    read    : boolean;
    forward0: boolean;
    forward1: boolean;
  end;

  history_t : record
    valid   : boolean;
    station : station_t;
    data    : record_t;
  end;

  write_t : record
    valid   : boolean;
    station : station_t;
    head    : boolean;
    bitmap  : boolean;
    data    : record_t;
  end;

  latch_t : record
    valid   : boolean;
    address : address_t;
  end;

var
  -- requesters
  lane_request  : array [lane_t] of request_t;
  advance_request : request_t;
  age_request   : request_t;
  round_robin   : lane_t;

  -- pipeline
  p1 : request_t;
  p2 : request_t;
  p3 : request_t;
  p3_head   : record_t;
  p3_landed : bitmap_t;
  p4 : request_t;
  h0 : history_t;
  h1 : history_t;
  write_head   : write_t;
  write_bitmap : write_t;

  -- station-record SRAM and its wrapper
  memory     : array [station_t] of record_t;
  read_latch : latch_t;
  write_latch: latch_t;
  write_data : record_t;
  read_data  : record_t;

  -- landed flops and the release unit's busy flag
  landed : array [station_t] of bitmap_t;
  busy   : 0..STATIONS;

  -- ghost architectural record
  arch : array [station_t] of record_t;

-- ---------------------------------------------------------------- functions
procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.lane;
  undefine r.station;
  undefine r.ssn;
  undefine r.stalled;
  undefine r.read;
  undefine r.forward0;
  undefine r.forward1;
end;

procedure clear_write(var w : write_t);
begin
  w.valid := false;
  undefine w.station;
  undefine w.head;
  undefine w.bitmap;
  undefine w.data;
end;

function head_address(s : station_t) : address_t;
begin
  return 2 * s;
end;

function bitmap_address(s : station_t) : address_t;
begin
  return 2 * s + 1;
end;

function empty(b : bitmap_t) : boolean;
begin
  for k : slot_t do
    if b[k] then
      return false;
    end;
  end;
  return true;
end;

function same_record(a : record_t; b : record_t) : boolean;
begin
  if a.active != b.active then
    return false;
  end;
  if a.active & a.head != b.head then
    return false;
  end;
  for k : slot_t do
    if a.bitmap[k] != b.bitmap[k] then
      return false;
    end;
  end;
  return true;
end;

-- Request semantics as the tracker specifies them, on the small sizes.
function decide(r : request_t; old : record_t; snapshot : bitmap_t; blocked : boolean) : record_t;
var next : record_t;
    off : head_t;
    highest : head_t;
    waiting : boolean;
begin
  next := old;
  switch r.kind
  case VERDICT:
    if !old.active then
      next.active := true;
      next.head := r.ssn;
      for k : slot_t do
        next.bitmap[k] := (k = r.ssn % WINDOW);
      end;
    else
      off := (r.ssn + HEAD_MOD - old.head) % HEAD_MOD;
      if off < WINDOW then
        next.bitmap[r.ssn % WINDOW] := true;
      end;
    end;
  case ADVANCE:
    assert old.active "advance for an inactive station";
    assert old.bitmap[old.head % WINDOW] & snapshot[old.head % WINDOW] "advance of a head that has not landed";
    next.bitmap[old.head % WINDOW] := false;
    next.head := (old.head + 1) % HEAD_MOD;
  case AGE:
    if old.active then
      if empty(old.bitmap) then
        next.active := false;
      else
        waiting := false;
        for k : slot_t do
          if old.bitmap[k] & !snapshot[k] then
            waiting := true;
          end;
        end;
        -- r.stalled stands for stalled[s] with a hole in the window. A window
        -- of two slots has no hole above a landed head, so the flag is a free
        -- input here, which still covers every discard the RTL can make.
        if !waiting & !blocked & (!snapshot[old.head % WINDOW] | r.stalled) then
          highest := 0;
          for j : slot_t do
            if old.bitmap[(old.head + j) % WINDOW] then
              highest := j;
            end;
          end;
          next.head := (old.head + highest + 1) % HEAD_MOD;
          for k : slot_t do
            next.bitmap[k] := false;
          end;
        end;
      end;
    end;
  end;
  return next;
end;

procedure raise(var r : request_t; kind : kind_t; s : station_t; ssn : head_t; stalled : boolean);
begin
  r.valid := true;
  r.kind := kind;
  r.station := s;
  r.ssn := ssn;
  r.stalled := stalled;
end;

function advance_in_flight(s : station_t) : boolean;
begin
  return (p1.valid & p1.kind = ADVANCE & p1.station = s)
       | (p2.valid & p2.kind = ADVANCE & p2.station = s)
       | (p3.valid & p3.kind = ADVANCE & p3.station = s);
end;

-- A lane waits for its verdict response before its next request, and the
-- aging scanner spaces its requests by at least four cycles.
function kind_in_flight(kind : kind_t; l : lane_t) : boolean;
begin
  return (p1.valid & p1.kind = kind & (kind != VERDICT | p1.lane = l))
       | (p2.valid & p2.kind = kind & (kind != VERDICT | p2.lane = l))
       | (p3.valid & p3.kind = kind & (kind != VERDICT | p3.lane = l));
end;

function advance_allowed(s : station_t) : boolean;
begin
  return !advance_request.valid & busy = s & !advance_in_flight(s)
       & arch[s].active & arch[s].bitmap[arch[s].head % WINDOW]
       & landed[s][arch[s].head % WINDOW];
end;

function in_pipeline(s : station_t) : boolean;
begin
  return (p1.valid & p1.station = s) | (p2.valid & p2.station = s)
       | (p3.valid & p3.station = s) | (p4.valid & p4.station = s)
       | (write_head.valid & write_head.station = s)
       | (write_bitmap.valid & write_bitmap.station = s)
       | (write_latch.valid & write_latch.address / 2 = s);
end;

-- ---------------------------------------------------------------- start
startstate "records cleared"
begin
  for l : lane_t do
    clear_request(lane_request[l]);
  end;
  clear_request(advance_request);
  clear_request(age_request);
  round_robin := 0;
  busy := STATIONS;
  clear_request(p1);
  clear_request(p2);
  clear_request(p3);
  clear_request(p4);
  undefine p3_head;
  undefine p3_landed;
  h0.valid := false;
  undefine h0.station;
  undefine h0.data;
  h1.valid := false;
  undefine h1.station;
  undefine h1.data;
  clear_write(write_head);
  clear_write(write_bitmap);
  for s : station_t do
    memory[s].head := 0;
    memory[s].active := false;
    for k : slot_t do
      memory[s].bitmap[k] := false;
      landed[s][k] := false;
    end;
    arch[s] := memory[s];
  end;
  read_latch.valid := false;
  undefine read_latch.address;
  write_latch.valid := false;
  undefine write_latch.address;
  undefine write_data;
  undefine read_data;
end;

-- ---------------------------------------------------------------- one clock edge
-- Inputs for the edge: a new verdict request on the lane (station, SSN)
-- and one side input, which is an advance, an age visit (always past the
-- limit, with or without leave to discard a landed head), a landing, or
-- the station that the release unit works on (busy_valid and busy_station). A full SACK or event buffer only delays
-- grants, which requests arriving later also do, so it is left out.
const
  NO_LANE      : STATIONS*HEAD_MOD;
  SIDE_NONE    : 0;
  SIDE_ADVANCE : 1;
  SIDE_AGE     : SIDE_ADVANCE + STATIONS;
  SIDE_LAND    : SIDE_AGE + 2*STATIONS;
  SIDE_BUSY    : SIDE_LAND + STATIONS*WINDOW;
  SIDE_LAST    : SIDE_BUSY + STATIONS;

ruleset new0 : 0..NO_LANE; side : 0..SIDE_LAST do
  rule "clock edge"
    (new0 = NO_LANE | (!lane_request[0].valid & !kind_in_flight(VERDICT, 0)))
    & (side < SIDE_AGE | side >= SIDE_LAND | (!age_request.valid & !kind_in_flight(AGE, 0)))
    -- release advances one landed head at a time, only while busy on it
    & (side < SIDE_ADVANCE | side >= SIDE_AGE
       | advance_allowed(side - SIDE_ADVANCE))
    -- release leaves a station once its advance is taken, as early as the
    -- handshake edge itself
    & (side < SIDE_BUSY | side = busy + SIDE_BUSY | !advance_request.valid
       | (!p1.valid & forall l : lane_t do !lane_request[l].valid end))
    -- a PB lands once, after its verdict
    & (side < SIDE_LAND | side >= SIDE_BUSY
       | (arch[(side - SIDE_LAND) / WINDOW].bitmap[(side - SIDE_LAND) % WINDOW]
          & !landed[(side - SIDE_LAND) / WINDOW][(side - SIDE_LAND) % WINDOW]))
  ==>
  var
    read_value : record_t;
    granted : request_t;
    chosen_lane : lane_t;
    lane_granted : boolean;
    youngest : request_t;
    second : request_t;
    head_source : record_t;
    bitmap_source : record_t;
    selected : record_t;
    result : record_t;
    blocked : boolean;
    next_read_latch : latch_t;
    next_write_latch : latch_t;
    next_write_data : record_t;
    new_p3_head : record_t;
    new_p3_landed : bitmap_t;
    next_write : write_t;
    l : lane_t;
  begin

    -- SRAM array operations of the cycle that ends here
    assert !(read_latch.valid & write_latch.valid & read_latch.address = write_latch.address)
      "read and write of one SRAM address in one cycle";
    if write_latch.valid then
      if write_latch.address % 2 = 0 then
        memory[write_latch.address / 2].head := write_data.head;
        memory[write_latch.address / 2].active := write_data.active;
      else
        memory[write_latch.address / 2].bitmap := write_data.bitmap;
      end;
    end;
    undefine read_value;
    if read_latch.valid then
      if read_latch.address % 2 = 0 then
        read_value.head := memory[read_latch.address / 2].head;
        read_value.active := memory[read_latch.address / 2].active;
      else
        read_value.bitmap := memory[read_latch.address / 2].bitmap;
      end;
    end;

    -- arbitration: verdicts round-robin, then advance, then age
    clear_request(granted);
    lane_granted := false;
    if !p1.valid then
      for i : lane_t do
        l := (round_robin + i) % LANES;
        if !lane_granted & lane_request[l].valid then
          granted := lane_request[l];
          chosen_lane := l;
          lane_granted := true;
        end;
      end;
      if !granted.valid & advance_request.valid then
        granted := advance_request;
      end;
      if !granted.valid & age_request.valid then
        granted := age_request;
      end;
    end;

    -- forwarding decision against requests granted two to four edges ago
    clear_request(youngest);
    clear_request(second);
    if p2.valid then
      youngest := p2;
      if p4.valid then
        second := p4;
      end;
    elsif p3.valid then
      youngest := p3;
    elsif p4.valid then
      youngest := p4;
    end;
    next_read_latch.valid := false;
    undefine next_read_latch.address;
    if granted.valid then
      granted.forward0 := youngest.valid & youngest.station = granted.station;
      granted.forward1 := !granted.forward0 & second.valid & second.station = granted.station;
      granted.read := !granted.forward0 & !granted.forward1;
      if granted.read then
        next_read_latch.valid := true;
        next_read_latch.address := head_address(granted.station);
      end;
    end;
    if p1.valid & p1.read then
      next_read_latch.valid := true;
      next_read_latch.address := bitmap_address(p1.station);
    end;

    -- stage C: head word select and landed snapshot
    undefine new_p3_head;
    undefine new_p3_landed;
    if p2.valid then
      if p2.forward0 then
        assert h0.valid & h0.station = p2.station "forwarding source 0 is another station";
        head_source := h0.data;
      elsif p2.forward1 then
        assert h1.valid & h1.station = p2.station "forwarding source 1 is another station";
        head_source := h1.data;
      else
        head_source := read_data;
      end;
      new_p3_head.head := head_source.head;
      new_p3_head.active := head_source.active;
      assert new_p3_head.active = arch[p2.station].active
        & (!new_p3_head.active | new_p3_head.head = arch[p2.station].head)
        "head word read differs from the architectural record";
      if p2.kind != VERDICT then
        new_p3_landed := landed[p2.station];
      end;
    end;

    -- stage D: bitmap select and decision
    undefine result;
    clear_write(next_write);
    if p3.valid then
      if p3.forward0 then
        bitmap_source := h0.data;
      elsif p3.forward1 then
        bitmap_source := h1.data;
      else
        bitmap_source := read_data;
      end;
      selected.head := p3_head.head;
      selected.active := p3_head.active;
      selected.bitmap := bitmap_source.bitmap;
      assert same_record(selected, arch[p3.station]) "record read differs from the architectural record";
      blocked := busy = p3.station
               | (advance_request.valid & advance_request.station = p3.station)
               | (p1.valid & p1.kind = ADVANCE & p1.station = p3.station);
      result := decide(p3, selected, p3_landed, blocked);
      next_write.valid := true;
      next_write.station := p3.station;
      next_write.head := result.active != selected.active | result.head != selected.head;
      next_write.bitmap := result.bitmap != selected.bitmap;
      next_write.data := result;
    end;

    -- write port: head word in the cycle after the result, bitmap one later
    next_write_latch.valid := false;
    undefine next_write_latch.address;
    undefine next_write_data;
    if write_head.valid & write_head.head then
      next_write_latch.valid := true;
      next_write_latch.address := head_address(write_head.station);
      next_write_data.head := write_head.data.head;
      next_write_data.active := write_head.data.active;
    end;
    if write_bitmap.valid & write_bitmap.bitmap then
      assert !next_write_latch.valid "two writes in one cycle";
      next_write_latch.valid := true;
      next_write_latch.address := bitmap_address(write_bitmap.station);
      next_write_data.bitmap := write_bitmap.data.bitmap;
    end;

    -- ======================== edge: registers update ========================
    if read_latch.valid then
      read_data := read_value;
    else
      undefine read_data;
    end;

    if p3.valid then
      h1 := h0;
      h0.valid := true;
      h0.station := p3.station;
      h0.data := result;
      arch[p3.station] := result;
      if p3.kind = ADVANCE then
        landed[p3.station][selected.head % WINDOW] := false;
      end;
      if p3.kind = AGE & selected.active & !result.active then
        for k : slot_t do
          assert !landed[p3.station][k] "landed bit left in a closed window";
        end;
      end;
      if p3.kind = AGE & result.active & !empty(selected.bitmap) & empty(result.bitmap) then
        for k : slot_t do
          landed[p3.station][k] := false;
        end;
      end;
    end;

    if side >= SIDE_LAND & side < SIDE_BUSY then
      assert !landed[(side - SIDE_LAND) / WINDOW][(side - SIDE_LAND) % WINDOW] "landed bit already set";
      landed[(side - SIDE_LAND) / WINDOW][(side - SIDE_LAND) % WINDOW] := true;
    end;

    if side >= SIDE_BUSY then
      busy := side - SIDE_BUSY;
    end;

    write_latch := next_write_latch;
    write_data := next_write_data;
    if write_head.valid & write_head.bitmap then
      write_bitmap := write_head;
      undefine write_bitmap.head;
      undefine write_bitmap.data.head;
      undefine write_bitmap.data.active;
    else
      clear_write(write_bitmap);
    end;
    write_head := next_write;

    clear_request(p4);
    if p3.valid then
      p4.valid := true;
      p4.station := p3.station;
    end;
    p3 := p2;
    p3_head := new_p3_head;
    p3_landed := new_p3_landed;
    p2 := p1;
    p1 := granted;
    read_latch := next_read_latch;

    if lane_granted then
      clear_request(lane_request[chosen_lane]);
      round_robin := (chosen_lane + 1) % LANES;
    elsif granted.valid & granted.kind = ADVANCE then
      clear_request(advance_request);
    elsif granted.valid & granted.kind = AGE then
      clear_request(age_request);
    end;

    -- History entries that no request can still take are undefined, so that
    -- stale values do not multiply the states.
    if !(p1.valid & (p1.forward0 | p1.forward1)) & !(p2.valid & (p2.forward0 | p2.forward1))
       & !(p3.valid & (p3.forward0 | p3.forward1)) then
      h1.valid := false;
      undefine h1.station;
      undefine h1.data;
      if !p4.valid then
        h0.valid := false;
        undefine h0.station;
        undefine h0.data;
      end;
    end;

    -- new requests raised for the next edge
    if new0 != NO_LANE then
      raise(lane_request[0], VERDICT, new0 / HEAD_MOD, new0 % HEAD_MOD, false);
      lane_request[0].lane := 0;
    end;
    if side >= SIDE_ADVANCE & side < SIDE_AGE then
      raise(advance_request, ADVANCE, side - SIDE_ADVANCE, 0, false);
    end;
    if side >= SIDE_AGE & side < SIDE_LAND then
      raise(age_request, AGE, (side - SIDE_AGE) / 2, 0, (side - SIDE_AGE) % 2 = 1);
    end;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "written-back records match the architectural state"
  forall s : station_t do
    !in_pipeline(s) -> same_record(memory[s], arch[s])
  end;

invariant "landed implies accepted"
  forall s : station_t do
    forall k : slot_t do
      landed[s][k] -> arch[s].bitmap[k]
    end
  end;
