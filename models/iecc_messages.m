-- ECC channel messages and line states

const
  REQUESTS: 4;
  CLEANS: 1;
  SECTORS: 3;
  SLOTS: 2;
  GROUPS: 2;
  QUEUE_DEPTH: 8;
  RETURN_DEPTH: 4;

  -- rules of the design
  SECTOR_WAIT: true;
  PIN_WAIT: true;
  FILL_WAIT: true;
  WRITEBACK_WAIT: true;
  FILL_MASK: true;
  WRITTEN_FROM_LINE: true;
  RAW_FILL: true;
  FILL_BUFFER_SLOT: true;
  FILL_HOLD: true;
  COLUMN_ORDER: true;

  -- 0 none, 1 older parity reads only, 2 every queued parity read of the group
  PARITY_DEPENDENCY: 2;

type
  request_id: 0..REQUESTS-1;
  request_count: 0..REQUESTS;
  value: 0..REQUESTS;
  sector_id: 0..SECTORS-1;
  slot_id: 0..SLOTS-1;
  group_id: 0..GROUPS-1;
  queue_index: 0..QUEUE_DEPTH-1;
  queue_count: 0..QUEUE_DEPTH;
  return_index: 0..RETURN_DEPTH-1;
  return_count: 0..RETURN_DEPTH;

  operation: enum { read, full_write, partial_write };
  request_state: enum { reading, merging, merged, answered };
  slot_source: enum { from_line, from_fill };
  burst_kind: enum { data_read, data_write, old_read, parity_read, parity_write };
  parity_line: array [slot_id] of value;

  request: record
    op: operation;
    sector: sector_id;
    state: request_state;
    expect: value;
    source: slot_source;
    slot: value;
  end;

  line: record
    valid: boolean;
    tag: group_id;
    dirty: boolean;
    fill: boolean;
    slot: parity_line;
    written: array [slot_id] of boolean;
    pins: request_count;
  end;

  fill_buffer: record
    valid: boolean;
    group: group_id;
    parity: parity_line;
  end;

  merge_register: record
    valid: boolean;
    owner: request_id;
  end;

  burst: record
    kind: burst_kind;
    sector: sector_id;
    group: group_id;
    owner: request_id;
    data: value;
    parity: parity_line;
  end;

var
  accepted: request_count;
  cleans: 0..CLEANS;
  requests: array [request_id] of request;
  cache: line;
  fill: fill_buffer;
  merger: merge_register;
  queue: array [queue_index] of burst;
  queued: queue_count;
  returns: array [return_index] of burst;
  returned: return_count;
  dram_data: array [sector_id] of value;
  dram_parity: array [group_id] of parity_line;
  newest: array [sector_id] of value;
  committed: array [sector_id] of value;

-- address map

function group_of(s: sector_id): group_id;
begin
  return s / SLOTS;
end;

function slot_of(s: sector_id): slot_id;
begin
  return s % SLOTS;
end;

function sector_exists(g: group_id; k: slot_id): boolean;
begin
  return g * SLOTS + k < SECTORS;
end;

function sector_at(g: group_id; k: slot_id): sector_id;
begin
  return g * SLOTS + k;
end;

-- queue and line state

function is_parity(b: burst): boolean;
begin
  return b.kind = parity_read | b.kind = parity_write;
end;

function is_write(b: burst): boolean;
begin
  return b.kind = data_write | b.kind = parity_write;
end;

function same_column(a: burst; b: burst): boolean;
begin
  if is_parity(a) then
    return is_parity(b) & a.group = b.group;
  else
    return !is_parity(b) & a.sector = b.sector;
  endif;
end;

function depends(p: queue_index; q: queue_index): boolean;
begin
  if COLUMN_ORDER & q < p & same_column(queue[q], queue[p]) &
     (is_write(queue[q]) | is_write(queue[p])) then
    return true;
  endif;
  if !is_parity(queue[p]) & queue[q].kind = parity_read &
     queue[q].group = group_of(queue[p].sector) then
    return PARITY_DEPENDENCY = 2 | PARITY_DEPENDENCY = 1 & q < p;
  endif;
  return false;
