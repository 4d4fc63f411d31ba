-- Refill protocol of the instruction cache at its smallest colliding size

const
  LINES: 3;
  GROUPS: 2;
  WAYS: 2;

type
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  way_t: 0..WAYS-1;
  bit_t: 0..1;
  count_t: 0..GROUPS;

  address_t: record
    line: line_t;
    group: group_t;
  end;

  way_entry_t: record
    valid: boolean;
    locked: boolean;
    tag: line_t;
    data: array [group_t] of bit_t;
    corrupt: array [group_t] of boolean;
  end;

  fetch_mode_t: enum { FetchIdle, FetchRun, FetchFaulted };
  refill_state_t: enum { RefillIdle, RefillRequest, RefillBurst, RefillDrain };
  fill_kind_t: enum { FillNormal, FillParity, FillBufferOnly };

  miss_message_t: record
    valid: boolean;
    address: address_t;
    parity: boolean;
    way: way_t;
  end;

  ar_message_t: record
    valid: boolean;
    address: address_t;
  end;

  r_message_t: record
    valid: boolean;
    group: group_t;
    data: bit_t;
    failed: boolean;
    last: boolean;
  end;

  fill_buffer_t: record
    forward: boolean;
    line: line_t;
    arrived: array [group_t] of boolean;
    data: array [group_t] of bit_t;
    fault: boolean;
  end;

  stage_t: record
    valid: boolean;
    address: address_t;
    data: bit_t;
    fault: boolean;
    before_invalidate: boolean;
  end;

var
  -- one cache set
  ways: array [way_t] of way_entry_t;

  -- fetch side
  fetch_mode: fetch_mode_t;
  fetch_address: address_t;
  expected: address_t;
  stage: stage_t;

  -- BTIC allocation waiting for the first group of the new path
  allocation_pending: boolean;

  -- refill unit
  refill_state: refill_state_t;
  fill_kind: fill_kind_t;
  fill_way: way_t;
  fill_critical: group_t;
  fill_received: count_t;
  fill_cancelled: boolean;
  fill_buffer: fill_buffer_t;

  -- messages
  miss_channel: miss_message_t;
  ar_channel: ar_message_t;
  r_channel: r_message_t;

  -- AXI slave
  slave_busy: boolean;
  slave_address: address_t;
  slave_sent: count_t;

  -- checking only
  invalidated_during_fill: boolean;
  parity_dropped: array [way_t] of boolean;
  quiet: boolean;

function next_address(address: address_t): address_t;
var result: address_t;
begin
  if address.group = GROUPS-1 then
    result.group := 0;
    result.line := (address.line + 1) % LINES;
  else
    result.group := address.group + 1;
    result.line := address.line;
  endif;
  return result;
end;

function same_address(a: address_t; b: address_t): boolean;
begin
  return a.line = b.line & a.group = b.group;
end;

function wrap_group(critical: group_t; beat: count_t): group_t;
begin
  return (critical + beat) % GROUPS;
end;

