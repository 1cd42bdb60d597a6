-- ECC channel line-update pipeline

const
  REQUESTS: 3;
  CLEANS: 1;
  INDICES: 2;
  TAGS: 2;
  SLOTS: 2;
  SECTORS: 4;
  POSITIONS: 8;
  GROUPS: 4;
  ENTRIES: REQUESTS;
  QUEUE_DEPTH: 8;
  RETURN_DEPTH: 3;

  -- rules of the design
  SECTOR_WAIT: true;
  PIN_WAIT: true;
  FILL_WAIT: true;
  WRITEBACK_WAIT: true;
  INDEX_WAIT: true;
  TAG_PORT_WAIT: true;
  REGISTER_PORT_WAIT: true;
  TAG_BYPASS: true;
  STATE_BYPASS: true;
  CAPTURE_FORWARD: true;
  DISPATCH_FORWARD: true;
  DIRTY_BOTH_HALVES: true;
  VICTIM_EMPTIES_BUFFER: true;
  FILL_MASK: true;
  WRITTEN_FROM_LINE: true;
  FILL_HOLD: true;
  COLUMN_ORDER: true;
  PICK_OLDEST: true;

  -- 0 none, 1 older parity reads only, 2 every queued parity read of the group
  PARITY_DEPENDENCY: 2;

type
  request_id: 0..REQUESTS-1;
  request_count: 0..REQUESTS;
  value: 0..REQUESTS+POSITIONS;
  position: 0..POSITIONS-1;
  sector_id: 0..SECTORS-1;
  index_id: 0..INDICES-1;
  tag_id: 0..TAGS-1;
  slot_id: 0..SLOTS-1;
  group_id: 0..GROUPS-1;
  entry_id: 0..ENTRIES-1;
  queue_index: 0..QUEUE_DEPTH-1;
  queue_count: 0..QUEUE_DEPTH;
  return_index: 0..RETURN_DEPTH-1;
  return_count: 0..RETURN_DEPTH;
  line_data: array [slot_id] of value;
  slot_flags: array [slot_id] of boolean;

  kind: enum { read, full_write, partial_write, merged_write, fill, clean };
  request_state: enum { waiting, pipeline, reading, merging, merged, writing, answered };
  burst_kind: enum { data_read, data_write, old_read, parity_read, parity_write };

  request: record
    op: kind;
    sector: position;
    state: request_state;
    expect: value;
    waits_fill: boolean;
    fill_entry: entry_id;
    slot: value;
  end;

  operation: record
    valid: boolean;
    kind: kind;
    owner: request_id;
    index: index_id;
    tag: tag_id;
    slot: slot_id;
    entry: entry_id;
    reads: slot_flags;
    tag_read: tag_id;
    macro: line_data;
    hit: boolean;
    line_valid: boolean;
    line_tag: tag_id;
    dirty: boolean;
    in_flight: boolean;
    flight_entry: entry_id;
    written: slot_flags;
    data: line_data;
  end;

  dispatched: record
    valid: boolean;
    index: index_id;
    tag: tag_id;
    allocated: boolean;
  end;

  line_copy: record
    valid: boolean;
    index: index_id;
    tag: tag_id;
    slot: line_data;
    changed: slot_flags;
  end;

  flight: record
    valid: boolean;
    index: index_id;
    tag: tag_id;
    in_flight: boolean;
    written: slot_flags;
    returned: boolean;
    sent: boolean;
    buffer: line_data;
    waiters: request_count;
  end;

  merge_register: record
    valid: boolean;
    owner: request_id;
  end;

  burst: record
    kind: burst_kind;
    sector: position;
    group: group_id;
    owner: request_id;
    data: value;
    parity: line_data;
    ready: boolean;
    held: boolean;
    hold_entry: entry_id;
  end;

  -- effect of the operation in cycle 5 on the line at its index
  outcome: record
    valid: boolean;
    index: index_id;
    allocates: boolean;
    writes_back: boolean;
    loads_register: boolean;
    line_valid: boolean;
    line_tag: tag_id;
    dirty: boolean;
    in_flight: boolean;
    flight_entry: entry_id;
    written: slot_flags;
  end;

  machine: record
    accepted: request_count;
    left: request_count;
    cleans: 0..CLEANS;
    requests: array [request_id] of request;
    s3: operation;
    s4: operation;
    s5: operation;
    prev: dispatched;
    valid: array [index_id] of boolean;
    dirty: array [index_id] of boolean;
    tag_ram: array [index_id] of tag_id;
    parity_ram: array [index_id] of line_data;
    buffer: line_copy;
    writeback: line_copy;
    table: array [entry_id] of flight;
    merger: merge_register;
    queue: array [queue_index] of burst;
    queued: queue_count;
    returns: array [return_index] of burst;
    returned: return_count;
    dram_data: array [position] of value;
    dram_parity: array [group_id] of line_data;
    newest: array [position] of value;
    committed: array [position] of value;
  end;

