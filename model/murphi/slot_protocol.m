-- Slot, reissue and credit protocol

const
  SLOTS: 2;
  QUADS: 2;
  LANES: 1;
  POOL: 2;
  QUEUE_DEPTH: 1;
  MAX_REISSUES: 2;
  MAX_LOD: 3;
  BEATS: 4;
  REISSUE_ENABLE: true;

  -- derived sizes, kept by hand because Murphi has no power operator
  QUAD_COUNT: 4;        -- SLOTS * QUADS
  ACTIVE_CODES: 4;      -- 2 ** (QUADS * LANES)
  RESIDENCY_CODES: 3;   -- 3 ** LANES
  QUADS_PER_BEAT: 2;    -- a beat carries eight lanes

type
  slot_t: 0..SLOTS-1;
  quad_t: 0..QUADS-1;
  lane_t: 0..LANES-1;
  level_t: 0..MAX_LOD;
  clamp_t: 0..MAX_LOD+1;
  count_t: 0..MAX_REISSUES;
  beat_t: 0..BEATS-1;
  credit_t: 0..POOL;
  fill_t: 0..QUEUE_DEPTH;
  entry_t: 0..QUEUE_DEPTH-1;
  index_t: 0..QUAD_COUNT-1;
  tally_t: 0..QUAD_COUNT;
  code_t: enum { RESIDENT, FALLBACK, ZERO };
  lanes_t: array [lane_t] of boolean;
  clamps_t: array [lane_t] of clamp_t;

  -- return on the texture port; level and gen stand in for the data
  return_t: record
    slot: slot_t;
    quad: quad_t;
    active: lanes_t;
    resident: lanes_t;
    clamp: clamps_t;
    level: level_t;
    gen: boolean;
  end;

  -- slice slot tracker and staging
  quad_state_t: enum { Q_IDLE, Q_WAIT, Q_QUEUED, Q_PARKED, Q_DONE };
  slot_state_t: enum { S_FREE, S_ACTIVE, S_DRAIN };

  lane_rec_t: record
    code: code_t;
    level: level_t;
    gen: boolean;
  end;

  quad_rec_t: record
    state: quad_state_t;
    active: lanes_t;
    request: level_t;
    count: count_t;
    lod: level_t;
    mask: lanes_t;
    lane: array [lane_t] of lane_rec_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    beat: beat_t;
    quad: array [quad_t] of quad_rec_t;
  end;

  -- texture pipe, one sample in flight per quad at most
  sample_t: record
    valid: boolean;
    gen: boolean;
    level: level_t;
    number: count_t;
    mask: lanes_t;
  end;

  -- reference outcome, computed from the rule as the pipe answers
  expect_t: record
    valid: boolean;
    lod: level_t;
    number: count_t;
    mask: lanes_t;
  end;

  reference_t: record
    code: code_t;
    level: level_t;
  end;

  -- sub-core
  sub_state_t: enum { U_FREE, U_WAIT };
  sub_rec_t: record
    state: sub_state_t;
    gen: boolean;
    active: array [quad_t] of lanes_t;
    beat: beat_t;
  end;

var
  slice: array [slot_t] of slot_rec_t;
  fifo: array [credit_t] of return_t;
  fifo_count: credit_t;
  queue: array [entry_t] of index_t;
  queue_fill: fill_t;

  credits: credit_t;

  pipe: array [slot_t] of array [quad_t] of sample_t;
  expect: array [slot_t] of array [quad_t] of expect_t;
  reference: array [slot_t] of array [quad_t] of array [lane_t] of reference_t;

  sub: array [slot_t] of sub_rec_t;

-- helpers

function any_lane(m: lanes_t): boolean;
begin
  return exists l: lane_t do m[l] end;
end;

function slot_of(i: index_t): slot_t;
begin
  return i / QUADS;
end;

function quad_of(i: index_t): quad_t;
begin
  return i % QUADS;
end;

function any_parked(): boolean;
begin
  return exists s: slot_t do exists q: quad_t do
    slice[s].quad[q].state = Q_PARKED end end;
end;

function draining(): boolean;
begin
  return exists s: slot_t do slice[s].state = S_DRAIN end;
end;

function queued_count(): tally_t;
var
  n: tally_t;
begin
  n := 0;
  for s: slot_t do
    for q: quad_t do
      if slice[s].quad[q].state = Q_QUEUED then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

