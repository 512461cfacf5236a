-- cycle-by-cycle model of the Q1 to Q3 stack pipeline of one stack bank

const
  CACHED_FRAMES: 2;
  MAX_DEPTH: 3;
  MAX_OVERFLOW: 1;
  MAX_TOTAL: 2;
  MAX_WAIT: 1;
  DRAIN_CYCLES: 6;

type
  core_t: 0..1;
  depth_t: 0..MAX_DEPTH;
  index_t: 0..MAX_DEPTH-1;
  count_t: 0..CACHED_FRAMES;
  slot_t: 0..CACHED_FRAMES-1;
  position_t: 0..MAX_DEPTH;
  total_t: 0..MAX_TOTAL;
  duration_t: 1..2;
  id_t: 0..1;
  kind_t: enum { PUSH, POP };

  frame_t: record
    id: id_t;
    total: total_t;
  end;

  event_t: record
    valid: boolean;
    kind: kind_t;
    core: core_t;
    id: id_t;
    duration: duration_t;
  end;

  -- position below the top of stack of the frame an accumulate writes
  target_t: record
    live: boolean;
    position: position_t;
  end;

  stage_t: record
    valid: boolean;
    core: core_t;
    frame: frame_t;
    frame_source: 0..2;
    has_parent: boolean;
    parent_total: total_t;
    parent_source: 0..2;
    target: target_t;
    duration: duration_t;
    expect_total: total_t;
    expect_parent_total: total_t;
  end;

  write_t: record
    valid: boolean;
    core: core_t;
    value: total_t;
    target: target_t;
  end;

  core_state_t: record
    depth: depth_t;
    overflow: 0..MAX_OVERFLOW;
    count: count_t;
    slot: array [slot_t] of frame_t;
  end;

  buffer_t: record
    valid: boolean;
    core: core_t;
    index: index_t;
    frame: frame_t;
  end;

  fill_t: record
    valid: boolean;
    core: core_t;
    index: index_t;
    bypass: boolean;
    frame: frame_t;
  end;

  reference_t: record
    depth: depth_t;
    overflow: 0..MAX_OVERFLOW;
    frame: array [index_t] of frame_t;
  end;

var
  head: event_t;
  wait: 0..MAX_WAIT;
  quiet: 0..DRAIN_CYCLES;
  cores: array [core_t] of core_state_t;
  bank: array [core_t] of array [index_t] of frame_t;
  buffer: buffer_t;
  fill: fill_t;
  q2: stage_t;
  q3: stage_t;
  writeback: write_t;
  reference: array [core_t] of reference_t;

function min_count(a: depth_t; b: count_t): count_t;
begin
  if a < b then
    return a;
  else
    return b;
  endif;
end;

function saturate(a: total_t; b: duration_t): total_t;
begin
  if a + b > MAX_TOTAL then
    return MAX_TOTAL;
  else
    return a + b;
  endif;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- update a tracked target for a stack operation of core c
procedure track(var t: target_t; owner: core_t; c: core_t; push: boolean; var hit_frame: boolean; var hit_parent: boolean);
begin
  hit_frame := false;
  hit_parent := false;
  if t.live & owner = c then
    if push then
      t.position := t.position + 1;
    elsif t.position = 0 then
      hit_frame := true;
      t.live := false;
      undefine t.position;
    else
      if t.position = 1 then
        hit_parent := true;
      endif;
      t.position := t.position - 1;
    endif;
  endif;
end;

procedure cycle();
var
  c: core_t;
  k: core_t;
  go: boolean;
  overflow_up: boolean;
  overflow_down: boolean;
  demand: boolean;
  hold: boolean;
  drain: boolean;
  landing: boolean;
  landing_frame: frame_t;
  landing_used: boolean;
  issue: boolean;
  issue_core: core_t;
  issue_index: index_t;
  stack_op: boolean;
  push: boolean;
  popped: frame_t;
  parent: frame_t;
  has_parent: boolean;
  spill: boolean;
  spill_frame: frame_t;
  spill_index: index_t;
  next_w: write_t;
  next_q2: stage_t;
  next_fill: fill_t;
  hit_frame: boolean;
  hit_parent: boolean;
  frame_source: 0..2;
  parent_source: 0..2;
  expect_total: total_t;
  expect_parent_total: total_t;
