-- ============================================================================
-- dispatcher.m    Dispatcher lane, diagonal table and extensions in flight
-- ============================================================================

-- bug switch and run sizes
const
  BUG          : 0;
  POSITIONS    : 4;
  WINDOW       : 2;
  TABLE        : 3;
  UNITS        : 2;
  WAIT_DEPTH   : 2;
  SEEDS        : 3;
  MAX_RESETS   : 1;
  SUPPRESS     : true;

type
  position_t   : 0..POSITIONS-1;
  coord_t      : 0..2;
  start_t      : 0..1;
  diagonal_t   : -1..POSITIONS-1;
  entry_t      : 0..TABLE-1;
  tag_t        : 0..3;
  unit_t       : 0..UNITS-1;
  slot_t       : 0..WAIT_DEPTH-1;
  pointer_t    : 0..2*WAIT_DEPTH-1;
  seed_id_t    : 0..SEEDS-1;
  seed_count_t : 0..SEEDS;
  epoch_t      : 0..1;

  -- query coordinates covered, both ends inclusive
  span_t : record
    valid : boolean;
    lo    : coord_t;
    hi    : coord_t;
  end;

  seed_t : record
    valid : boolean;
    id    : seed_id_t;
    q     : start_t;
    d     : diagonal_t;
  end;

  row_t : record
    tag   : tag_t;
    span  : span_t;
  end;

  action_t : enum { DROP, WAIT, EXTEND };

  -- read, look and decide stages, each with the fields it has reached
  stage_t : record
    valid  : boolean;
    id     : seed_id_t;
    row    : row_t;
    action : action_t;
    unit   : unit_t;
    ahead  : boolean;
    capture: span_t;
  end;

  flight_t : record
    busy       : boolean;
    sent       : boolean;
    seed       : seed_t;
    capture    : span_t;
    published  : boolean;
    right_end  : coord_t;
    superseded : boolean;
    hsp        : span_t;
  end;

  waiting_t : record
    valid : boolean;
    seed  : seed_t;
    unit  : unit_t;
    ahead : boolean;
  end;

  ext_t : record
    running : boolean;
    id      : seed_id_t;
    reach   : coord_t;
    hsp     : span_t;
    epoch   : epoch_t;
  end;

  report_t : record
    valid : boolean;
    done  : boolean;
    unit  : unit_t;
    epoch : epoch_t;
    id    : seed_id_t;
    q_end : coord_t;
    hsp   : span_t;
  end;

  completion_t : enum { IDLE, MERGE, SELECT, PICK, RESOLVE, STORE };

  -- whether coordinates 0 to 2 all match on a diagonal, fixed by its first seed
  run_t : enum { OPEN, BROKEN, EXACT };

  -- a suppressed seed, decided by the reference once every seed queued
  -- ahead of it on its diagonal is decided
  ghost_t : record
    valid : boolean;
    q     : start_t;
    d     : diagonal_t;
    ahead : seed_count_t;
  end;

var
  -- seed stream
  release        : position_t;
  stream_done    : boolean;
  emitted        : seed_count_t;
  released       : seed_count_t;
  expand         : seed_t;
  expand_more    : boolean;

  -- feed queue, one entry per expanded seed of the pass
  queue          : array [seed_id_t] of seed_t;
  read_pointer   : seed_count_t;
  commit_pointer : seed_count_t;

  -- filter pipeline
  read_stage     : stage_t;
  look_stage     : stage_t;
  decide_stage   : stage_t;
  replay_request : boolean;

  -- tables
  diag_table     : array [entry_t] of row_t;
  flight         : array [unit_t] of flight_t;
  reserved       : boolean;
  reserved_unit  : unit_t;

  -- wait ring
  ring           : array [slot_t] of waiting_t;
  head           : pointer_t;
  tail           : pointer_t;
  room           : boolean;
  broadcast      : boolean;
  broadcast_unit : unit_t;
  broadcast_end  : coord_t;

  -- completion
  state          : completion_t;
  done_unit      : unit_t;
  done_hsp       : span_t;
  merged         : span_t;
  pick_drop      : array [slot_t] of boolean;
  pick_oldest    : 0..WAIT_DEPTH;

  -- extension side
  ext            : array [unit_t] of ext_t;
  report         : report_t;
  epoch          : epoch_t;
  ext_reset      : boolean;
  resets         : 0..MAX_RESETS;

  -- reference of every extension finishing at once
  ref_cover      : array [diagonal_t] of span_t;
  pending_diag   : array [seed_id_t] of diagonal_t;

  -- exact runs and the suppressed seeds, which the reference still decides
  run            : array [diagonal_t] of run_t;
  pred_seen      : array [diagonal_t] of boolean;
  expand_drop    : boolean;
  ghost          : array [seed_id_t] of ghost_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function entry_of(d: diagonal_t): entry_t;
