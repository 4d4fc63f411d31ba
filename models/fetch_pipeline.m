-- Fetch stages F, A and S against the refill, one rule firing per clk cycle

const
  LINES: 3;
  GROUPS: 2;
  WAYS: 2;
  ADDRESSES: 6;  -- LINES * GROUPS

  -- Broken way memo for model-bad: 0 is the RTL, 1 keeps the memo over an array
  -- write, 2 drops the valid bit from a memo hit, 3 drops the line compare
  MEMO_FAULT: 0;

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

  valid_t: array [way_t] of boolean;

  -- stage A holds what the SRAMs returned at the edge that ended F. A memo read
  -- leaves the tag SRAMs idle and reads the data of its own way only.
  stage_a_t: record
    valid: boolean;
    address: address_t;
    memo: boolean;
    memo_way: way_t;
    match: array [way_t] of boolean;
    data: array [way_t] of bit_t;
  end;

  -- stage S holds the hit registered at the end of A, and for a miss whether
  -- the lookup ran with the cache enabled
  stage_s_t: record
    valid: boolean;
    address: address_t;
    hit: boolean;
    way: way_t;
    data: bit_t;
    enabled: boolean;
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
  valid: valid_t;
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

  -- way memo
  memo_valid: boolean;
  memo_way: way_t;
  memo_line: line_t;
  memo_next: boolean;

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

-- Stage-A hit of way w, from the valid flops and CACHE_EN of the A cycle
function lookup_hit(a: stage_a_t; valid_now: valid_t; enabled: boolean; w: way_t): boolean;
begin
  if !a.memo then
    return enabled & valid_now[w] & a.match[w];
  elsif MEMO_FAULT = 2 then
    return enabled & a.memo_way = w;
  else
    return enabled & valid_now[w] & a.memo_way = w;
  endif;
end;

procedure clear_stage_a();
begin
  stage_a.valid := false;
  undefine stage_a.address;
  undefine stage_a.memo;
  undefine stage_a.memo_way;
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
  undefine stage_s.enabled;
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

  memo_valid := false;
  undefine memo_way;
  undefine memo_line;
  memo_next := false;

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

-- hold stands for the throttle, which holds off the sequential read of this
-- cycle, and cache_enable is CTRL.CACHE_EN in this cycle. To keep the state
-- space small, hold is only offered while the memo is valid and CACHE_EN is
-- only low in the A cycle of a memo read.
ruleset redirect: redirect_t; invalidate: boolean; queue_full: boolean;
        parity_error: boolean; bus: bus_t; hold: boolean; cache_enable: boolean do
rule "clock"
  -- inputs that cannot matter in this state stay idle
  (redirect = ADDRESSES | !quiet | faulted | !fetching)
  & !(quiet & (invalidate | queue_full | parity_error | bus = BusError | hold | !cache_enable))
  & (cache_enable | (stage_a.valid & stage_a.memo))
  & (bus = BusIdle | refill_state != RefillIdle)
  & (bus != BusError | refill_state = RefillBurst | refill_state = RefillDrain)
  & (!parity_error | (stage_s.valid & stage_s.hit))
  & (!queue_full | stage_s.valid)
  & (!hold | (memo_valid & redirect = ADDRESSES & fetching & !faulted))
