-- message model of the frame cache, spill buffer and stack bank

const
  CACHED_FRAMES: 2;
  MAX_DEPTH: 3;
  MAX_TOTAL: 2;

type
  core_t: scalarset(2);
  depth_t: 0..MAX_DEPTH;
  index_t: 0..MAX_DEPTH-1;
  count_t: 0..CACHED_FRAMES;
  slot_t: 0..CACHED_FRAMES-1;
  total_t: 0..MAX_TOTAL;
  duration_t: 1..1;
  id_t: 0..1;

  frame_t: record
    id: id_t;
    total: total_t;
  end;

  -- one-place channels
  spill_t: record
    valid: boolean;
    index: index_t;
    frame: frame_t;
  end;

  request_t: record
    valid: boolean;
    index: index_t;
  end;

  response_t: record
    valid: boolean;
    index: index_t;
    bypass: boolean;
    frame: frame_t;
  end;

  release_t: record
    valid: boolean;
    installed: boolean;
  end;

  update_t: record
    valid: boolean;
    index: index_t;
    duration: duration_t;
  end;

  core_state_t: record
    depth: depth_t;
    count: count_t;
    slot: array [slot_t] of frame_t;
    fill_pending: boolean;
  end;

  buffer_t: record
    valid: boolean;
    core: core_t;
    index: index_t;
    frame: frame_t;
    lent: boolean;
  end;

  reference_t: record
    depth: depth_t;
    frame: array [index_t] of frame_t;
  end;

var
  cores: array [core_t] of core_state_t;
  spill: array [core_t] of spill_t;
  request: array [core_t] of request_t;
  response: array [core_t] of response_t;
  release: array [core_t] of release_t;
  update: array [core_t] of update_t;
  buffer: buffer_t;
  bank: array [core_t] of array [index_t] of frame_t;
  reference: array [core_t] of reference_t;

function saturate(a: total_t; b: duration_t): total_t;
begin
  if a + b > MAX_TOTAL then
    return MAX_TOTAL;
  else
    return a + b;
  endif;
end;

function below(c: core_t): index_t;
begin
  return cores[c].depth - cores[c].count - 1;
end;

-- frame index held in a cache slot
function slot_index(c: core_t; s: slot_t): index_t;
begin
  return cores[c].depth - 1 - s;
end;

-- a lent entry stops being the owner once the cache reports it installed
function buffer_owns(c: core_t; i: index_t): boolean;
begin
  return buffer.valid & buffer.core = c & buffer.index = i & !(release[c].valid & release[c].installed);
end;

startstate
begin
  for c: core_t do
    undefine cores[c];
    cores[c].depth := 0;
    cores[c].count := 0;
    cores[c].fill_pending := false;
    undefine spill[c];
    spill[c].valid := false;
    undefine request[c];
    request[c].valid := false;
    undefine response[c];
    response[c].valid := false;
    undefine release[c];
    release[c].valid := false;
    undefine update[c];
    update[c].valid := false;
    undefine reference[c];
    reference[c].depth := 0;
  endfor;
  undefine buffer;
  buffer.valid := false;
  undefine bank;
end;

-- core side

ruleset c: core_t; v: id_t do
  -- no spill while a fill of the same core is outstanding
  rule "push"
    cores[c].depth < MAX_DEPTH &
    (cores[c].count < CACHED_FRAMES | (!spill[c].valid & !cores[c].fill_pending))
  ==>
  begin
    if cores[c].count = CACHED_FRAMES then
      spill[c].valid := true;
      spill[c].index := cores[c].depth - CACHED_FRAMES;
      spill[c].frame := cores[c].slot[CACHED_FRAMES-1];
    else
      cores[c].count := cores[c].count + 1;
    endif;
    for i: slot_t do
      if CACHED_FRAMES-1-i > 0 & CACHED_FRAMES-1-i < cores[c].count then
        cores[c].slot[CACHED_FRAMES-1-i] := cores[c].slot[CACHED_FRAMES-2-i];
      endif;
    endfor;
    cores[c].slot[0].id := v;
    cores[c].slot[0].total := 0;
    cores[c].depth := cores[c].depth + 1;
    reference[c].frame[reference[c].depth].id := v;
    reference[c].frame[reference[c].depth].total := 0;
    reference[c].depth := reference[c].depth + 1;
  end;
end;