begin
  -- write-back of the last accumulate
  if !writeback.valid & ((q3.valid & q3.frame_source = 1) | (q2.valid & (q2.frame_source = 2 | (q2.has_parent & q2.parent_source = 2)))) then
    error "forwarding source names an empty write-back";
  endif;
  if writeback.valid then
    if writeback.target.live then
      if writeback.target.position < cores[writeback.core].count then
        cores[writeback.core].slot[writeback.target.position].total := writeback.value;
      elsif buffer.valid & buffer.core = writeback.core & buffer.index + writeback.target.position + 1 = cores[writeback.core].depth then
        buffer.frame.total := writeback.value;
      else
        error "accumulate target is neither cached nor in the spill buffer";
      endif;
    endif;
    if q3.valid & q3.frame_source = 1 then
      q3.frame.total := writeback.value;
    endif;
    if q2.valid & q2.frame_source = 2 then
      q2.frame.total := writeback.value;
      q2.frame_source := 0;
    endif;
    if q2.valid & q2.has_parent & q2.parent_source = 2 then
      q2.parent_total := writeback.value;
      q2.parent_source := 0;
    endif;
  endif;

  -- q3: child total accumulate
  undefine next_w;
  next_w.valid := false;
  hold := false;
  if q3.valid then
    if q3.frame.total != q3.expect_total then
      error "popped frame has the wrong child total";
    endif;
    if q3.has_parent then
      if q3.parent_total != q3.expect_parent_total then
        error "parent child total is stale at the accumulate";
      endif;
      next_w.valid := true;
      next_w.core := q3.core;
      next_w.value := saturate(q3.parent_total, q3.duration);
      next_w.target := q3.target;
      if q3.target.live & q3.target.position >= cores[q3.core].count then
        hold := true;
      endif;
    endif;
  endif;

  -- fill landing this cycle
  landing := fill.valid;
  undefine landing_frame;
  if landing then
    if fill.index + cores[fill.core].count + 1 != cores[fill.core].depth then
      error "fill lands for a frame that is not just below the cache";
    endif;
    if fill.bypass then
      if !(buffer.valid & buffer.core = fill.core & buffer.index = fill.index) then
        error "bypassed frame left the spill buffer";
      endif;
      landing_frame := buffer.frame;
    else
      landing_frame := fill.frame;
    endif;
  endif;

  -- q1 decision
  go := false;
  overflow_up := false;
  overflow_down := false;
  demand := false;
  stack_op := false;
  push := false;
  spill := false;
  has_parent := false;
  c := 0;
  if head.valid then
    c := head.core;
    if head.kind = PUSH then
      push := true;
      if cores[c].overflow > 0 | cores[c].depth = MAX_DEPTH then
        go := true;
        overflow_up := true;
      else
        go := true;
        stack_op := true;
        spill := cores[c].count = CACHED_FRAMES;
      endif;
    else
      if cores[c].overflow > 0 then
        go := true;
        overflow_down := true;
      elsif cores[c].depth = 0 then
        go := true;
      elsif cores[c].depth = 1 then
        go := true;
        stack_op := true;
      elsif cores[c].count >= 2 | (landing & fill.core = c) then
        go := true;
        stack_op := true;
        has_parent := true;
      else
        demand := true;
      endif;
    endif;
  endif;

  -- bank port: the fill of a waiting return, then the drain, then background refill
  issue := false;
  undefine issue_core;
  if demand then
    issue := true;
    issue_core := c;
  endif;
  drain := buffer.valid & !issue & !hold & !(landing & fill.bypass);
  if !issue & !drain then
    for j: core_t do
      if !issue & cores[j].count < min_count(cores[j].depth, CACHED_FRAMES) & !(landing & fill.core = j) then
        issue := true;
        issue_core := j;
      endif;
    endfor;
  endif;

  -- a spill needs the buffer empty, draining, or taken back by the other core's landing
  if spill then
    go := !buffer.valid | drain |
          (landing & fill.bypass & fill.core != c & cores[fill.core].count < CACHED_FRAMES);
    stack_op := go;
  endif;

  if head.valid & !go then
    if wait = MAX_WAIT then
      error "event waits too long in q1";
    endif;
    wait := wait + 1;
  else
    wait := 0;
  endif;

  -- fill read, from the bank or the spill buffer
  undefine next_fill;
  next_fill.valid := false;
  if issue then
    issue_index := cores[issue_core].depth - cores[issue_core].count - 1;
    next_fill.valid := true;
    next_fill.core := issue_core;
    next_fill.index := issue_index;
    next_fill.bypass := buffer.valid & buffer.core = issue_core & buffer.index = issue_index;
    if !next_fill.bypass then
      if isundefined(bank[issue_core][issue_index].id) then
        error "fill reads a bank row that holds no live frame";
      endif;
      next_fill.frame := bank[issue_core][issue_index];
    endif;
  endif;

  if drain & issue & !next_fill.bypass then
    error "stack bank port used by a fill and a drain in one cycle";
  endif;
  if drain then
    if !isundefined(bank[buffer.core][buffer.index].id) then
      error "drain overwrites a live bank row";
    endif;
    bank[buffer.core][buffer.index] := buffer.frame;
    undefine buffer;
    buffer.valid := false;
  endif;

  -- target tracking and forwarding sources of a new pop
  frame_source := 0;
  parent_source := 0;
  if stack_op then
    if next_w.valid then
      track(next_w.target, next_w.core, c, push, hit_frame, hit_parent);
      if hit_frame then
        frame_source := 2;
      endif;
      if hit_parent then
        parent_source := 2;
      endif;
    endif;
    if q2.valid & q2.has_parent then
      track(q2.target, q2.core, c, push, hit_frame, hit_parent);
      if hit_frame then
        if frame_source != 0 then
          error "two accumulates owe the same popped frame";
        endif;
        frame_source := 1;
      endif;
      if hit_parent then
        error "parent owed by the accumulate of the return just ahead";
      endif;
    endif;
  endif;

  -- q1 stack operation
  undefine next_q2;
  next_q2.valid := false;
  landing_used := false;
  if stack_op & push then
    if spill then
      spill_frame := cores[c].slot[CACHED_FRAMES-1];
      spill_index := cores[c].depth - CACHED_FRAMES;
      buffer.valid := true;
      buffer.core := c;
      buffer.index := spill_index;
      buffer.frame := spill_frame;
    endif;
    for i: slot_t do
      if CACHED_FRAMES-1-i > 0 then
        cores[c].slot[CACHED_FRAMES-1-i] := cores[c].slot[CACHED_FRAMES-2-i];
      endif;
    endfor;
    cores[c].slot[0].id := head.id;
    cores[c].slot[0].total := 0;
    if !spill then
      cores[c].count := cores[c].count + 1;
    endif;
    cores[c].depth := cores[c].depth + 1;
  elsif stack_op then
    popped := cores[c].slot[0];
    undefine parent;
    if has_parent then
      if cores[c].count >= 2 then
        parent := cores[c].slot[1];
      else
        parent := landing_frame;
      endif;
    endif;
    for i: slot_t do
      if i < CACHED_FRAMES-1 then
        cores[c].slot[i] := cores[c].slot[i+1];
      endif;
    endfor;
    undefine cores[c].slot[CACHED_FRAMES-1];
    cores[c].count := cores[c].count - 1;
    cores[c].depth := cores[c].depth - 1;
    next_q2.valid := true;
    next_q2.core := c;
    next_q2.frame := popped;
    next_q2.frame_source := frame_source;
    next_q2.has_parent := has_parent;
    if has_parent then
      next_q2.parent_total := parent.total;
      next_q2.parent_source := parent_source;
      next_q2.target.live := true;
      next_q2.target.position := 0;
    endif;
    next_q2.duration := head.duration;
  endif;
  -- clear slots beyond the count so that idle state is canonical
  for i: slot_t do
    if i >= cores[c].count then
      undefine cores[c].slot[i];
    endif;
  endfor;

  -- fill landing, into the slot just below the cached frames
  if landing then
    k := fill.core;
    if cores[k].count < CACHED_FRAMES then
      cores[k].slot[cores[k].count] := landing_frame;
      cores[k].count := cores[k].count + 1;
      landing_used := true;
      if fill.bypass then
        if !(stack_op & spill) then
          undefine buffer;
          buffer.valid := false;
        endif;
      else
        undefine bank[k][fill.index];
      endif;
    elsif stack_op & !push & has_parent & c = k then
      error "landing dropped while a return took it as its parent";
    endif;
  endif;

  -- reference stack, in event order
  if go then
    if head.kind = PUSH then
      if reference[c].overflow > 0 | reference[c].depth = MAX_DEPTH then
        if reference[c].overflow < MAX_OVERFLOW then
          reference[c].overflow := reference[c].overflow + 1;
        endif;
      else
        reference[c].frame[reference[c].depth].id := head.id;
        reference[c].frame[reference[c].depth].total := 0;
        reference[c].depth := reference[c].depth + 1;
      endif;
    else
      if reference[c].overflow > 0 then
        reference[c].overflow := reference[c].overflow - 1;
      elsif reference[c].depth > 0 then
        if popped.id != reference[c].frame[reference[c].depth-1].id then
          error "popped frame is not the top of the reference stack";
        endif;
        next_q2.expect_total := reference[c].frame[reference[c].depth-1].total;
        undefine reference[c].frame[reference[c].depth-1];
        reference[c].depth := reference[c].depth - 1;
        if reference[c].depth > 0 then
          next_q2.expect_parent_total := reference[c].frame[reference[c].depth-1].total;
          reference[c].frame[reference[c].depth-1].total := saturate(reference[c].frame[reference[c].depth-1].total, head.duration);
        endif;
      endif;
    endif;
    if overflow_up & cores[c].overflow < MAX_OVERFLOW then
      cores[c].overflow := cores[c].overflow + 1;
    elsif overflow_down then
      cores[c].overflow := cores[c].overflow - 1;
    endif;
    undefine head;
    head.valid := false;
  endif;

  -- pipeline registers
  writeback := next_w;
  q3 := q2;
  q2 := next_q2;
  fill := next_fill;
