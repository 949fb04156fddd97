-- Sandpoint-D2D reorder banks and merge, one rule per core clock edge, at the
-- smallest size at which requests collide: two banks, two destinations, a window
-- of two (two slots per destination), sequences modulo 8.
--
-- Each edge takes nondeterministic inputs: at most one arrival per bank into its
-- arrival register (never on two edges in a row), whether the merge may pick
-- (an egress credit is held and no configuration response waits) and, when two
-- destinations are ready, which one round robin picks. An arriving word is a
-- copy of a flit between three behind and one ahead of the expected sequence;
-- flits further behind are dropped by the window check like these. The flit's
-- identity travels as a ghost position modulo 16 with every word, queue entry
-- and SRAM cell, and the read data is checked at the pick edge, since nothing
-- can change it before edge 4. Egress staging, the restart clear and the side
-- SRAM are left out; no DATA word of a stream is in the pipeline when that
-- stream restarts (messages.m).
--
-- The merge must not move a destination's expected sequence so far past a word
-- in the pipeline that it would alias; with 8-bit sequences that would take
-- about 240 deliveries while the word waits, which the queue bound rules out.

const
  DEST_COUNT: 2;
  WINDOW: 2;
  SEQ_MOD: 8;
  POS_MOD: 16;                             -- ghost flit position
  QUEUE_DEPTH: 4;
  URGENT: 2;                               -- queue level at which the write wins
  BEHIND: 3;                               -- oldest copy that may arrive
  CHOICES: DEST_COUNT * (BEHIND + WINDOW);

type
  Bank: 0..1;
  Dest: 0..DEST_COUNT-1;
  Slot: 0..WINDOW-1;
  Pos: 0..POS_MOD-1;
  Depth: 0..QUEUE_DEPTH;
  Choice: 0..CHOICES;                      -- 0 is no arrival

  Word: record
    valid: boolean;
    dest: Dest;
    pos: Pos;                              -- sequence is pos modulo SEQ_MOD
  end;

  Cell: record
    written: boolean;
    pos: Pos;
  end;

  Queue: record
    count: Depth;
    entry: array [0..QUEUE_DEPTH-1] of Word;
  end;

var
  expected: array [Dest] of Pos;           -- the merge's register, ghost-extended
  head: array [Bank] of array [Dest] of array [Slot] of boolean;
  sram: array [Bank] of array [Dest] of array [Slot] of Cell;
  queue: array [Bank] of Queue;
  arrival: array [Bank] of Word;
  notice: array [Bank] of Word;

-- HELPERS

function seq_of(p: Pos): 0..SEQ_MOD-1;
begin
  return p % SEQ_MOD;
end;

function seq_distance(a: Pos; b: Pos): 0..SEQ_MOD-1;
begin
  return (seq_of(a) + SEQ_MOD - seq_of(b)) % SEQ_MOD;
end;

function slot_of(p: Pos): Slot;
begin
  return p % WINDOW;
end;

-- the window check of the arrival register and of the notice bypass
function in_window(p: Pos; e: Pos): boolean;
begin
  return seq_distance(p, e) < WINDOW;
end;

function urgent(b: Bank): boolean;
begin
  return queue[b].count >= URGENT;
end;

-- bank b can serve the expected flit of d this cycle
function holds(b: Bank; d: Dest): boolean;
begin
  if urgent(b) then
    return false;
  endif;
  if head[b][d][slot_of(expected[d])] then
    return true;
  endif;
  if notice[b].valid then
    if notice[b].dest = d & seq_of(notice[b].pos) = seq_of(expected[d]) then
      return true;
    endif;
  endif;
  return false;
end;

function ready(d: Dest): boolean;
begin
  return exists b: Bank do holds(b, d) endexists;
end;

