-- one bank, one set, cycle by cycle

const
  WAYS: 2;
  SECTORS: 2;
  TAGS: 3;
  FILL_ENTRIES: 1;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  WINDOW: 2;
  QUADS: 3;
  OUTSTANDING: QUEUE_DEPTH + FIFO_DEPTH + 1;

  -- 0 stalls the head outright on a full fill table (a0), 1 lets a hit on a valid sector through (a1)
  STEPPING: 0;

  -- true pins a line for every queued request that matches its tag (the rejected rule)
  PIN_BY_QUEUE: false;

type
  way_t: scalarset(WAYS);
  sector_t: scalarset(SECTORS);
  tag_t: scalarset(TAGS);
  quad_t: 0..QUADS-1;
  entry_t: 0..FILL_ENTRIES-1;
  entry_or_none_t: 0..FILL_ENTRIES;
  entry_state_t: enum { FREE, SENT };

  request_t: record
    tag: tag_t;
    sector: sector_t;
    quad: quad_t;
  end;

  line_t: record
    tag: tag_t;
    valid: array [sector_t] of boolean;
    pending: array [sector_t] of boolean;
    pins: 0..FIFO_DEPTH;
  end;

  fill_entry_t: record
    state: entry_state_t;
    way: way_t;
    sector: sector_t;
    tag: tag_t;
  end;

  fifo_entry_t: record
    way: way_t;
    sector: sector_t;
    quad: quad_t;
  end;

  read_t: record
    valid: boolean;
    sector: sector_t;
    quad: quad_t;
    data: tag_t;
  end;

  fill_input_t: record
    valid: boolean;
    entry: entry_t;
    data: tag_t;
  end;

var
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  lines: array [way_t] of line_t;
  fill_table: array [entry_t] of fill_entry_t;
  fill_input: fill_input_t;
  fifo: array [0..FIFO_DEPTH-1] of fifo_entry_t;
  fifo_count: 0..FIFO_DEPTH;
  read_stage: read_t;
  sram: array [way_t] of array [sector_t] of tag_t;

  -- quads in flight, counted from the window head
  opened: 0..QUADS;

  -- every request not yet answered, oldest first
  expected: array [0..OUTSTANDING-1] of request_t;
  expected_count: 0..OUTSTANDING;

-- lookups

function holds(w: way_t; tag: tag_t): boolean;
begin
  if isundefined(lines[w].tag) then
    return false;
  endif;
  return lines[w].tag = tag;
end;

function hits(tag: tag_t): boolean;
begin
  return exists w: way_t do holds(w, tag) endexists;
end;

function hit_way(tag: tag_t): way_t;
begin
  for w: way_t do
    if holds(w, tag) then
      return w;
    endif;
  endfor;
  error "hit way asked for a miss";
end;

function has_pending(w: way_t): boolean;
begin
  return exists s: sector_t do lines[w].pending[s] endexists;
end;

function has_valid(w: way_t): boolean;
begin
  return exists s: sector_t do lines[w].valid[s] endexists;
end;

function pinned(w: way_t): boolean;
begin
  if lines[w].pins > 0 then
    return true;
  endif;
  if PIN_BY_QUEUE & !isundefined(lines[w].tag) then
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].tag = lines[w].tag then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

function replaceable(w: way_t): boolean;
begin
  return !pinned(w) & !has_pending(w);
end;

function has_victim(): boolean;
begin
  return exists w: way_t do replaceable(w) endexists;
end;

-- invalid ways first, then any replaceable way, so every replacement order is covered
function may_replace(w: way_t): boolean;
begin
  if !replaceable(w) then
    return false;
  endif;
  return !has_valid(w) | !exists x: way_t do replaceable(x) & !has_valid(x) endexists;
end;

function free_entry(): entry_or_none_t;
begin
  for e: entry_t do
    if fill_table[e].state = FREE then
      return e;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function fill_table_full(): boolean;