begin
  return (d + TABLE) % TABLE;
end;

-- the table is indexed by d + TABLE so that negative diagonals keep a tag above 0
function tag_of(d: diagonal_t): tag_t;
begin
  if BUG = 1 then
    return (d + TABLE) / TABLE;
  end;
  return (d + TABLE) / TABLE + 1;
end;

function covers(c: span_t; q: start_t): boolean;
begin
  if !c.valid then
    return false;
  end;
  return c.lo <= q & q + 1 <= c.hi;
end;

function hull(a: span_t; b: span_t): span_t;
var c: span_t;
begin
  if !a.valid then return b; end;
  if !b.valid then return a; end;
  c.valid := true;
  c.lo := a.lo;
  if b.lo < c.lo then c.lo := b.lo; end;
  c.hi := a.hi;
  if b.hi > c.hi then c.hi := b.hi; end;
  return c;
end;

function empty_cover(): span_t;
var c: span_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

-- live part at or above L = max(0, q - W + 1)
function live_cover(c: span_t; q: start_t): span_t;
var
  low  : 0..2;
  part : span_t;
begin
  if !c.valid then return c; end;
  low := 0;
  if q + 1 > WINDOW then low := q + 1 - WINDOW; end;
  if c.hi < low then return empty_cover(); end;
  part := c;
  if part.lo < low then part.lo := low; end;
  return part;
end;

-- the HSP that an extension from this seed returns, narrow or widened by one
function hsp_of(q: start_t; wide: boolean): span_t;
var c: span_t;
begin
  c.valid := true;
  c.lo := q;
  c.hi := q + 1;
  if wide then
    if q = 0 then c.hi := 2; else c.lo := 0; end;
  end;
  return c;
end;

function row_cover(r: row_t; d: diagonal_t): span_t;
begin
  if r.tag != 0 & r.tag = tag_of(d) then
    return r.span;
  end;
  return empty_cover();
end;

function no_seed(): seed_t;
var s: seed_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function no_stage(): stage_t;
var s: stage_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function slot_of(p: pointer_t): slot_t;
begin
  return p % WAIT_DEPTH;
end;

function ring_count(h: pointer_t; t: pointer_t): pointer_t;
begin
  return (t + 2 * WAIT_DEPTH - h) % (2 * WAIT_DEPTH);
end;

-- ============================================================================
-- Reference check, once per seed
-- ============================================================================

-- A suppressed seed takes the reference decision in its queue place, so it
-- must be a drop there. Extensions on its diagonal keep their order, so the
-- reference coverage is the one of that place.
procedure resolve_ghosts();
var older: boolean;
begin
  for g: seed_id_t do
    if ghost[g].valid then
      older := false;
      for j: seed_id_t do
        if j < ghost[g].ahead & !isundefined(pending_diag[j]) then
          if pending_diag[j] = ghost[g].d then
            older := true;
          end;
        end;
      end;
      if !older then
        assert covers(ref_cover[ghost[g].d], ghost[g].q) "suppressed seed not covered in its queue place";
        undefine ghost[g];
        ghost[g].valid := false;
      end;
    end;
  end;
