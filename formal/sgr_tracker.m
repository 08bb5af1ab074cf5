-- ============================================================================
-- sgr_tracker.m
-- Cycle model of the ingress and tracker pipeline
-- ============================================================================
--
-- One rule firing is one core_clk cycle: the inputs of the cycle are chosen,
-- the tracker decides from registered state only, and every register takes
-- its next value at the closing edge. Edge numbers below count from the cycle
-- in which a flit is presented (cycle 0).
--
--   edge 1  write command register (valid, slot, tag), write pointer advance
--   edge 2  tag FIFO write, head and next-head registers, slice write register
--   edge 3  macro write, read command register, read pointer advance, owed count
--   edge 4  macro read
--
-- Group 0 spans contributors 0 and 1 and group 1 holds contributor 2 alone,
-- so both groups can be ready in one cycle. Buffers hold three slots, the
-- fewest at which the next head is taken from the tag FIFO itself. The
-- stages after the macro read have a fixed latency and no state that the
-- tracker reads, so they are left out and the completed-row bound is checked
-- at the grant edge (edge 3 at the latest, plus one edge per row granted
-- ahead). The model leaves out resets, MBIST, the group table crossing and
-- discards, and holds every group enabled. Row numbers are kept modulo
-- ROW_NUMBERS.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CONTRIBUTORS : 3;
  GROUPS       : 2;
  DEPTH        : 3;
  ROWS         : 3;
  ROW_NUMBERS  : 4;
  DECISION     : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  contributor : 0..CONTRIBUTORS-1;
  group       : 0..GROUPS-1;
  slot        : 0..DEPTH-1;
  row_number  : 0..ROW_NUMBERS-1;
  cycles      : 0..7;
  issue_code  : 0..GROUPS;
  slot_state  : enum { free, written, granted };

  lane : record
    -- sender
    credits    : 0..DEPTH;
    pending    : boolean;
    pend_tag   : group;
    pend_row   : row_number;

    -- edge 1
    cmd_valid  : boolean;
    cmd_slot   : slot;
    cmd_tag    : group;
    cmd_row    : row_number;
    write_ptr  : slot;

    -- edge 2
    tags       : array [slot] of group;
    count      : 0..DEPTH;
    read_ptr   : slot;
    head_valid : boolean;
    head_tag   : group;
    next_valid : boolean;
    next_tag   : group;
    state      : array [slot] of slot_state;
    wr_valid   : boolean;
    wr_slot    : slot;
    wr_row     : row_number;

    -- edge 3
    memory     : array [slot] of row_number;
    owed       : 0..DEPTH;
    credit     : boolean;
    rd_slot    : slot;
  end;

  row : record
    tag       : group;
    number    : row_number;
    presented : array [contributor] of boolean;
    complete  : boolean;
    age       : cycles;
    waits     : cycles;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  lanes      : array [contributor] of lane;
  rows       : array [0..ROWS-1] of row;
  row_count  : 0..ROWS;
  next_issue : row_number;
  last_grant : group;
  rd_valid   : boolean;
  rd_group   : group;
  rd_row     : row_number;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function member(g : group; c : contributor) : boolean;
begin
  return (g = 0 & c != 2) | (g = 1 & c = 2);
end;

function ready(g : group) : boolean;
begin
  return forall c : contributor do
           member(g, c) -> (lanes[c].head_valid & lanes[c].head_tag = g)
         endforall;
end;

function oldest(g : group) : 0..ROWS-1;
begin
  for r : 0..ROWS-1 do
    if r < row_count & rows[r].tag = g then
      return r;
    endif;
  endfor;
  error "granted group has no row in flight";
  return 0;
end;

function shares(a : 0..ROWS-1; b : 0..ROWS-1) : boolean;
begin
  return exists c : contributor do
           member(rows[a].tag, c) & member(rows[b].tag, c)
         endexists;
end;

-- ----------------------------------------------------------------------------
-- Start, after the credit hold-off
-- ----------------------------------------------------------------------------

