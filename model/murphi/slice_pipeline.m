-- Slice pipeline, one rule per clock cycle

const
  SLOTS: 2;
  QUADS: 2;
  LANES: 2;
  POOL: 2;
  FIFO_DEPTH: 2;
  BUFFER_DEPTH: 2;
  AGE_LIMIT: 4;
  QUEUE_DEPTH: 1;
  MAX_REISSUES: 1;

  -- derived sizes, kept by hand
  PATTERNS: 3;          -- LANES + 1
  RETURN_CODES: 13;     -- 1 + SLOTS * QUADS * PATTERNS
  ISSUE_CODES: 4;       -- 2 + SLOTS

type
  slot_t: 0..SLOTS-1;
  quad_t: 0..QUADS-1;
  lane_t: 0..LANES-1;
  bank_t: 0..1;
  count_t: 0..MAX_REISSUES;
  credit_t: 0..POOL;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  buffer_count_t: 0..BUFFER_DEPTH;
  age_t: 0..AGE_LIMIT+1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  lanes_t: array [lane_t] of boolean;

  -- a staged lane holds a texel from return 0 or 1, coordinates, or
  -- whatever the pipe drove on a lane outside the return's lanes
  value_t: enum { TEXEL0, TEXEL1, COORD, GARBAGE };
  word_t: record
    lane: array [lane_t] of value_t;
    gen: boolean;
  end;

  code_t: enum { RESIDENT, FALLBACK, ZERO };

  return_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
    active: lanes_t;
    resident: lanes_t;
    number: count_t;
    gen: boolean;
  end;

  -- decision stage; old holds the staging read of a merge
  decide_t: record
    valid: boolean;
    ret: return_t;
    merge: boolean;
    old: word_t;
  end;

  -- descriptor write buffer entry
  entry_t: record
    slot: slot_t;
    quad: quad_t;
    gen: boolean;
    age: age_t;
  end;

  -- reissue in the queue, the parked-quad read or the output register
  reissue_t: record
    valid: boolean;
    slot: slot_t;
    quad: quad_t;
    mask: lanes_t;
    number: count_t;
    data: array [lane_t] of value_t;
  end;

  -- register-write output register
  beat_t: record
    valid: boolean;
    slot: slot_t;
    issued: array [quad_t] of boolean;
    word: array [quad_t] of word_t;
    code: array [quad_t] of array [lane_t] of code_t;
  end;

  quad_state_t: enum { Q_IDLE, Q_WAIT, Q_QUEUED, Q_PARKED, Q_DONE };
  slot_state_t: enum { S_FREE, S_FILL, S_ACTIVE, S_DRAIN };

  quad_rec_t: record
    state: quad_state_t;
    count: count_t;
    mask: lanes_t;
    code: array [lane_t] of code_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    quad: array [quad_t] of quad_rec_t;
  end;

  sample_t: record
    valid: boolean;
    gen: boolean;
    number: count_t;
    mask: lanes_t;
  end;

  sub_state_t: enum { U_FREE, U_ISSUE, U_WAIT };
  sub_rec_t: record
    state: sub_state_t;
    gen: boolean;
    active: array [quad_t] of boolean;
    next: quad_t;
  end;

var
  -- slice
  input: return_t;
  fifo: array [fifo_index_t] of return_t;
  fifo_count: fifo_count_t;
  decision: decide_t;
  staging: array [slot_t] of array [quad_t] of word_t;
  descriptor: array [slot_t] of array [quad_t] of boolean;
  buffer: array [buffer_index_t] of entry_t;
  buffer_count: buffer_count_t;
  queue: array [queue_index_t] of reissue_t;
  queue_count: queue_count_t;
  parked_read: reissue_t;
  rsq: reissue_t;
  rf: beat_t;
  tracker: array [slot_t] of slot_rec_t;
  credit_pulse: boolean;

  -- texture pipe and sub-core
  credits: credit_t;
  pipe: array [slot_t] of array [quad_t] of sample_t;
  sub: array [slot_t] of sub_rec_t;
  issuing: boolean;

-- helpers

function bank_of(q: quad_t): bank_t;
begin
  return q % 2;
end;

function any_lane(m: lanes_t): boolean;
begin
  return exists l: lane_t do m[l] end;