end;

function writeback_queued(g: group_id): boolean;
begin
  for p: queue_index do
    if p < queued then
      if queue[p].kind = parity_write & queue[p].group = g then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function merge_pending(s: sector_id): boolean;
begin
  for i: request_id do
    if i < accepted then
      if (requests[i].state = merging | requests[i].state = merged) & requests[i].sector = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function owners(g: group_id): 0..QUEUE_DEPTH+1;
var count: 0..QUEUE_DEPTH+1;
begin
  count := 0;
  if cache.valid & cache.tag = g & cache.dirty then
    count := count + 1;
  endif;
  for p: queue_index do
    if p < queued then
      if queue[p].kind = parity_write & queue[p].group = g then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function settled(): boolean;
begin
  return queued = 0 & returned = 0 & !fill.valid & !merger.valid &
         forall i: request_id do requests[i].state = answered end;
end;

function quiet(): boolean;
begin
  return accepted = REQUESTS & settled();
end;

procedure push(b: burst);
begin
  assert queued < QUEUE_DEPTH "pairing queue overflow";
  queue[queued] := b;
  queued := queued + 1;
end;

procedure pop(p: queue_index);
begin
  for q: queue_index do
    if q >= p & q + 1 < queued then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure push_return(b: burst);
begin
  assert returned < RETURN_DEPTH "read return overflow";
  returns[returned] := b;
  returned := returned + 1;
end;

procedure pop_return();
begin
  for q: return_index do
    if q + 1 < returned then
      returns[q] := returns[q + 1];
    endif;
  endfor;
  returned := returned - 1;
  undefine returns[returned];
end;

procedure queue_data(k: burst_kind; s: sector_id; i: request_id; d: value);
var b: burst;
begin
  undefine b;
  b.kind := k;
  b.sector := s;
  b.owner := i;
  if k = data_write then
    b.data := d;
  endif;
  push(b);
end;

procedure queue_parity(k: burst_kind; g: group_id);
var b: burst;
begin
  undefine b;
  b.kind := k;
  b.group := g;
  if k = parity_write then
    b.parity := cache.slot;
  endif;
  push(b);
end;

procedure write_slot(s: sector_id; v: value);
var k: slot_id;
begin
  k := slot_of(s);
  assert cache.valid & cache.tag = group_of(s) "data: a merged slot lands in its own line";
  if !isundefined(cache.slot[k]) then
    assert cache.slot[k] < v "order: slot updates follow acceptance";
  endif;
  cache.slot[k] := v;
  cache.dirty := true;
  if cache.fill then
    cache.written[k] := true;
  endif;
  committed[s] := v;
end;

procedure take_slot(i: request_id; s: sector_id);
var k: slot_id;
begin
  k := slot_of(s);
  if cache.fill & !(WRITTEN_FROM_LINE & cache.written[k]) then
    if FILL_BUFFER_SLOT & fill.valid then
      requests[i].source := from_line;
      requests[i].slot := fill.parity[k];
    else
      requests[i].source := from_fill;
    endif;
  else
    requests[i].source := from_line;
    requests[i].slot := cache.slot[k];
  endif;
end;

procedure answer(i: request_id);
begin
  assert requests[i].state != answered "one response per request";
  requests[i].state := answered;
  undefine requests[i].expect;
  undefine requests[i].source;
  undefine requests[i].slot;
end;

-- start

startstate
begin
  accepted := 0;
  cleans := 0;
  undefine requests;
  for i: request_id do
    requests[i].state := answered;
  endfor;
  cache.valid := false;
  undefine cache.tag;
  cache.dirty := false;
  cache.fill := false;
  undefine cache.slot;
  for k: slot_id do
    cache.written[k] := false;
  endfor;
  cache.pins := 0;
  fill.valid := false;
  undefine fill.group;
  undefine fill.parity;
  merger.valid := false;
  undefine merger.owner;
  undefine queue;
  queued := 0;
  undefine returns;
  returned := 0;
  for s: sector_id do
    dram_data[s] := 0;
    newest[s] := 0;
    committed[s] := 0;
  endfor;
  for g: group_id do
    for k: slot_id do
      dram_parity[g][k] := 0;
    endfor;
  endfor;
