-- ============================================================================
-- messages.m : request, grant and credit protocol of two ports
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  INPUTS          : 2;
  OUTPUTS         : 2;
  CELLS           : 2;
  CAPACITY_LIMIT  : 2;
  FAIRNESS_BOUND  : 2;

  -- 0 is the design as specified, other values plant a known fault
  MUTATION        : 0;

type
  input_t   : 0..INPUTS - 1;
  output_t  : 0..OUTPUTS - 1;
  cells_t   : 0..CELLS;
  credit_t  : 0..CAPACITY_LIMIT + 1;
  wait_t    : 0..FAIRNESS_BOUND + 1;

  -- Phases 0 to 8 are slot cycles 0 to 8, and phase 9 stands for cycles 9
  -- to 15, in which the matcher is idle.
  phase_t   : 0..9;

  request_t : record
    valid  : boolean;
    output : output_t;
  end;

  grant_step_t : record
    valid  : boolean;
    input  : input_t;
  end;

  match_t : record
    valid  : boolean;
    output : output_t;
    last   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase          : phase_t;

  -- configuration, fixed at reset
  cell_limit     : cells_t;
  capacity_writes : boolean;
  observing      : boolean;

  -- link layer, input side
  held           : array [input_t] of array [output_t] of cells_t;
  sent           : array [input_t] of boolean;

  -- request taken and not yet visible to the matcher
  request        : array [input_t] of request_t;

  -- completed counts
  count          : array [input_t] of array [output_t] of cells_t;

  -- egress credit, with the larger of old and new capacity after a write
  capacity       : array [output_t] of credit_t;
  limit          : array [output_t] of credit_t;
  outstanding    : array [output_t] of credit_t;
  out_eligible   : array [output_t] of boolean;

  -- matcher
  grant_pointer  : array [output_t] of input_t;
  accept_pointer : array [input_t] of output_t;
  granted        : array [output_t] of grant_step_t;
  match          : array [input_t] of match_t;
  out_matched    : array [output_t] of boolean;

  -- link layer, output side
  buffer         : array [output_t] of credit_t;

  -- observed queue
  watched_input  : input_t;
  watched_output : output_t;
  waiting        : wait_t;
  backlogged     : boolean;
  requested      : boolean;

-- ============================================================================
-- Matcher
-- ============================================================================

function eligible(j : output_t) : boolean;
begin
  -- Mutation 1 reads credit live at every grant step.
  if MUTATION = 1 then
    return outstanding[j] < capacity[j];
  endif;
  return out_eligible[j];
end;

procedure grant_step();
var
  candidate : input_t;
begin
  for j : output_t do
    granted[j].valid := false;
    undefine granted[j].input;
    if eligible(j) & !out_matched[j] then
      for offset : 0..INPUTS - 1 do
        candidate := (grant_pointer[j] + offset) % INPUTS;
        if !granted[j].valid & !match[candidate].valid & count[candidate][j] > 0 then
          granted[j].valid := true;
          granted[j].input := candidate;
        endif;
      endfor;
    endif;
  endfor;
end;

-- The decrement is applied at the accept step. Its timing inside the slot is
-- the subject of the counter bank model. Pointers of iteration 1 move here
-- rather than at the end of cycle 8. No later step can tell the difference,
-- because only matched ports have moved pointers and they take no further part.
procedure accept_step(first : boolean);
var
  choice : output_t;
begin
  for i : input_t do
    if !match[i].valid then
      for offset : 0..OUTPUTS - 1 do
        choice := (accept_pointer[i] + offset) % OUTPUTS;
        if !match[i].valid & granted[choice].valid then
          if granted[choice].input = i then
            assert count[i][choice] > 0 "match of a queue with no completed cell";
            cover "match in a later iteration" !first;
            match[i].valid  := true;
            match[i].output := choice;
            out_matched[choice] := true;
            match[i].last   := count[i][choice] = 1;
            count[i][choice] := count[i][choice] - 1;

            -- Mutation 3 reads the last flag after the decrement.
            if MUTATION = 3 then
              match[i].last := count[i][choice] = 1;
            endif;

            if first then
              grant_pointer[choice] := (i + 1) % INPUTS;
              accept_pointer[i] := (choice + 1) % OUTPUTS;
            endif;
            if observing & i = watched_input & choice = watched_output then
              waiting := 0;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for j : output_t do
    granted[j].valid := false;
    undefine granted[j].input;
  endfor;