end;

-- A drop may overtake older seeds of its diagonal, because the coverage above
-- a later seed's L only grows. An extension may not.
procedure decide(s: seed_t; drop: boolean);
begin
  assert !isundefined(pending_diag[s.id]) "seed decided twice";
  for j: seed_id_t do
    if j < s.id & !isundefined(pending_diag[j]) & !drop then
      assert pending_diag[j] != s.d "seed extended ahead of an older seed on its diagonal";
    end;
  end;
  assert drop = covers(ref_cover[s.d], s.q) "drop decision differs from the reference";
  undefine pending_diag[s.id];
  if drop then
    resolve_ghosts();
  end;
end;

procedure issue(u: unit_t; s: seed_t; capture: span_t; superseded: boolean; wide: boolean);
begin
  decide(s, false);
  flight[u].busy := true;
  flight[u].sent := false;
  flight[u].seed := s;
  flight[u].capture := capture;
  flight[u].published := false;
  undefine flight[u].right_end;
  flight[u].superseded := superseded;
  -- an exact run carries every HSP of its diagonal over the whole query,
  -- because all slots that view it share QUERY_LO and QUERY_HI
  flight[u].hsp := hsp_of(s.q, wide | (run[s.d] = EXACT & BUG != 10));
  ref_cover[s.d] := hull(live_cover(ref_cover[s.d], s.q), flight[u].hsp);
  resolve_ghosts();
end;

procedure free_unit(u: unit_t);
begin
  undefine flight[u];
  flight[u].busy := false;
end;

procedure leave_ring(i: slot_t);
begin
  undefine ring[i];
  ring[i].valid := false;
end;

procedure commit(s: seed_t);
begin
  assert s.id = commit_pointer "fired seed is not the oldest uncommitted";
  commit_pointer := commit_pointer + 1;
  undefine queue[s.id];
end;

-- ============================================================================
-- Start state
-- ============================================================================

procedure pass_start();
begin
  release := 0;
  stream_done := false;
  emitted := 0;
  released := 0;
  expand := no_seed();
  expand_more := false;
  undefine queue;
  read_pointer := 0;
  commit_pointer := 0;
  read_stage := no_stage();
  look_stage := no_stage();
  decide_stage := no_stage();
  replay_request := false;
  for e: entry_t do
    undefine diag_table[e];
    diag_table[e].tag := 0;
    diag_table[e].span := empty_cover();
  end;
  for u: unit_t do
    free_unit(u);
  end;
  reserved := false;
  undefine reserved_unit;
  for i: slot_t do
    leave_ring(i);
  end;
  head := 0;
  tail := 0;
  room := true;
  broadcast := false;
  undefine broadcast_unit;
  undefine broadcast_end;
  state := IDLE;
  undefine done_unit;
  undefine done_hsp;
  undefine merged;
  undefine pick_drop;
  undefine pick_oldest;
  for d: diagonal_t do
    ref_cover[d] := empty_cover();
    run[d] := OPEN;
    pred_seen[d] := false;
  end;
  undefine pending_diag;
  expand_drop := false;
  for g: seed_id_t do
    undefine ghost[g];
    ghost[g].valid := false;
  end;
end;

startstate "pass_start"
begin
  epoch := 0;
  ext_reset := false;
  resets := 0;
  for u: unit_t do
    undefine ext[u];
    ext[u].running := false;
  end;
  undefine report;
  report.valid := false;
  pass_start();
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