-- a return needs its parent cached, and its own total settled
ruleset c: core_t; d: duration_t do
  rule "pop"
    cores[c].depth > 0 &
    (cores[c].depth = 1 | cores[c].count >= 2) &
    !update[c].valid
  ==>
  var
    top: index_t;
  begin
    top := cores[c].depth - 1;
    if cores[c].slot[0].id != reference[c].frame[top].id then
      error "popped frame is not the reference top";
    endif;
    if cores[c].slot[0].total != reference[c].frame[top].total then
      error "popped frame has the wrong child total";
    endif;
    for i: slot_t do
      if i < CACHED_FRAMES-1 then
        cores[c].slot[i] := cores[c].slot[i+1];
      endif;
    endfor;
    undefine cores[c].slot[CACHED_FRAMES-1];
    cores[c].count := cores[c].count - 1;
    cores[c].depth := top;
    if cores[c].count < CACHED_FRAMES then
      undefine cores[c].slot[cores[c].count];
    endif;
    undefine reference[c].frame[top];
    reference[c].depth := top;
    if top > 0 then
      update[c].valid := true;
      update[c].index := top - 1;
      update[c].duration := d;
      reference[c].frame[top-1].total := saturate(reference[c].frame[top-1].total, d);
    endif;
  end;
end;

-- a return whose parent is not cached takes it from the fill response
ruleset c: core_t; d: duration_t do
  rule "pop with fill"
    cores[c].depth >= 2 & cores[c].count = 1 & !update[c].valid &
    response[c].valid & response[c].index + 2 = cores[c].depth
  ==>
  var
    top: index_t;
  begin
    top := cores[c].depth - 1;
    if cores[c].slot[0].id != reference[c].frame[top].id then
      error "popped frame is not the reference top";
    endif;
    if cores[c].slot[0].total != reference[c].frame[top].total then
      error "popped frame has the wrong child total";
    endif;
    cores[c].slot[0] := response[c].frame;
    cores[c].depth := top;
    if !response[c].bypass then
      undefine bank[c][response[c].index];
    else
      if release[c].valid then
        error "second release before the first was taken";
      endif;
      release[c].valid := true;
      release[c].installed := true;
    endif;
    undefine response[c];
    response[c].valid := false;
    cores[c].fill_pending := false;
    undefine reference[c].frame[top];
    reference[c].depth := top;
    update[c].valid := true;
    update[c].index := top - 1;
    update[c].duration := d;
    reference[c].frame[top-1].total := saturate(reference[c].frame[top-1].total, d);
  end;
end;

ruleset c: core_t do
  -- background refill, or a return asking for its parent
  rule "request fill"
    !cores[c].fill_pending &
    cores[c].count < cores[c].depth &
    (cores[c].count < CACHED_FRAMES | cores[c].count = 1)
  ==>
  begin
    if request[c].valid then
      error "fill request while one is outstanding";
    endif;
    cores[c].fill_pending := true;
    request[c].valid := true;
    request[c].index := below(c);
  end;

  rule "fill response"
    response[c].valid
  ==>
  var
    installed: boolean;
  begin
    if !cores[c].fill_pending then
      error "fill response without a request";
    endif;
    installed := cores[c].count < CACHED_FRAMES & cores[c].count < cores[c].depth &
                 response[c].index = below(c);
    if installed then
      cores[c].slot[cores[c].count] := response[c].frame;
      cores[c].count := cores[c].count + 1;
      if !response[c].bypass then
        -- the bank row is stale from here on
        undefine bank[c][response[c].index];
      endif;
    elsif response[c].bypass & cores[c].count < cores[c].depth & response[c].index != below(c) then
      error "bypassed frame came back for a frame that is no longer below the cache";
    endif;
    if response[c].bypass then
      if release[c].valid then
        error "second release before the first was taken";
      endif;
      release[c].valid := true;
      release[c].installed := installed;
    endif;
    undefine response[c];
    response[c].valid := false;
    cores[c].fill_pending := false;
  end;
end;

-- child total update, applied wherever its frame is
ruleset c: core_t do
  rule "deliver update"
    update[c].valid
  ==>
  var
    i: index_t;
    done: boolean;
  begin
    i := update[c].index;
    done := false;
    if i + 1 > cores[c].depth then
      error "update for a popped frame";
    endif;
    if cores[c].depth - 1 - i < cores[c].count then
      cores[c].slot[cores[c].depth - 1 - i].total := saturate(cores[c].slot[cores[c].depth - 1 - i].total, update[c].duration);
      done := true;
    endif;
    if spill[c].valid & spill[c].index = i then
      if done then
        error "frame both cached and in a spill message";
      endif;
      spill[c].frame.total := saturate(spill[c].frame.total, update[c].duration);
      done := true;
    endif;
    if buffer.valid & buffer.core = c & buffer.index = i then
      if done & buffer_owns(c, i) then
        error "frame both cached and in the spill buffer";
      endif;
      if !done then
        buffer.frame.total := saturate(buffer.frame.total, update[c].duration);
        if buffer.lent & response[c].valid & response[c].index = i then
          -- the copy on its way back to the cache gets the same update
          response[c].frame.total := buffer.frame.total;
        endif;
        done := true;
      endif;
    endif;
    if !done & response[c].valid & response[c].index = i then
      -- a bank copy in flight is stale, so the update has nowhere to land
      error "update reached a frame that only the bank and a fill response hold";
    endif;
    if !done then
      error "update reached a frame that only the bank holds";
    endif;
    undefine update[c];
    update[c].valid := false;
  end;