startstate "running"
begin
  for c : contributor do
    alias l : lanes[c] do
      l.credits := 0;
      l.pending := false;
      undefine l.pend_tag;
      undefine l.pend_row;
      l.cmd_valid := false;
      undefine l.cmd_slot;
      undefine l.cmd_tag;
      undefine l.cmd_row;
      l.write_ptr := 0;
      undefine l.tags;
      l.count := 0;
      l.read_ptr := 0;
      l.head_valid := false;
      undefine l.head_tag;
      l.next_valid := false;
      undefine l.next_tag;
      for k : slot do
        l.state[k] := free;
      endfor;
      l.wr_valid := false;
      undefine l.wr_slot;
      undefine l.wr_row;
      undefine l.memory;
      l.owed := DEPTH;
      l.credit := false;
      undefine l.rd_slot;
    endalias;
  endfor;
  undefine rows;
  row_count := 0;
  next_issue := 0;
  last_grant := GROUPS - 1;
  rd_valid := false;
  undefine rd_group;
  undefine rd_row;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

-- issue = GROUPS issues no row. send[c] presents contributor c's pending
-- flit if it holds a credit.
ruleset issue : issue_code; send0 : boolean; send1 : boolean; send2 : boolean do
  rule "cycle"
    (issue = GROUPS |
     (row_count < ROWS &
      forall c : contributor do member(issue, c) -> !lanes[c].pending endforall))
  ==>
  var
    send       : array [contributor] of boolean;
    grant      : boolean;
    grant_tag  : group;
    grant_row  : 0..ROWS-1;
    g          : group;
    pop        : boolean;
    push       : boolean;
    remaining  : 0..DEPTH;
    done       : boolean;
  begin
    send[0] := send0;
    send[1] := send1;
    send[2] := send2;

    -- decision in cycle 2, registered state only
    grant := false;
    for step : 1..GROUPS do
      g := (last_grant + step) % GROUPS;
      if !grant & ready(g) then
        grant := true;
        grant_tag := g;
      endif;
    endfor;

    -- completed-row bound
    if grant then
      grant_row := oldest(grant_tag);
      assert rows[grant_row].complete "row granted before it is complete";
      assert rows[grant_row].age <= DECISION + rows[grant_row].waits
             "completed row granted late";
    endif;

    -- edge 4: macro read
    if rd_valid then
      for c : contributor do
        if member(rd_group, c) then
          alias l : lanes[c] do
            assert !(l.wr_valid & l.wr_slot = l.rd_slot)
                   "macro read and write on one slot in one cycle";
            assert !isundefined(l.memory[l.rd_slot]) "slot read before it is written";
            assert l.memory[l.rd_slot] = rd_row "row reads another row's flit";
            l.state[l.rd_slot] := free;
            undefine l.memory[l.rd_slot];
            undefine l.rd_slot;
          endalias;
        endif;
      endfor;
    endif;

    -- edge 3: read command, pointer and owed count
    rd_valid := grant;
    if grant then
      rd_group := grant_tag;
      rd_row := rows[grant_row].number;
      last_grant := grant_tag;
    else
      undefine rd_group;
      undefine rd_row;
    endif;

    for c : contributor do
      alias l : lanes[c] do
        pop := grant & member(grant_tag, c);
        push := l.cmd_valid;

        -- credit pulse from the registered owed count
        if l.credit then
          assert l.credits < DEPTH "credit pulse when none is owed";
          l.credits := l.credits + 1;
        endif;
        l.credit := l.owed > 0;
        if l.owed > 0 then
          l.owed := l.owed - 1;
        endif;

        if pop then
          assert l.state[l.read_ptr] = written "grant of a head that is not there";
          l.state[l.read_ptr] := granted;
          l.rd_slot := l.read_ptr;
          undefine l.tags[l.read_ptr];
          l.read_ptr := (l.read_ptr + 1) % DEPTH;
          l.count := l.count - 1;
          l.owed := l.owed + 1;
        endif;

        -- Macro write at edge 3, one edge behind the tag FIFO. A head granted
        -- in cycle 2 is written at the grant edge and read at edge 4, with no
        -- edge to spare.
        if l.wr_valid then
          assert isundefined(l.memory[l.wr_slot])
                 "slot written while it holds an unread flit";
          l.memory[l.wr_slot] := l.wr_row;
        endif;

        -- edge 2: tag FIFO write and slice write register
        l.wr_valid := push;
        if push then
          assert l.state[l.cmd_slot] = free "tag FIFO slot reused before its read";
          l.state[l.cmd_slot] := written;
          l.tags[l.cmd_slot] := l.cmd_tag;
          l.count := l.count + 1;
          l.wr_slot := l.cmd_slot;
          l.wr_row := l.cmd_row;
        else
          undefine l.wr_slot;
          undefine l.wr_row;
        endif;

        -- Head and next head. A pop moves the prefetched next head up, and
        -- an empty slot in either register is filled from the write command.
        -- The count of entries left before the push decides which one.
        remaining := l.count - (push ? 1 : 0);
        if pop then
          l.head_valid := l.next_valid;
          if l.next_valid then
            l.head_tag := l.next_tag;
          endif;
          if remaining >= 2 then
            l.next_valid := true;
            l.next_tag := l.tags[(l.read_ptr + 1) % DEPTH];
          else
            l.next_valid := false;
            undefine l.next_tag;
          endif;
        endif;
        if push then
          if !l.head_valid then
            l.head_valid := true;
            l.head_tag := l.cmd_tag;
          elsif !l.next_valid then
            l.next_valid := true;
            l.next_tag := l.cmd_tag;
          endif;
        endif;
        if !l.head_valid then
          undefine l.head_tag;
        endif;
        if !l.next_valid then
          undefine l.next_tag;
        endif;

        -- edge 1: write command and pointer
        if send[c] & l.pending & l.credits > 0 then
          assert l.count < DEPTH "flit without a credit";
          l.cmd_valid := true;
          l.cmd_slot := l.write_ptr;
          l.cmd_tag := l.pend_tag;
          l.cmd_row := l.pend_row;
          l.write_ptr := (l.write_ptr + 1) % DEPTH;
          l.credits := l.credits - 1;
          l.pending := false;
          undefine l.pend_tag;
          undefine l.pend_row;
          for r : 0..ROWS-1 do
            if r < row_count & rows[r].number = l.cmd_row then
              rows[r].presented[c] := true;
            endif;
          endfor;
        else
          l.cmd_valid := false;
          undefine l.cmd_slot;
          undefine l.cmd_tag;
          undefine l.cmd_row;
        endif;
      endalias;
    endfor;

    -- row bookkeeping
    for r : 0..ROWS-1 do
      if r < row_count & rows[r].complete then
        rows[r].age := rows[r].age + 1;
        if grant & r != grant_row then
          rows[r].waits := rows[r].waits + 1;
        endif;
      endif;
    endfor;
    if grant then
      for r : 0..ROWS-2 do
        if r >= grant_row & r + 1 < row_count then
          rows[r] := rows[r + 1];
        endif;
      endfor;
      row_count := row_count - 1;
      undefine rows[row_count];
    endif;

    -- A row completes in the cycle its last flit is presented, once every
    -- row ahead of it on a shared contributor is complete.
    for r : 0..ROWS-1 do
      if r < row_count & !rows[r].complete then
        done := forall c : contributor do
                  member(rows[r].tag, c) -> rows[r].presented[c]
                endforall;
        for q : 0..ROWS-1 do
          if q < r & shares(q, r) & !rows[q].complete then
            done := false;
          endif;
        endfor;
        if done then
          rows[r].complete := true;
          rows[r].age := 0;
          rows[r].waits := 0;
        endif;
      endif;
    endfor;

    -- scheduler, global row order
    if issue != GROUPS then
      rows[row_count].tag := issue;
      rows[row_count].number := next_issue;
      for c : contributor do
        rows[row_count].presented[c] := !member(issue, c);
        if member(issue, c) then
          lanes[c].pending := true;
          lanes[c].pend_tag := issue;
          lanes[c].pend_row := next_issue;
        endif;
      endfor;
      rows[row_count].complete := false;
      undefine rows[row_count].age;
      undefine rows[row_count].waits;
      row_count := row_count + 1;
      next_issue := (next_issue + 1) % ROW_NUMBERS;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "head registers match the tag FIFO"
  forall c : contributor do
    lanes[c].head_valid = (lanes[c].count > 0) &
    lanes[c].next_valid = (lanes[c].count > 1) &
    (lanes[c].head_valid -> lanes[c].head_tag = lanes[c].tags[lanes[c].read_ptr]) &
    (lanes[c].next_valid ->
       lanes[c].next_tag = lanes[c].tags[(lanes[c].read_ptr + 1) % DEPTH])
  endforall;

invariant "credits conserved"
  forall c : contributor do
    lanes[c].credits + (lanes[c].cmd_valid ? 1 : 0) + lanes[c].count +
    lanes[c].owed + (lanes[c].credit ? 1 : 0) = DEPTH
  endforall;

invariant "complete rows wait only behind grants"
  forall r : 0..ROWS-1 do
    (r < row_count & rows[r].complete) ->
      rows[r].age <= DECISION + rows[r].waits
  endforall;

liveness "every row leaves"
  row_count = 0 & !rd_valid;