ruleset wide: boolean do
  rule "core_cycle"
    true
  ==>
  var
    old_flight    : array [unit_t] of flight_t;
    old_table     : array [entry_t] of row_t;
    old_decide    : stage_t;
    deciding      : seed_t;
    old_reserved  : boolean;
    old_unit      : unit_t;
    old_state     : completion_t;
    old_head      : pointer_t;
    old_tail      : pointer_t;
    head_empty    : boolean;
    hold          : boolean;
    rewind        : boolean;
    fire          : boolean;
    miss          : boolean;
    alloc         : boolean;
    given         : boolean;
    take_progress : boolean;
    progress_unit : unit_t;
    progress_end  : coord_t;
    next_read     : stage_t;
    next_look     : stage_t;
    next_decide   : stage_t;
    s             : seed_t;
    r             : seed_t;
    u             : unit_t;
    hit           : 0..UNITS;
    early         : boolean;
    inside_table  : boolean;
    survivor      : boolean;
    oldest        : 0..WAIT_DEPTH;
  begin
    -- registers at the start of the cycle
    old_flight := flight;
    old_table := diag_table;
    old_decide := decide_stage;
    undefine deciding;
    if decide_stage.valid then
      deciding := queue[decide_stage.id];
    end;
    old_reserved := reserved;
    undefine old_unit;
    if reserved then old_unit := reserved_unit; end;
    old_state := state;
    old_head := head;
    old_tail := tail;
    head_empty := !ring[slot_of(head)].valid;
    hold := state = SELECT | state = PICK | state = RESOLVE | state = STORE;
    rewind := replay_request | (state = SELECT & BUG != 3);

    -- published end from the last cycle, on the seeds waiting ahead of it
    if broadcast then
      for i: slot_t do
        if ring[i].valid then
          if ring[i].unit = broadcast_unit & ring[i].ahead & ring[i].seed.q + 1 <= broadcast_end then
            decide(ring[i].seed, true);
            leave_ring(i);
          end;
        end;
      end;
    end;

    -- decision, which fires or misses
    fire := false;
    miss := false;
    alloc := false;
    if old_decide.valid & !hold & !replay_request then
      s := deciding;
      if old_decide.action = DROP then
        fire := true;
        decide(s, true);
      elsif old_decide.action = WAIT then
        if room then
          fire := true;
          assert !ring[slot_of(tail)].valid "wait insert into a valid slot";
          ring[slot_of(tail)].valid := true;
          ring[slot_of(tail)].seed := s;
          ring[slot_of(tail)].unit := old_decide.unit;
          ring[slot_of(tail)].ahead := old_decide.ahead;
          tail := (tail + 1) % (2 * WAIT_DEPTH);
        end;
      elsif old_reserved then
        fire := true;
        alloc := true;
        assert !flight[old_unit].busy "extension issued on a busy unit";
        issue(old_unit, s, old_decide.capture, false, wide);
      end;
      miss := !fire;
      if fire then
        commit(s);
      end;
    end;

    -- reserved unit, refilled from units neither busy nor reserved
    given := false;
    if !old_reserved | alloc then
      for v: unit_t do
        if !given & !old_flight[v].busy & !(old_reserved & v = old_unit) then
          given := true;
          reserved := true;
          reserved_unit := v;
        end;
      end;
      if !given & alloc & BUG != 7 then
        reserved := false;
        undefine reserved_unit;
      end;
    end;

    -- completion steps, a report is taken only between completions
    take_progress := false;
    undefine progress_unit;
    undefine progress_end;
    switch old_state
    case IDLE:
      if report.valid & !ext_reset then
        u := report.unit;
        if (report.epoch = epoch | BUG = 4) & flight[u].busy & flight[u].sent then
          if report.done then
            assert report.id = flight[u].seed.id "completion for an extension that is not running";
            state := MERGE;
            done_unit := u;
            done_hsp := report.hsp;
          else
            flight[u].published := true;
            flight[u].right_end := report.q_end;
            take_progress := true;
            progress_unit := u;
            progress_end := report.q_end;
          end;
        end;
        undefine report;
        report.valid := false;
      end;

    case MERGE:
      merged := hull(live_cover(flight[done_unit].capture, flight[done_unit].seed.q), done_hsp);
      state := SELECT;

    case SELECT:
      -- table write, skipped when a newer diagonal wrote the entry meanwhile
      r := flight[done_unit].seed;
      if merged.valid & (!flight[done_unit].superseded | BUG = 2) then
        assert diag_table[entry_of(r.d)].tag <= tag_of(r.d) "entry overwritten by an older diagonal";
        diag_table[entry_of(r.d)].tag := tag_of(r.d);
        diag_table[entry_of(r.d)].span := merged;
        for v: unit_t do
          if v != done_unit & flight[v].busy then
            if entry_of(flight[v].seed.d) = entry_of(r.d) & tag_of(flight[v].seed.d) < tag_of(r.d) then
              flight[v].superseded := true;
            end;
          end;
        end;
      end;
      state := PICK;

    case PICK:
      -- the oldest survivor is the first at or after the head, else the first below it
      oldest := WAIT_DEPTH;
      for i: slot_t do
        pick_drop[i] := ring[i].valid & ring[i].unit = done_unit & covers(merged, ring[i].seed.q);
        if ring[i].valid & ring[i].unit = done_unit & !pick_drop[i] & oldest = WAIT_DEPTH then
          if i >= slot_of(head) then
            oldest := i;
          end;
        end;
      end;
      if oldest = WAIT_DEPTH then
        for i: slot_t do
          if ring[i].valid & ring[i].unit = done_unit & !pick_drop[i] & oldest = WAIT_DEPTH then
            oldest := i;
          end;
        end;
      end;
      pick_oldest := oldest;
      state := RESOLVE;

    case RESOLVE:
      -- covered seeds leave, the oldest survivor is issued on the same unit
      survivor := pick_oldest < WAIT_DEPTH;
      undefine r;
      if survivor then
        r := ring[pick_oldest].seed;
      end;
      for i: slot_t do
        if pick_drop[i] then
          decide(ring[i].seed, true);
          leave_ring(i);
        elsif ring[i].valid & ring[i].unit = done_unit then
          ring[i].ahead := false;
        end;
      end;
      if survivor then
        leave_ring(pick_oldest);
        issue(done_unit, r, merged, flight[done_unit].superseded, wide);
      else
        free_unit(done_unit);
      end;
      undefine pick_drop;
      undefine pick_oldest;
      state := STORE;

    case STORE:
      -- word order against the successor
      for i: slot_t do
        if ring[i].valid & ring[i].unit = done_unit then
          ring[i].ahead := ring[i].seed.q >= flight[done_unit].seed.q;
        end;
      end;
      undefine done_unit;
      undefine done_hsp;
      undefine merged;
      state := IDLE;
    end;

    broadcast := take_progress;
    undefine broadcast_unit;
    undefine broadcast_end;
    if take_progress then
      broadcast_unit := progress_unit;
      broadcast_end := progress_end;
    end;

    -- ring head passes one empty slot a cycle, room trails the count by a cycle
    if old_head != old_tail & head_empty then
      head := (head + 1) % (2 * WAIT_DEPTH);
    end;
    if BUG = 8 then
      room := ring_count(old_head, old_tail) < WAIT_DEPTH;
    else
      room := ring_count(old_head, old_tail) < WAIT_DEPTH - 1;
    end;
    assert ring_count(head, tail) <= WAIT_DEPTH "wait ring holds more seeds than slots";

    -- decide stage loads from the look stage, joined with an extending decision
    next_decide := no_stage();
    if look_stage.valid then
      s := queue[look_stage.id];
      next_decide.valid := true;
      next_decide.id := look_stage.id;
      inside_table := covers(row_cover(look_stage.row, s.d), s.q);
      hit := UNITS;
      for v: unit_t do
        if old_flight[v].busy & old_flight[v].seed.d = s.d then
          assert hit = UNITS "two units on one diagonal";
          hit := v;
        end;
      end;
      if old_decide.valid & old_decide.action = EXTEND & deciding.d = s.d then
        -- a seed that chose to extend and does not fire clears the lane
        if inside_table then
          next_decide.action := DROP;
        else
          next_decide.action := WAIT;
          if old_reserved then
            next_decide.unit := old_unit;
          end;
          next_decide.ahead := s.q >= deciding.q;
        end;
      elsif hit < UNITS then
        early := covers(old_flight[hit].capture, s.q)
                 | (old_flight[hit].published & s.q >= old_flight[hit].seed.q
                    & s.q + 1 <= old_flight[hit].right_end);
        if early then
          next_decide.action := DROP;
        else
          next_decide.action := WAIT;
          next_decide.unit := hit;
          next_decide.ahead := s.q >= old_flight[hit].seed.q;
        end;
      elsif inside_table then
        next_decide.action := DROP;
      else
        next_decide.action := EXTEND;
        next_decide.capture := row_cover(look_stage.row, s.d);
      end;
    end;

    -- look stage takes the table row read in the read stage
    next_look := no_stage();
    if read_stage.valid then
      next_look.valid := true;
      next_look.id := read_stage.id;
      next_look.row := old_table[entry_of(queue[read_stage.id].d)];
    end;

    -- read stage pops the queue every cycle
    next_read := no_stage();
    if read_pointer < emitted then
      next_read.valid := true;
      next_read.id := read_pointer;
      read_pointer := read_pointer + 1;
    end;

    -- a miss or a completion clears the lane and reads again from the commit
    if rewind then
      next_decide := no_stage();
      next_look := no_stage();
      next_read := no_stage();
      read_pointer := commit_pointer;
      if BUG = 6 & commit_pointer < emitted then
        read_pointer := commit_pointer + 1;
      end;
    end;
    decide_stage := next_decide;
    look_stage := next_look;
    read_stage := next_read;
    replay_request := miss;

    -- expansion into the queue, a suppressed seed is dropped ahead of it
    if expand.valid then
      if expand.q = 1 & expand_drop then
        given := false;
        for g: seed_id_t do
          if !given & !ghost[g].valid then
            given := true;
            ghost[g].valid := true;
            ghost[g].q := expand.q;
            ghost[g].d := expand.d;
            ghost[g].ahead := emitted;
          end;
        end;
        assert given "more suppressed seeds than seeds";
        expand_drop := false;
        resolve_ghosts();
      else
        queue[emitted] := expand;
        queue[emitted].id := emitted;
        pending_diag[emitted] := expand.d;
        emitted := emitted + 1;
      end;
      if expand_more then
        expand.q := 1;
        expand.d := expand.d - 1;
        expand_more := false;
      else
        expand := no_seed();
      end;
    end;
  end;