end;

-- bank side

ruleset c: core_t do
  rule "accept spill"
    spill[c].valid & !buffer.valid
  ==>
  begin
    if !isundefined(bank[c][spill[c].index].id) then
      error "spill of a frame whose bank row is still live";
    endif;
    buffer.valid := true;
    buffer.core := c;
    buffer.index := spill[c].index;
    buffer.frame := spill[c].frame;
    buffer.lent := false;
    undefine spill[c];
    spill[c].valid := false;
  end;

  rule "take release"
    release[c].valid
  ==>
  begin
    if !(buffer.valid & buffer.lent & buffer.core = c) then
      error "release for a spill buffer entry that was not lent";
    endif;
    if release[c].installed then
      undefine buffer;
      buffer.valid := false;
    else
      buffer.lent := false;
    endif;
    undefine release[c];
    release[c].valid := false;
  end;
end;

-- one bank access at a time, fills first
-- a fill that cannot be served yet must not hold the drain back, or the spill it waits for never enters the buffer
ruleset c: core_t do
  -- a fill must not overtake a spill or a release of the same core
  rule "serve fill"
    request[c].valid & !response[c].valid & !spill[c].valid & !release[c].valid
  ==>
  var
    i: index_t;
  begin
    i := request[c].index;
    response[c].valid := true;
    response[c].index := i;
    if buffer.valid & buffer.core = c & buffer.index = i then
      if buffer.lent then
        error "second bypass of a lent spill buffer entry";
      endif;
      buffer.lent := true;
      response[c].bypass := true;
      response[c].frame := buffer.frame;
    else
      if isundefined(bank[c][i].id) then
        error "fill reads a stale bank row";
      endif;
      response[c].bypass := false;
      response[c].frame := bank[c][i];
    endif;
    undefine request[c];
    request[c].valid := false;
  end;
end;

rule "drain"
  buffer.valid & !buffer.lent &
  (forall c: core_t do !(request[c].valid & !response[c].valid & !spill[c].valid & !release[c].valid) endforall) &
  !(update[buffer.core].valid & update[buffer.core].index = buffer.index)
==>
begin
  bank[buffer.core][buffer.index] := buffer.frame;
  undefine buffer;
  buffer.valid := false;
end;

invariant "one owner for every frame"
  forall c: core_t do
    forall i: index_t do
      i < cores[c].depth - cores[c].count ->
        ((spill[c].valid & spill[c].index = i) |
         buffer_owns(c, i) |
         !isundefined(bank[c][i].id))
        &
        !((spill[c].valid & spill[c].index = i) & buffer_owns(c, i))
        &
        !((spill[c].valid & spill[c].index = i) & !isundefined(bank[c][i].id))
        &
        !(buffer_owns(c, i) & !isundefined(bank[c][i].id))
    endforall
  endforall;

invariant "no copy outside the cache of a cached frame"
  forall c: core_t do
    forall i: index_t do
      i >= cores[c].depth - cores[c].count ->
        (isundefined(bank[c][i].id) &
         !(spill[c].valid & spill[c].index = i) &
         !buffer_owns(c, i))
    endforall
  endforall;

invariant "cache and stored frames match the reference"
  forall c: core_t do
    (forall s: slot_t do
      s < cores[c].count ->
        (cores[c].slot[s].id = reference[c].frame[slot_index(c, s)].id &
         (cores[c].slot[s].total = reference[c].frame[slot_index(c, s)].total | update[c].valid))
    endforall)
    &
    (forall i: index_t do
      !isundefined(bank[c][i].id) ->
        (bank[c][i].id = reference[c].frame[i].id & bank[c][i].total = reference[c].frame[i].total)
    endforall)
  endforall;

liveness "everything settles"
  !buffer.valid &
  forall c: core_t do
    !spill[c].valid & !request[c].valid & !response[c].valid & !release[c].valid & !update[c].valid
  endforall;