end;

function any_parked(): boolean;
begin
  return exists s: slot_t do exists q: quad_t do
    tracker[s].quad[q].state = Q_PARKED end end;
end;

function missing(r: return_t): boolean;
begin
  return exists l: lane_t do r.active[l] & !r.resident[l] end;
end;

function finished(s: slot_t): boolean;
begin
  return tracker[s].state = S_ACTIVE &
    forall q: quad_t do
      tracker[s].quad[q].state = Q_IDLE | tracker[s].quad[q].state = Q_DONE end;
end;

procedure clear_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_reissue(var r: reissue_t);
begin
  undefine r;
  r.valid := false;
end;

-- staged value of one lane of a return
function value_of(r: return_t; l: lane_t): value_t;
begin
  if !r.active[l] then
    return GARBAGE;
  elsif !r.resident[l] then
    return COORD;
  elsif r.number = 0 then
    return TEXEL0;
  else
    return TEXEL1;
  endif;
end;

-- one clock cycle of the slice and its neighbours

procedure cycle(return_code: 0..RETURN_CODES-1; issue_code: 0..ISSUE_CODES-1;
                rsq_ready: boolean; rf_ready: boolean);
var
  busy: array [bank_t] of boolean;
  port_read: boolean;
  found: boolean;
  forwarded: boolean;
  gen: boolean;
  head: return_t;
  from_fifo: boolean;
  popped: boolean;
  candidate: reissue_t;
  next_decision: decide_t;
  next_parked: reissue_t;
  queue_port: boolean;
  drained: boolean;
  drain_slot: slot_t;
  pick_slot: slot_t;
  pick_quad: quad_t;
  ready: boolean;
  code: 0..RETURN_CODES-1;
  s: slot_t;
  q: quad_t;
  b: bank_t;
  pattern: 0..PATTERNS-1;
  accept: boolean;
  last: boolean;
