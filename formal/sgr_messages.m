-- ============================================================================
-- sgr_messages.m
-- Credit, buffer and row-grant message model
-- ============================================================================
--
-- Every step is one atomic message: a row issued by the scheduler, a flit
-- sent and written, a credit pulse, a grant, a discard, a row leaving egress,
-- and the core reset, hclk reset and MBIST start events. A message that its
-- receiver does not expect fails an assertion.
--
-- Sizes are cut to the point where requests first collide: three
-- contributors, three groups with masks {0,1}, {1,2} and {0,2}, buffers of
-- two slots (a write can meet a read in one buffer and the pointers wrap),
-- at most ROWS rows in flight and one egress entry. A flit is written in the
-- step that sends it and a credit pulse reaches its sender in the step that
-- sends it, so nothing is in flight on the wires. The model leaves out
-- pointer wrap at 128 slots, owed counts above two, flits tagged for a group
-- that does not contain their contributor, the length of the credit
-- hold-off, the stall counter, the group table crossing and all cycle
-- timing. ROW_NUMBERS is 1, so a row's flits are matched by tag only here and
-- by row number in sgr_tracker.m, which also models the cycles.
--
-- Environment events (core reset, hclk reset, MBIST start) are limited to
-- EVENTS per run. Once the budget is spent no reset can hide a deadlock, and
-- because a core reset restarts traffic from empty, every traffic state is
-- also reached with no budget left.

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  CONTRIBUTORS : 3;
  GROUPS       : 3;
  DEPTH        : 2;
  QUEUE        : 2;
  EGRESS       : 1;
  ROW_NUMBERS  : 1;
  EVENTS       : 1;
  ROWS         : 3;

  -- Senders keep each group's own order but interleave groups freely. This
  -- must deadlock on the ring {0,1}, {1,2}, {0,2}.
  RING_ORDER   : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  contributor : 0..CONTRIBUTORS-1;
  group       : 0..GROUPS-1;
  slot        : 0..DEPTH-1;
  row_number  : 0..ROW_NUMBERS-1;

  flit : record
    tag : group;
    row : row_number;
  end;

  sender : record
    in_reset : boolean;
    credits  : 0..DEPTH;
    pending  : array [0..QUEUE-1] of flit;
    queued   : 0..QUEUE;
  end;

  buffer : record
    full      : array [slot] of boolean;
    data      : array [slot] of flit;
    tag       : array [slot] of group;
    write_ptr : slot;
    read_ptr  : slot;
    count     : 0..DEPTH;
    owed      : 0..DEPTH;
  end;

  egress_row : record
    tag : group;
    row : row_number;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  senders      : array [contributor] of sender;
  buffers      : array [contributor] of buffer;
  enabled      : array [group] of boolean;
  last_grant   : group;
  issued       : array [group] of row_number;
  granted      : array [group] of row_number;
  left_egress  : array [group] of row_number;
  egress       : array [0..EGRESS-1] of egress_row;
  egress_count : 0..EGRESS;
  holdoff      : boolean;
  closed       : boolean;
  halted       : boolean;
  events_left  : 0..EVENTS;
  in_flight    : 0..ROWS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function member(g : group; c : contributor) : boolean;
begin
  return c != (g + 2) % CONTRIBUTORS;
end;

function next_row(r : row_number) : row_number;
begin
  return (r + 1) % ROW_NUMBERS;
end;

function head_valid(c : contributor) : boolean;
begin
  return buffers[c].count > 0;
end;

function head_tag(c : contributor) : group;
begin
  return buffers[c].tag[buffers[c].read_ptr];
end;

function ready(g : group) : boolean;
begin
  return enabled[g] &
         forall c : contributor do
           member(g, c) -> (head_valid(c) & head_tag(c) = g)
         endforall;
end;

function any_ready() : boolean;
begin
  return exists g : group do ready(g) endexists;
end;