procedure clear_quad(s: slot_t; q: quad_t);
begin
  slice[s].quad[q].state := Q_IDLE;
  undefine slice[s].quad[q].active;
  undefine slice[s].quad[q].request;
  undefine slice[s].quad[q].count;
  undefine slice[s].quad[q].lod;
  undefine slice[s].quad[q].mask;
  undefine slice[s].quad[q].lane;
end;

procedure fifo_pop();
begin
  for i: credit_t do
    if i < POOL then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  undefine fifo[POOL];
  fifo_count := fifo_count - 1;
end;

procedure queue_push(s: slot_t; q: quad_t);
begin
  assert queue_fill < QUEUE_DEPTH "fallback queue overflow";
  queue[queue_fill] := s * QUADS + q;
  queue_fill := queue_fill + 1;
  slice[s].quad[q].state := Q_QUEUED;
end;

-- decide once for the whole quad after a return
procedure decide(s: slot_t; q: quad_t; r: return_t);
var
  missing: lanes_t;
  largest: clamp_t;
  previous: level_t;
  next: clamp_t;
begin
  alias quad: slice[s].quad[q] do
    for l: lane_t do
      missing[l] := false;
    end;
    largest := 0;

    -- keep resident lanes, collect the others
    for l: lane_t do
      if r.active[l] then
        if r.resident[l] then
          quad.lane[l].code := (quad.count = 0 ? RESIDENT : FALLBACK);
          quad.lane[l].level := r.level;
          quad.lane[l].gen := r.gen;
        else
          missing[l] := true;
          if r.clamp[l] > largest then
            largest := r.clamp[l];
          endif;
        endif;
      endif;
    end;

    if !any_lane(missing) then
      quad.state := Q_DONE;
      undefine quad.lod;
      undefine quad.mask;
      return;
    endif;

    previous := (quad.count = 0 ? quad.request : quad.lod);
    if !REISSUE_ENABLE | previous >= MAX_LOD | quad.count = MAX_REISSUES then
      for l: lane_t do
        if missing[l] then
          quad.lane[l].code := ZERO;
          undefine quad.lane[l].level;
          undefine quad.lane[l].gen;
        endif;
      end;
      quad.state := Q_DONE;
      undefine quad.lod;
      undefine quad.mask;
      return;
    endif;

    next := (largest > previous + 1 ? largest : previous + 1);
    quad.lod := (next > MAX_LOD ? MAX_LOD : next);
    quad.mask := missing;
    quad.count := quad.count + 1;

    -- never wait on the reissue port
    if queue_fill < QUEUE_DEPTH & !any_parked() then
      queue_push(s, q);
    else
      quad.state := Q_PARKED;
    endif;
  end;
end;

-- reference rule, applied by the checker to each answer of the pipe
procedure predict(s: slot_t; q: quad_t; level: level_t; number: count_t;
                  mask: lanes_t; resident: lanes_t; clamp: clamps_t);
var
  missing: lanes_t;
  largest: clamp_t;
  next: clamp_t;
begin
  largest := 0;
  for l: lane_t do
    missing[l] := mask[l] & !resident[l];
    if mask[l] & resident[l] then
      reference[s][q][l].code := (number = 0 ? RESIDENT : FALLBACK);
      reference[s][q][l].level := level;
    endif;
    if missing[l] & clamp[l] > largest then
      largest := clamp[l];
    endif;
  end;

  undefine expect[s][q];
  expect[s][q].valid := false;
  if !any_lane(missing) then
    return;
  endif;

  if !REISSUE_ENABLE | level >= MAX_LOD | number = MAX_REISSUES then
    for l: lane_t do
      if missing[l] then
        reference[s][q][l].code := ZERO;
        undefine reference[s][q][l].level;
      endif;
    end;
    return;
  endif;

  next := (largest > level + 1 ? largest : level + 1);
  expect[s][q].valid := true;
  expect[s][q].lod := (next > MAX_LOD ? MAX_LOD : next);
  expect[s][q].number := number + 1;
  expect[s][q].mask := missing;
end;

-- start

startstate "reset"
begin
  for s: slot_t do
    slice[s].state := S_FREE;
    undefine slice[s].beat;
    for q: quad_t do
      clear_quad(s, q);
      pipe[s][q].valid := false;
      undefine pipe[s][q].gen;
      undefine pipe[s][q].level;
      undefine pipe[s][q].number;
      undefine pipe[s][q].mask;
      undefine expect[s][q];
      expect[s][q].valid := false;
      undefine reference[s][q];
    end;
    sub[s].state := U_FREE;
    sub[s].gen := false;
    undefine sub[s].active;
    undefine sub[s].beat;
  end;
  undefine fifo;
  fifo_count := 0;
  undefine queue;
  queue_fill := 0;
  credits := POOL;