var
  st: machine;

-- address map

function position_at(i: index_id; t: tag_id; k: slot_id): position;
begin
  return (i * TAGS + t) * SLOTS + k;
end;

function index_of(p: position): index_id;
begin
  return p / (TAGS * SLOTS);
end;

function tag_of(p: position): tag_id;
begin
  return (p / SLOTS) % TAGS;
end;

function slot_of(p: position): slot_id;
begin
  return p % SLOTS;
end;

function group_of(p: position): group_id;
begin
  return p / SLOTS;
end;

function group_at(i: index_id; t: tag_id): group_id;
begin
  return i * TAGS + t;
end;

function initial(p: position): value;
begin
  return REQUESTS + 1 + p;
end;

-- Map the requested sectors: 0x500, 0x580, 0x10500, 0x600
function sector_position(s: sector_id): position;
begin
  switch s
  case 0: return position_at(0, 0, 0);
  case 1: return position_at(0, 0, 1);
  case 2: return position_at(0, 1, 0);
  else return position_at(1, 0, 0);
  endswitch;
end;

function age(v: value): value;
begin
  if v >= 1 & v <= REQUESTS then
    return v;
  endif;
  return 0;
end;

-- line state

function holds(c: line_copy; i: index_id; t: tag_id): boolean;
begin
  return c.valid & c.index = i & c.tag = t;
end;

function resident(var o: machine; i: index_id; t: tag_id): boolean;
begin
  return o.valid[i] & o.tag_ram[i] = t;
end;

function flight_of(var o: machine; i: index_id; t: tag_id): 0..ENTRIES;
begin
  for e: entry_id do
    if o.table[e].valid & o.table[e].in_flight & o.table[e].index = i & o.table[e].tag = t then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(var o: machine): 0..ENTRIES;