function hit_way_exists(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = line endexists;
end;

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = line then
      return w;
    endif;
  endfor;
  error "hit_way called on a miss";
end;

procedure clear_way(w: way_t);
begin
  ways[w].valid := false;
  undefine ways[w].tag;
  undefine ways[w].data;
  for g: group_t do
    ways[w].corrupt[g] := false;
  endfor;
end;

procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.address;
  undefine stage.data;
  undefine stage.fault;
  undefine stage.before_invalidate;
end;

procedure clear_fill_buffer();
begin
  fill_buffer.forward := false;
  undefine fill_buffer.line;
  undefine fill_buffer.arrived;
  undefine fill_buffer.data;
  undefine fill_buffer.fault;
end;

procedure end_fill();
begin
  if fill_kind = FillParity then
    parity_dropped[fill_way] := false;
  endif;
  refill_state := RefillIdle;
  undefine fill_kind;
  undefine fill_way;
  undefine fill_critical;
  undefine fill_received;
  fill_cancelled := false;
  invalidated_during_fill := false;
  if !fill_buffer.forward then
    clear_fill_buffer();
  endif;
end;

-- Memory holds a fixed pattern in which neighbouring groups and lines differ,
-- so a group taken from the wrong address shows up as wrong data.
function memory(line: line_t; group: group_t): bit_t;
begin
  return (line + group) % 2;
end;

startstate "reset"
begin

  for w: way_t do
    ways[w].locked := false;
    clear_way(w);
    parity_dropped[w] := false;
  endfor;

  fetch_mode := FetchIdle;
  undefine fetch_address;
  undefine expected;
  clear_stage();

  allocation_pending := false;

  refill_state := RefillIdle;
  undefine fill_kind;
  undefine fill_way;
  undefine fill_critical;
  undefine fill_received;
  fill_cancelled := false;
  clear_fill_buffer();

  miss_channel.valid := false;
  undefine miss_channel.address;
  undefine miss_channel.parity;
  undefine miss_channel.way;
  ar_channel.valid := false;
  undefine ar_channel.address;
  r_channel.valid := false;
  undefine r_channel.group;
  undefine r_channel.data;
  undefine r_channel.failed;
  undefine r_channel.last;

  slave_busy := false;
  undefine slave_address;
  undefine slave_sent;

  invalidated_during_fill := false;
  quiet := false;
end;

-- Core: redirect, with or without a BTIC allocation
ruleset line: line_t; group: group_t; allocate: boolean do
rule "redirect"
  !quiet | fetch_mode = FetchFaulted
==>
begin
  clear_stage();
  if fill_buffer.forward & fill_buffer.fault then
    fill_buffer.forward := false;
    if refill_state = RefillIdle then
      clear_fill_buffer();
    endif;
  endif;
  fetch_mode := FetchRun;
  fetch_address.line := line;
  fetch_address.group := group;
  expected := fetch_address;

  -- A later redirect abandons the fetch that an allocation waits for.
  allocation_pending := allocate;
end;
endruleset;

-- Fetch: read the fill buffer or the arrays into stage S
rule "fetch from fill buffer"
  fetch_mode = FetchRun & !stage.valid
  & fill_buffer.forward & fill_buffer.line = fetch_address.line
  & (fill_buffer.fault | fill_buffer.arrived[fetch_address.group])
==>
begin
  stage.valid := true;
  stage.address := fetch_address;
  stage.fault := fill_buffer.fault;
  stage.before_invalidate := false;
  if fill_buffer.fault then
    stage.data := 0;
  else
    stage.data := fill_buffer.data[fetch_address.group];
    assert stage.data = memory(fetch_address.line, fetch_address.group)
      "fill buffer forwards data that memory does not hold";
  endif;
  fetch_address := next_address(fetch_address);
end;

rule "fetch hit"
  fetch_mode = FetchRun & !stage.valid
  & !(fill_buffer.forward & fill_buffer.line = fetch_address.line)
  & hit_way_exists(fetch_address.line)
==>
var w: way_t;
begin
  w := hit_way(fetch_address.line);
  if ways[w].corrupt[fetch_address.group] then
    -- The group is dropped and the line invalidated. The refetch waits in the
    -- channel while another burst is open, so a redirect cannot lose it.
    if !miss_channel.valid then
      clear_way(w);
      parity_dropped[w] := true;
      miss_channel.valid := true;
      miss_channel.address := fetch_address;
      miss_channel.parity := true;
      miss_channel.way := w;
    endif;
  else
    stage.valid := true;
    stage.address := fetch_address;
    stage.fault := false;
    stage.before_invalidate := false;
    stage.data := ways[w].data[fetch_address.group];
    assert stage.data = memory(fetch_address.line, fetch_address.group)
      "array hit returns data that memory does not hold";
    fetch_address := next_address(fetch_address);
  endif;
end;

rule "fetch miss"
  fetch_mode = FetchRun & !stage.valid
  & !(fill_buffer.forward & fill_buffer.line = fetch_address.line)
  & !hit_way_exists(fetch_address.line)
  & refill_state = RefillIdle & !miss_channel.valid
==>
begin
  miss_channel.valid := true;
  miss_channel.address := fetch_address;
  miss_channel.parity := false;
  undefine miss_channel.way;
end;

-- Delivery to the core, with the BTIC capture
rule "deliver"
  stage.valid
==>
begin
  assert same_address(stage.address, expected) "group delivered out of stream order";

  -- The first group of the new path completes the allocation
  if allocation_pending & !stage.fault then
    assert !stage.before_invalidate "BTIC allocation from a group read before INVALIDATE";
    assert !stage.fault "BTIC allocation from a faulted group";
  endif;
  allocation_pending := false;

  if stage.fault then
    fetch_mode := FetchFaulted;
    undefine fetch_address;
    undefine expected;
  else
    expected := next_address(expected);
  endif;
  clear_stage();
end;

-- Software: INVALIDATE and LOCK

rule "invalidate"
  !quiet
==>
begin
  for w: way_t do
    clear_way(w);
  endfor;
  allocation_pending := false;
  if stage.valid then
    stage.before_invalidate := true;
  endif;
  if miss_channel.valid & miss_channel.parity then
    parity_dropped[miss_channel.way] := false;
    miss_channel.valid := false;
    undefine miss_channel.address;
    undefine miss_channel.parity;
    undefine miss_channel.way;
  endif;

  -- An open fill is cancelled. Its burst still drains because AR cannot be
  -- withdrawn, and the fetch restarts at its own address once the refill is idle.
  -- A parity refetch that still waits is dropped, as every line is invalid now.
  if refill_state != RefillIdle then
    fill_cancelled := true;
    invalidated_during_fill := true;
    if refill_state = RefillBurst then
      refill_state := RefillDrain;
    endif;
  endif;
  clear_fill_buffer();
end;

-- LOCK is only looked at when a victim is chosen
ruleset w: way_t do
rule "lock toggle"
  !quiet & refill_state = RefillIdle & !miss_channel.valid
==>
begin
  ways[w].locked := !ways[w].locked;
end;
endruleset;

-- Environment: a parity upset in a valid line
ruleset w: way_t; group: group_t do
rule "parity upset"
  !quiet & ways[w].valid
  & !(exists v: way_t do exists h: group_t do ways[v].corrupt[h] endexists endexists)
==>
begin
  ways[w].corrupt[group] := true;
end;
endruleset;

-- Refill: take a miss and issue AR
-- Any unlocked way may be the victim, so every replacement order is covered
ruleset victim: way_t do
rule "refill start"
  miss_channel.valid & (!miss_channel.parity | refill_state = RefillIdle)
  & (miss_channel.parity | (!ways[victim].locked & (!ways[victim].valid
     | forall w: way_t do ways[w].valid | ways[w].locked endforall))
     | victim = 0 & forall w: way_t do ways[w].locked endforall)
==>
begin
  if refill_state != RefillIdle then
    error "miss while a burst is outstanding";
  endif;

  fill_critical := miss_channel.address.group;
  if miss_channel.parity then
    fill_kind := FillParity;
    fill_way := miss_channel.way;
  else
    -- A free unlocked way is taken first. A locked way is never a victim, even
    -- when invalid, so a set with every way locked is served from the fill buffer.
    if ways[victim].locked then
      fill_kind := FillBufferOnly;
      undefine fill_way;
    else
      fill_kind := FillNormal;
      fill_way := victim;
    endif;
  endif;

  assert !hit_way_exists(miss_channel.address.line) "miss for a line that is already valid";

  fill_buffer.forward := true;
  fill_buffer.line := miss_channel.address.line;
  fill_buffer.fault := false;
  for g: group_t do
    fill_buffer.arrived[g] := false;
  endfor;
  undefine fill_buffer.data;

  fill_received := 0;
  fill_cancelled := false;
  invalidated_during_fill := false;
  refill_state := RefillRequest;

  ar_channel.valid := true;
  ar_channel.address := miss_channel.address;
  miss_channel.valid := false;
  undefine miss_channel.address;
  undefine miss_channel.parity;
  undefine miss_channel.way;
end;
endruleset;

-- AXI slave: accept AR, return the line in wrap order
rule "slave accepts AR"
  ar_channel.valid & !slave_busy
==>
begin
  switch refill_state
  case RefillRequest:
    if fill_cancelled then
      refill_state := RefillDrain;
    else
      refill_state := RefillBurst;
    endif;
  else
    error "AR accepted while no request is open";
  endswitch;
  slave_busy := true;
  slave_address := ar_channel.address;
  slave_sent := 0;
  ar_channel.valid := false;
  undefine ar_channel.address;
end;

ruleset respond_error: boolean do
rule "slave sends beat"
  slave_busy & !r_channel.valid & !(quiet & respond_error)
==>
var g: group_t;
begin
  g := wrap_group(slave_address.group, slave_sent);
  r_channel.valid := true;
  r_channel.group := g;
  r_channel.failed := respond_error;
  if respond_error then
    r_channel.data := 0;
  else
    r_channel.data := memory(slave_address.line, g);
  endif;
  r_channel.last := slave_sent = GROUPS-1;

  if slave_sent = GROUPS-1 then
    slave_busy := false;
    undefine slave_address;
    undefine slave_sent;
  else
    slave_sent := slave_sent + 1;
  endif;
end;
endruleset;

-- Refill: take one R beat
rule "refill takes beat"
  r_channel.valid
==>
var g: group_t;
begin
  g := r_channel.group;
  switch refill_state
  case RefillIdle, RefillRequest:
    error "R beat with no burst outstanding";
  case RefillBurst, RefillDrain:
    assert g = wrap_group(fill_critical, fill_received) "beat out of wrap order";
    assert r_channel.last = (fill_received = GROUPS-1) "rlast on the wrong beat";
  endswitch;

  if refill_state = RefillBurst then
    if r_channel.failed then
      fill_buffer.fault := true;
    elsif !fill_buffer.fault then
      fill_buffer.arrived[g] := true;
      fill_buffer.data[g] := r_channel.data;
      if fill_kind != FillBufferOnly then
        if fill_received = 0 then
          clear_way(fill_way);
          ways[fill_way].tag := fill_buffer.line;
        endif;
        ways[fill_way].data[g] := r_channel.data;
      endif;
    endif;

    if r_channel.last & fill_kind != FillBufferOnly & !fill_buffer.fault then
      assert !invalidated_during_fill "line set valid after a cancelling invalidate";
      assert !hit_way_exists(ways[fill_way].tag) "line valid in two ways";
      ways[fill_way].valid := true;
    endif;
  endif;

  if r_channel.last then
    if refill_state = RefillBurst & fill_kind != FillBufferOnly & fill_buffer.fault
       & !ways[fill_way].valid then
      clear_way(fill_way);
    endif;
    end_fill();
  else
    fill_received := fill_received + 1;
  endif;

  r_channel.valid := false;
  undefine r_channel.group;
  undefine r_channel.data;
  undefine r_channel.failed;
  undefine r_channel.last;
end;

-- Liveness needs the environment to stop interfering at some point
rule "environment goes quiet"
  !quiet & fetch_mode = FetchRun
==>
begin
  quiet := true;
end;

-- Ownership and data
invariant "one way per line"
  forall a: way_t do forall b: way_t do
    (a != b & ways[a].valid & ways[b].valid) -> ways[a].tag != ways[b].tag
  endforall endforall;

invariant "fill way is invalid from its first write"
  (refill_state = RefillBurst & fill_kind != FillBufferOnly & fill_received > 0
   & !fill_buffer.fault) -> !ways[fill_way].valid;

invariant "valid line holds memory"
  forall w: way_t do forall g: group_t do
    ways[w].valid -> ways[w].data[g] = memory(ways[w].tag, g)
  endforall endforall;

invariant "parity refetch is never lost"
  forall w: way_t do
    parity_dropped[w] ->
      ((miss_channel.valid & miss_channel.parity & miss_channel.way = w)
       | (refill_state != RefillIdle & fill_kind = FillParity & fill_way = w))
  endforall;

invariant "cancelled fill never forwards"
  fill_cancelled -> !fill_buffer.forward;

invariant "one burst outstanding"
  (ar_channel.valid -> refill_state = RefillRequest)
  & (slave_busy -> (refill_state = RefillBurst | refill_state = RefillDrain));

-- Progress once the environment is quiet
liveness "fetch delivers or stops on a fault"
  stage.valid | fetch_mode != FetchRun;

liveness "refill returns to idle"
  refill_state = RefillIdle;

cover "fill cancelled by invalidate" refill_state = RefillDrain;
cover "parity refetch into a locked way" refill_state = RefillBurst & fill_kind = FillParity & ways[fill_way].locked;
cover "all ways locked" refill_state = RefillBurst & fill_kind = FillBufferOnly;
cover "fault delivered" fetch_mode = FetchFaulted;
cover "BTIC allocation about to complete" allocation_pending & stage.valid & !stage.fault;