-- Round robin starts one past the last granted group.
function chosen() : group;
var
  g : group;
begin
  for step : 1..GROUPS do
    g := (last_grant + step) % GROUPS;
    if ready(g) then
      return g;
    endif;
  endfor;
  error "no ready group";
  return g;
end;

function quiet() : boolean;
begin
  return forall c : contributor do
           senders[c].queued = 0 & buffers[c].count = 0
         endforall &
         egress_count = 0;
end;

function sendable(c : contributor; i : 0..QUEUE-1) : boolean;
begin
  if i >= senders[c].queued then
    return false;
  endif;
  if i = 0 then
    return true;
  endif;
  return RING_ORDER &
         forall j : 0..QUEUE-1 do
           j < i -> senders[c].pending[j].tag != senders[c].pending[i].tag
         endforall;
end;

-- Pop one flit from the head of a buffer and owe its credit.
procedure release_head(c : contributor);
begin
  alias b : buffers[c] do
    undefine b.data[b.read_ptr];
    undefine b.tag[b.read_ptr];
    b.full[b.read_ptr] := false;
    b.read_ptr := (b.read_ptr + 1) % DEPTH;
    b.count := b.count - 1;
    assert b.owed < DEPTH "owed count above buffer depth";
    b.owed := b.owed + 1;
  endalias;
end;

procedure clear_core();
begin
  for c : contributor do
    alias s : senders[c]; b : buffers[c] do
      s.in_reset := true;
      s.credits := 0;
      undefine s.pending;
      s.queued := 0;
      for k : slot do
        b.full[k] := false;
      endfor;
      undefine b.data;
      undefine b.tag;
      b.write_ptr := 0;
      b.read_ptr := 0;
      b.count := 0;
      b.owed := 0;
    endalias;
  endfor;
  undefine egress;
  egress_count := 0;
  last_grant := GROUPS - 1;
  for g : group do
    granted[g] := issued[g];
    left_egress[g] := issued[g];
  endfor;
  in_flight := 0;
  holdoff := true;
  closed := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for g : group do
    enabled[g] := true;
    issued[g] := 0;
  endfor;
  halted := false;
  events_left := EVENTS;
  clear_core();
end;

-- ----------------------------------------------------------------------------
-- Scheduler and senders
-- ----------------------------------------------------------------------------

-- One row is queued at every member in the same step, which is the global
-- row order.
ruleset g : group do
  rule "issue row"
    !halted & in_flight < ROWS &
    forall c : contributor do
      member(g, c) -> senders[c].queued < QUEUE
    endforall
  ==>
  begin
    for c : contributor do
      if member(g, c) then
        alias s : senders[c] do
          s.pending[s.queued].tag := g;
          s.pending[s.queued].row := issued[g];
          s.queued := s.queued + 1;
        endalias;
      endif;
    endfor;
    issued[g] := next_row(issued[g]);
    in_flight := in_flight + 1;
  end;
endruleset;

ruleset c : contributor; i : 0..QUEUE-1 do
  rule "send flit"
    !senders[c].in_reset & senders[c].credits > 0 & sendable(c, i)
  ==>
  var
    f : flit;
  begin
    alias s : senders[c]; b : buffers[c] do
      f := s.pending[i];
      s.credits := s.credits - 1;
      for j : 0..QUEUE-1 do
        if j >= i & j + 1 < s.queued then
          s.pending[j] := s.pending[j + 1];
        endif;
      endfor;
      s.queued := s.queued - 1;
      undefine s.pending[s.queued];

      -- Ingress is closed after MBIST and the flit is dropped.
      if !closed then
        assert b.count < DEPTH "flit without a credit";
        assert !b.full[b.write_ptr] "slot written while it holds an unread flit";
        b.full[b.write_ptr] := true;
        b.data[b.write_ptr] := f;
        b.tag[b.write_ptr] := f.tag;
        b.write_ptr := (b.write_ptr + 1) % DEPTH;
        b.count := b.count + 1;
      endif;
    endalias;
  end;