end;

-- sub-core issue, all beats of one instruction in one step

-- A request between level 0 and MAX_LOD only shortens the chain of reissues
-- that level 0 gives, so the two ends are enough.

ruleset s: slot_t; active_code: 0..ACTIVE_CODES-1; coarse: boolean do
  rule "sub-core issues an instruction"
    sub[s].state = U_FREE & active_code != 0
  ==>
  var
    a: 0..ACTIVE_CODES-1;
  begin
    assert slice[s].state = S_FREE "descriptor beat for a slot that is still in use";
    sub[s].gen := !sub[s].gen;
    a := active_code;
    for q: quad_t do
      for l: lane_t do
        sub[s].active[q][l] := (a % 2 = 1);
        a := a / 2;
      end;
    end;

    -- slice takes one beat per quad with an active lane
    for q: quad_t do
      if any_lane(sub[s].active[q]) then
        assert slice[s].quad[q].state = Q_IDLE "second beat for one quad";
        slice[s].quad[q].state := Q_WAIT;
        slice[s].quad[q].active := sub[s].active[q];
        slice[s].quad[q].request := (coarse ? MAX_LOD : 0);
        slice[s].quad[q].count := 0;
        for l: lane_t do
          if !sub[s].active[q][l] then
            slice[s].quad[q].lane[l].code := ZERO;
          endif;
        end;
      endif;
    end;
    slice[s].state := S_ACTIVE;

    -- after the last beat the sample goes to the pipe
    sub[s].state := U_WAIT;
    sub[s].beat := 0;
    for q: quad_t do
      if any_lane(sub[s].active[q]) then
        pipe[s][q].valid := true;
        pipe[s][q].gen := sub[s].gen;
        pipe[s][q].level := (coarse ? MAX_LOD : 0);
        pipe[s][q].number := 0;
        pipe[s][q].mask := sub[s].active[q];
      endif;
    end;
  end;
end;

-- texture pipe returns

-- Each lane of a return is resident, or has its texels one level coarser,
-- or only beyond MAX_LOD. Clamp values in between give reissue levels that
-- these two choices reach anyway, so their arithmetic is left to the testbench.

ruleset s: slot_t; q: quad_t; residency: 0..RESIDENCY_CODES-1 do
  rule "pipe returns a quad"
    pipe[s][q].valid & credits > 0
  ==>
  var
    r: return_t;
    code: 0..RESIDENCY_CODES-1;
    choice: 0..2;
  begin
    code := residency;
    r.slot := s;
    r.quad := q;
    r.active := pipe[s][q].mask;
    r.level := pipe[s][q].level;
    r.gen := pipe[s][q].gen;
    for l: lane_t do
      choice := code % 3;
      code := code / 3;
      r.resident[l] := r.active[l] & choice = 0;
      if r.active[l] & !r.resident[l] then
        r.clamp[l] := (choice = 1 ? r.level + 1 : MAX_LOD + 1);
      else
        undefine r.clamp[l];
      endif;
    end;

    predict(s, q, pipe[s][q].level, pipe[s][q].number, pipe[s][q].mask,
            r.resident, r.clamp);

    assert fifo_count < POOL "return without a credit";
    fifo[fifo_count] := r;
    fifo_count := fifo_count + 1;
    credits := credits - 1;
    pipe[s][q].valid := false;
    undefine pipe[s][q].gen;
    undefine pipe[s][q].level;
    undefine pipe[s][q].number;
    undefine pipe[s][q].mask;
  end;
end;

-- slice takes the FIFO head

rule "slice takes a return"
  fifo_count > 0
==>
var
  r: return_t;
  expected: lanes_t;
begin
  r := fifo[0];
  fifo_pop();
  credits := credits + 1;

  if !(slice[r.slot].state = S_ACTIVE & slice[r.slot].quad[r.quad].state = Q_WAIT) then
    error "unexpected return";
  endif;

  -- ownership
  assert sub[r.slot].state = U_WAIT & r.gen = sub[r.slot].gen
    "return lands in a slot that was freed and reused";

  alias quad: slice[r.slot].quad[r.quad] do
    expected := (quad.count = 0 ? quad.active : quad.mask);
    assert r.active = expected "return lanes differ from the issue or reissue";
    decide(r.slot, r.quad, r);

    -- check the lanes that this return resolved, then keep only their codes
    for l: lane_t do
      if r.active[l] & (r.resident[l] | quad.state = Q_DONE) then
        assert quad.lane[l].code = reference[r.slot][r.quad][l].code "wrong residency code";
        if quad.lane[l].code != ZERO then
          assert quad.lane[l].level = reference[r.slot][r.quad][l].level "wrong texel level";
        endif;
        undefine quad.lane[l].level;
        undefine reference[r.slot][r.quad][l].level;
      endif;
    end;
    if quad.state = Q_DONE then
      undefine quad.count;
    endif;
  end;
