-- return pipeline of one partition, one rule firing per clock cycle; one
-- bucket of two halves, lists of up to two flits of two lanes, three slots,
-- two banks. tag ram r holds lane r of every flit at row {half, flit}
const
  HALVES: 2;
  LANES: 2;
  FLITS: 2;
  CAPACITY: 3;
  WINDOW: 3;
  BANKS: 2;
  QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  WRITE_DEPTH: 2;
  SPECIAL_DEPTH: 1;
  NETWORK_RESETS: 1;

type
  half_t: 0..HALVES-1;
  flit_t: 0..FLITS-1;
  lane_t: 0..LANES-1;
  entry_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  seq_t: 0..WINDOW-1;
  used_t: 0..WINDOW;
  bank_t: 0..BANKS-1;

  half_state: enum { FREE, OPEN, CLOSED, OUTSTANDING };

  half_rec: record
    state: half_state;
    count: count_t;
    entry: array[entry_t] of seq_t;
    received: array[flit_t] of boolean;
    arrived: array[flit_t] of boolean;
    due: array[flit_t] of boolean;
    replay: boolean;
  end;

  flit_ref: record
    half: half_t;
    flit: flit_t;
  end;

  tag_write: record
    half: half_t;
    flit: flit_t;
    seq: seq_t;
  end;

  -- value is the slot whose request the returned value answers
  bank_write: record
    seq: seq_t;
    value: seq_t;
  end;

  slot_kind: enum { INDEX, SPECIAL };

  action_t: enum { IDLE, ACCEPT_INDEX, ACCEPT_SPECIAL, CLOSE, SHIP_HALF0, SHIP_HALF1 };

var
  -- front
  half: array[half_t] of half_rec;
  has_open: boolean;
  open: half_t;
  head: seq_t;
  tail: seq_t;
  used: used_t;
  kind: array[seq_t] of slot_kind;
  flushing: boolean;
  network_resets_left: 0..NETWORK_RESETS;

  -- value queue
  queue: array[0..QUEUE_DEPTH-1] of flit_ref;
  queue_count: 0..QUEUE_DEPTH;

  -- tag macros and their write buffers
  tag: array[lane_t] of array[half_t] of array[flit_t] of seq_t;
  buffer: array[lane_t] of array[0..BUFFER_DEPTH-1] of tag_write;
  buffer_count: array[lane_t] of 0..BUFFER_DEPTH;

  -- tag data stage
  read_valid: boolean;
  read_half: half_t;
  read_flit: flit_t;
  read_tag: array[lane_t] of seq_t;

  -- bank write queues, banks, scoreboard
  write_queue: array[bank_t] of array[0..WRITE_DEPTH-1] of bank_write;
  write_count: array[bank_t] of 0..WRITE_DEPTH;
  bank: array[seq_t] of seq_t;
  scoreboard: array[seq_t] of boolean;

  -- special slots, drain read data, response register
  special: array[0..SPECIAL_DEPTH-1] of seq_t;
  special_count: 0..SPECIAL_DEPTH;
  drain_valid: boolean;
  drain_value: seq_t;
  response_valid: boolean;
  response_value: seq_t;
  answered: seq_t;

function flits_of(count: count_t): 0..FLITS;
begin
  return (count + LANES - 1) / LANES;
end;

function bank_of(seq: seq_t): bank_t;
begin
  return seq % BANKS;
end;

procedure close_open_half();
var other: half_t;
begin
  half[open].state := CLOSED;
  other := 1 - open;
  if half[other].state = FREE then
    half[other].state := OPEN;
    open := other;
  else
    has_open := false;
    undefine open;
  end;
end;

-- a released half's tag rows are treated as unknown, since they still hold
-- the tags of the list just released
procedure free_half(h: half_t);
begin
  assert forall f: flit_t do !half[h].due[f] end "half released while a flit of its list is still due";
  for i: lane_t do
    for f: flit_t do
      undefine tag[i][h][f];
    end;
  end;
  undefine half[h];
  half[h].state := FREE;
  half[h].count := 0;
  half[h].replay := false;
  for f: flit_t do
    half[h].due[f] := false;
  end;
  if !has_open then
    has_open := true;
    open := h;
    half[h].state := OPEN;
  end;
end;

procedure pop_write(b: bank_t; k: 0..WRITE_DEPTH-1);
begin
  for j := 0 to WRITE_DEPTH-1 do
    if j >= k & j < WRITE_DEPTH-1 then
      write_queue[b][j] := write_queue[b][j+1];
    end;
  end;
  undefine write_queue[b][WRITE_DEPTH-1];
  write_count[b] := write_count[b] - 1;
end;

function return_idle(): boolean;
begin
  return queue_count = 0 & !read_valid
    & forall b: bank_t do write_count[b] = 0 end;
end;