-- a pick of d would move expected[d] onto the alias of a word still in the pipeline
function alias_hazard(d: Dest): boolean;
begin
  for b: Bank do
    if arrival[b].valid then
      if arrival[b].dest = d & seq_distance(expected[d], arrival[b].pos) = SEQ_MOD - WINDOW then
        return true;
      endif;
    endif;
    if notice[b].valid then
      if notice[b].dest = d & seq_distance(expected[d], notice[b].pos) = SEQ_MOD - WINDOW then
        return true;
      endif;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count then
        if queue[b].entry[i].dest = d &
           seq_distance(expected[d], queue[b].entry[i].pos) = SEQ_MOD - WINDOW then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function eligible(d: Dest): boolean;
begin
  return ready(d) & !alias_hazard(d);
end;

function lowest_bank(d: Dest): Bank;
begin
  for b: Bank do
    if holds(b, d) then
      return b;
    endif;
  endfor;
  error "no bank holds the picked flit";
end;

procedure enqueue(b: Bank; w: Word);
begin
  if queue[b].count = QUEUE_DEPTH then
    error "write queue overflow";
  endif;
  queue[b].entry[queue[b].count] := w;
  queue[b].count := queue[b].count + 1;
end;

procedure dequeue(b: Bank; i: Depth);
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i & j + 1 < queue[b].count then
      queue[b].entry[j] := queue[b].entry[j + 1];
    endif;
  endfor;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
end;

procedure write_cell(b: Bank; w: Word);
begin
  sram[b][w.dest][slot_of(w.pos)].written := true;
  sram[b][w.dest][slot_of(w.pos)].pos := w.pos;
end;

-- bank read at the pick edge: the newest queued word for the address, else the SRAM
procedure read_bank(b: Bank; d: Dest);
var k: Slot;
var found: boolean;
var data: Pos;
begin
  k := slot_of(expected[d]);
  found := false;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue[b].count then
      if queue[b].entry[i].dest = d & slot_of(queue[b].entry[i].pos) = k then
        found := true;
        data := queue[b].entry[i].pos;
      endif;
    endif;
  endfor;
  if found then
    for j := QUEUE_DEPTH-1 to 0 by -1 do
      if j < queue[b].count then
        if queue[b].entry[j].dest = d & slot_of(queue[b].entry[j].pos) = k then
          dequeue(b, j);
        endif;
      endif;
    endfor;
  else
    if !sram[b][d][k].written then
      error "bank read of a slot that was never written";
    endif;
    data := sram[b][d][k].pos;
  endif;
  if data != expected[d] then
    error "the read data is not the flit picked";
  endif;
end;

function choice_word(c: Choice): Word;
var w: Word;
var offset: 0..BEHIND+WINDOW-1;
begin
  undefine w;
  w.valid := c != 0;
  if c != 0 then
    w.dest := (c - 1) / (BEHIND + WINDOW);
    offset := (c - 1) % (BEHIND + WINDOW);
    w.pos := (expected[w.dest] + POS_MOD - BEHIND + offset) % POS_MOD;
  endif;
  return w;
end;

-- SRAM contents that no head bit or notice refers to are dead
procedure forget_dead_cells();
begin
  for b: Bank do
    for d: Dest do
      for k: Slot do
        if !head[b][d][k] then
          if !(notice[b].valid & notice[b].dest = d & slot_of(notice[b].pos) = k) then
            sram[b][d][k].written := false;
            undefine sram[b][d][k].pos;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- Shift d's positions down by one so that the merge expects 0 again. Only the
-- distances matter, so this keeps one state for every absolute position.
procedure rotate(d: Dest);
var h: array [Slot] of boolean;
var c: array [Slot] of Cell;
begin
  for b: Bank do
    if arrival[b].valid then
      if arrival[b].dest = d then
        arrival[b].pos := (arrival[b].pos + POS_MOD - 1) % POS_MOD;
      endif;
    endif;
    if notice[b].valid then
      if notice[b].dest = d then
        notice[b].pos := (notice[b].pos + POS_MOD - 1) % POS_MOD;
      endif;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count then
        if queue[b].entry[i].dest = d then
          queue[b].entry[i].pos := (queue[b].entry[i].pos + POS_MOD - 1) % POS_MOD;
        endif;
      endif;
    endfor;
    for k: Slot do
      h[k] := head[b][d][(k + 1) % WINDOW];
      c[k] := sram[b][d][(k + 1) % WINDOW];
      if c[k].written then
        c[k].pos := (c[k].pos + POS_MOD - 1) % POS_MOD;
      endif;
    endfor;
    head[b][d] := h;
    sram[b][d] := c;
  endfor;
  expected[d] := 0;
