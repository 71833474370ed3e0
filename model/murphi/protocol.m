-- one partition at the smallest size at which requests collide: two buckets
-- of two halves, lists of up to two flits of two lanes, three sequence slots
const
  BUCKETS: 2;
  HALVES: 2;
  LANES: 2;
  FLITS: 2;
  CAPACITY: 3;
  WINDOW: 3;
  INBOUND_DEPTH: 1;
  QUEUE_DEPTH: 2;
  CORE_RESETS: 2;
  NETWORK_RESETS: 1;
  MAX_OWED: 8;

type
  bucket_t: scalarset(BUCKETS);
  half_t: 0..HALVES-1;
  flit_t: 0..FLITS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  seq_t: 0..WINDOW-1;
  used_t: 0..WINDOW;
  owed_t: 0..MAX_OWED;
  inbound_t: 0..INBOUND_DEPTH;
  queue_t: 0..QUEUE_DEPTH;

  -- stale marks a flit of a list shipped before the latest core reset
  flit_rec: record
    bucket: bucket_t;
    half: half_t;
    flit: flit_t;
    padding: boolean;
    stale: boolean;
  end;

  half_state: enum { FREE, OPEN, CLOSED, OUTSTANDING };

  half_rec: record
    state: half_state;
    count: count_t;
    entry: array[entry_t] of seq_t;
    received: array[flit_t] of boolean;
    arrived: array[flit_t] of boolean;
    replay: boolean;
  end;

  bucket_rec: record
    has_open: boolean;
    open: half_t;
    half: array[half_t] of half_rec;
  end;

  slot_kind: enum { INDEX, BARRIER };

  slot_rec: record
    kind: slot_kind;
    bucket: bucket_t;
    half: half_t;
    written: boolean;
  end;

  phase_t: enum { RUNNING, FLUSHING };

var
  -- requester window and reorder
  head: seq_t;
  tail: seq_t;
  used: used_t;
  slot: array[seq_t] of slot_rec;

  -- binner and shipper
  bucket: array[bucket_t] of bucket_rec;
  shipping: boolean;
  ship_bucket: bucket_t;
  ship_half: half_t;
  ship_flit: flit_t;

  -- top
  outstanding_id: array[bucket_t] of array[half_t] of boolean;
  phase: phase_t;
  inbound: array[0..INBOUND_DEPTH-1] of flit_rec;
  inbound_count: inbound_t;
  queue: array[0..QUEUE_DEPTH-1] of flit_rec;
  queue_count: queue_t;

  -- network port, kept through a core reset
  owed: owed_t;
  dropping: boolean;
  port_in_list: boolean;
  port_bucket: bucket_t;
  port_half: half_t;
  port_flit: flit_t;
  port_last: flit_t;
  padding: boolean;

  -- network, at most one copy of each list flit
  network: array[bucket_t] of array[half_t] of array[flit_t] of flit_rec;
  in_network: array[bucket_t] of array[half_t] of array[flit_t] of boolean;

  core_resets_left: 0..CORE_RESETS;
  network_resets_left: 0..NETWORK_RESETS;

function flits_of(count: count_t): 0..FLITS;
begin
  return (count + LANES - 1) / LANES;
end;

-- ownership
procedure mark_stale();
begin
  for b: bucket_t do
    for h: half_t do
      for f: flit_t do
        if in_network[b][h][f] then
          network[b][h][f].stale := true;
        end;
      end;
    end;
  end;
end;

function in_flight(b: bucket_t; h: half_t): boolean;
begin
  for f: flit_t do
    if in_network[b][h][f] then
      if !network[b][h][f].stale then
        return true;
      end;
    end;
  end;
  for k := 0 to INBOUND_DEPTH-1 do
    if k < inbound_count then
      if inbound[k].bucket = b & inbound[k].half = h then
        return true;
      end;
    end;
  end;
  for k := 0 to QUEUE_DEPTH-1 do
    if k < queue_count then
      if queue[k].bucket = b & queue[k].half = h then
        return true;
      end;
    end;
  end;
  return false;
end;

-- binner
procedure reset_half(b: bucket_t; h: half_t; state: half_state);
begin
  undefine bucket[b].half[h];
  bucket[b].half[h].state := state;
  bucket[b].half[h].count := 0;
  bucket[b].half[h].replay := false;
end;

procedure close_half(b: bucket_t);
var h: half_t;
var other: half_t;
begin
  h := bucket[b].open;
  other := 1 - h;
  bucket[b].half[h].state := CLOSED;
  if bucket[b].half[other].state = FREE then
    bucket[b].half[other].state := OPEN;
    bucket[b].open := other;
  else
    bucket[b].has_open := false;
    undefine bucket[b].open;
  end;
end;

procedure release_half(b: bucket_t; h: half_t);
begin
  assert !in_flight(b, h) "half released while a flit of its list ID is still due";
  reset_half(b, h, FREE);
  outstanding_id[b][h] := false;
  if !bucket[b].has_open then
    bucket[b].has_open := true;
    bucket[b].open := h;
    bucket[b].half[h].state := OPEN;
  end;