startstate
begin
  undefine half;
  for h: half_t do
    half[h].state := FREE;
    half[h].count := 0;
    half[h].replay := false;
    for f: flit_t do
      half[h].due[f] := false;
    end;
  end;
  half[0].state := OPEN;
  has_open := true;
  open := 0;
  head := 0;
  tail := 0;
  used := 0;
  undefine kind;
  flushing := false;
  network_resets_left := NETWORK_RESETS;
  undefine queue;
  queue_count := 0;
  undefine tag;
  undefine buffer;
  for r: lane_t do
    buffer_count[r] := 0;
  end;
  read_valid := false;
  undefine read_half;
  undefine read_flit;
  undefine read_tag;
  undefine write_queue;
  for b: bank_t do
    write_count[b] := 0;
  end;
  undefine bank;
  for s: seq_t do
    scoreboard[s] := false;
  end;
  undefine special;
  special_count := 0;
  drain_valid := false;
  undefine drain_value;
  response_valid := false;
  undefine response_value;
  answered := 0;
end;

-- arrival HALVES * FLITS is a flit of another bucket taking the tag port
-- this cycle, one above it no flit
ruleset action: action_t; arrival: 0..HALVES*FLITS+1; ready: boolean; network_reset: boolean do
  rule "cycle"
    (action = IDLE
     | (action = ACCEPT_INDEX & used < WINDOW & has_open & buffer_count[half[open].count % LANES] < BUFFER_DEPTH)
     | (action = ACCEPT_SPECIAL & used < WINDOW & special_count < SPECIAL_DEPTH)
     | (action = CLOSE & has_open & (has_open -> half[open].count > 0))
     | (action = SHIP_HALF0 & !flushing
        & (half[0].state = CLOSED | (half[0].state = OUTSTANDING & half[0].replay)))
     | (action = SHIP_HALF1 & !flushing
        & (half[1].state = CLOSED | (half[1].state = OUTSTANDING & half[1].replay))))
    & (arrival = HALVES*FLITS+1
       | (!flushing & !network_reset & queue_count < QUEUE_DEPTH
          & (arrival = HALVES*FLITS | half[arrival / FLITS].due[arrival % FLITS])))
    & (!network_reset | network_resets_left > 0)
  ==>
  var seq: seq_t;
  var entry: 0..CAPACITY+LANES;
  var h: half_t;
  var f: flit_t;
  var r: lane_t;
  var writing: array[bank_t] of boolean;
  var room: array[bank_t] of 0..LANES;
  var fits: boolean;
  var complete: boolean;
  var found: boolean;
  var read_issued: boolean;
  begin
    -- response register
    if response_valid & ready then
      response_valid := false;
      undefine response_value;
      answered := (answered + 1) % WINDOW;
    end;
    if drain_valid & !response_valid then
      assert drain_value = answered "response out of order";
      response_valid := true;
      response_value := drain_value;
      drain_valid := false;
      undefine drain_value;
    end;

    -- drain reads go ahead of bank writes, so a write waits while its bank is read
    for b: bank_t do
      writing[b] := write_count[b] > 0;
    end;

    -- drain: special slot, bank read, or bypass from the write queue
    if !drain_valid & used > 0 then
      seq := head;
      found := false;
      if kind[seq] = SPECIAL then
        assert special_count > 0 & special[0] = seq "special slot queue out of step";
        for k := 0 to SPECIAL_DEPTH-1 do
          if k < special_count-1 then
            special[k] := special[k+1];
          end;
        end;
        undefine special[SPECIAL_DEPTH-1];
        special_count := special_count - 1;
        drain_value := seq;
        found := true;
      elsif scoreboard[seq] then
        drain_value := bank[seq];
        scoreboard[seq] := false;
        undefine bank[seq];
        writing[bank_of(seq)] := false;
        found := true;
      else
        for k := 0 to WRITE_DEPTH-1 do
          if !found & k < write_count[bank_of(seq)] then
            if write_queue[bank_of(seq)][k].seq = seq then
              drain_value := write_queue[bank_of(seq)][k].value;
              pop_write(bank_of(seq), k);
              if k = 0 then
                writing[bank_of(seq)] := false;
              end;
              found := true;
            end;
          end;
        end;
      end;
      if found then
        assert drain_value = seq "value of another request at the head";
        drain_valid := true;
        undefine kind[seq];
        head := (head + 1) % WINDOW;
        used := used - 1;
      end;
    end;

    -- bank writes set the scoreboard
    for b: bank_t do
      if writing[b] then
        seq := write_queue[b][0].seq;
        assert !isundefined(kind[seq]) "value written to a free slot";
        assert kind[seq] = INDEX "value written to a special slot";
        assert !scoreboard[seq] "slot written twice";
        scoreboard[seq] := true;
        bank[seq] := write_queue[b][0].value;
        pop_write(b, 0);
      end;
    end;

    -- tag data: duplicate check, masks, scatter, release
    if read_valid then
      h := read_half;
      f := read_flit;
      assert half[h].state = OUTSTANDING "value flit for a half that is not outstanding";
      for b: bank_t do
        room[b] := 0;
      end;
      if !half[h].received[f] then
        for i: lane_t do
          entry := f * LANES + i;
          if entry < half[h].count then
            assert !isundefined(read_tag[i]) "tag read of a row never written";
            room[bank_of(read_tag[i])] := room[bank_of(read_tag[i])] + 1;
          end;
        end;
      end;
      fits := forall b: bank_t do write_count[b] + room[b] <= WRITE_DEPTH end;
      if fits then
        half[h].arrived[f] := true;
        if !half[h].received[f] then
          half[h].received[f] := true;
          for i: lane_t do
            entry := f * LANES + i;
            if entry < half[h].count then
              seq := read_tag[i];
              assert seq = half[h].entry[entry] "tag read returned the tag of another list";
              write_queue[bank_of(seq)][write_count[bank_of(seq)]].seq := seq;
              write_queue[bank_of(seq)][write_count[bank_of(seq)]].value := half[h].entry[entry];
              write_count[bank_of(seq)] := write_count[bank_of(seq)] + 1;
            end;
          end;
        end;
        read_valid := false;
              undefine read_half;
        undefine read_flit;
        undefine read_tag;
        complete := true;
        for g: flit_t do
          if g < flits_of(half[h].count) & !half[h].arrived[g] then
            complete := false;
          end;
        end;
        if complete then
          free_half(h);
        end;
      end;
    end;

    -- tag port: the read always goes first, and an index whose buffer is full is not taken
    read_issued := false;
    if arrival = HALVES*FLITS then
      read_issued := true;
    elsif queue_count > 0 & !read_valid then
      h := queue[0].half;
      f := queue[0].flit;
      read_valid := true;
      read_issued := true;
      read_half := h;
      read_flit := f;
      for i: lane_t do
        if isundefined(tag[i][h][f]) then
          undefine read_tag[i];
        else
          read_tag[i] := tag[i][h][f];
        end;
        -- the newest buffered word for the row wins over the macro
        for k := 0 to BUFFER_DEPTH-1 do
          if k < buffer_count[i] then
            if buffer[i][k].half = h & buffer[i][k].flit = f then
              read_tag[i] := buffer[i][k].seq;
            end;
          end;
        end;
      end;
    end;
    if read_issued & arrival != HALVES*FLITS then
      for k := 0 to QUEUE_DEPTH-1 do
        if k < QUEUE_DEPTH-1 then
          queue[k] := queue[k+1];
        end;
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    end;
    for i: lane_t do
      if buffer_count[i] > 0 & !read_issued then
        tag[i][buffer[i][0].half][buffer[i][0].flit] := buffer[i][0].seq;
        for k := 0 to BUFFER_DEPTH-1 do
          if k < BUFFER_DEPTH-1 then
            buffer[i][k] := buffer[i][k+1];
          end;
        end;
        undefine buffer[i][BUFFER_DEPTH-1];
        buffer_count[i] := buffer_count[i] - 1;
      end;
    end;

    -- front
    switch action
    case ACCEPT_INDEX:
      seq := tail;
      kind[seq] := INDEX;
      alias open_half: half[open] do
        entry := open_half.count;
        open_half.entry[entry] := seq;
        r := entry % LANES;
        assert buffer_count[r] < BUFFER_DEPTH "tag write buffer overflow";
        buffer[r][buffer_count[r]].half := open;
        buffer[r][buffer_count[r]].flit := entry / LANES;
        buffer[r][buffer_count[r]].seq := seq;
        buffer_count[r] := buffer_count[r] + 1;
        open_half.count := open_half.count + 1;
        if open_half.count = CAPACITY then
          close_open_half();
        end;
      end;
      tail := (tail + 1) % WINDOW;
      used := used + 1;
    case ACCEPT_SPECIAL:
      seq := tail;
      kind[seq] := SPECIAL;
      special[special_count] := seq;
      special_count := special_count + 1;
      tail := (tail + 1) % WINDOW;
      used := used + 1;
    case CLOSE:
      close_open_half();
    case SHIP_HALF0, SHIP_HALF1:
      if action = SHIP_HALF0 then
        h := 0;
      else
        h := 1;
      end;
      if half[h].state = CLOSED then
        for g: flit_t do
          half[h].received[g] := false;
        end;
      end;
      for g: flit_t do
        half[h].arrived[g] := false;
        half[h].due[g] := g < flits_of(half[h].count);
      end;
      half[h].state := OUTSTANDING;
      half[h].replay := false;
    else
    end;

    -- network
    if arrival < HALVES*FLITS then
      h := arrival / FLITS;
      f := arrival % FLITS;
      half[h].due[f] := false;
      queue[queue_count].half := h;
      queue[queue_count].flit := f;
      queue_count := queue_count + 1;
    end;
    if network_reset then
      network_resets_left := network_resets_left - 1;
      for g: half_t do
        for k: flit_t do
          half[g].due[k] := false;
        end;
      end;
      flushing := true;
    end;

    -- replay once the return path is empty
    if flushing & !network_reset & return_idle() then
      for g: half_t do
        if half[g].state = OUTSTANDING then
          half[g].replay := true;
        end;
      end;
      flushing := false;
    end;
  end;
end;