end;

-- ============================================================================
-- Seed stream, in queue order
-- ============================================================================

-- The first seed on a diagonal fixes whether the coordinate that its word
-- leaves out matches as well, so that the diagonal holds an exact run.
procedure note_run(d: diagonal_t; exact: boolean);
begin
  if SUPPRESS & run[d] = OPEN then
    run[d] := (exact ? EXACT : BROKEN);
  end;
end;

-- kind 0 and 2 start at query coordinate 0 and 1, kind 1 is a word that also
-- occurs at coordinate 1. A seed at coordinate 1 on an exact run is
-- suppressed when the seed at coordinate 0 on its diagonal came first and
-- belongs to the same slot (own).
ruleset offset: 0..WINDOW-1; kind: 0..2; exact: boolean; own: boolean do
  rule "seed_arrive"
    !stream_done & !expand.valid & release >= offset
    & released + (kind = 1 ? 2 : 1) <= SEEDS
  ==>
  var
    e : diagonal_t;
  begin
    released := released + (kind = 1 ? 2 : 1);
    expand.valid := true;
    undefine expand.id;
    expand.q := (kind = 2 ? 1 : 0);
    expand.d := release - offset - expand.q;
    expand_more := kind = 1;
    note_run(expand.d, exact);
    if kind = 1 then
      note_run(expand.d - 1, exact);
    end;

    -- the coordinate 1 occurrence and its predecessor test
    if expand.q = 0 then
      if SUPPRESS then
        pred_seen[expand.d] := true;
      end;
    end;
    e := (kind = 1 ? expand.d - 1 : expand.d);
    expand_drop := false;
    if kind != 0 & SUPPRESS & run[e] = EXACT & own then
      expand_drop := pred_seen[e] | BUG = 9;
    end;
  end;