endruleset;

ruleset c : contributor do
  rule "sender leaves reset"
    senders[c].in_reset
  ==>
  begin
    senders[c].in_reset := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Ingress and credit return
-- ----------------------------------------------------------------------------

ruleset c : contributor do
  rule "credit pulse"
    !holdoff & !closed & buffers[c].owed > 0
  ==>
  begin
    assert !senders[c].in_reset "credit pulse to a sender in reset";
    assert senders[c].credits < DEPTH "credit pulse when none is owed";
    buffers[c].owed := buffers[c].owed - 1;
    senders[c].credits := senders[c].credits + 1;
  end;
endruleset;

-- The hold-off ends only after every sender has left reset, which is the
-- senders' obligation to leave reset within the hold-off.
rule "credit hold-off ends"
  holdoff &
  forall c : contributor do !senders[c].in_reset endforall
==>
begin
  for c : contributor do
    buffers[c].owed := DEPTH;
  endfor;
  holdoff := false;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------

rule "grant"
  any_ready() & egress_count < EGRESS
==>
var
  g : group;
begin
  g := chosen();
  for c : contributor do
    if member(g, c) then
      alias b : buffers[c] do
        assert b.full[b.read_ptr] "grant of a head that is not there";
        assert b.data[b.read_ptr].tag = g "row holds a flit of another group";
        assert b.data[b.read_ptr].row = granted[g] "row holds a flit of another row";
      endalias;
      release_head(c);
    endif;
  endfor;
  egress[egress_count].tag := g;
  egress[egress_count].row := granted[g];
  egress_count := egress_count + 1;
  granted[g] := next_row(granted[g]);
  last_grant := g;
  in_flight := in_flight - 1;
end;

ruleset c : contributor do
  rule "discard head"
    head_valid(c) &
    (!enabled[head_tag(c)] | !member(head_tag(c), c))
  ==>
  begin
    assert halted "discard without an hclk reset";
    release_head(c);
  end;
endruleset;

rule "row leaves egress"
  egress_count > 0
==>
begin
  assert egress[0].row = left_egress[egress[0].tag] "rows leave out of grant order";
  left_egress[egress[0].tag] := next_row(left_egress[egress[0].tag]);
  for j : 0..EGRESS-1 do
    if j + 1 < egress_count then
      egress[j] := egress[j + 1];
    endif;
  endfor;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
end;

-- ----------------------------------------------------------------------------
-- Resets and MBIST
-- ----------------------------------------------------------------------------

-- Core reset is always allowed once ingress is closed, since only a core
-- reset opens it again.
rule "core reset"
  events_left > 0 | closed
==>
begin
  if !closed then
    events_left := events_left - 1;
  endif;
  clear_core();
end;

rule "hclk reset"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  for g : group do
    enabled[g] := false;
  endfor;
  halted := true;
end;

-- Software enables the groups again only once traffic has stopped and the
-- engine is empty, and all contributors restart at a common row.
rule "groups enabled again"
  halted & quiet()
==>
begin
  for g : group do
    enabled[g] := true;
    granted[g] := issued[g];
    left_egress[g] := issued[g];
  endfor;
  in_flight := 0;
  halted := false;
end;

rule "MBIST starts"
  events_left > 0 & !closed &
  forall c : contributor do buffers[c].count = 0 endforall
==>
begin
  events_left := events_left - 1;
  closed := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  closed |
  forall c : contributor do
    senders[c].credits + buffers[c].count + buffers[c].owed =
      (holdoff ? 0 : DEPTH)
  endforall;

invariant "slot state matches count"
  forall c : contributor do
    buffers[c].count =
      (buffers[c].full[0] ? 1 : 0) + (buffers[c].full[1] ? 1 : 0)
  endforall;

liveness "every row completes"
  quiet();