end;

-- request: waits, then dispatch

ruleset op: operation; s: sector_id do
  rule "request"
    accepted < REQUESTS &
    !(SECTOR_WAIT & merge_pending(s)) &
    !(PIN_WAIT & cache.valid & cache.tag != group_of(s) & cache.pins > 0) &
    !(FILL_WAIT & cache.valid & cache.tag != group_of(s) & cache.fill) &
    !(WRITEBACK_WAIT & writeback_queued(group_of(s))) &
    queued + 3 <= QUEUE_DEPTH
  ==>
  var i: request_id;
      g: group_id;
  begin
    i := accepted;
    g := group_of(s);
    accepted := accepted + 1;
    requests[i].op := op;
    requests[i].sector := s;

    -- Take the request's own burst in cycle 2
    switch op
    case read:
      queue_data(data_read, s, i, 0);
    case full_write:
      queue_data(data_write, s, i, i + 1);
    case partial_write:
      queue_data(old_read, s, i, 0);
    endswitch;

    -- Allocate the line on a miss
    if !(cache.valid & cache.tag = g) then
      if cache.valid & cache.dirty then
        queue_parity(parity_write, cache.tag);
      endif;
      cache.valid := true;
      cache.tag := g;
      cache.dirty := false;
      cache.fill := true;
      undefine cache.slot;
      for j: slot_id do
        cache.written[j] := false;
      endfor;
      queue_parity(parity_read, g);
    endif;

    switch op
    case read:
      requests[i].state := reading;
      requests[i].expect := newest[s];
      take_slot(i, s);
    case full_write:
      newest[s] := i + 1;
      write_slot(s, i + 1);
      requests[i].state := answered;
    case partial_write:
      requests[i].state := merging;
      requests[i].expect := newest[s];
      newest[s] := i + 1;
      cache.pins := cache.pins + 1;
      take_slot(i, s);
    endswitch;
  end;
endruleset;

-- clean of the flush sequencer

rule "clean"
  cleans < CLEANS & cache.valid & cache.dirty & !cache.fill & cache.pins = 0 &
  queued < QUEUE_DEPTH
==>
begin
  cleans := cleans + 1;
  queue_parity(parity_write, cache.tag);
  cache.valid := false;
  undefine cache.tag;
  cache.dirty := false;
  undefine cache.slot;
end;

-- pairing queue issues a burst, the controller executes it

ruleset p: queue_index do
  rule "issue"
    p < queued &
    !(FILL_HOLD & queue[p].kind = old_read & cache.valid &
      cache.tag = group_of(queue[p].sector) & cache.fill) &
    !(exists q: queue_index do q < queued & q != p & depends(p, q) end) &
    returned < RETURN_DEPTH
  ==>
  var b: burst;
  begin
    b := queue[p];
    pop(p);
    switch b.kind
    case data_read, old_read:
      b.data := dram_data[b.sector];
      push_return(b);
    case data_write:
      assert dram_data[b.sector] < b.data "order: data writes follow acceptance";
      dram_data[b.sector] := b.data;
    case parity_read:
      b.parity := dram_parity[b.group];
      push_return(b);
    case parity_write:
      dram_parity[b.group] := b.parity;
    endswitch;
  end;
endruleset;

-- read data returns in command order

rule "return"
  returned > 0 &
  !(returns[0].kind = old_read & merger.valid)
==>
var b: burst;
    i: request_id;
    s: sector_id;
    g: group_id;
