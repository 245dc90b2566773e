-- l2 requests, fills and credits between the banks, the top and the l2

const
  BANKS: 2;
  FILL_ENTRIES: 2;
  BANK_QUEUE: 2;
  TOP_BUFFER: 1;
  L2_CREDITS: 2;

  -- true lets the l2 grant credits before the top leaves reset (breaks the release rule)
  EARLY_CREDIT: false;

  -- false keeps the l2 running through a core reset (breaks the reset rule)
  L2_RESET_WITH_CORE: true;

type
  bank_t: scalarset(BANKS);
  entry_t: scalarset(FILL_ENTRIES);
  entry_state_t: enum { FREE, TO_SEND, SENT };

  -- RUNNING, then the reset pin falls (l2 reset), the top enters reset, the partitions enter
  -- reset as the pin rises, the top leaves reset, and the partitions leave reset
  phase_t: enum { RUNNING, PIN_LOW, TOP_IN_RESET, RELEASING, TOP_RUNNING };

  l2_request_t: record
    bank: bank_t;
    entry: entry_t;
    epoch: boolean;
  end;

  due_t: record
    valid: boolean;
    epoch: boolean;
  end;

  fill_t: record
    valid: boolean;
    epoch: boolean;
  end;

  bank_state_t: record
    coalescer_credit: 0..BANK_QUEUE;
    issue_flight: 0..BANK_QUEUE;
    queue: 0..BANK_QUEUE;
    queue_credit_flight: 0..BANK_QUEUE;
    entries: array [entry_t] of entry_state_t;
    l2_credit: 0..TOP_BUFFER;
    to_top: array [0..TOP_BUFFER-1] of l2_request_t;
    to_top_count: 0..TOP_BUFFER;
    buffer: array [0..TOP_BUFFER-1] of l2_request_t;
    buffer_count: 0..TOP_BUFFER;
    buffer_credit_flight: 0..TOP_BUFFER;
    fills: array [entry_t] of fill_t;
  end;

var
  banks: array [bank_t] of bank_state_t;
  l2_counter: 0..L2_CREDITS;
  priority: bank_t;
  to_l2: array [0..L2_CREDITS-1] of l2_request_t;
  to_l2_count: 0..L2_CREDITS;
  -- the l2 input buffer holds requests, and each request's fill is due by its id
  slots: 0..L2_CREDITS;
  due: array [bank_t] of array [entry_t] of due_t;
  grants: 0..L2_CREDITS;
  l2_credit_flight: 0..L2_CREDITS;
  phase: phase_t;
  epoch: boolean;
  resets_left: 0..1;

-- who is running

function partitions_run(): boolean;
begin
  return phase = RUNNING | phase = PIN_LOW | phase = TOP_IN_RESET;
end;

function top_runs(): boolean;
begin
  return phase = RUNNING | phase = PIN_LOW | phase = TOP_RUNNING;
end;

function l2_runs(): boolean;
begin
  return phase = RUNNING | phase = RELEASING | phase = TOP_RUNNING;
end;

-- what a partition sends in the cycle after the top entered reset is lost in the top's registers
function top_takes(): boolean;
begin
  return phase != TOP_IN_RESET;
end;

-- counts