begin
  return free_entry() = FILL_ENTRIES;
end;

function idle(): boolean;
begin
  return queue_count = 0
       & fifo_count = 0
       & !read_stage.valid
       & !fill_input.valid
       & forall e: entry_t do fill_table[e].state = FREE endforall;
end;

function fill_blocks_way(w: way_t): boolean;
begin
  if fill_input.valid then
    return fill_table[fill_input.entry].way = w;
  endif;
  return false;
end;

-- the head quad can leave once nothing of it is outstanding here, the response now leaving included
function head_quad_done(): boolean;
var first: 0..1;
begin
  if read_stage.valid then
    first := 1;
  else
    first := 0;
  endif;
  for k: 0..OUTSTANDING-1 do
    if k >= first & k < expected_count then
      if expected[k].quad = 0 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- one clock edge

procedure clock(issue: 0..3;
                var request: request_t;
                var victim: way_t;
                fill: entry_or_none_t;
                advance: boolean;
                invalidate: boolean);
var
  head: fifo_entry_t;
  read: boolean;
  looked_up: request_t;
  hit: boolean;
  sector_valid: boolean;
  sector_pending: boolean;
  stall: boolean;
  stall_fill_full: boolean;
  pop: boolean;
  way: way_t;
  replace: boolean;
  allocate: boolean;
  entry: entry_or_none_t;
  written: fill_entry_t;
  quad: quad_t;