begin
  for k: bank_t do
    busy[k] := false;
  end;
  clear_reissue(candidate);
  undefine next_decision;
  next_decision.valid := false;
  clear_reissue(next_parked);
  ready := buffer_count < BUFFER_DEPTH;

  -- merge write-back has its bank first
  if decision.valid & decision.merge then
    alias r: decision.ret do
      busy[bank_of(r.quad)] := true;
      for l: lane_t do
        if r.active[l] then
          staging[r.slot][r.quad].lane[l] := value_of(r, l);
        else
          staging[r.slot][r.quad].lane[l] := decision.old.lane[l];
        endif;
      end;
      staging[r.slot][r.quad].gen := decision.old.gen;
      assert decision.old.gen = r.gen "merge into a word of another instruction";
    end;
  endif;

  -- descriptor read for the decision, otherwise the oldest buffered write
  port_read := decision.valid & missing(decision.ret);
  if port_read then
    alias r: decision.ret do
      forwarded := false;
      for i: buffer_index_t do
        if i < buffer_count & buffer[i].slot = r.slot & buffer[i].quad = r.quad then
          gen := buffer[i].gen;
          forwarded := true;
        endif;
      end;
      if !forwarded then
        assert !isundefined(descriptor[r.slot][r.quad]) "decision reads an unwritten descriptor";
        gen := descriptor[r.slot][r.quad];
      endif;
      assert gen = r.gen "decision reads the descriptor of another instruction";
    end;
  elsif buffer_count > 0 then
    descriptor[buffer[0].slot][buffer[0].quad] := buffer[0].gen;
    for i: buffer_index_t do
      if i < BUFFER_DEPTH - 1 then
        buffer[i] := buffer[i + 1];
      endif;
    end;
    undefine buffer[BUFFER_DEPTH - 1];
    buffer_count := buffer_count - 1;
  endif;
  for i: buffer_index_t do
    if i < buffer_count then
      buffer[i].age := buffer[i].age + 1;
    endif;
  end;

  -- decision, once for the whole quad
  if decision.valid then
    alias r: decision.ret do alias quad: tracker[r.slot].quad[r.quad] do
      for l: lane_t do
        if r.active[l] & r.resident[l] then
          quad.code[l] := (r.number = 0 ? RESIDENT : FALLBACK);
        endif;
      end;
      if !missing(r) then
        quad.state := Q_DONE;
        undefine quad.count;
        undefine quad.mask;
      elsif quad.count = MAX_REISSUES then
        for l: lane_t do
          if r.active[l] & !r.resident[l] then
            quad.code[l] := ZERO;
          endif;
        end;
        quad.state := Q_DONE;
        undefine quad.count;
        undefine quad.mask;
      else
        quad.count := quad.count + 1;
        candidate.valid := true;
        candidate.slot := r.slot;
        candidate.quad := r.quad;
        candidate.number := quad.count;
        for l: lane_t do
          candidate.mask[l] := r.active[l] & !r.resident[l];
          candidate.data[l] := (candidate.mask[l] ? COORD : GARBAGE);
        end;
        quad.mask := candidate.mask;
      endif;
    end; end;
  endif;

  -- reissue port
  if rsq.valid & rsq_ready then
    alias p: pipe[rsq.slot][rsq.quad] do
      assert !p.valid "two samples in flight for one quad";
      for l: lane_t do
        assert !rsq.mask[l] | rsq.data[l] = COORD "reissue without its coordinates";
      end;
      tracker[rsq.slot].quad[rsq.quad].state := Q_WAIT;
      p.valid := true;
      p.gen := sub[rsq.slot].gen;
      p.number := rsq.number;
      p.mask := rsq.mask;
    end;
    clear_reissue(rsq);
  endif;

  -- fallback queue: the decision never waits and takes the queue port
  -- first; parked quads go ahead of new decisions
  queue_port := false;
  if candidate.valid then
    if !rsq.valid & queue_count = 0 & !any_parked() & !parked_read.valid then
      rsq := candidate;
      tracker[candidate.slot].quad[candidate.quad].state := Q_QUEUED;
    elsif queue_count < QUEUE_DEPTH & !any_parked() then
      queue[queue_count] := candidate;
      queue_count := queue_count + 1;
      queue_port := true;
      tracker[candidate.slot].quad[candidate.quad].state := Q_QUEUED;
    else
      tracker[candidate.slot].quad[candidate.quad].state := Q_PARKED;
    endif;
  endif;

  -- a parked quad read last cycle goes out if it can, else stays parked
  if parked_read.valid then
    alias p: parked_read do
      assert tracker[p.slot].quad[p.quad].state = Q_PARKED "parked read of a quad that is not parked";
      if !rsq.valid & queue_count = 0 then
        rsq := p;
        tracker[p.slot].quad[p.quad].state := Q_QUEUED;
      elsif queue_count < QUEUE_DEPTH & !queue_port then
        queue[queue_count] := p;
        queue_count := queue_count + 1;
        queue_port := true;
        tracker[p.slot].quad[p.quad].state := Q_QUEUED;
      endif;
    end;
    clear_reissue(parked_read);
  endif;

  if !rsq.valid & queue_count > 0 & !queue_port then
    rsq := queue[0];
    for i: queue_index_t do
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      endif;
    end;
    clear_reissue(queue[QUEUE_DEPTH - 1]);
    queue_count := queue_count - 1;
  endif;

  -- register write: the beat leaves, and the last beat frees the slot
  if rf.valid & rf_ready then
    s := rf.slot;
    assert sub[s].state = U_WAIT "register write for a slot not in flight";
    for p: quad_t do
      assert rf.issued[p] = sub[s].active[p] "register write with the wrong quads";
      if rf.issued[p] then
        for l: lane_t do
          if rf.code[p][l] = RESIDENT then
            assert rf.word[p].lane[l] = TEXEL0 & rf.word[p].gen = sub[s].gen
              "resident lane without the texel of its first return";
          elsif rf.code[p][l] = FALLBACK then
            assert rf.word[p].lane[l] = TEXEL1 & rf.word[p].gen = sub[s].gen
              "fallback lane without the texel of its reissue";
          endif;
        end;
      endif;
    end;
    for p: quad_t do
      assert !pipe[s][p].valid "slot freed with a sample in flight";
      undefine staging[s][p];
      undefine descriptor[s][p];
      undefine tracker[s].quad[p];
      tracker[s].quad[p].state := Q_IDLE;
    end;
    tracker[s].state := S_FREE;
    sub[s].state := U_FREE;
    undefine sub[s].active;
    undefine sub[s].next;
    undefine rf;
    rf.valid := false;
  endif;

  -- drain read of both halves of a beat
  drained := false;
  if !rf.valid & !busy[0] & !busy[1] then
    for t: slot_t do
      if !drained & finished(t) then
        drain_slot := t;
        drained := true;
      endif;
    end;
    if drained then
      busy[0] := true;
      busy[1] := true;
      tracker[drain_slot].state := S_DRAIN;
      rf.valid := true;
      rf.slot := drain_slot;
      for p: quad_t do
        rf.issued[p] := tracker[drain_slot].quad[p].state = Q_DONE;
        if rf.issued[p] then
          rf.word[p] := staging[drain_slot][p];
          rf.code[p] := tracker[drain_slot].quad[p].code;
        else
          undefine rf.word[p];
          undefine rf.code[p];
        endif;
      end;
    endif;
  endif;

  -- FIFO head, or the input register through the bypass
  popped := false;
  from_fifo := fifo_count > 0;
  if from_fifo then
    head := fifo[0];
  else
    head := input;
  endif;
  if head.valid then
    b := bank_of(head.quad);
    if !busy[b] &
       !(missing(head) & buffer_count > 0 & buffer[0].age >= AGE_LIMIT) then
      popped := true;
      busy[b] := true;
      alias quad: tracker[head.slot].quad[head.quad] do
        assert tracker[head.slot].state = S_ACTIVE & quad.state = Q_WAIT "unexpected return";
        assert head.gen = sub[head.slot].gen "return lands in a slot that was freed and reused";
        next_decision.valid := true;
        next_decision.ret := head;
        next_decision.merge := quad.count > 0;
        if quad.count > 0 then
          next_decision.old := staging[head.slot][head.quad];
        else
          undefine next_decision.old;
          for l: lane_t do
            staging[head.slot][head.quad].lane[l] := value_of(head, l);
          end;
          staging[head.slot][head.quad].gen := head.gen;
        endif;
      end;
    endif;
  endif;

  -- a parked quad reads its staged coordinates when its bank is free
  found := false;
  for t: slot_t do
    for p: quad_t do
      if !found & tracker[t].quad[p].state = Q_PARKED & !busy[bank_of(p)] then
        found := true;
        pick_slot := t;
        pick_quad := p;
      endif;
    end;
  end;
  if found then
    busy[bank_of(pick_quad)] := true;
    next_parked.valid := true;
    next_parked.slot := pick_slot;
    next_parked.quad := pick_quad;
    next_parked.mask := tracker[pick_slot].quad[pick_quad].mask;
    next_parked.number := tracker[pick_slot].quad[pick_quad].count;
    for l: lane_t do
      if next_parked.mask[l] then
        next_parked.data[l] := staging[pick_slot][pick_quad].lane[l];
      else
        next_parked.data[l] := GARBAGE;
      endif;
    end;
    assert staging[pick_slot][pick_quad].gen = sub[pick_slot].gen "parked read of another instruction";
  endif;

  -- FIFO and input register
  if popped & from_fifo then
    for i: fifo_index_t do
      if i < FIFO_DEPTH - 1 then
        fifo[i] := fifo[i + 1];
      endif;
    end;
    clear_return(fifo[FIFO_DEPTH - 1]);
    fifo_count := fifo_count - 1;
  endif;
  if input.valid & !(popped & !from_fifo) then
    assert fifo_count < FIFO_DEPTH "input FIFO overflow";
    fifo[fifo_count] := input;
    fifo_count := fifo_count + 1;
  endif;
  clear_return(input);

  -- credits, one pulse per quad that left the FIFO
  if credit_pulse then
    credits := credits + 1;
  endif;
  credit_pulse := popped;

  decision := next_decision;
  parked_read := next_parked;

  -- sub-core issue port
  accept := false;
  if issue_code = 1 then
    accept := issuing & ready;
  elsif issue_code >= 2 then
    s := issue_code - 2;
    sub[s].state := U_ISSUE;
    sub[s].gen := !sub[s].gen;
    for p: quad_t do
      sub[s].active[p] := true;
    end;
    sub[s].next := 0;
    issuing := true;
    accept := ready;
  endif;
  if accept then
    for t: slot_t do
      if sub[t].state = U_ISSUE then
        s := t;
      endif;
    end;
    q := sub[s].next;
    assert tracker[s].state = S_FREE | tracker[s].state = S_FILL "descriptor beat for a slot in use";
    tracker[s].state := S_FILL;
    tracker[s].quad[q].state := Q_WAIT;
    tracker[s].quad[q].count := 0;
    buffer[buffer_count].slot := s;
    buffer[buffer_count].quad := q;
    buffer[buffer_count].gen := sub[s].gen;
    buffer[buffer_count].age := 0;
    buffer_count := buffer_count + 1;
    last := q = QUADS - 1 | !sub[s].active[q + 1];
    if last then
      tracker[s].state := S_ACTIVE;
      sub[s].state := U_WAIT;
      undefine sub[s].next;
      issuing := false;
      for p: quad_t do
        if sub[s].active[p] then
          pipe[s][p].valid := true;
          pipe[s][p].gen := sub[s].gen;
          pipe[s][p].number := 0;
          for l: lane_t do
            pipe[s][p].mask[l] := true;
          end;
        endif;
      end;
    else
      sub[s].next := q + 1;
    endif;
  endif;

  -- texture pipe return
  if return_code > 0 then
    code := return_code - 1;
    pattern := code % PATTERNS;
    code := code / PATTERNS;
    q := code % QUADS;
    s := code / QUADS;
    alias p: pipe[s][q] do
      input.valid := true;
      input.slot := s;
      input.quad := q;
      input.active := p.mask;
      for l: lane_t do
        input.resident[l] := p.mask[l] & l < pattern;
      end;
      input.number := p.number;
      input.gen := p.gen;
      credits := credits - 1;
      undefine p;
      p.valid := false;
    end;
  endif;