end;

-- A parked quad goes back into the queue when an entry is free. The pick
-- among parked quads is left open, so that every selection order is covered.

ruleset s: slot_t; q: quad_t do
  rule "parked quad is queued"
    queue_fill < QUEUE_DEPTH & slice[s].quad[q].state = Q_PARKED
  ==>
  begin
    queue_push(s, q);
  end;
end;

-- reissue port; the pipe takes a reissue only while it holds a credit for
-- its return, the hardest legal choice for progress

rule "pipe takes a reissue"
  queue_fill > 0 & credits > 0
==>
var
  s: slot_t;
  q: quad_t;
begin
  s := slot_of(queue[0]);
  q := quad_of(queue[0]);
  for e: entry_t do
    if e < QUEUE_DEPTH - 1 then
      queue[e] := queue[e + 1];
    endif;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_fill := queue_fill - 1;

  alias quad: slice[s].quad[q] do
    assert quad.state = Q_QUEUED "queue entry for a quad that is not queued";
    assert !pipe[s][q].valid "two samples in flight for one quad";
    assert expect[s][q].valid "reissue that the rule does not give";
    assert expect[s][q].lod = quad.lod & expect[s][q].number = quad.count &
           expect[s][q].mask = quad.mask "reissue differs from the rule";
    assert sub[s].state = U_WAIT "reissue for a slot that is not in flight";

    quad.state := Q_WAIT;
    pipe[s][q].valid := true;
    pipe[s][q].gen := sub[s].gen;
    pipe[s][q].level := quad.lod;
    pipe[s][q].number := quad.count;
    pipe[s][q].mask := quad.mask;
    undefine expect[s][q];
    expect[s][q].valid := false;
  end;
end;

-- register write

ruleset s: slot_t do
  rule "slot finishes"
    slice[s].state = S_ACTIVE & !draining() &
    forall q: quad_t do
      slice[s].quad[q].state = Q_IDLE | slice[s].quad[q].state = Q_DONE end
  ==>
  begin
    slice[s].state := S_DRAIN;
    slice[s].beat := 0;
  end;

  rule "register-write beat"
    slice[s].state = S_DRAIN
  ==>
  var
    b: beat_t;
  begin
    b := slice[s].beat;
    assert sub[s].state = U_WAIT & sub[s].beat = b "register-write beat out of order";

    -- check every lane that the beat carries
    for q: quad_t do
      if q / QUADS_PER_BEAT = b then
        for l: lane_t do
          alias lane: slice[s].quad[q].lane[l] do
            if sub[s].active[q][l] then
              assert slice[s].quad[q].state = Q_DONE "active lane of a quad without a beat";
              assert lane.code = reference[s][q][l].code "wrong residency code";
              if lane.code != ZERO then
                assert lane.gen = sub[s].gen "texel of another instruction";
              endif;
            elsif slice[s].quad[q].state != Q_IDLE then
              assert lane.code = ZERO "inactive lane with a code";
            endif;
          end;
        end;
      endif;
    end;

    if b < BEATS - 1 then
      slice[s].beat := b + 1;
      sub[s].beat := b + 1;
    else
      -- the last beat frees the slot on both sides
      for q: quad_t do
        assert !pipe[s][q].valid "slot freed with a sample in flight";
        clear_quad(s, q);
        undefine reference[s][q];
        undefine expect[s][q];
        expect[s][q].valid := false;
      end;
      assert forall i: credit_t do i >= fifo_count | fifo[i].slot != s end
        "slot freed with a return in the FIFO";
      slice[s].state := S_FREE;
      undefine slice[s].beat;
      sub[s].state := U_FREE;
      undefine sub[s].active;
      undefine sub[s].beat;
    endif;
  end;
end;

-- properties

invariant "credits never above the pool"
  credits + fifo_count = POOL;

invariant "queue holds exactly the queued quads"
  queue_fill = queued_count();

liveness "every instruction completes and every credit comes back"
  credits = POOL &
  forall s: slot_t do sub[s].state = U_FREE end;
