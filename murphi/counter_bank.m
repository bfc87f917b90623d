-- ============================================================================
-- counter_bank.m : counter bank pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  INPUTS          : 2;
  OUTPUTS         : 2;
  QUEUE_DEPTH     : 2;
  CELLS           : 2;
  LATENCY_BOUND   : 30;
  DEADLINE        : 15;

  -- (OUTPUTS + 1) ^ INPUTS, the choices of all inputs in one cycle
  CHOICES         : 9;

  -- 0 is the design as specified, other values plant a known fault
  MUTATION        : 0;

type
  input_t   : 0..INPUTS - 1;
  output_t  : 0..OUTPUTS - 1;
  entry_t   : 0..QUEUE_DEPTH - 1;
  cycle_t   : 0..15;
  count_t   : 0..CELLS + 1;
  delta_t   : -1..CELLS;
  timer_t   : 0..LATENCY_BOUND + 16;

  port_t : record
    valid     : boolean;
    output    : output_t;
  end;

  entry_record_t : record
    valid     : boolean;
    input     : input_t;
    output    : output_t;
    delta     : delta_t;
  end;

  stage_t : record
    valid     : boolean;
    input     : input_t;
    output    : output_t;
    delta     : delta_t;
    value     : count_t;
  end;

  match_t : record
    valid     : boolean;
    output    : output_t;
    issued    : boolean;
  end;

  grant_t : record
    valid     : boolean;
    output    : output_t;
  end;

  observer_t : record
    active    : boolean;
    input     : input_t;
    output    : output_t;
    timer     : timer_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  cycle           : cycle_t;

  -- configuration, fixed at reset
  queue_depth     : 1..QUEUE_DEPTH;
  observing       : boolean;

  -- request ports
  port            : array [input_t] of port_t;
  sent            : array [input_t] of boolean;

  -- update queue, oldest entry first
  queue           : array [entry_t] of entry_record_t;

  -- matcher interface
  granted         : array [input_t] of grant_t;
  match           : array [input_t] of match_t;

  -- read-modify-write pipeline
  stage1          : stage_t;
  stage2          : stage_t;
  stage3          : stage_t;

  -- SRAM counts and request matrix, indexed by input and output
  memory          : array [input_t] of array [output_t] of count_t;
  request         : array [input_t] of array [output_t] of boolean;
  last            : array [input_t] of array [output_t] of boolean;

  -- reference count of every queue
  reference       : array [input_t] of array [output_t] of count_t;

  -- uncontended latency of one message
  observer        : observer_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function word(k : input_t; j : output_t) : 0..INPUTS * OUTPUTS;
begin
  return k * ((OUTPUTS + 1) / 2) + j / 2;
end;

function choice(code : 0..CHOICES - 1; k : input_t) : 0..OUTPUTS;
var
  rest : 0..CHOICES - 1;
begin
  rest := code;
  for step : 0..INPUTS - 1 do
    if step < k then
      rest := rest / (OUTPUTS + 1);
    endif;
  endfor;
  return rest % (OUTPUTS + 1);
end;

function grant_step() : boolean;
begin
  return cycle = 0 | cycle = 2 | cycle = 4 | cycle = 6;
end;

function accept_step() : boolean;
begin
  return cycle = 1 | cycle = 3 | cycle = 5 | cycle = 7;
end;

function ready(k : input_t) : boolean;
begin
  return !port[k].valid & !sent[k];
end;

function held(k : input_t) : 0..OUTPUTS * CELLS;
var
  cells : 0..OUTPUTS * CELLS;
begin
  cells := 0;
  for j : output_t do
    cells := cells + reference[k][j];
  endfor;
  return cells;
end;

function same_count(a : stage_t; k : input_t; j : output_t) : boolean;
begin
  if !a.valid then
    return false;
  endif;
  return a.input = k & a.output = j;
end;

function written_word(k : input_t; j : output_t) : boolean;
begin
  if !stage3.valid then
    return false;
  endif;
  return word(stage3.input, stage3.output) = word(k, j);
end;

function skipped(k : input_t; j : output_t) : boolean;
begin
  -- Mutation 1 drops the skip of the word being written.
  if MUTATION = 1 then
    return false;
  endif;
  return written_word(k, j);