end;

function return_allowed(code: 0..RETURN_CODES-1): boolean;
begin
  if code = 0 then
    return true;
  endif;
  return credits > 0 & pipe[(code - 1) / (QUADS * PATTERNS)][((code - 1) / PATTERNS) % QUADS].valid;
end;

-- start

startstate "reset"
begin
  clear_return(input);
  for i: fifo_index_t do
    clear_return(fifo[i]);
  end;
  fifo_count := 0;
  undefine decision;
  decision.valid := false;
  undefine staging;
  undefine descriptor;
  undefine buffer;
  buffer_count := 0;
  for i: queue_index_t do
    clear_reissue(queue[i]);
  end;
  queue_count := 0;
  clear_reissue(parked_read);
  clear_reissue(rsq);
  undefine rf;
  rf.valid := false;
  for s: slot_t do
    tracker[s].state := S_FREE;
    for q: quad_t do
      undefine tracker[s].quad[q];
      tracker[s].quad[q].state := Q_IDLE;
      undefine pipe[s][q];
      pipe[s][q].valid := false;
    end;
    sub[s].state := U_FREE;
    sub[s].gen := false;
    undefine sub[s].active;
    undefine sub[s].next;
  end;
  issuing := false;
  credit_pulse := false;
  credits := POOL;
end;

-- one clock, with every input the neighbours may drive

ruleset return_code: 0..RETURN_CODES-1; issue_code: 0..ISSUE_CODES-1;
        rsq_ready: boolean; rf_ready: boolean do
  rule "clock"
    return_allowed(return_code) &
    (issue_code != 1 | issuing) &
    (issue_code < 2 | !issuing & sub[issue_code - 2].state = U_FREE) &
    (!rsq_ready | rsq.valid) &
    (!rf_ready | rf.valid)
  ==>
  begin
    cycle(return_code, issue_code, rsq_ready, rf_ready);
  end;
end;

-- properties

invariant "credits never above the pool"
  credits + fifo_count + (input.valid ? 1 : 0) + (credit_pulse ? 1 : 0) = POOL;

invariant "no issue write waits past its limit"
  forall i: buffer_index_t do i >= buffer_count | buffer[i].age <= AGE_LIMIT end;

liveness "every instruction completes and every credit comes back"
  credits = POOL &
  forall s: slot_t do sub[s].state = U_FREE end;