begin
  for e: entry_id do
    if !o.table[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function newest_copy(var o: machine; i: index_id; t: tag_id; k: slot_id): value;
begin
  if holds(o.buffer, i, t) then
    return o.buffer.slot[k];
  endif;
  if holds(o.writeback, i, t) then
    return o.writeback.slot[k];
  endif;
  return o.parity_ram[i][k];
end;

function merge_pending(var o: machine; p: position): boolean;
begin
  for r: request_id do
    if r < o.left then
      if o.requests[r].op = partial_write & o.requests[r].sector = p &
         (o.requests[r].state = pipeline | o.requests[r].state = merging |
          o.requests[r].state = merged) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function index_merge_pending(var o: machine; i: index_id; t: tag_id): boolean;
begin
  for r: request_id do
    if r < o.left then
      if o.requests[r].op = partial_write & index_of(o.requests[r].sector) = i &
         tag_of(o.requests[r].sector) != t &
         (o.requests[r].state = pipeline | o.requests[r].state = merging |
          o.requests[r].state = merged) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pinned(var o: machine; i: index_id; t: tag_id): boolean;
begin
  for r: request_id do
    if r < o.left then
      if o.requests[r].op = partial_write & index_of(o.requests[r].sector) = i &
         tag_of(o.requests[r].sector) = t &
         o.requests[r].state != answered then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writeback_queued(var o: machine; g: group_id): boolean;
begin
  for p: queue_index do
    if p < o.queued then
      if o.queue[p].kind = parity_write & o.queue[p].group = g then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function looked_up(var o: machine; i: index_id; t: tag_id): boolean;
begin
  if o.s3.valid & o.s3.index = i & (o.s3.tag != t | o.s3.kind = clean) then
    return true;
  endif;
  if o.s4.valid & o.s4.index = i & (o.s4.tag != t | o.s4.kind = clean) then
    return true;
  endif;
  if o.s5.valid & o.s5.index = i & (o.s5.tag != t | o.s5.kind = clean) then
    return true;
  endif;
  return false;
end;

function write_ahead(var o: machine; i: index_id): boolean;
begin
  return o.s3.valid & o.s3.index = i & (o.s3.kind = full_write | o.s3.kind = merged_write) |
         o.s4.valid & o.s4.index = i & (o.s4.kind = full_write | o.s4.kind = merged_write) |
         o.s5.valid & o.s5.index = i & (o.s5.kind = full_write | o.s5.kind = merged_write);
end;

-- Work out what the operation in cycle 5 does to its line
function outcome_of(var o: machine): outcome;
var r: outcome;
    x: operation;
    e: 0..ENTRIES;
begin
  undefine r;
  r.valid := false;
  x := o.s5;
  if !x.valid then
    return r;
  endif;
  r.valid := true;
  r.index := x.index;
  r.allocates := false;
  r.writes_back := false;
  r.loads_register := false;
  r.line_valid := x.line_valid;
  r.line_tag := x.line_tag;
  r.dirty := x.dirty;
  r.in_flight := x.in_flight;
  if x.in_flight then
    r.flight_entry := x.flight_entry;
  endif;
  r.written := x.written;

  switch x.kind
  case clean:
    if x.line_valid & x.dirty & !x.in_flight & !pinned(o, x.index, x.line_tag) then
      r.writes_back := true;
      r.line_valid := false;
      r.dirty := false;
    endif;
  case fill:
    r.in_flight := false;
    undefine r.flight_entry;
    for k: slot_id do
      r.written[k] := false;
    endfor;
    r.loads_register := o.buffer.valid & !holds(o.buffer, x.index, x.tag);
  else
    if !x.hit & x.kind != merged_write then
      r.allocates := true;
      r.writes_back := x.line_valid & x.dirty;
      r.line_valid := true;
      r.line_tag := x.tag;
      r.dirty := false;
      r.in_flight := true;
      e := free_entry(o);
      if e < ENTRIES then
        r.flight_entry := e;
      endif;
      for k: slot_id do
        r.written[k] := false;
      endfor;
    endif;
    if x.kind = full_write | x.kind = merged_write then
      r.dirty := true;
      if r.in_flight then
        r.written[x.slot] := true;
      endif;
      r.loads_register := o.buffer.valid & !holds(o.buffer, x.index, x.tag) &
                          !(VICTIM_EMPTIES_BUFFER & r.allocates &
                            holds(o.buffer, x.index, x.line_tag));
    endif;
  endswitch;
  return r;
end;

function settled(var o: machine): boolean;
begin
  return o.accepted = o.left &
         !o.s3.valid & !o.s4.valid & !o.s5.valid &
         o.queued = 0 & o.returned = 0 & !o.merger.valid &
         !o.writeback.valid &
         forall e: entry_id do !o.table[e].valid end &
         forall r: request_id do o.requests[r].state = answered end;
end;

function quiet(var o: machine): boolean;
begin
  return o.accepted = REQUESTS & settled(o);
end;

-- pairing queue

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

function depends(var o: machine; p: queue_index; q: queue_index): boolean;
begin
  if COLUMN_ORDER & q < p & same_column(o.queue[q], o.queue[p]) &
     (is_write(o.queue[q]) | is_write(o.queue[p])) then
    return true;
  endif;
  if !is_parity(o.queue[p]) & o.queue[q].kind = parity_read &
     o.queue[q].group = group_of(o.queue[p].sector) then
    return PARITY_DEPENDENCY = 2 | PARITY_DEPENDENCY = 1 & q < p;
  endif;
  return false;
end;

function can_issue(var o: machine; p: queue_index): boolean;
begin
  if p >= o.queued then
    return false;
  endif;
  if !o.queue[p].ready | o.queue[p].held then
    return false;
  endif;
  if o.returned >= RETURN_DEPTH then
    return false;
  endif;
  for q: queue_index do
    if q < o.queued & q != p then
      if depends(o, p, q) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function oldest_ready(var o: machine): 0..QUEUE_DEPTH;
begin
  if PICK_OLDEST then
    for p: queue_index do
      if can_issue(o, p) then
        return p;
      endif;
    endfor;
  else
    for p := QUEUE_DEPTH - 1 to 0 by -1 do
      if can_issue(o, p) then
        return p;
      endif;
    endfor;
  endif;
  return QUEUE_DEPTH;
end;

procedure push(var b: burst);
begin
  assert st.queued < QUEUE_DEPTH "pairing queue overflow";
  st.queue[st.queued] := b;
  st.queued := st.queued + 1;
end;

procedure pop(p: queue_index);
begin
  for q: queue_index do
    if q >= p & q + 1 < st.queued then
      st.queue[q] := st.queue[q + 1];
    endif;
  endfor;
  st.queued := st.queued - 1;
  undefine st.queue[st.queued];
end;

procedure push_return(var b: burst);
begin
  assert st.returned < RETURN_DEPTH "read return overflow";
  st.returns[st.returned] := b;
  st.returned := st.returned + 1;
end;

procedure pop_return();
begin
  for q: return_index do
    if q + 1 < st.returned then
      st.returns[q] := st.returns[q + 1];
    endif;
  endfor;
  st.returned := st.returned - 1;
  undefine st.returns[st.returned];
end;

procedure queue_request(k: burst_kind; p: position; r: request_id; d: value);
var b: burst;
begin
  undefine b;
  b.kind := k;
  b.sector := p;
  b.owner := r;
  if k = data_write then
    b.data := d;
  endif;
  b.ready := false;
  b.held := false;
  push(b);
end;

procedure queue_parity(k: burst_kind; g: group_id; var d: line_data);
var b: burst;
begin
  undefine b;
  b.kind := k;
  b.group := g;
  if k = parity_write then
    for j: slot_id do
      if isundefined(d[j]) then
        error "victim half not read";
      endif;
    endfor;
    b.parity := d;
  endif;
  b.ready := true;
  b.held := false;
  push(b);
end;

-- Make a request's burst ready at dispatch
procedure make_ready(r: request_id; held: boolean; e: entry_id);
begin
  for p: queue_index do
    if p < st.queued then
      if !st.queue[p].ready & !is_parity(st.queue[p]) & st.queue[p].owner = r then
        st.queue[p].ready := true;
        if held & FILL_HOLD then
          st.queue[p].held := true;
          st.queue[p].hold_entry := e;
        endif;
      endif;
    endif;
  endfor;
end;

-- Take the slot of returning read data, from the fill buffer if it waits on a fill
procedure take_slot(var o: machine; r: request_id; var v: value);
var e: entry_id;
begin
  if !o.requests[r].waits_fill then
    v := o.requests[r].slot;
  else
    e := o.requests[r].fill_entry;
    if !o.table[e].valid then
      error "fill buffer freed while a read waits on it";
    endif;
    if !o.table[e].returned then
      error "read data before its fill";
    endif;
    st.table[e].waiters := st.table[e].waiters - 1;
    v := o.table[e].buffer[slot_of(o.requests[r].sector)];
  endif;
end;

procedure answer(r: request_id);
begin
  assert st.requests[r].state != answered "one response per request";
  st.requests[r].state := answered;
  undefine st.requests[r].expect;
  undefine st.requests[r].waits_fill;
  undefine st.requests[r].fill_entry;
  undefine st.requests[r].slot;
end;

procedure clear_operation(var x: operation);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_copy(var c: line_copy);
begin
  undefine c;
  c.valid := false;
end;

-- start

procedure reset_machine();
begin
  undefine st;
  st.accepted := 0;
  st.left := 0;
  st.cleans := 0;
  for r: request_id do
    st.requests[r].state := answered;
  endfor;
  clear_operation(st.s3);
  clear_operation(st.s4);
  clear_operation(st.s5);
  st.prev.valid := false;
  for i: index_id do
    st.valid[i] := false;
    st.dirty[i] := false;
    st.tag_ram[i] := 0;
    for k: slot_id do
      st.parity_ram[i][k] := 0;
    endfor;
  endfor;
  clear_copy(st.buffer);
  clear_copy(st.writeback);
  for e: entry_id do
    st.table[e].valid := false;
  endfor;
  st.merger.valid := false;
  st.queued := 0;
  st.returned := 0;
  for p: position do
    st.dram_data[p] := initial(p);
    st.newest[p] := initial(p);
    st.committed[p] := initial(p);
  endfor;
  for g: group_id do
    for k: slot_id do
      st.dram_parity[g][k] := initial(g * SLOTS + k);
    endfor;
  endfor;
end;

startstate
begin
  reset_machine();
end;

-- one clock edge

ruleset arrive: 0..3*SECTORS; issue: boolean; deliver: boolean; inject: 0..INDICES do
  rule "cycle"
    (arrive = 0 | st.accepted < REQUESTS & st.accepted <= st.left + 1) &
    (inject = 0 | st.cleans < CLEANS & st.valid[inject - 1] & st.dirty[inject - 1]) &
    (!deliver | st.returned > 0 &
       !(st.returns[0].kind = old_read & st.merger.valid)) &
    (!issue | oldest_ready(st) < QUEUE_DEPTH) &
    !quiet(st)
  ==>
  var o: machine;
      z: outcome;
      x: operation;
      y: operation;
      b: burst;
      d: line_data;
      none: line_data;
      i: index_id;
      t: tag_id;
      k: slot_id;
      p: position;
      r: request_id;
      e: 0..ENTRIES;
      v: value;
      tag_read: boolean;
      tag_write: boolean;
      half_read: slot_flags;
      half_write: slot_flags;
      leaving: 0..6;
      conflict: boolean;
  begin
    o := st;
    undefine none;
    z := outcome_of(o);
    tag_read := false;
    tag_write := false;
    for j: slot_id do
      half_read[j] := false;
      half_write[j] := false;
    endfor;

    -- dispatch in cycle 5
    x := o.s5;
    if x.valid then
      i := x.index;
      undefine d;
      for j: slot_id do
        if x.reads[j] then
          d[j] := x.data[j];
          if DISPATCH_FORWARD & holds(o.buffer, i, x.line_tag) then
            d[j] := o.buffer.slot[j];
          elsif DISPATCH_FORWARD & holds(o.writeback, i, x.line_tag) then
            d[j] := o.writeback.slot[j];
          endif;
        endif;
      endfor;

      switch x.kind
      case clean:
        if z.writes_back then
          queue_parity(parity_write, group_at(i, x.line_tag), d);
          st.valid[i] := false;
          st.dirty[i] := false;
          if holds(o.buffer, i, x.line_tag) then
            clear_copy(st.buffer);
          endif;
        endif;

      case fill:
        e := x.entry;
        if !(x.line_valid & x.line_tag = x.tag & x.in_flight & x.flight_entry = e) then
          error "fill operation for a line that is not in flight";
        endif;
        for j: slot_id do
          if !(FILL_MASK & x.written[j]) then
            d[j] := o.table[e].buffer[j];
          endif;
        endfor;
        for j: slot_id do
          if x.written[j] then
            assert d[j] = o.committed[position_at(i, x.tag, j)] "data: a slot written under a fill survives";
          endif;
        endfor;
        if holds(o.buffer, i, x.tag) then
          st.buffer.slot := d;
          for j: slot_id do
            st.buffer.changed[j] := true;
          endfor;
        else
          if o.buffer.valid then
            st.writeback := o.buffer;
          endif;
          st.buffer.valid := true;
          st.buffer.index := i;
          st.buffer.tag := x.tag;
          st.buffer.slot := d;
          for j: slot_id do
            st.buffer.changed[j] := true;
          endfor;
        endif;
        st.table[e].in_flight := false;
        st.table[e].sent := false;
        for j: slot_id do
          st.table[e].written[j] := false;
        endfor;
        for q: queue_index do
          if q < o.queued then
            if st.queue[q].held & st.queue[q].hold_entry = e then
              st.queue[q].held := false;
              undefine st.queue[q].hold_entry;
            endif;
          endif;
        endfor;

      else
        r := x.owner;
        p := position_at(i, x.tag, x.slot);
        k := x.slot;
        if !x.hit then
          if x.kind = merged_write then
            error "data: a merged slot lands in its own line";
          endif;
          if x.line_valid & (x.in_flight | pinned(o, i, x.line_tag)) then
            error "a victim is in flight or pinned";
          endif;
          if z.writes_back then
            queue_parity(parity_write, group_at(i, x.line_tag), d);
          endif;
          if VICTIM_EMPTIES_BUFFER & x.line_valid & holds(o.buffer, i, x.line_tag) then
            clear_copy(st.buffer);
          endif;
          st.tag_ram[i] := x.tag;
          tag_write := true;
          st.valid[i] := true;
          st.dirty[i] := false;
          assert flight_of(o, i, x.tag) = ENTRIES "ownership: a line is allocated once";
          e := free_entry(o);
          if e = ENTRIES then
            error "in-flight table full";
          endif;
          st.table[e].valid := true;
          st.table[e].index := i;
          st.table[e].tag := x.tag;
          for j: slot_id do
            st.table[e].written[j] := false;
          endfor;
          st.table[e].returned := false;
          st.table[e].in_flight := true;
          st.table[e].sent := false;
          st.table[e].waiters := 0;
          queue_parity(parity_read, group_at(i, x.tag), none);
          x.in_flight := true;
          x.flight_entry := e;
          for j: slot_id do
            x.written[j] := false;
          endfor;
        endif;

        switch x.kind
        case read, partial_write:
          if x.in_flight & !(WRITTEN_FROM_LINE & x.written[k]) then
            e := x.flight_entry;
            st.requests[r].waits_fill := true;
            st.requests[r].fill_entry := e;
            st.table[e].waiters := st.table[e].waiters + 1;
          else
            st.requests[r].waits_fill := false;
            if isundefined(d[k]) then
              error "slot half not read";
            endif;
            st.requests[r].slot := d[k];
          endif;
          if x.kind = read then
            st.requests[r].state := reading;
            make_ready(r, false, 0);
          else
            st.requests[r].state := merging;
            make_ready(r, x.in_flight, x.flight_entry);
          endif;

        case full_write, merged_write:
          v := r + 1;
          assert age(o.committed[p]) < v "order: slot updates follow acceptance";
          if !x.in_flight then
            for j: slot_id do
              assert d[j] = o.committed[position_at(i, x.tag, j)] "data: a write loads the newest line";
            endfor;
          endif;
          d[k] := v;
          if holds(o.buffer, i, x.tag) then
            st.buffer.slot[k] := v;
            st.buffer.changed[k] := true;
          else
            if z.loads_register then
              st.writeback := o.buffer;
            endif;
            st.buffer.valid := true;
            st.buffer.index := i;
            st.buffer.tag := x.tag;
            st.buffer.slot := d;
            for j: slot_id do
              st.buffer.changed[j] := j = k;
            endfor;
          endif;
          if x.in_flight then
            st.table[x.flight_entry].written[k] := true;
          endif;
          st.dirty[i] := true;
          st.committed[p] := v;
          make_ready(r, false, 0);
          answer(r);
        endswitch;
      endswitch;

      st.prev.valid := true;
      st.prev.index := i;
      st.prev.tag := x.tag;
      st.prev.allocated := z.allocates;
    else
      st.prev.valid := false;
      undefine st.prev.index;
      undefine st.prev.tag;
      undefine st.prev.allocated;
    endif;
    clear_operation(st.s5);

    -- write-back register drains
    if o.writeback.valid then
      for j: slot_id do
        if o.writeback.changed[j] then
          st.parity_ram[o.writeback.index][j] := o.writeback.slot[j];
          half_write[j] := true;
        endif;
      endfor;
      if !(z.valid & z.loads_register) then
        clear_copy(st.writeback);
      endif;
    endif;

    -- compare and capture in cycle 4
    y := o.s4;
    if y.valid then
      i := y.index;
      if y.kind = fill then
        t := y.tag;
      else
        t := y.tag_read;
        if TAG_BYPASS & o.prev.valid & o.prev.index = i & o.prev.allocated then
          t := o.prev.tag;
        endif;
      endif;
      y.line_valid := o.valid[i];
      y.dirty := o.dirty[i];
      if TAG_BYPASS & z.valid & z.index = i & z.allocates then
        t := z.line_tag;
      endif;
      if STATE_BYPASS & z.valid & z.index = i then
        y.line_valid := z.line_valid;
        y.dirty := z.dirty;
      endif;
      y.line_tag := t;
      e := flight_of(o, i, t);
      y.in_flight := e < ENTRIES;
      if e < ENTRIES then
        y.flight_entry := e;
        y.written := o.table[e].written;
      else
        undefine y.flight_entry;
        for j: slot_id do
          y.written[j] := false;
        endfor;
      endif;
      if STATE_BYPASS & z.valid & z.index = i & z.line_tag = t then
        y.in_flight := z.in_flight;
        if z.in_flight then
          y.flight_entry := z.flight_entry;
        endif;
        y.written := z.written;
      endif;
      if !y.in_flight then
        undefine y.flight_entry;
        for j: slot_id do
          y.written[j] := false;
        endfor;
      endif;
      y.hit := y.line_valid & t = y.tag;
      undefine y.data;
      for j: slot_id do
        if y.reads[j] then
          y.data[j] := y.macro[j];
          if CAPTURE_FORWARD & holds(o.buffer, i, t) then
            y.data[j] := o.buffer.slot[j];
          elsif CAPTURE_FORWARD & holds(o.writeback, i, t) then
            y.data[j] := o.writeback.slot[j];
          endif;
        endif;
      endfor;
      undefine y.macro;
      undefine y.tag_read;
      st.s5 := y;
    endif;
    clear_operation(st.s4);

    -- parity data read at the end of cycle 3
    y := o.s3;
    if y.valid then
      for j: slot_id do
        if y.reads[j] then
          y.macro[j] := o.parity_ram[y.index][j];
          half_read[j] := true;
        endif;
      endfor;
      st.s4 := y;
    endif;
    clear_operation(st.s3);

    for j: slot_id do
      if half_read[j] & half_write[j] then
        error "parity macro port conflict";
      endif;
    endfor;

    -- arbitration and waits in cycle 2
    leaving := 0;
    for c: 1..4 do
      if leaving = 0 then
        undefine y;
        y.valid := true;
        switch c
        case 1:
          for e2: entry_id do
            if leaving = 0 & o.table[e2].valid & o.table[e2].in_flight &
               o.table[e2].returned & !o.table[e2].sent then
              y.kind := fill;
              y.entry := e2;
              y.index := o.table[e2].index;
              y.tag := o.table[e2].tag;
              leaving := 1;
            endif;
          endfor;
        case 2:
          if o.merger.valid then
            y.kind := merged_write;
            y.owner := o.merger.owner;
            y.index := index_of(o.requests[o.merger.owner].sector);
            y.tag := tag_of(o.requests[o.merger.owner].sector);
            y.slot := slot_of(o.requests[o.merger.owner].sector);
            leaving := 2;
          endif;
        case 3:
          if inject > 0 then
            y.kind := clean;
            y.index := inject - 1;
            y.tag := 0;
            leaving := 3;
          endif;
        case 4:
          if o.left < o.accepted then
            r := o.left;
            p := o.requests[r].sector;
            y.kind := o.requests[r].op;
            y.owner := r;
            y.index := index_of(p);
            y.tag := tag_of(p);
            y.slot := slot_of(p);
            leaving := 4;
            if SECTOR_WAIT & merge_pending(o, p) |
               PIN_WAIT & index_merge_pending(o, index_of(p), tag_of(p)) |
               FILL_WAIT & exists e2: entry_id do
                 o.table[e2].valid & o.table[e2].in_flight &
                 o.table[e2].index = index_of(p) & o.table[e2].tag != tag_of(p)
               end |
               WRITEBACK_WAIT & writeback_queued(o, group_of(p)) |
               INDEX_WAIT & looked_up(o, index_of(p), tag_of(p)) then
              leaving := 0;
            endif;
          endif;
        endswitch;

        if leaving > 0 then
          for j: slot_id do
            if y.kind = read | y.kind = partial_write then
              y.reads[j] := j = y.slot |
                            DIRTY_BOTH_HALVES & (o.dirty[y.index] | write_ahead(o, y.index)) &
                            !holds(o.buffer, y.index, y.tag);
            else
              y.reads[j] := true;
            endif;
          endfor;
          conflict := false;
          if TAG_PORT_WAIT & y.kind != fill & z.valid & (z.allocates | z.writes_back) then
            conflict := true;
          endif;
          if REGISTER_PORT_WAIT & z.valid & z.loads_register then
            conflict := true;
          endif;
          if conflict then
            leaving := 0;
          endif;
        endif;
      endif;
    endfor;

    if leaving > 0 then
      if y.kind != fill then
        y.tag_read := o.tag_ram[y.index];
        tag_read := true;
      endif;
      switch leaving
      case 1:
        st.table[y.entry].sent := true;
      case 2:
        st.merger.valid := false;
        undefine st.merger.owner;
        st.requests[y.owner].state := writing;
        queue_request(data_write, position_at(y.index, y.tag, y.slot), y.owner, y.owner + 1);
      case 3:
        st.cleans := st.cleans + 1;
      case 4:
        st.left := st.left + 1;
        st.requests[y.owner].state := pipeline;
        switch y.kind
        case read:
          queue_request(data_read, position_at(y.index, y.tag, y.slot), y.owner, 0);
        case full_write:
          queue_request(data_write, position_at(y.index, y.tag, y.slot), y.owner, y.owner + 1);
        case partial_write:
          queue_request(old_read, position_at(y.index, y.tag, y.slot), y.owner, 0);
        endswitch;
      endswitch;
      st.s3 := y;
    endif;

    if tag_read & tag_write then
      error "tag macro port conflict";
    endif;

    -- fabric request into stage 2
    if arrive > 0 & st.accepted < REQUESTS & st.accepted = st.left then
      r := st.accepted;
      p := sector_position((arrive - 1) % SECTORS);
      st.accepted := st.accepted + 1;
      st.requests[r].sector := p;
      st.requests[r].state := waiting;
      switch (arrive - 1) / SECTORS
      case 0:
        st.requests[r].op := read;
        st.requests[r].expect := o.newest[p];
      case 1:
        st.requests[r].op := full_write;
        st.newest[p] := r + 1;
      else
        st.requests[r].op := partial_write;
        st.requests[r].expect := o.newest[p];
        st.newest[p] := r + 1;
      endswitch;
    endif;

    -- read data returns
    if deliver then
      b := o.returns[0];
      pop_return();
      switch b.kind
      case parity_read:
        e := flight_of(o, b.group / TAGS, b.group % TAGS);
        if e = ENTRIES then
          error "unexpected parity fill";
        endif;
        if o.table[e].returned then
          error "second fill for one line";
        endif;
        for j: slot_id do
          if !o.table[e].written[j] then
            assert b.parity[j] = o.committed[b.group * SLOTS + j] "ownership: a fill reads the newest copy";
          endif;
        endfor;
        st.table[e].returned := true;
        st.table[e].buffer := b.parity;

      case data_read:
        r := b.owner;
        if o.requests[r].state != reading then
          error "unexpected read data";
        endif;
        take_slot(o, r, v);
        assert b.data = o.requests[r].expect & v = b.data "data: a read returns the newest write";
        answer(r);

      case old_read:
        r := b.owner;
        if o.requests[r].state != merging then
          error "unexpected old sector";
        endif;
        take_slot(o, r, v);
        assert b.data = o.requests[r].expect & v = b.data "data: a partial write merges the newest old sector";
        st.requests[r].state := merged;
        st.merger.valid := true;
        st.merger.owner := r;

      else
        error "unexpected burst on read data";
      endswitch;
    endif;

    -- Free in-flight entries whose fill has merged and whose waiting reads have their slots
    for e2: entry_id do
      if st.table[e2].valid & !st.table[e2].in_flight & st.table[e2].waiters = 0 then
        undefine st.table[e2];
        st.table[e2].valid := false;
      endif;
    endfor;

    -- pairing queue issue and the controller
    if issue then
      b := o.queue[oldest_ready(o)];
      pop(oldest_ready(o));
      switch b.kind
      case data_read, old_read:
        b.data := o.dram_data[b.sector];
        undefine b.ready;
        undefine b.held;
        push_return(b);
      case data_write:
        assert age(o.dram_data[b.sector]) < b.data "order: data writes follow acceptance";
        st.dram_data[b.sector] := b.data;
      case parity_read:
        b.parity := o.dram_parity[b.group];
        undefine b.ready;
        undefine b.held;
        push_return(b);
      case parity_write:
        st.dram_parity[b.group] := b.parity;
      endswitch;
    endif;
  end;
endruleset;

rule "restart"
  quiet(st)
==>
begin
  reset_machine();
end;

-- properties

invariant "ownership: one owner of a line's newest copy"
  forall g: group_id do
    (resident(st, g / TAGS, g % TAGS) & st.dirty[g / TAGS] ? 1 : 0) +
    (writeback_queued(st, g) ? 1 : 0) <= 1
  end;

invariant "ownership: buffers hold resident lines"
  (st.buffer.valid -> resident(st, st.buffer.index, st.buffer.tag)) &
  (st.writeback.valid -> resident(st, st.writeback.index, st.writeback.tag));

invariant "ownership: a resident line holds the newest copy"
  forall i: index_id do
    st.valid[i] ->
      forall k: slot_id do
        (flight_of(st, i, st.tag_ram[i]) = ENTRIES |
         st.table[flight_of(st, i, st.tag_ram[i])].written[k]) ->
          newest_copy(st, i, st.tag_ram[i], k) = st.committed[position_at(i, st.tag_ram[i], k)]
      end
  end;

invariant "ownership: a clean line matches the DRAM"
  forall i: index_id do
    st.valid[i] & !st.dirty[i] & flight_of(st, i, st.tag_ram[i]) = ENTRIES ->
      forall k: slot_id do
        newest_copy(st, i, st.tag_ram[i], k) = st.dram_parity[group_at(i, st.tag_ram[i])][k]
      end
  end;

invariant "data: every sector ends with its newest write"
  settled(st) ->
    forall s: sector_id do
      st.dram_data[sector_position(s)] = st.newest[sector_position(s)] &
      (resident(st, index_of(sector_position(s)), tag_of(sector_position(s))) ->
         newest_copy(st, index_of(sector_position(s)), tag_of(sector_position(s)),
                     slot_of(sector_position(s))) = st.newest[sector_position(s)]) &
      (!resident(st, index_of(sector_position(s)), tag_of(sector_position(s))) ->
         st.dram_parity[group_of(sector_position(s))][slot_of(sector_position(s))] =
           st.newest[sector_position(s)])
    end;