end;

procedure clear_stage(var a : stage_t);
begin
  a.valid := false;
  undefine a.input;
  undefine a.output;
  undefine a.delta;
  undefine a.value;
end;

procedure clear_entry(var e : entry_record_t);
begin
  e.valid := false;
  undefine e.input;
  undefine e.output;
  undefine e.delta;
end;

function queue_length() : 0..QUEUE_DEPTH;
var
  length : 0..QUEUE_DEPTH;
begin
  length := 0;
  for q : entry_t do
    if queue[q].valid then
      length := length + 1;
    endif;
  endfor;
  return length;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

procedure clock(sends : 0..CHOICES - 1; grants : 0..CHOICES - 1; measure : 0..INPUTS);
var
  issue           : stage_t;
  issued_entry    : 0..QUEUE_DEPTH;
  issued_match    : 0..INPUTS;
  taker           : 0..INPUTS;
  merge_entry     : 0..QUEUE_DEPTH;
  length          : 0..QUEUE_DEPTH;
  take            : boolean;
  forwarded       : count_t;
  next1           : stage_t;
  next2           : stage_t;
  next3           : stage_t;
  j               : output_t;
begin
  -- issue: decrements first, lowest input first, then oldest increment
  clear_stage(issue);
  issued_entry := QUEUE_DEPTH;
  issued_match := INPUTS;
  for k : input_t do
    if !issue.valid & match[k].valid & !match[k].issued then
      if !skipped(k, match[k].output) then
        issue.valid  := true;
        issue.input  := k;
        issue.output := match[k].output;
        issue.delta  := -1;
        issued_match := k;
      endif;
    endif;
  endfor;
  for q : entry_t do
    if !issue.valid & queue[q].valid then
      if !skipped(queue[q].input, queue[q].output) then
        issue.valid  := true;
        issue.input  := queue[q].input;
        issue.output := queue[q].output;
        issue.delta  := queue[q].delta;
        issued_entry := q;
      endif;
    endif;
  endfor;

  if issue.valid then
    if written_word(issue.input, issue.output) then
      error "read of a word in the cycle it is written";
    endif;
    issue.value := memory[issue.input][issue.output];
  endif;

  -- cases the search must reach
  cover "decrement passed over for the word being written"
    exists k : input_t do
      match[k].valid & !match[k].issued & issued_match != k & written_word(k, match[k].output)
    endexists & issue.valid;
  cover "younger queue entry issued past the oldest" issued_entry > 0 & issued_entry < QUEUE_DEPTH;
  cover "bubble with an increment queued" !issue.valid & queue[0].valid;

  -- take: lowest input with a message, merge or free entry, else wait
  taker := INPUTS;
  for k : input_t do
    if taker = INPUTS & port[k].valid then
      taker := k;
    endif;
  endfor;
  take := false;
  merge_entry := QUEUE_DEPTH;
  if taker < INPUTS then
    for q : entry_t do
      if queue[q].valid & q != issued_entry then
        if queue[q].input = taker & queue[q].output = port[taker].output then
          merge_entry := q;
        endif;
      endif;
    endfor;
    length := queue_length();
    if issued_entry < QUEUE_DEPTH then
      length := length - 1;
    endif;
    take := merge_entry < QUEUE_DEPTH | length < queue_depth;
    cover "message merged into a queued increment" merge_entry < QUEUE_DEPTH;
    cover "message held in its port register by a full queue" !take;

    -- Mutation 2 takes a message into a full queue over its youngest entry.
    if MUTATION = 2 then
      take := true;
    endif;
  endif;

  -- S3 write, S2 add, S1 forward, all from the current stages
  if stage2.valid then
    next3 := stage2;
    forwarded := stage2.value;
    if same_count(stage3, stage2.input, stage2.output) & MUTATION != 3 then
      cover "forwarding from S3 into S2" true;
      forwarded := stage3.value;
    endif;
    if stage2.delta < 0 & forwarded = 0 then
      error "decrement of a zero count";
    endif;
    next3.value := forwarded + stage2.delta;
  else
    clear_stage(next3);
  endif;

  if stage1.valid then
    next2 := stage1;
    if same_count(stage3, stage1.input, stage1.output) & MUTATION != 4 then
      cover "forwarding from S3 into S1" true;
      next2.value := stage3.value;
    endif;
  else
    clear_stage(next2);
  endif;

  next1 := issue;

  if stage3.valid then
    memory[stage3.input][stage3.output] := stage3.value;
    request[stage3.input][stage3.output] := stage3.value > 0;
    last[stage3.input][stage3.output] := stage3.value = 1;
  endif;

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;

  -- decrement registers
  if issued_match < INPUTS then
    match[issued_match].issued := true;
  endif;

  -- update queue
  if issued_entry < QUEUE_DEPTH then
    for q : entry_t do
      if q >= issued_entry & q < QUEUE_DEPTH - 1 then
        queue[q] := queue[q + 1];
      endif;
    endfor;
    clear_entry(queue[QUEUE_DEPTH - 1]);
    if merge_entry < QUEUE_DEPTH & merge_entry > issued_entry then
      merge_entry := merge_entry - 1;
    endif;
  endif;

  if take then
    if merge_entry < QUEUE_DEPTH then
      queue[merge_entry].delta := queue[merge_entry].delta + 1;
    else
      length := queue_length();
      if length = queue_depth then
        length := queue_depth - 1;
      endif;
      queue[length].valid  := true;
      queue[length].input  := taker;
      queue[length].output := port[taker].output;
      queue[length].delta  := 1;
    endif;
    port[taker].valid := false;
    undefine port[taker].output;
  endif;

  -- request ports
  for k : input_t do
    if choice(sends, k) > 0 then
      j := choice(sends, k) - 1;
      port[k].valid := true;
      port[k].output := j;
      reference[k][j] := reference[k][j] + 1;
      if measure = k + 1 then
        observer.active := true;
        observer.input  := k;
        observer.output := j;
        observer.timer  := 0;
      endif;
    endif;
    if cycle = 15 then
      sent[k] := false;
    elsif choice(sends, k) > 0 then
      sent[k] := true;
    endif;
  endfor;

  -- grant and accept steps
  for k : input_t do
    if granted[k].valid then
      j := granted[k].output;
      assert reference[k][j] > 0 "match of a queue with no pending cell";
      match[k].valid  := true;
      match[k].output := j;
      match[k].issued := false;
      reference[k][j] := reference[k][j] - 1;
      granted[k].valid := false;
      undefine granted[k].output;
    endif;
    if choice(grants, k) > 0 then
      granted[k].valid := true;
      granted[k].output := choice(grants, k) - 1;
    endif;
  endfor;

  -- end of slot
  if cycle = 15 then
    for k : input_t do
      match[k].valid := false;
      undefine match[k].output;
      undefine match[k].issued;
    endfor;
  endif;

  if observer.active then
    observer.timer := observer.timer + 1;
  endif;
  cycle := (cycle + 1) % 16;