begin
  -- response register, checked against the oldest request
  if read_stage.valid then
    assert expected_count > 0 "response without a request";
    assert read_stage.quad = expected[0].quad & read_stage.sector = expected[0].sector "response out of request order";
    assert read_stage.data = expected[0].tag "response carries data of another tag";
    assert read_stage.quad < WINDOW "response outside the assembly window";
  endif;

  -- data fifo head read
  read := false;
  if fifo_count > 0 then
    head := fifo[0];
    if lines[head.way].valid[head.sector] & head.quad < WINDOW & !fill_blocks_way(head.way) then
      read := true;
    endif;
  endif;

  -- tag loop on the queue head
  pop := false;
  replace := false;
  allocate := false;
  entry := FILL_ENTRIES;
  if queue_count > 0 then
    looked_up := queue[0];
    hit := hits(looked_up.tag);
    sector_valid := false;
    sector_pending := false;
    if hit then
      way := hit_way(looked_up.tag);
      sector_valid := lines[way].valid[looked_up.sector];
      sector_pending := lines[way].pending[looked_up.sector];
    endif;

    if STEPPING = 0 then
      stall_fill_full := fill_table_full();
    else
      stall_fill_full := fill_table_full() & !(hit & sector_valid);
    endif;
    stall := stall_fill_full | fifo_count = FIFO_DEPTH;

    if !hit & !has_victim() then
      stall := true;
    endif;
    if !hit & !stall then
      assert may_replace(victim) "victim outside the replacement rule";
      way := victim;
    endif;

    if !stall then
      pop := true;
      if hit then
        allocate := !sector_valid & !sector_pending;
      else
        replace := true;
        allocate := true;
      endif;
      if allocate then
        entry := free_entry();
        assert entry < FILL_ENTRIES "fill allocated from a full table";
      endif;
    endif;
  endif;

  -- response leaves
  if read_stage.valid then
    for k: 0..OUTSTANDING-2 do
      expected[k] := expected[k + 1];
    endfor;
    undefine expected[OUTSTANDING-1];
    expected_count := expected_count - 1;
  endif;

  -- sram read
  if read then
    read_stage.valid := true;
    read_stage.sector := head.sector;
    read_stage.quad := head.quad;
    read_stage.data := sram[head.way][head.sector];
    lines[head.way].pins := lines[head.way].pins - 1;
    for i: 0..FIFO_DEPTH-2 do
      fifo[i] := fifo[i + 1];
    endfor;
    undefine fifo[FIFO_DEPTH-1];
    fifo_count := fifo_count - 1;
  else
    undefine read_stage;
    read_stage.valid := false;
  endif;

  -- fill write, one cycle after the fill register
  if fill_input.valid then
    written := fill_table[fill_input.entry];
    sram[written.way][written.sector] := fill_input.data;
    lines[written.way].valid[written.sector] := true;
    lines[written.way].pending[written.sector] := false;
    undefine fill_table[fill_input.entry];
    fill_table[fill_input.entry].state := FREE;
  endif;

  -- lookup result
  if pop then
    if replace then
      lines[way].tag := looked_up.tag;
      for s: sector_t do
        lines[way].valid[s] := false;
        lines[way].pending[s] := false;
        undefine sram[way][s];
      endfor;
    endif;
    if allocate then
      lines[way].pending[looked_up.sector] := true;
      fill_table[entry].state := SENT;
      fill_table[entry].way := way;
      fill_table[entry].sector := looked_up.sector;
      fill_table[entry].tag := looked_up.tag;
    endif;
    fifo[fifo_count].way := way;
    fifo[fifo_count].sector := looked_up.sector;
    fifo[fifo_count].quad := looked_up.quad;
    fifo_count := fifo_count + 1;
    lines[way].pins := lines[way].pins + 1;
    for i: 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  endif;

  -- fill register
  if fill < FILL_ENTRIES then
    fill_input.valid := true;
    fill_input.entry := fill;
    fill_input.data := fill_table[fill].tag;
  else
    undefine fill_input;
    fill_input.valid := false;
  endif;

  -- new request from the scheduler
  if issue = 1 | issue = 2 then
    if issue = 1 then
      quad := opened - 1;
    else
      quad := opened;
      opened := opened + 1;
    endif;
    queue[queue_count].tag := request.tag;
    queue[queue_count].sector := request.sector;
    queue[queue_count].quad := quad;
    queue_count := queue_count + 1;
    expected[expected_count] := queue[queue_count - 1];
    expected_count := expected_count + 1;
  elsif issue = 3 then
    opened := opened + 1;
  endif;

  -- window advance
  if advance then
    opened := opened - 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        assert queue[i].quad > 0 "window passed a queued request";
        queue[i].quad := queue[i].quad - 1;
      endif;
    endfor;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        assert fifo[i].quad > 0 "window passed a looked-up request";
        fifo[i].quad := fifo[i].quad - 1;
      endif;
    endfor;
    if read_stage.valid then
      assert read_stage.quad > 0 "window passed a read";
      read_stage.quad := read_stage.quad - 1;
    endif;
    for k: 0..OUTSTANDING-1 do
      if k < expected_count then
        expected[k].quad := expected[k].quad - 1;
      endif;
    endfor;
  endif;

  -- invalidation, only sent while the bank is idle
  if invalidate then
    for w: way_t do
      for s: sector_t do
        lines[w].valid[s] := false;
        undefine sram[w][s];
      endfor;
      -- a hit on the stale tag would allocate in this way, exactly as a miss that picks it
      undefine lines[w].tag;
    endfor;
  endif;
end;

-- environment guards

function can_issue(issue: 0..3): boolean;
begin
  if issue = 1 then
    return queue_count < QUEUE_DEPTH & opened > 0;
  elsif issue = 2 then
    return queue_count < QUEUE_DEPTH & opened < QUADS;
  elsif issue = 3 then
    return opened < QUADS;
  endif;
  return true;
end;

function can_fill(fill: entry_or_none_t): boolean;
begin
  if fill = FILL_ENTRIES then
    return true;
  endif;
  if fill_table[fill].state != SENT then
    return false;
  endif;
  if fill_input.valid then
    return fill_input.entry != fill;
  endif;
  return true;
end;

function head_needs_victim(): boolean;
begin
  return queue_count > 0
       & !hits(queue[0].tag)
       & !fill_table_full()
       & fifo_count < FIFO_DEPTH
       & has_victim();
