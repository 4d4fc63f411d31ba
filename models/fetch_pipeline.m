-- Fetch stages F, A and S against the refill, one rule firing per clk cycle

const
  LINES: 3;
  GROUPS: 2;
  WAYS: 2;
  ADDRESSES: 6;  -- LINES * GROUPS

type
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  way_t: 0..WAYS-1;
  bit_t: 0..1;
  count_t: 0..GROUPS;
  redirect_t: 0..ADDRESSES;  -- ADDRESSES means no redirect
  bus_t: enum { BusIdle, BusOkay, BusError };

  address_t: record
    line: line_t;
    group: group_t;
  end;

  refill_state_t: enum { RefillIdle, RefillRequest, RefillBurst, RefillDrain };

  -- stage A holds what the SRAMs returned at the edge that ended F
  stage_a_t: record
    valid: boolean;
    address: address_t;
    match: array [way_t] of boolean;
    data: array [way_t] of bit_t;
  end;

  -- stage S holds the hit registered at the end of A
  stage_s_t: record
    valid: boolean;
    address: address_t;
    hit: boolean;
    way: way_t;
    data: bit_t;
  end;

  fill_buffer_t: record
    forward: boolean;
    line: line_t;
    arrived: array [group_t] of boolean;
    data: array [group_t] of bit_t;
    fault: boolean;
  end;

var
  -- flops and SRAMs of the one set
  valid: array [way_t] of boolean;
  tag: array [way_t] of line_t;
  data: array [way_t] of array [group_t] of bit_t;
  lru: way_t;

  -- fetch address unit and stages
  fetching: boolean;
  next_fetch: address_t;
  stage_a: stage_a_t;
  stage_s: stage_s_t;
  delivered: boolean;
  faulted: boolean;

  -- refill
  refill_state: refill_state_t;
  fill_line: line_t;
  fill_way: way_t;
  fill_critical: group_t;
  fill_received: count_t;
  fill_buffer: fill_buffer_t;
  write_active: boolean;
  write_count: count_t;
  write_deferred: boolean;
  parity_pending: boolean;
  parity_address: address_t;
  parity_way: way_t;

  -- checking only
  expected: address_t;
  invalidated_during_fill: boolean;
  fill_buffer_old: boolean;
  refetching: boolean;
  quiet: boolean;

function memory(line: line_t; group: group_t): bit_t;
begin
  return (line + group) % 2;
end;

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

procedure clear_stage_a();
begin
  stage_a.valid := false;
  undefine stage_a.address;
  undefine stage_a.match;
  undefine stage_a.data;
end;

procedure clear_stage_s();
begin
  stage_s.valid := false;
  undefine stage_s.address;
  undefine stage_s.hit;
  undefine stage_s.way;
  undefine stage_s.data;
end;

procedure clear_fill_buffer();
begin
  fill_buffer.forward := false;
  undefine fill_buffer.line;
  undefine fill_buffer.arrived;
  undefine fill_buffer.data;
  undefine fill_buffer.fault;
end;

procedure clear_way(w: way_t);
begin
  valid[w] := false;
  undefine tag[w];
  undefine data[w];
end;

procedure clear_parity_pending();
begin
  parity_pending := false;
  undefine parity_address;
  undefine parity_way;
end;

-- Fill fields stay until the last array write, which can come after rlast
procedure release_fill();
begin
  if refill_state = RefillIdle & !write_active then
    undefine fill_line;
    undefine fill_way;
    undefine fill_critical;
    undefine fill_received;
    undefine write_count;
    write_deferred := false;
    invalidated_during_fill := false;
    refetching := false;
    if !fill_buffer.forward then
      clear_fill_buffer();
    endif;
  endif;
end;

startstate "reset"
begin
  for w: way_t do
    clear_way(w);
  endfor;
  lru := 0;

  fetching := false;
  undefine next_fetch;
  clear_stage_a();
  clear_stage_s();
  delivered := false;
  faulted := false;

  refill_state := RefillIdle;
  undefine fill_line;
  undefine fill_way;
  undefine fill_critical;
  undefine fill_received;
  clear_fill_buffer();
  write_active := false;
  undefine write_count;
  write_deferred := false;
  clear_parity_pending();

  undefine expected;
  invalidated_during_fill := false;
  fill_buffer_old := false;
  refetching := false;
  quiet := false;
end;

ruleset redirect: redirect_t; invalidate: boolean; queue_full: boolean;
        parity_error: boolean; bus: bus_t do
rule "clock"
  -- inputs that cannot matter in this state stay idle
  (redirect = ADDRESSES | !quiet | faulted | !fetching)
  & !(quiet & (invalidate | queue_full | parity_error | bus = BusError))
  & (bus = BusIdle | refill_state != RefillIdle)
  & (bus != BusError | refill_state = RefillBurst | refill_state = RefillDrain)
  & (!parity_error | (stage_s.valid & stage_s.hit))
  & (!queue_full | stage_s.valid)