end;

rule "release_advance"
  !stream_done & release < POSITIONS - 1
==>
begin
  release := release + 1;
end;

rule "stream_end"
  !stream_done
==>
begin
  stream_done := true;
end;

-- ============================================================================
-- Extension units
-- ============================================================================

ruleset u: unit_t do
  -- the completing unit is not sent until its completion ends
  rule "unit_send"
    flight[u].busy & !flight[u].sent & !ext_reset & !(state != IDLE & done_unit = u)
  ==>
  begin
    assert !ext[u].running "extension sent to a unit that is still running";
    flight[u].sent := true;
    ext[u].running := true;
    ext[u].id := flight[u].seed.id;
    ext[u].reach := flight[u].seed.q + 1;
    ext[u].hsp := flight[u].hsp;
    ext[u].epoch := epoch;
  end;

  ruleset publish: boolean do
    rule "unit_step"
      ext[u].running & ext[u].reach < ext[u].hsp.hi & (!publish | !report.valid)
    ==>
    begin
      ext[u].reach := ext[u].reach + 1;
      if publish then
        report.valid := true;
        report.done := false;
        report.unit := u;
        report.epoch := ext[u].epoch;
        report.id := ext[u].id;
        report.q_end := ext[u].reach;
      end;
    end;
  end;

  rule "unit_finish"
    ext[u].running & ext[u].reach = ext[u].hsp.hi & !report.valid
  ==>
  begin
    report.valid := true;
    report.done := true;
    report.unit := u;
    report.epoch := ext[u].epoch;
    report.id := ext[u].id;
    report.q_end := ext[u].reach;
    report.hsp := ext[u].hsp;
    undefine ext[u];
    ext[u].running := false;
  end;