end;

-- return
procedure accept_value(value: flit_rec);
var entry: 0..CAPACITY+LANES;
var seq: seq_t;
var complete: boolean;
begin
  alias half: bucket[value.bucket].half[value.half] do
    assert half.state = OUTSTANDING "value flit for a half that is not outstanding";
    assert value.flit < flits_of(half.count) "value flit beyond the list";
    half.arrived[value.flit] := true;
    if !half.received[value.flit] then
      half.received[value.flit] := true;
      for i: lane_t do
        entry := value.flit * LANES + i;
        if entry < half.count then
          seq := half.entry[entry];
          assert !isundefined(slot[seq].kind) "value written to a free slot";
          assert slot[seq].kind = INDEX & slot[seq].bucket = value.bucket & slot[seq].half = value.half "value written to a slot it does not belong to";
          assert !slot[seq].written "slot written twice";
          slot[seq].written := true;
        end;
      end;
    end;
    complete := true;
    for f: flit_t do
      if f < flits_of(half.count) & !half.arrived[f] then
        complete := false;
      end;
    end;
    if complete then
      release_half(value.bucket, value.half);
    end;
  end;
end;

-- core reset of partition and top
procedure reset_core();
begin
  head := 0;
  tail := 0;
  used := 0;
  undefine slot;
  for b: bucket_t do
    bucket[b].has_open := true;
    bucket[b].open := 0;
    reset_half(b, 0, OPEN);
    reset_half(b, 1, FREE);
    for h: half_t do
      outstanding_id[b][h] := false;
    end;
  end;
  shipping := false;
  undefine ship_bucket;
  undefine ship_half;
  undefine ship_flit;
  phase := RUNNING;
  undefine inbound;
  inbound_count := 0;
  undefine queue;
  queue_count := 0;
end;

procedure clear_network();
begin
  undefine network;
  for b: bucket_t do
    for h: half_t do
      for f: flit_t do
        in_network[b][h][f] := false;
      end;
    end;
  end;
end;

procedure end_port_list();
begin
  port_in_list := false;
  undefine port_bucket;
  undefine port_half;
  undefine port_flit;
  undefine port_last;
end;

procedure send_flit(value: flit_rec; last: flit_t);
begin
  assert !in_network[value.bucket][value.half][value.flit] "list flit sent while the network holds one with its list ID and index";
  network[value.bucket][value.half][value.flit] := value;
  in_network[value.bucket][value.half][value.flit] := true;
  owed := owed + 1;
  if value.flit = last then
    end_port_list();
  else
    port_in_list := true;
    port_bucket := value.bucket;
    port_half := value.half;
    port_flit := value.flit;
    port_last := last;
  end;
end;

startstate
begin
  reset_core();
  clear_network();
  owed := 0;
  dropping := false;
  padding := false;
  end_port_list();
  core_resets_left := CORE_RESETS;
  network_resets_left := NETWORK_RESETS;
end;

-- requests
ruleset b: bucket_t do
  rule "index"
    used < WINDOW & bucket[b].has_open
  ==>
  var h: half_t;
  begin
    h := bucket[b].open;
    slot[tail].kind := INDEX;
    slot[tail].bucket := b;
    slot[tail].half := h;
    slot[tail].written := false;
    alias half: bucket[b].half[h] do
      half.entry[half.count] := tail;
      half.count := half.count + 1;
      if half.count = CAPACITY then
        close_half(b);
      end;
    end;
    tail := (tail + 1) % WINDOW;
    used := used + 1;
  end;
end;

rule "barrier"
  used < WINDOW
==>
begin
  slot[tail].kind := BARRIER;
  tail := (tail + 1) % WINDOW;
  used := used + 1;
  for b: bucket_t do
    if bucket[b].has_open then
      if bucket[b].half[bucket[b].open].count > 0 then
        close_half(b);
      end;
    end;
  end;
end;

-- timeout and window pressure, at any time
ruleset b: bucket_t do
  rule "timeout"
    bucket[b].has_open
  ==>
  begin
    if bucket[b].half[bucket[b].open].count > 0 then
      close_half(b);
    end;
  end;
end;

-- shipping
ruleset b: bucket_t; h: half_t do
  rule "grant"
    !shipping & phase = RUNNING
    & (bucket[b].half[h].state = CLOSED
       | (bucket[b].half[h].state = OUTSTANDING & bucket[b].half[h].replay))
  ==>
  begin
    assert !outstanding_id[b][h] "list ID granted while still outstanding";
    assert !in_flight(b, h) "list ID granted while a flit of it is still due";
    outstanding_id[b][h] := true;
    alias half: bucket[b].half[h] do
      if half.state = CLOSED then
        for f: flit_t do
          half.received[f] := false;
        end;
      end;
      for f: flit_t do
        half.arrived[f] := false;
      end;
      half.state := OUTSTANDING;
      half.replay := false;
    end;
    shipping := true;
    ship_bucket := b;
    ship_half := h;
    ship_flit := 0;
  end;