end;

-- ============================================================================
-- Checks made in the cycle, before the clock edge
-- ============================================================================

procedure check_cycle();
begin
  -- every decrement of the slot written by the end of its deadline
  if cycle = DEADLINE then
    assert !(exists k : input_t do match[k].valid & !match[k].issued endexists)
      & !(stage1.valid & stage1.delta < 0)
      & !(stage2.valid & stage2.delta < 0)
      "decrement written after its deadline";
  endif;

  -- a fresh count is granted at cycle 9 of the slot whose grant step first sees it
  if observer.active & grant_step() then
    if request[observer.input][observer.output] then
      assert observer.timer + 9 - cycle <= LATENCY_BOUND "uncontended latency above its bound";
      observer.active := false;
      undefine observer.input;
      undefine observer.output;
      undefine observer.timer;
    endif;
  endif;
end;

-- ============================================================================
-- Transitions
-- ============================================================================

function allowed(sends : 0..CHOICES - 1; grants : 0..CHOICES - 1; measure : 0..INPUTS) : boolean;
var
  j : output_t;
begin
  for k : input_t do
    if choice(sends, k) > 0 then
      j := choice(sends, k) - 1;
      if !ready(k) | held(k) >= CELLS then
        return false;
      endif;
    endif;
    if choice(grants, k) > 0 then
      j := choice(grants, k) - 1;
      if !grant_step() | match[k].valid | !request[k][j] then
        return false;
      endif;
    endif;
  endfor;
  if measure > 0 then
    if !observing | observer.active | choice(sends, measure - 1) = 0 then
      return false;
    endif;
    j := choice(sends, measure - 1) - 1;
    if reference[measure - 1][j] > 0 | request[measure - 1][j] then
      return false;
    endif;
  endif;
  return true;