end;

startstate
begin
  undefine head;
  head.valid := false;
  wait := 0;
  quiet := 0;
  for j: core_t do
    undefine cores[j];
    cores[j].depth := 0;
    cores[j].overflow := 0;
    cores[j].count := 0;
    undefine reference[j];
    reference[j].depth := 0;
    reference[j].overflow := 0;
  endfor;
  undefine bank;
  undefine buffer;
  buffer.valid := false;
  undefine fill;
  fill.valid := false;
  clear_stage(q2);
  clear_stage(q3);
  undefine writeback;
  writeback.valid := false;
end;

ruleset k: kind_t; j: core_t; v: 0..1 do
  rule "new event"
    !head.valid
  ==>
  begin
    quiet := 0;
    head.valid := true;
    head.kind := k;
    head.core := j;
    if k = PUSH then
      head.id := v;
    else
      head.duration := v + 1;
    endif;
    cycle();
  end;
end;

rule "no event"
  !head.valid
==>
begin
  cycle();
  if quiet < DRAIN_CYCLES then
    quiet := quiet + 1;
  endif;
end;

rule "event waits"
  head.valid
==>
begin
  cycle();
end;

invariant "depth and overflow follow the reference"
  forall j: core_t do
    cores[j].depth = reference[j].depth & cores[j].overflow = reference[j].overflow
  endforall;