end;

rule "list flit"
  shipping & phase = RUNNING & !dropping & !padding
==>
var value: flit_rec;
var last: flit_t;
begin
  value.bucket := ship_bucket;
  value.half := ship_half;
  value.flit := ship_flit;
  value.padding := false;
  value.stale := false;
  last := flits_of(bucket[ship_bucket].half[ship_half].count) - 1;
  send_flit(value, last);
  if ship_flit = last then
    shipping := false;
    undefine ship_bucket;
    undefine ship_half;
    undefine ship_flit;
  else
    ship_flit := ship_flit + 1;
  end;
end;

-- network port finishes a list cut by a core reset
rule "padding flit"
  padding
==>
var value: flit_rec;
var last: flit_t;
begin
  value.bucket := port_bucket;
  value.half := port_half;
  value.flit := port_flit + 1;
  value.padding := true;
  value.stale := true;
  last := port_last;
  send_flit(value, last);
  if !port_in_list then
    padding := false;
  end;
end;

-- network returns one value flit for each list flit, in any order
ruleset b: bucket_t; h: half_t; f: flit_t do
  rule "value flit"
    in_network[b][h][f] & (dropping | inbound_count < INBOUND_DEPTH)
  ==>
  var value: flit_rec;
  begin
    value := network[b][h][f];
    undefine network[b][h][f];
    in_network[b][h][f] := false;
    assert owed > 0 "value flit not owed";
    owed := owed - 1;
    if dropping then
      if owed = 0 & !padding then
        dropping := false;
      end;
    else
      inbound[inbound_count] := value;
      inbound_count := inbound_count + 1;
    end;
  end;
end;

-- steering
rule "steer"
  inbound_count > 0 & phase = RUNNING & queue_count < QUEUE_DEPTH
==>
begin
  assert !inbound[0].stale "value flit of a list shipped before the core reset";
  assert outstanding_id[inbound[0].bucket][inbound[0].half] "value flit for a free list ID";
  queue[queue_count] := inbound[0];
  queue_count := queue_count + 1;
  for k := 0 to INBOUND_DEPTH-1 do
    if k < INBOUND_DEPTH-1 then
      inbound[k] := inbound[k+1];
    end;
  end;
  undefine inbound[INBOUND_DEPTH-1];
  inbound_count := inbound_count - 1;
end;

rule "return"
  queue_count > 0
==>
var value: flit_rec;
begin
  value := queue[0];
  for k := 0 to QUEUE_DEPTH-1 do
    if k < QUEUE_DEPTH-1 then
      queue[k] := queue[k+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  accept_value(value);
end;

-- in-order drain
rule "respond"
  used > 0
  & (slot[head].kind = BARRIER | (slot[head].kind = INDEX & slot[head].written))
==>
begin
  undefine slot[head];
  head := (head + 1) % WINDOW;
  used := used - 1;
end;

-- network reset: discard every flit, flush, drain the partition, replay
rule "network reset"
  network_resets_left > 0
==>
begin
  network_resets_left := network_resets_left - 1;
  clear_network();
  owed := 0;
  dropping := false;
  padding := false;
  end_port_list();
  undefine inbound;
  inbound_count := 0;
  shipping := false;
  undefine ship_bucket;
  undefine ship_half;
  undefine ship_flit;
  phase := FLUSHING;
end;

rule "replay"
  phase = FLUSHING & queue_count = 0
==>
begin
  for b: bucket_t do
    for h: half_t do
      outstanding_id[b][h] := false;
      if bucket[b].half[h].state = OUTSTANDING then
        bucket[b].half[h].replay := true;
      end;
    end;
  end;
  phase := RUNNING;
end;

-- core reset: the network port keeps its owed count and list framing
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  mark_stale();
  reset_core();
  padding := port_in_list;
  dropping := owed > 0 | padding;
end;

-- resets stop, so that progress is checked without them
rule "no more resets"
  core_resets_left > 0 | network_resets_left > 0
==>
begin
  core_resets_left := 0;
  network_resets_left := 0;
end;

invariant "window count"
  used = (tail + WINDOW - head) % WINDOW | (used = WINDOW & tail = head);

invariant "half count within capacity"
  forall b: bucket_t do forall h: half_t do
    bucket[b].half[h].count <= CAPACITY
  end end;

invariant "open half is the one marked open"
  forall b: bucket_t do forall h: half_t do
    (bucket[b].half[h].state = OPEN) = (bucket[b].has_open & bucket[b].open = h)
  end end;

invariant "outstanding list ID belongs to an outstanding half"
  forall b: bucket_t do forall h: half_t do
    outstanding_id[b][h] -> bucket[b].half[h].state = OUTSTANDING
  end end;