==>
var
  valid_in_a: array [way_t] of boolean;
  old_a: stage_a_t;
  old_s: stage_s_t;
  use_fill_buffer: boolean;
  line_in_fill_buffer: boolean;
  replay: boolean;
  start_miss: boolean;
  start_parity: boolean;
  fault_out: boolean;
  victim: way_t;
  write_group: group_t;
  array_request: boolean;
  array_priority: boolean;
  array_write: boolean;
  issue: boolean;
  issue_address: address_t;
  g: group_t;
begin
  valid_in_a := valid;
  old_a := stage_a;
  old_s := stage_s;
  delivered := false;
  replay := false;
  start_miss := false;
  fault_out := false;

  -- Stage S: fill buffer bypass, array hit, or replay
  if old_s.valid then
    line_in_fill_buffer := fill_buffer.forward & fill_buffer.line = old_s.address.line;
    use_fill_buffer := line_in_fill_buffer
      & (fill_buffer.fault | fill_buffer.arrived[old_s.address.group]);
    if use_fill_buffer & !queue_full then
      assert same_address(old_s.address, expected) "group delivered out of stream order";
      assert !fill_buffer_old "fill buffer forwards data fetched before INVALIDATE";
      if fill_buffer.fault then
        fault_out := true;
      else
        assert fill_buffer.data[old_s.address.group]
          = memory(old_s.address.line, old_s.address.group)
          "fill buffer forwards wrong data";
      endif;
      delivered := true;
    elsif old_s.hit & !use_fill_buffer & !parity_error & !queue_full then
      assert same_address(old_s.address, expected) "group delivered out of stream order";
      assert !isundefined(old_s.data) "hit on a group the fill has not written yet";
      assert old_s.data = memory(old_s.address.line, old_s.address.group)
        "array hit returns wrong data";
      delivered := true;
    else
      -- Anything that cannot leave S is read again from F. A redirect in this
      -- cycle discards the group, so it starts no fill.
      replay := true;
      if redirect != ADDRESSES then
      elsif old_s.hit & parity_error then
        -- The hit may be on the old line of a way that the fill has started to
        -- overwrite. Only the valid bit is cleared then, and the refetch later
        -- takes the way back from the new line, which costs time but no data.
        if !parity_pending then
          if write_active & write_count > 0 & fill_way = old_s.way then
            valid[old_s.way] := false;
          else
            clear_way(old_s.way);
          endif;
          parity_pending := true;
          parity_address := old_s.address;
          parity_way := old_s.way;
        endif;
      elsif !old_s.hit & !line_in_fill_buffer & !queue_full then
        start_miss := true;
      endif;
    endif;
  endif;

  if delivered then
    if fault_out then
      faulted := true;
      undefine expected;
    else
      expected := next_address(expected);
    endif;
  endif;

  -- Stage F: next fetch address. Array writes take the SRAM port only in a cycle
  -- without a read, and a write that had to wait holds off the next sequential
  -- read. Redirects and replays still read first.
  if write_active & fill_buffer.forward then
    write_group := (fill_critical + write_count) % GROUPS;
    array_request := fill_buffer.arrived[write_group] & !fill_buffer.fault & !invalidate;
  else
    array_request := false;
  endif;
  array_priority := write_deferred & array_request;

  issue := false;
  if redirect != ADDRESSES then
    issue := true;
    issue_address.line := redirect / GROUPS;
    issue_address.group := redirect % GROUPS;
    fetching := true;
    faulted := false;
    expected := issue_address;
  elsif replay then
    issue := true;
    issue_address := old_s.address;
  elsif fetching & !faulted & !array_priority then
    issue := true;
    issue_address := next_fetch;
  endif;

  array_write := array_request & !issue;
  write_deferred := array_request & issue;

  -- Array write: the first one writes the tag and clears valid, the last sets it
  if array_write then
    if write_count = 0 then
      valid[fill_way] := false;
      tag[fill_way] := fill_line;
      undefine data[fill_way];
    endif;
    data[fill_way][write_group] := fill_buffer.data[write_group];
    if write_count = GROUPS-1 then
      assert !invalidated_during_fill "line set valid after a cancelling invalidate";
      for w: way_t do
        assert !(valid[w] & tag[w] = fill_line) | w = fill_way "line valid in two ways";
      endfor;
      valid[fill_way] := true;
      lru := (fill_way + 1) % WAYS;
      write_active := false;
    else
      write_count := write_count + 1;
    endif;
  endif;

  -- AXI AR and R
  switch refill_state
  case RefillRequest:
    if bus = BusOkay then
      if invalidated_during_fill then
        refill_state := RefillDrain;
      else
        refill_state := RefillBurst;
      endif;
    endif;
  case RefillBurst, RefillDrain:
    if bus != BusIdle then
      g := (fill_critical + fill_received) % GROUPS;
      if refill_state = RefillBurst then
        if bus = BusError then
          fill_buffer.fault := true;
          if write_active & write_count > 0 then
            clear_way(fill_way);
          endif;
          write_active := false;
        elsif !fill_buffer.fault then
          fill_buffer.arrived[g] := true;
          fill_buffer.data[g] := memory(fill_line, g);
        endif;
      endif;
      if fill_received = GROUPS-1 then
        refill_state := RefillIdle;
      else
        fill_received := fill_received + 1;
      endif;
    endif;
  else
  endswitch;
  release_fill();

  -- INVALIDATE clears at the same edge, after the fill's own update
  if invalidate then
    for w: way_t do
      clear_way(w);
    endfor;
    if refill_state != RefillIdle then
      invalidated_during_fill := true;
      if refill_state = RefillBurst then
        refill_state := RefillDrain;
      endif;
    endif;
    write_active := false;
    clear_parity_pending();
    clear_fill_buffer();
    fill_buffer_old := true;
    release_fill();
  endif;

  -- A redirect away from a faulted line stops its forwarding, so the next fetch
  -- of that line requests it again
  if redirect != ADDRESSES & fill_buffer.forward then
    if fill_buffer.fault then
      fill_buffer.forward := false;
      release_fill();
    endif;
  endif;

  -- Refill start: a waiting parity refetch goes first, into its own way
  start_parity := parity_pending & !invalidate;
  if (start_parity | (start_miss & !invalidate))
     & refill_state = RefillIdle & !write_active then
    if start_parity then
      victim := parity_way;
      fill_line := parity_address.line;
      fill_critical := parity_address.group;
      clear_parity_pending();
    else
      if !valid[0] then
        victim := 0;
      elsif !valid[1] then
        victim := 1;
      else
        victim := lru;
      endif;
      fill_line := old_s.address.line;
      fill_critical := old_s.address.group;
    endif;
    refetching := start_parity;
    refill_state := RefillRequest;
    fill_way := victim;
    fill_received := 0;
    write_active := true;
    write_count := 0;
    write_deferred := false;
    invalidated_during_fill := false;
    fill_buffer.forward := true;
    fill_buffer.line := fill_line;
    fill_buffer.fault := false;
    for h: group_t do
      fill_buffer.arrived[h] := false;
    endfor;
    undefine fill_buffer.data;
    fill_buffer_old := false;
  endif;

  -- SRAM read at the end of F
  clear_stage_a();
  if issue then
    stage_a.valid := true;
    stage_a.address := issue_address;
    for w: way_t do
      if isundefined(tag[w]) then
        stage_a.match[w] := false;
      else
        stage_a.match[w] := tag[w] = issue_address.line;
      endif;
      if isundefined(data[w][issue_address.group]) then
        undefine stage_a.data[w];
      else
        stage_a.data[w] := data[w][issue_address.group];
      endif;
    endfor;
    next_fetch := next_address(issue_address);
  elsif !fetching | faulted then
    undefine next_fetch;
  endif;

  -- Stage A: tag compare with the valid flops of this cycle
  clear_stage_s();
  if old_a.valid & redirect = ADDRESSES & !replay & !faulted then
    stage_s.valid := true;
    stage_s.address := old_a.address;
    stage_s.hit := false;
    for w: way_t do
      if valid_in_a[w] & old_a.match[w] then
        assert !stage_s.hit "two ways hit";
        stage_s.hit := true;
        stage_s.way := w;
        if isundefined(old_a.data[w]) then
          undefine stage_s.data;
        else
          stage_s.data := old_a.data[w];
        endif;
      endif;
    endfor;
  endif;
end;
endruleset;

rule "environment goes quiet"
  !quiet & fetching & !faulted
==>
begin
  quiet := true;
end;

-- Cache state
invariant "one way per line"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

invariant "valid line holds memory"
  forall w: way_t do forall h: group_t do
    valid[w] -> (!isundefined(data[w][h]) & data[w][h] = memory(tag[w], h))
  endforall endforall;

invariant "fill way is invalid between its first and last write"
  (write_active & write_count > 0) -> (!valid[fill_way] & tag[fill_way] = fill_line);

invariant "cancelled fill never forwards"
  invalidated_during_fill -> !fill_buffer.forward;

-- Progress once the environment is quiet
liveness "fetch delivers or stops on a fault"
  delivered | faulted;

cover "hit while a fill is open" delivered & refill_state = RefillBurst & stage_s.valid;
cover "read holds off an array write" write_deferred;
cover "array write after rlast" write_active & refill_state = RefillIdle;
cover "fill cancelled" refill_state = RefillDrain;
cover "parity refetch" refetching & refill_state = RefillBurst;
cover "fault delivered" faulted;