function copies(b: bank_t; e: entry_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for i: 0..TOP_BUFFER-1 do
    if i < banks[b].to_top_count then
      if banks[b].to_top[i].entry = e then
        count := count + 1;
      endif;
    endif;
    if i < banks[b].buffer_count then
      if banks[b].buffer[i].entry = e then
        count := count + 1;
      endif;
    endif;
  endfor;
  for i: 0..L2_CREDITS-1 do
    if i < to_l2_count then
      if to_l2[i].bank = b & to_l2[i].entry = e then
        count := count + 1;
      endif;
    endif;
  endfor;
  if due[b][e].valid then
    count := count + 1;
  endif;
  if banks[b].fills[e].valid then
    count := count + 1;
  endif;
  return count;
end;

function bank_idle(b: bank_t): boolean;
begin
  return banks[b].queue = 0
       & banks[b].issue_flight = 0
       & forall e: entry_t do banks[b].entries[e] = FREE endforall;
end;

-- reset values

procedure reset_partitions();
begin
  for b: bank_t do
    banks[b].coalescer_credit := BANK_QUEUE;
    banks[b].issue_flight := 0;
    banks[b].queue := 0;
    banks[b].queue_credit_flight := 0;
    for e: entry_t do
      banks[b].entries[e] := FREE;
      undefine banks[b].fills[e];
      banks[b].fills[e].valid := false;
    endfor;
    banks[b].l2_credit := TOP_BUFFER;
    undefine banks[b].to_top;
    banks[b].to_top_count := 0;
  endfor;
end;

procedure reset_top();
begin
  for b: bank_t do
    undefine banks[b].buffer;
    banks[b].buffer_count := 0;
    banks[b].buffer_credit_flight := 0;
    banks[b].issue_flight := 0;
    banks[b].queue_credit_flight := 0;
    undefine banks[b].to_top;
    banks[b].to_top_count := 0;
  endfor;
  l2_counter := 0;
  undefine to_l2;
  to_l2_count := 0;
  l2_credit_flight := 0;
  for b: bank_t do
    priority := b;
  endfor;
end;

procedure reset_l2();
begin
  slots := 0;
  for b: bank_t do
    for e: entry_t do
      undefine due[b][e];
      due[b][e].valid := false;
    endfor;
  endfor;
  grants := L2_CREDITS;
  l2_credit_flight := 0;
  undefine to_l2;
  to_l2_count := 0;
end;

startstate
begin
  reset_partitions();
  reset_top();
  reset_l2();
  phase := RUNNING;
  epoch := false;
  resets_left := 1;
end;

-- scheduler and request queue

ruleset b: bank_t do
  rule "scheduler issues a request"
    partitions_run() & banks[b].coalescer_credit > 0
  ==>
  begin
    banks[b].coalescer_credit := banks[b].coalescer_credit - 1;
    if top_takes() then
      banks[b].issue_flight := banks[b].issue_flight + 1;
    endif;
  end;

  rule "bank takes a request"
    banks[b].issue_flight > 0
  ==>
  begin
    assert partitions_run() "request to a bank in reset";
    assert banks[b].queue < BANK_QUEUE "request to a full request queue";
    banks[b].issue_flight := banks[b].issue_flight - 1;
    banks[b].queue := banks[b].queue + 1;
  end;

  rule "scheduler takes a queue credit"
    banks[b].queue_credit_flight > 0
  ==>
  begin
    assert partitions_run() "queue credit to a scheduler in reset";
    assert banks[b].coalescer_credit < BANK_QUEUE "queue credit beyond the queue depth";
    banks[b].queue_credit_flight := banks[b].queue_credit_flight - 1;
    banks[b].coalescer_credit := banks[b].coalescer_credit + 1;
  end;

  -- the stall on a full fill table holds hits too, as in the a0 stepping
  rule "lookup hits"
    partitions_run() & banks[b].queue > 0
    & exists e: entry_t do banks[b].entries[e] = FREE endexists
  ==>
  begin
    banks[b].queue := banks[b].queue - 1;
    if top_takes() then
      banks[b].queue_credit_flight := banks[b].queue_credit_flight + 1;
    endif;
  end;
end;

ruleset b: bank_t; e: entry_t do
  rule "lookup misses"
    partitions_run() & banks[b].queue > 0 & banks[b].entries[e] = FREE
  ==>
  begin
    banks[b].queue := banks[b].queue - 1;
    if top_takes() then
      banks[b].queue_credit_flight := banks[b].queue_credit_flight + 1;
    endif;
    banks[b].entries[e] := TO_SEND;
  end;

  rule "bank sends an l2 request"
    partitions_run() & banks[b].entries[e] = TO_SEND & banks[b].l2_credit > 0
  ==>
  var request: l2_request_t;
  begin
    banks[b].entries[e] := SENT;
    banks[b].l2_credit := banks[b].l2_credit - 1;
    if top_takes() then
      request.bank := b;
      request.entry := e;
      request.epoch := epoch;
      banks[b].to_top[banks[b].to_top_count] := request;
      banks[b].to_top_count := banks[b].to_top_count + 1;
    endif;
  end;

  rule "bank takes a fill"
    banks[b].fills[e].valid
  ==>
  begin
    assert partitions_run() "fill to a bank in reset";
    assert banks[b].fills[e].epoch = epoch "fill from before a reset";
    assert banks[b].entries[e] = SENT "fill for an entry that was not sent";
    undefine banks[b].fills[e];
    banks[b].fills[e].valid := false;
    banks[b].entries[e] := FREE;
  end;
end;

-- top buffers and arbiter

ruleset b: bank_t do
  rule "top buffers an l2 request"
    top_runs() & banks[b].to_top_count > 0
  ==>
  var i: 0..TOP_BUFFER;
  begin
    assert banks[b].buffer_count < TOP_BUFFER "l2 request to a full top buffer";
    banks[b].buffer[banks[b].buffer_count] := banks[b].to_top[0];
    banks[b].buffer_count := banks[b].buffer_count + 1;
    i := 0;
    while i < TOP_BUFFER - 1 do
      banks[b].to_top[i] := banks[b].to_top[i + 1];
      i := i + 1;
    end;
    undefine banks[b].to_top[TOP_BUFFER-1];
    banks[b].to_top_count := banks[b].to_top_count - 1;
  end;

  rule "bank takes a buffer credit"
    banks[b].buffer_credit_flight > 0
  ==>
  begin
    assert partitions_run() "buffer credit to a bank in reset";
    assert banks[b].l2_credit < TOP_BUFFER "buffer credit beyond the buffer depth";
    banks[b].buffer_credit_flight := banks[b].buffer_credit_flight - 1;
    banks[b].l2_credit := banks[b].l2_credit + 1;
  end;

  -- round robin, so a buffered request goes when its bank has priority or the other buffer is empty
  rule "arbiter sends an l2 request"
    top_runs() & l2_counter > 0 & banks[b].buffer_count > 0
    & (priority = b | forall c: bank_t do c = b | banks[c].buffer_count = 0 endforall)
  ==>
  var i: 0..TOP_BUFFER;
  begin
    if phase != PIN_LOW then
      to_l2[to_l2_count] := banks[b].buffer[0];
      to_l2_count := to_l2_count + 1;
    endif;
    i := 0;
    while i < TOP_BUFFER - 1 do
      banks[b].buffer[i] := banks[b].buffer[i + 1];
      i := i + 1;
    end;
    undefine banks[b].buffer[TOP_BUFFER-1];
    banks[b].buffer_count := banks[b].buffer_count - 1;
    banks[b].buffer_credit_flight := banks[b].buffer_credit_flight + 1;
    l2_counter := l2_counter - 1;
    for c: bank_t do
      if c != b then
        priority := c;
      endif;
    endfor;
  end;
end;

rule "top takes an l2 credit"
  l2_credit_flight > 0
==>
begin
  l2_credit_flight := l2_credit_flight - 1;
  if top_runs() then
    assert l2_counter < L2_CREDITS "l2 credit beyond the l2 depth";
    l2_counter := l2_counter + 1;
  endif;
end;

-- l2 slots, credits and fills

rule "l2 takes a request"
  l2_runs() & to_l2_count > 0
==>
var request: l2_request_t;
    i: 0..L2_CREDITS;
begin
  request := to_l2[0];
  assert slots < L2_CREDITS "l2 request beyond the l2 credits";
  assert !due[request.bank][request.entry].valid "second l2 request for an id whose fill is due";
  slots := slots + 1;
  due[request.bank][request.entry].valid := true;
  due[request.bank][request.entry].epoch := request.epoch;
  i := 0;
  while i < L2_CREDITS - 1 do
    to_l2[i] := to_l2[i + 1];
    i := i + 1;
  end;
  undefine to_l2[L2_CREDITS-1];
  to_l2_count := to_l2_count - 1;
end;

rule "l2 grants a credit"
  grants > 0 & (phase = RUNNING | phase = TOP_RUNNING | (EARLY_CREDIT & phase = RELEASING))
==>
begin
  grants := grants - 1;
  l2_credit_flight := l2_credit_flight + 1;
end;

-- a slot and a fill are independent, so a fill can come back before or after its slot frees
rule "l2 frees a slot"
  l2_runs() & slots > 0
==>
begin
  slots := slots - 1;
  l2_credit_flight := l2_credit_flight + 1;
end;

ruleset b: bank_t; e: entry_t do
  rule "l2 returns a fill"
    l2_runs() & due[b][e].valid
  ==>
  begin
    assert !banks[b].fills[e].valid "second fill in flight for one entry";
    banks[b].fills[e].valid := true;
    banks[b].fills[e].epoch := due[b][e].epoch;
    undefine due[b][e];
    due[b][e].valid := false;
  end;
end;

-- core reset, once, with the l2 reset from the same pin

rule "reset pin falls"
  phase = RUNNING & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := PIN_LOW;
  if L2_RESET_WITH_CORE then
    reset_l2();
  endif;
end;

rule "top enters reset"
  phase = PIN_LOW
==>
begin
  phase := TOP_IN_RESET;
  reset_top();
end;

rule "partitions enter reset and the pin rises"
  phase = TOP_IN_RESET
==>
begin
  phase := RELEASING;
  reset_partitions();
  epoch := !epoch;
end;

rule "top leaves reset"
  phase = RELEASING
==>
begin
  phase := TOP_RUNNING;
end;

rule "partitions leave reset"
  phase = TOP_RUNNING
==>
begin
  phase := RUNNING;
end;

-- credits are never lost and never exceed their bound

invariant "queue credits are conserved"
  phase = RUNNING ->
    forall b: bank_t do
      banks[b].coalescer_credit + banks[b].issue_flight + banks[b].queue + banks[b].queue_credit_flight = BANK_QUEUE
    endforall;

invariant "buffer credits are conserved"
  phase = RUNNING ->
    forall b: bank_t do
      banks[b].l2_credit + banks[b].to_top_count + banks[b].buffer_count + banks[b].buffer_credit_flight = TOP_BUFFER
    endforall;

invariant "l2 credits are conserved"
  (phase = RUNNING | phase = TOP_RUNNING) ->
    l2_counter + to_l2_count + slots + l2_credit_flight + grants = L2_CREDITS;

-- a fill only for a sent entry, and exactly one request or fill for it on the way

invariant "a sent entry has exactly one request or fill on the way"
  phase = RUNNING ->
    forall b: bank_t do
      forall e: entry_t do
        copies(b, e) = (banks[b].entries[e] = SENT ? 1 : 0)
      endforall
    endforall;

-- the banks can drain from every state after the reset

liveness "every outstanding request is filled"
  phase = RUNNING & resets_left = 0 & forall b: bank_t do bank_idle(b) endforall;

cover "both banks wait on the l2 with its credits used up"
  phase = RUNNING & l2_counter = 0
  & forall b: bank_t do banks[b].buffer_count > 0 endforall;

cover "a fill overtakes another request of its bank"
  exists b: bank_t do
    exists e: entry_t do
      banks[b].fills[e].valid
      & exists f: entry_t do f != e & due[b][f].valid endexists
    endexists
  endexists;

cover "a reset falls with a fill on the way"
  phase = PIN_LOW & exists b: bank_t do exists e: entry_t do banks[b].fills[e].valid endexists endexists;