end;

function can_advance(issue: 0..3; advance: boolean): boolean;
begin
  if !advance then
    return true;
  endif;
  if opened = 0 then
    return false;
  endif;
  if issue = 1 & opened = 1 then
    return false;
  endif;
  return head_quad_done();
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  for w: way_t do
    undefine lines[w].tag;
    for s: sector_t do
      lines[w].valid[s] := false;
      lines[w].pending[s] := false;
    endfor;
    lines[w].pins := 0;
  endfor;
  for e: entry_t do
    undefine fill_table[e];
    fill_table[e].state := FREE;
  endfor;
  undefine fill_input;
  fill_input.valid := false;
  undefine fifo;
  fifo_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine sram;
  opened := 0;
  undefine expected;
  expected_count := 0;
end;

-- a cycle in which the scheduler sends a request (1 to the newest quad, 2 opening a quad)

ruleset issue: 1..2;
        tag: tag_t;
        sector: sector_t;
        fill: entry_or_none_t;
        advance: boolean do
  rule "cycle with request"
    can_issue(issue) & can_fill(fill) & can_advance(issue, advance) & !head_needs_victim()
  ==>
  var request: request_t;
      victim: way_t;
  begin
    request.tag := tag;
    request.sector := sector;
    clock(issue, request, victim, fill, advance, false);
  end;
end;

ruleset issue: 1..2;
        tag: tag_t;
        sector: sector_t;
        victim: way_t;
        fill: entry_or_none_t;
        advance: boolean do
  rule "cycle with request and replacement"
    can_issue(issue) & can_fill(fill) & can_advance(issue, advance)
    & head_needs_victim() & may_replace(victim)
  ==>
  var request: request_t;
      chosen: way_t;
  begin
    request.tag := tag;
    request.sector := sector;
    chosen := victim;
    clock(issue, request, chosen, fill, advance, false);
  end;
end;

-- a cycle without a request (3 opens a quad that has no request in this bank)

ruleset issue: 0..1;
        fill: entry_or_none_t;
        advance: boolean;
        invalidate: boolean do
  rule "cycle without request"
    can_issue(issue * 3) & can_fill(fill) & can_advance(issue * 3, advance)
    & (!invalidate | idle()) & !head_needs_victim()
  ==>
  var request: request_t;
      victim: way_t;
  begin
    clock(issue * 3, request, victim, fill, advance, invalidate);
  end;
end;

ruleset issue: 0..1;
        victim: way_t;
        fill: entry_or_none_t;
        advance: boolean do
  rule "cycle without request and with replacement"
    can_issue(issue * 3) & can_fill(fill) & can_advance(issue * 3, advance)
    & head_needs_victim() & may_replace(victim)
  ==>
  var request: request_t;
      chosen: way_t;
  begin
    chosen := victim;
    clock(issue * 3, request, chosen, fill, advance, false);
  end;
end;

-- counts for the invariants

function fifo_entries_on(w: way_t): 0..FIFO_DEPTH;
var count: 0..FIFO_DEPTH;
begin
  count := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].way = w then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function fills_for(w: way_t; s: sector_t): 0..FILL_ENTRIES;
var count: 0..FILL_ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if fill_table[e].state != FREE then
      if fill_table[e].way = w & fill_table[e].sector = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- bookkeeping of the model itself

invariant "queue and fifo match the outstanding requests"
  expected_count = queue_count + fifo_count + (read_stage.valid ? 1 : 0);

-- ownership

invariant "a looked-up request keeps its line"
  forall i: 0..FIFO_DEPTH-1 do
    i < fifo_count ->
      (lines[fifo[i].way].tag = expected[i + (read_stage.valid ? 1 : 0)].tag
       & fifo[i].sector = expected[i + (read_stage.valid ? 1 : 0)].sector
       & fifo[i].quad = expected[i + (read_stage.valid ? 1 : 0)].quad)
  endforall;