end;

-- the reset outlasts the report crossing, so one epoch bit is enough
rule "ext_reset_start"
  !ext_reset & resets < MAX_RESETS & !(report.valid & report.epoch != epoch)
==>
begin
  resets := resets + 1;
  ext_reset := true;
  epoch := 1 - epoch;
  for v: unit_t do
    undefine ext[v];
    ext[v].running := false;
    if flight[v].busy then
      flight[v].sent := false;
    end;
  end;
end;

rule "ext_reset_end"
  ext_reset
==>
begin
  ext_reset := false;
end;

function lane_idle(): boolean;
begin
  return stream_done & !expand.valid & commit_pointer = emitted
         & !read_stage.valid & !look_stage.valid & !decide_stage.valid & !replay_request
         & state = IDLE & !broadcast & !report.valid
         & (forall v: unit_t do !flight[v].busy end)
         & (forall i: slot_t do !ring[i].valid end);
end;

rule "next_pass"
  lane_idle()
==>
begin
  pass_start();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every finished pass decided every seed"
  lane_idle() -> forall j: seed_id_t do isundefined(pending_diag[j]) & !ghost[j].valid end;

invariant "no queued seed is lost before its decision"
  commit_pointer < emitted
  -> replay_request | state = SELECT | read_pointer = commit_pointer
     | (read_stage.valid & read_stage.id = commit_pointer)
     | (look_stage.valid & look_stage.id = commit_pointer)
     | (decide_stage.valid & decide_stage.id = commit_pointer);

invariant "table coverage lies inside the reference coverage"
  forall e: entry_t do
    forall d: diagonal_t do
      (diag_table[e].tag != 0 & entry_of(d) = e & tag_of(d) = diag_table[e].tag
       & diag_table[e].span.valid)
      -> ref_cover[d].valid & ref_cover[d].lo <= diag_table[e].span.lo
         & diag_table[e].span.hi <= ref_cover[d].hi
    end
  end;

liveness "every pass can finish"
  lane_idle();