end;

-- START

startstate "empty"
begin
  for d: Dest do
    expected[d] := 0;
  endfor;
  for b: Bank do
    for d: Dest do
      for k: Slot do
        head[b][d][k] := false;
        sram[b][d][k].written := false;
        undefine sram[b][d][k].pos;
      endfor;
    endfor;
    queue[b].count := 0;
    undefine queue[b].entry;
    undefine arrival[b];
    arrival[b].valid := false;
    undefine notice[b];
    notice[b].valid := false;
  endfor;
end;

-- CLOCK EDGE

-- one rule firing is one edge; choose is round robin's choice among the ready
-- destinations, or DEST_COUNT for no pick (no egress credit, or a response waits)
ruleset in0: Choice; in1: Choice; choose: 0..DEST_COUNT do
  rule "clock edge"
    (in0 = 0 | !arrival[0].valid) & (in1 = 0 | !arrival[1].valid) &
    (choose = DEST_COUNT | eligible(choose))
  ==>
  var picked: boolean;
  var d_pick: Dest;
  var b_pick: Bank;
  var next_expected: array [Dest] of Pos;
  var next_notice: array [Bank] of Word;
  var incoming: array [Bank] of Word;
  var behind: Pos;
  begin
    -- pick and bank read
    picked := choose != DEST_COUNT;
    if picked then
      d_pick := choose;
    endif;
    next_expected := expected;
    if picked then
      b_pick := lowest_bank(d_pick);
      read_bank(b_pick, d_pick);
      next_expected[d_pick] := (expected[d_pick] + 1) % POS_MOD;
    endif;

    -- arrival registers: window check, then SRAM write or queue
    for b: Bank do
      undefine next_notice[b];
      next_notice[b].valid := false;
      if arrival[b].valid then
        if in_window(arrival[b].pos, expected[arrival[b].dest]) then
          next_notice[b] := arrival[b];
        endif;
      endif;
    endfor;
    for b: Bank do
      if picked & b = b_pick then
        if next_notice[b].valid then
          enqueue(b, next_notice[b]);
        endif;
      elsif queue[b].count > 0 then
        write_cell(b, queue[b].entry[0]);
        dequeue(b, 0);
        if next_notice[b].valid then
          enqueue(b, next_notice[b]);
        endif;
      elsif next_notice[b].valid then
        write_cell(b, next_notice[b]);
      endif;
    endfor;

    -- head tables: clear the picked slot in every bank, then the notices
    if picked then
      for b: Bank do
        head[b][d_pick][slot_of(expected[d_pick])] := false;
      endfor;
    endif;
    for b: Bank do
      if notice[b].valid then
        if in_window(notice[b].pos, next_expected[notice[b].dest]) then
          behind := (next_expected[notice[b].dest] + POS_MOD - notice[b].pos) % POS_MOD;
          if behind != 0 & behind <= POS_MOD - WINDOW then
            error "a stale copy set a head table slot";
          endif;
          head[b][notice[b].dest][slot_of(notice[b].pos)] := true;
        endif;
      endif;
    endfor;

    -- registers
    incoming[0] := choice_word(in0);
    incoming[1] := choice_word(in1);
    expected := next_expected;
    notice := next_notice;
    arrival := incoming;
    forget_dead_cells();
    if picked then
      rotate(d_pick);
    endif;
  end;
endruleset;

liveness "every flit held in a bank is delivered"
  forall b: Bank do
    queue[b].count = 0 & !arrival[b].valid & !notice[b].valid &
    forall d: Dest do forall k: Slot do !head[b][d][k] endforall endforall
  endforall;