end;

ruleset sends : 0..CHOICES - 1; measure : 0..INPUTS do
  rule "cycle"
    !grant_step() & (measure = 0 | observing & !observer.active) & allowed(sends, 0, measure)
  ==>
    check_cycle();
    clock(sends, 0, measure);
  endrule;
endruleset;

ruleset sends : 0..CHOICES - 1; grants : 0..CHOICES - 1; measure : 0..INPUTS do
  rule "grant step"
    grant_step() & (measure = 0 | observing & !observer.active) & allowed(sends, grants, measure)
  ==>
    check_cycle();
    clock(sends, grants, measure);
  endrule;
endruleset;

-- ============================================================================
-- Reset, after the bank has written zero to every word
-- ============================================================================

procedure reset();
var
  power : 0..CHOICES + 1;
begin
  power := 1;
  for k : input_t do
    power := power * (OUTPUTS + 1);
  endfor;
  assert CHOICES = power "CHOICES does not match INPUTS and OUTPUTS";

  cycle := 0;
  for k : input_t do
    port[k].valid := false;
    undefine port[k].output;
    sent[k] := false;
    granted[k].valid := false;
    undefine granted[k].output;
    match[k].valid := false;
    undefine match[k].output;
    undefine match[k].issued;
    for j : output_t do
      memory[k][j] := 0;
      request[k][j] := false;
      last[k][j] := false;
      reference[k][j] := 0;
    endfor;
  endfor;
  for q : entry_t do
    clear_entry(queue[q]);
  endfor;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  observer.active := false;
  undefine observer.input;
  undefine observer.output;
  undefine observer.timer;
end;

-- latency observed at full depth only
startstate "full depth, latency observed"
begin
  reset();
  queue_depth := QUEUE_DEPTH;
  observing := true;
end;

-- At depth 1 a burst fills the queue, and a message waits in its port
-- register.
startstate "depth 1"
begin
  reset();
  queue_depth := 1;
  observing := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- count changes not yet written to the SRAM
function in_flight(k : input_t; j : output_t) : -8..8;
var
  sum : -8..8;
begin
  sum := 0;
  if port[k].valid then
    if port[k].output = j then
      sum := sum + 1;
    endif;
  endif;
  for q : entry_t do
    if queue[q].valid then
      if queue[q].input = k & queue[q].output = j then
        sum := sum + queue[q].delta;
      endif;
    endif;
  endfor;
  if match[k].valid then
    if match[k].output = j & !match[k].issued then
      sum := sum - 1;
    endif;
  endif;
  if same_count(stage1, k, j) then
    sum := sum + stage1.delta;
  endif;
  if same_count(stage2, k, j) then
    sum := sum + stage2.delta;
  endif;
  if same_count(stage3, k, j) then
    sum := sum + stage3.delta;
  endif;
  return sum;
end;

invariant "SRAM count plus updates in flight equals the reference count"
  forall k : input_t do
    forall j : output_t do
      memory[k][j] + in_flight(k, j) = reference[k][j]
    endforall
  endforall;

invariant "request matrix equals the completed counts"
  forall k : input_t do
    forall j : output_t do
      (request[k][j] = (memory[k][j] > 0)) & (last[k][j] = (memory[k][j] = 1))
    endforall
  endforall;

invariant "at most one queued entry per count"
  forall p : entry_t do
    forall q : entry_t do
      (p < q & queue[p].valid & queue[q].valid)
        -> !(queue[p].input = queue[q].input & queue[p].output = queue[q].output)
    endforall
  endforall;

liveness "update queue can drain"
  queue_length() = 0;