end;

-- ============================================================================
-- Grant port and egress
-- ============================================================================

procedure receive_grant(i : input_t; j : output_t; last : boolean);
begin
  if held[i][j] = 0 then
    error "grant for a queue that holds no cell";
  endif;
  if !last & held[i][j] < 2 then
    error "grant without the last flag for the final cell of a queue";
  endif;
  cover "last flag with an increment still in flight" last & held[i][j] >= 2;
  held[i][j] := held[i][j] - 1;
end;

procedure receive_cell(j : output_t);
begin
  if buffer[j] >= limit[j] then
    error "cell for a full egress buffer";
  endif;
  buffer[j] := buffer[j] + 1;
end;

-- credits at the end of cycle 8, grants in cycle 9
procedure close_matching();
var
  j : output_t;
begin
  for i : input_t do
    if match[i].valid then
      j := match[i].output;
      outstanding[j] := outstanding[j] + 1;
      receive_grant(i, j, match[i].last);
      receive_cell(j);
      undefine match[i].last;
    endif;
  endfor;
end;

-- The queue requested at the first grant step and lost the slot to another
-- queue of its output, or of its input while its output was eligible.
function passed_over(i : input_t; j : output_t) : boolean;
begin
  if !backlogged then
    return false;
  endif;
  if match[i].valid then
    if match[i].output = j then
      return false;
    endif;
    return out_eligible[j];
  endif;
  return out_matched[j];
end;

-- eligibility sample at the end of cycle 15
procedure close_slot();
begin
  if observing then
    if passed_over(watched_input, watched_output) then
      waiting := waiting + 1;
    endif;
    assert waiting <= FAIRNESS_BOUND "backlogged queue passed over too often";
    undefine backlogged;
  endif;

  for j : output_t do
    -- Mutation 2 lets an output with no free credit stay eligible.
    if MUTATION = 2 then
      out_eligible[j] := outstanding[j] <= capacity[j];
    else
      out_eligible[j] := outstanding[j] < capacity[j];
    endif;
    if outstanding[j] <= capacity[j] then
      limit[j] := capacity[j];
    endif;
    out_matched[j] := false;
  endfor;

  for i : input_t do
    sent[i] := false;
    match[i].valid := false;
    undefine match[i].output;
  endfor;
end;

-- ============================================================================
-- Slot schedule
-- ============================================================================

rule "clock"
  true
==>
  switch phase
  case 0, 2, 4, 6:
    grant_step();
    if observing & phase = 0 then
      backlogged := count[watched_input][watched_output] > 0;
    endif;
    if observing & phase = 4 then
      requested := count[watched_input][watched_output] > 0 & eligible(watched_output);
    endif;
  case 1, 3, 5, 7:
    accept_step(phase = 1);
    if observing & phase = 7 then
      if requested & count[watched_input][watched_output] > 0 then
        assert match[watched_input].valid | out_matched[watched_output] "match not maximal after four iterations";
      endif;
      undefine requested;
    endif;
  case 8:
    close_matching();
  case 9:
    close_slot();
  endswitch;

  if phase = 9 then
    phase := 0;
  else
    phase := phase + 1;
  endif;
endrule;

-- ============================================================================
-- Requests
-- ============================================================================

function held_cells(i : input_t) : 0..OUTPUTS * CELLS;
var
  cells : 0..OUTPUTS * CELLS;
begin
  cells := 0;
  for j : output_t do
    cells := cells + held[i][j];
  endfor;
  return cells;
end;

-- One message of one cell per input and slot, sent in the idle end of the
-- slot. Its increment can complete at any later point.
ruleset i : input_t; j : output_t do
  rule "request"
    phase = 9 & !sent[i] & !request[i].valid & held_cells(i) < cell_limit
  ==>
    held[i][j] := held[i][j] + 1;
    request[i].valid := true;
    request[i].output := j;
    sent[i] := true;
  endrule;