invariant "top frame is always cached"
  forall j: core_t do
    cores[j].count >= min_count(cores[j].depth, 1) & cores[j].count <= cores[j].depth
  endforall;

invariant "cached frames match the reference"
  forall j: core_t do
    forall i: slot_t do
      i < cores[j].count ->
        cores[j].slot[i].id = reference[j].frame[cores[j].depth-1-i].id
    endforall
  endforall;

invariant "one live copy of every frame"
  forall j: core_t do
    forall i: index_t do
      (i < cores[j].depth - cores[j].count ->
        ((buffer.valid & buffer.core = j & buffer.index = i) != !isundefined(bank[j][i].id)))
      &
      (i >= cores[j].depth - cores[j].count -> isundefined(bank[j][i].id))
    endforall
  endforall;

invariant "spill buffer holds a live frame below the cache"
  buffer.valid -> buffer.index < cores[buffer.core].depth - cores[buffer.core].count;

invariant "stored copies match the reference"
  forall j: core_t do
    forall i: index_t do
      !isundefined(bank[j][i].id) ->
        (bank[j][i].id = reference[j].frame[i].id &
         (bank[j][i].total = reference[j].frame[i].total | q2.valid | q3.valid | writeback.valid))
    endforall
  endforall
  &
  (buffer.valid ->
    (buffer.frame.id = reference[buffer.core].frame[buffer.index].id &
     (buffer.frame.total = reference[buffer.core].frame[buffer.index].total | q2.valid | q3.valid | writeback.valid)));

invariant "quiet cache holds reference child totals"
  (!q2.valid & !q3.valid & !writeback.valid) ->
  forall j: core_t do
    forall i: slot_t do
      i < cores[j].count ->
        cores[j].slot[i].total = reference[j].frame[cores[j].depth-1-i].total
    endforall
  endforall;

invariant "pipeline drains once events stop"
  quiet = DRAIN_CYCLES ->
    (!head.valid & !q2.valid & !q3.valid & !writeback.valid & !fill.valid & !buffer.valid &
     forall j: core_t do cores[j].count = min_count(cores[j].depth, CACHED_FRAMES) endforall);