begin
  b := returns[0];
  pop_return();
  switch b.kind

  case parity_read:
    g := b.group;
    if !(cache.valid & cache.tag = g & cache.fill) then
      error "unexpected parity fill";
    endif;
    for j: slot_id do
      if sector_exists(g, j) & !cache.written[j] then
        assert b.parity[j] = committed[sector_at(g, j)] "ownership: a fill reads the newest copy";
      endif;
    endfor;
    fill.valid := true;
    fill.group := g;
    fill.parity := b.parity;

    -- Give the waiting tracker entries their slot from the raw fill
    for r: request_id do
      if r < accepted then
        if (requests[r].state = reading | requests[r].state = merging) &
           requests[r].source = from_fill & group_of(requests[r].sector) = g &
           isundefined(requests[r].slot) & RAW_FILL then
          requests[r].slot := b.parity[slot_of(requests[r].sector)];
        endif;
      endif;
    endfor;

  case data_read:
    i := b.owner;
    if requests[i].state != reading then
      error "unexpected read data";
    endif;
    if isundefined(requests[i].slot) then
      error "read data before its parity fill";
    endif;
    assert b.data = requests[i].expect & requests[i].slot = b.data "data: a read returns the newest write";
    answer(i);

  case old_read:
    i := b.owner;
    if requests[i].state != merging then
      error "unexpected old sector";
    endif;
    if isundefined(requests[i].slot) then
      error "old sector before its parity fill";
    endif;
    assert b.data = requests[i].expect & requests[i].slot = b.data "data: a partial write merges the newest old sector";
    requests[i].state := merged;
    merger.valid := true;
    merger.owner := i;

  else
    error "unexpected burst on read data";
  endswitch;
end;

-- fill operation: merge the fill buffer into the line

rule "fill"
  fill.valid
==>
var g: group_id;
begin
  g := fill.group;
  if !(cache.valid & cache.tag = g & cache.fill) then
    error "fill operation for a line that is not in flight";
  endif;
  for j: slot_id do
    if !(FILL_MASK & cache.written[j]) then
      if cache.written[j] then
        assert cache.slot[j] = fill.parity[j] "data: a slot written under a fill survives";
      endif;
      cache.slot[j] := fill.parity[j];
    endif;
    cache.written[j] := false;
  endfor;
  cache.fill := false;

  -- Give reads that waited on a merged line their slot
  for r: request_id do
    if r < accepted then
      if (requests[r].state = reading | requests[r].state = merging) &
         requests[r].source = from_fill & group_of(requests[r].sector) = g &
         isundefined(requests[r].slot) & !RAW_FILL then
        requests[r].slot := cache.slot[slot_of(requests[r].sector)];
      endif;
    endif;
  endfor;

  fill.valid := false;
  undefine fill.group;
  undefine fill.parity;
end;

-- merged write

rule "merged write"
  merger.valid & queued < QUEUE_DEPTH
==>
var i: request_id;
    s: sector_id;
begin
  i := merger.owner;
  s := requests[i].sector;
  write_slot(s, i + 1);
  cache.pins := cache.pins - 1;
  queue_data(data_write, s, i, i + 1);
  answer(i);
  merger.valid := false;
  undefine merger.owner;
end;

rule "idle"
  quiet()
==>
begin
end;

-- properties

invariant "ownership: one owner of a line's newest copy"
  forall g: group_id do owners(g) <= 1 end;

invariant "ownership: a resident line holds the newest copy"
  cache.valid ->
    forall k: slot_id do
      sector_exists(cache.tag, k) & (!cache.fill | cache.written[k]) ->
        cache.slot[k] = committed[sector_at(cache.tag, k)]
    end;

invariant "ownership: a clean line matches the DRAM"
  cache.valid & !cache.fill & !cache.dirty ->
    forall k: slot_id do
      sector_exists(cache.tag, k) -> cache.slot[k] = dram_parity[cache.tag][k]
    end;

invariant "data: every sector ends with its newest write"
  settled() ->
    forall s: sector_id do
      dram_data[s] = newest[s] &
      (cache.valid & cache.tag = group_of(s) ->
         cache.slot[slot_of(s)] = newest[s]) &
      (!(cache.valid & cache.tag = group_of(s)) ->
         dram_parity[group_of(s)][slot_of(s)] = newest[s])
    end;