endruleset;

ruleset i : input_t do
  rule "increment completes"
    request[i].valid
  ==>
    count[i][request[i].output] := count[i][request[i].output] + 1;
    request[i].valid := false;
    undefine request[i].output;
  endrule;
endruleset;

-- ============================================================================
-- Credit return
-- ============================================================================

ruleset j : output_t do
  rule "cell leaves the egress buffer"
    buffer[j] > 0
  ==>
    if outstanding[j] = 0 then
      error "credit return for an output with no outstanding cell";
    endif;
    cover "credit of a full output returned during matching"
      phase <= 7 & !out_eligible[j] & capacity[j] = 1 & outstanding[j] = 1;
    buffer[j] := buffer[j] - 1;
    outstanding[j] := outstanding[j] - 1;
  endrule;
endruleset;

ruleset j : output_t; value : 1..CAPACITY_LIMIT do
  rule "capacity write"
    capacity_writes & capacity[j] != value
  ==>
    cover "capacity written below the outstanding cells" outstanding[j] > value;
    capacity[j] := value;
    if value > limit[j] then
      limit[j] := value;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset(capacity_value : credit_t);
begin
  phase := 0;
  for i : input_t do
    sent[i] := false;
    request[i].valid := false;
    undefine request[i].output;
    accept_pointer[i] := 0;
    match[i].valid := false;
    undefine match[i].output;
    undefine match[i].last;
    for j : output_t do
      held[i][j] := 0;
      count[i][j] := 0;
    endfor;
  endfor;
  for j : output_t do
    capacity[j] := capacity_value;
    limit[j] := capacity_value;
    outstanding[j] := 0;
    out_eligible[j] := false;
    grant_pointer[j] := 0;
    granted[j].valid := false;
    undefine granted[j].input;
    out_matched[j] := false;
    buffer[j] := 0;
  endfor;
  undefine backlogged;
  undefine requested;
end;

-- Capacity 1 on both outputs, as written before traffic starts, so that every
-- credit return decides the eligibility of the next slot.
ruleset watched_i : input_t; watched_j : output_t do
  startstate "capacity 1, fairness of one queue"
  begin
    reset(1);
    cell_limit := CELLS;
    capacity_writes := false;
    observing := true;
    watched_input := watched_i;
    watched_output := watched_j;
    waiting := 0;
  end;
endruleset;

-- CAPACITY is 0 after reset and written to 1 or 2 at any point.
startstate "capacity writes"
begin
  reset(0);
  cell_limit := 1;
  capacity_writes := true;
  observing := false;
  undefine watched_input;
  undefine watched_output;
  undefine waiting;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function in_flight(i : input_t; j : output_t) : cells_t;
begin
  if request[i].valid then
    if request[i].output = j then
      return 1;
    endif;
  endif;
  return 0;
end;

function undelivered(i : input_t; j : output_t) : cells_t;
begin
  if phase <= 8 & match[i].valid then
    if match[i].output = j then
      return 1;
    endif;
  endif;
  return 0;
end;

function output_matches(j : output_t) : 0..INPUTS;
var
  matches : 0..INPUTS;
begin
  matches := 0;
  for i : input_t do
    if match[i].valid then
      if match[i].output = j then
        matches := matches + 1;
      endif;
    endif;
  endfor;
  return matches;
end;

invariant "cells requested equal cells granted plus cells pending"
  forall i : input_t do
    forall j : output_t do
      held[i][j] = in_flight(i, j) + count[i][j] + undelivered(i, j)
    endforall
  endforall;

invariant "outstanding cells within the larger of old and new capacity"
  forall j : output_t do
    outstanding[j] <= limit[j]
  endforall;

invariant "at most one match per output"
  forall j : output_t do
    output_matches(j) <= 1
  endforall;

liveness "every cell can be granted and its credit returned"
  forall i : input_t do
    forall j : output_t do
      held[i][j] = 0
    endforall
  endforall
  & forall j : output_t do
    outstanding[j] = 0
  endforall;