invariant "pin count equals the looked-up requests on the line"
  forall w: way_t do
    lines[w].pins = fifo_entries_on(w)
  endforall;

invariant "an outstanding fill keeps its line"
  forall e: entry_t do
    fill_table[e].state != FREE ->
      (lines[fill_table[e].way].tag = fill_table[e].tag
       & lines[fill_table[e].way].pending[fill_table[e].sector]
       & !lines[fill_table[e].way].valid[fill_table[e].sector])
  endforall;

-- so a full fill table means a data fifo at least as full, whatever the stepping
invariant "an outstanding fill has its request waiting in the data fifo"
  forall e: entry_t do
    fill_table[e].state != FREE ->
      exists i: 0..FIFO_DEPTH-1 do
        i < fifo_count & fifo[i].way = fill_table[e].way & fifo[i].sector = fill_table[e].sector
      endexists
  endforall;

invariant "a pending sector has exactly one fill"
  forall w: way_t do
    forall s: sector_t do
      fills_for(w, s) = (lines[w].pending[s] ? 1 : 0)
    endforall
  endforall;

invariant "a sector is never valid and pending"
  forall w: way_t do
    forall s: sector_t do
      !(lines[w].valid[s] & lines[w].pending[s])
    endforall
  endforall;

invariant "the ways of a set hold different tags"
  forall w: way_t do
    forall x: way_t do
      (w != x & !isundefined(lines[w].tag) & !isundefined(lines[x].tag)) -> lines[w].tag != lines[x].tag
    endforall
  endforall;

-- stall

function looked_up_past_full_table(): boolean;
begin
  return fill_table_full()
       & exists j: 0..FIFO_DEPTH-1 do
           j < fifo_count
           & forall e: entry_t do
               exists i: 0..FIFO_DEPTH-1 do
                 i < j & fifo[i].way = fill_table[e].way & fifo[i].sector = fill_table[e].sector
               endexists
             endforall
         endexists;
end;

invariant "the a0 stepping looks nothing up while the fill table is full"
  STEPPING = 0 -> !looked_up_past_full_table();

-- data

invariant "a valid sector holds the data of its line's tag"
  forall w: way_t do
    forall s: sector_t do
      lines[w].valid[s] -> sram[w][s] = lines[w].tag
    endforall
  endforall;

invariant "the fill register carries the data of its line's tag"
  fill_input.valid -> fill_input.data = lines[fill_table[fill_input.entry].way].tag;

-- responses leave in request order, so reaching the next response from every state answers
-- every request. a fill counts as progress too, because without responses the data fifo stops
-- taking lookups and the fills run out. both keep the proof short.

liveness "every request is answered"
  read_stage.valid | fill_input.valid | expected_count = 0;

-- reachability of the cases the model is written for

cover "a miss waits on a full fill table with hits to every way queued behind it"
  queue_count = QUEUE_DEPTH
  & fill_table_full()
  & !hits(queue[0].tag)
  & forall w: way_t do
      !isundefined(lines[w].tag)
      & exists i: 1..QUEUE_DEPTH-1 do queue[i].tag = lines[w].tag endexists
    endforall;

cover "a head hit on a valid sector meets a full fill table"
  queue_count > 0
  & fill_table_full()
  & hits(queue[0].tag)
  & lines[hit_way(queue[0].tag)].valid[queue[0].sector];

cover "a fill write holds back a read of its way"
  fifo_count > 0
  & fill_input.valid
  & lines[fifo[0].way].valid[fifo[0].sector]
  & fifo[0].quad < WINDOW
  & fill_table[fill_input.entry].way = fifo[0].way;

cover "the window holds back a valid read"
  fifo_count = FIFO_DEPTH
  & lines[fifo[0].way].valid[fifo[0].sector]
  & fifo[0].quad >= WINDOW;