==>
var
  valid_in_a: valid_t;
  old_a: stage_a_t;
  old_s: stage_s_t;
  old_next: address_t;
  old_memo_way: way_t;
  hit_in_a: boolean;
  memo_clear: boolean;
  hit_way: way_t;
  line_crossing: boolean;
  memo_read: boolean;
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
  old_next := next_fetch;
  if memo_next then
    old_memo_way := memo_way;
  endif;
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
  memo_read := false;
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
  elsif fetching & !faulted & !array_priority & !hold then
    issue := true;
    issue_address := next_fetch;
    memo_read := memo_next;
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
    fill_received := 0;
    -- A miss looked up with the cache disabled cannot tell whether its line is
    -- already in a way, so it is served from the fill buffer alone
    if start_parity then
      write_active := cache_enable;
    else
      write_active := old_s.enabled & cache_enable;
    endif;
    if write_active then
      fill_way := victim;
      write_count := 0;
    else
      undefine fill_way;
      undefine write_count;
    endif;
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
    stage_a.memo := memo_read;
    if memo_read then
      stage_a.memo_way := old_memo_way;
    endif;
    for w: way_t do
      if memo_read then
      elsif isundefined(tag[w]) then
        stage_a.match[w] := false;
      else
        stage_a.match[w] := tag[w] = issue_address.line;
      endif;
      if memo_read & w != old_memo_way then
      elsif isundefined(data[w][issue_address.group]) then
        undefine stage_a.data[w];
      else
        stage_a.data[w] := data[w][issue_address.group];
      endif;
    endfor;
    next_fetch := next_address(issue_address);
  elsif !fetching | faulted then
    undefine next_fetch;
  endif;

  -- Stage A: tag compare, or the memo's way, with the valid flops of this cycle.
  -- The lookup runs even for a group that is flushed, and its hit still sets the memo.
  hit_in_a := false;
  if old_a.valid then
    for w: way_t do
      if lookup_hit(old_a, valid_in_a, cache_enable, w) then
        assert !hit_in_a "two ways hit";
        hit_in_a := true;
        hit_way := w;
      endif;
    endfor;
  endif;

  clear_stage_s();
  if old_a.valid & redirect = ADDRESSES & !replay & !faulted then
    stage_s.valid := true;
    stage_s.address := old_a.address;
    stage_s.hit := hit_in_a;
    if hit_in_a then
      stage_s.way := hit_way;
      if isundefined(old_a.data[hit_way]) then
        undefine stage_s.data;
      else
        stage_s.data := old_a.data[hit_way];
      endif;
    else
      stage_s.enabled := cache_enable;
    endif;
  endif;

  -- Way memo
  memo_clear := redirect != ADDRESSES | replay
    | (old_s.valid & (!old_s.hit | parity_error))
    | (array_write & MEMO_FAULT != 1)
    | invalidate | !cache_enable;
  memo_valid := (hit_in_a | memo_valid) & !memo_clear;
  if hit_in_a then
    memo_way := hit_way;
    memo_line := old_a.address.line;
  endif;

  -- The next read's memo decision is registered, so it is made from this cycle's
  -- next address and the memo as it will stand at the edge
  line_crossing := issue & !isundefined(old_next.group) & old_next.group = GROUPS-1;
  memo_next := memo_valid & !line_crossing & !isundefined(old_next.line)
    & (old_next.line = memo_line | MEMO_FAULT = 3);
  if !memo_valid then
    undefine memo_way;
    undefine memo_line;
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

-- The A cycle of the group in stage_a sees the valid flops and tags of this
-- state, because no tag write shares a cycle with a read. CACHE_EN of that
-- cycle is not known yet, so both values are checked.
invariant "memo read hits as the tag compare"
  (stage_a.valid & stage_a.memo) ->
    forall w: way_t do forall enabled: boolean do
      lookup_hit(stage_a, valid, enabled, w)
        = (enabled & valid[w] & !isundefined(tag[w]) & tag[w] = stage_a.address.line)
    endforall endforall;

-- Progress once the environment is quiet
liveness "fetch delivers or stops on a fault"
  delivered | faulted;

cover "hit while a fill is open" delivered & refill_state = RefillBurst & stage_s.valid;
cover "read holds off an array write" write_deferred;
cover "array write after rlast" write_active & refill_state = RefillIdle;
cover "fill cancelled" refill_state = RefillDrain;
cover "parity refetch" refetching & refill_state = RefillBurst;
cover "fault delivered" faulted;
cover "memo read" stage_a.valid & stage_a.memo & valid[stage_a.memo_way];
cover "memo read meets a cleared way" stage_a.valid & stage_a.memo & !valid[stage_a.memo_way];
