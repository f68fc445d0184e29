-- ============================================================================
-- admission_pipeline.m  Admission pipeline, cycle by cycle
-- ============================================================================
-- expect: pass

-- Stages after S0 are S1 (read issued), S1R (EBR output register), S2
-- (decode), S3 (next state), S3C (chain-step inputs), S3B (release
-- decision), S4 (vote and encode) and W (registered write). A read in S1 and
-- a write in W of the same cycle meet at one clock edge, so the reading pass
-- gets the old word.
--
-- Sequence numbers are kept relative to the oldest unacknowledged one and the
-- credit limit relative to that of the data class, because their modular
-- arithmetic belongs to the transport message model. The order index of an
-- entry on the ordered connection is kept as its age, the number of newer
-- live entries of its connection.
-- A pass computes its next state from the words it read, so a pass whose
-- words were written after its read is flagged as stale.

const
  CONNS:         2;
  SLOTS:         3;
  QUOTA:         2;
  WINDOW:        2;
  STAGES:        8;
  INTERLOCK:     7;      -- S0 waits while its connection is in S1 .. S4
  ALLOC_IN_S3:   false;  -- slot found free in S3 and taken in S4
  CHECK_STAGE:   4;      -- S3
  TAKE_STAGE:    7;      -- S4
  SCRUB_OUTSIDE: false;  -- scrub read and write-back outside the pipeline
  SCRUB_DELAY:   2;

type
  conn_t:   0..CONNS-1;
  class_t:  0..1;
  slot_t:   scalarset(SLOTS);
  seq_t:    0..QUOTA;
  count_t:  0..QUOTA;
  age_t:    0..QUOTA-1;
  stage_t:  1..STAGES;
  wait_t:   0..STAGES+1;
  delay_t:  0..SCRUB_DELAY;
  kind_t:   enum { NEW, ACK, CREDIT, COMMAND, SCRUB };
  estate_t: enum { FREE, WAITING, SENT };

  entry_t: record
    state:    estate_t;
    conn:     conn_t;
    class:    class_t;
    seq:      seq_t;
    age:      age_t;
    has_next: boolean;
    next:     slot_t;
  end;

  list_t: record
    empty:    boolean;
    head:     slot_t;
    tail:     slot_t;
    length:   count_t;
    released: count_t;
  end;

  conn_rec_t: record
    open:  boolean;
    held:  count_t;
    limit: seq_t;
    lists: array [class_t] of list_t;
  end;

  pass_t: record
    valid:    boolean;
    kind:     kind_t;
    conn:     conn_t;
    class:    class_t;
    has_slot: boolean;
    slot:     slot_t;
    stale:    boolean;
  end;

var
  table:      array [conn_t] of conn_rec_t;
  entries:    array [slot_t] of entry_t;
  free:       array [slot_t] of boolean;
  s0:         pass_t;
  s0_wait:    wait_t;
  pipe:       array [stage_t] of pass_t;
  scrub:      pass_t;
  scrub_age:  delay_t;
  scrub_next: conn_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function ordered(c: conn_t): boolean;
begin
  return c = 0;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure free_entry(s: slot_t);
begin
  if entries[s].state != FREE & ordered(entries[s].conn) then
    for j: slot_t do
      if j != s & entries[j].state != FREE & entries[j].conn = entries[s].conn then
        if entries[j].age > entries[s].age then entries[j].age := entries[j].age - 1; endif;
      endif;
    endfor;
  endif;
  undefine entries[s];
  entries[s].state := FREE;
  free[s] := true;
end;

function any_free(): boolean;
begin
  return exists s: slot_t do free[s] endexists;
end;

-- n-th entry of a class list, counted from the head
function list_slot(c: conn_t; k: class_t; n: count_t): slot_t;
var s: slot_t;
begin
  s := table[c].lists[k].head;
  for i: count_t do
    if i < n then s := entries[s].next; endif;
  endfor;
  return s;
end;

function admissible(c: conn_t; k: class_t; q: seq_t): boolean;
begin
  return q < WINDOW & (k = 1 -> q < table[c].limit);
end;

-- ============================================================================
-- Pass semantics at W
-- ============================================================================

procedure release(c: conn_t; k: class_t);
var s: slot_t;
begin
  s := list_slot(c, k, table[c].lists[k].released);
  assert entries[s].state = WAITING "release of an entry that is not waiting";
  assert admissible(c, k, entries[s].seq) "release outside window or credit";
  entries[s].state := SENT;
  table[c].lists[k].released := table[c].lists[k].released + 1;
end;

-- release every admitted entry, oldest first on the ordered connection
procedure advance(c: conn_t);
var
  pending: array [class_t] of boolean;
  heads:   array [class_t] of slot_t;
  pick:    class_t;
begin
  if !table[c].open then return; endif;
  for step: 0..2*QUOTA do
    for k: class_t do
      pending[k] := table[c].lists[k].released < table[c].lists[k].length;
      if pending[k] then
        heads[k] := list_slot(c, k, table[c].lists[k].released);
      endif;
    endfor;
    if ordered(c) then
      if pending[0] | pending[1] then
        if pending[0] & pending[1] then
          if entries[heads[0]].age > entries[heads[1]].age then pick := 0; else pick := 1; endif;
        elsif pending[0] then
          pick := 0;
        else
          pick := 1;
        endif;
        if admissible(c, pick, entries[heads[pick]].seq) then release(c, pick); endif;
      endif;
    else
      for k: class_t do
        if pending[k] then
          if admissible(c, k, entries[heads[k]].seq) then release(c, k); endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure abort(c: conn_t);
var s: slot_t;
begin
  for k: class_t do
    for i: count_t do
      if i < table[c].lists[k].length then
        s := table[c].lists[k].head;
        if entries[s].has_next then table[c].lists[k].head := entries[s].next; endif;
        free_entry(s);
      endif;
    endfor;
    table[c].lists[k].empty := true;
    table[c].lists[k].length := 0;
    table[c].lists[k].released := 0;
    undefine table[c].lists[k].head;
    undefine table[c].lists[k].tail;
  endfor;
  table[c].held := 0;
  table[c].limit := 0;
  table[c].open := false;
end;

procedure apply(p: pass_t);
var c: conn_t; k: class_t; s: slot_t; h: slot_t;
begin
  c := p.conn;
  switch p.kind
  case NEW:
    k := p.class;
    if !p.has_slot then
      -- dropped for want of a slot
    elsif !table[c].open | table[c].held >= QUOTA then
      free[p.slot] := true;
    else
      s := p.slot;
      assert entries[s].state = FREE "new packet overwrites a live entry";
      if ordered(c) then
        for j: slot_t do
          if entries[j].state != FREE & entries[j].conn = c then
            entries[j].age := entries[j].age + 1;
          endif;
        endfor;
        entries[s].age := 0;
      endif;
      entries[s].state := WAITING;
      entries[s].conn := c;
      entries[s].class := k;
      entries[s].seq := table[c].lists[k].length;
      entries[s].has_next := false;
      if table[c].lists[k].empty then
        table[c].lists[k].empty := false;
        table[c].lists[k].head := s;
      else
        entries[table[c].lists[k].tail].has_next := true;
        entries[table[c].lists[k].tail].next := s;
      endif;
      table[c].lists[k].tail := s;
      table[c].lists[k].length := table[c].lists[k].length + 1;
      table[c].held := table[c].held + 1;
      advance(c);
    endif;
  case ACK:
    k := p.class;
    if table[c].open & table[c].lists[k].released > 0 then
      h := table[c].lists[k].head;
      if entries[h].has_next then
        table[c].lists[k].head := entries[h].next;
      else
        table[c].lists[k].empty := true;
        undefine table[c].lists[k].head;
        undefine table[c].lists[k].tail;
      endif;
      free_entry(h);
      for j: slot_t do
        if entries[j].state != FREE & entries[j].conn = c & entries[j].class = k then
          entries[j].seq := entries[j].seq - 1;
        endif;
      endfor;
      if k = 1 then table[c].limit := table[c].limit - 1; endif;
      table[c].lists[k].released := table[c].lists[k].released - 1;
      table[c].lists[k].length := table[c].lists[k].length - 1;
      table[c].held := table[c].held - 1;
      advance(c);
    endif;
  case CREDIT:
    if table[c].open & table[c].limit < WINDOW then
      table[c].limit := table[c].limit + 1;
      advance(c);
    endif;
  case COMMAND:
    if table[c].open then
      abort(c);
    else
      table[c].open := true;
    endif;
  case SCRUB:
    -- read-correct-write of the same words
  endswitch;
end;

-- ============================================================================
-- One core clock
-- ============================================================================

function blocked(p: pass_t): boolean;
begin
  return exists i: stage_t do
    i <= INTERLOCK & pipe[i].valid & pipe[i].conn = p.conn
  endexists;
end;

function s0_free(): boolean;
begin
  return !s0.valid | !blocked(s0);
end;

procedure mark_stale(c: conn_t);
begin
  for i: stage_t do
    if i < STAGES & pipe[i].valid & pipe[i].conn = c then
      pipe[i].stale := true;
    endif;
  endfor;
  if scrub.valid & scrub.conn = c then scrub.stale := true; endif;
end;

procedure clock(selected: pass_t);
var moved: boolean; w: pass_t; input: pass_t;
begin
  input := selected;

  -- scrub outside the owner
  if SCRUB_OUTSIDE & scrub.valid then
    if scrub_age = SCRUB_DELAY then
      assert !scrub.stale "scrub write-back overwrote a newer word";
      clear_pass(scrub);
      scrub_age := 0;
    else
      scrub_age := scrub_age + 1;
    endif;
  endif;
  if SCRUB_OUTSIDE & input.valid & input.kind = SCRUB then
    if !scrub.valid then
      scrub := input;
      scrub_age := 0;
    endif;
    clear_pass(input);
  endif;

  -- write stage
  w := pipe[STAGES];
  if w.valid then
    assert !w.stale "pass computed from a stale read";
    apply(w);
    mark_stale(w.conn);
  endif;

  -- port-wide free state read in S3 and written in S4
  if ALLOC_IN_S3 then
    if pipe[CHECK_STAGE].valid & pipe[CHECK_STAGE].kind = NEW & pipe[CHECK_STAGE].has_slot then
      if !free[pipe[CHECK_STAGE].slot] then pipe[CHECK_STAGE].has_slot := false; endif;
    endif;
    if pipe[TAKE_STAGE].valid & pipe[TAKE_STAGE].kind = NEW & pipe[TAKE_STAGE].has_slot then
      free[pipe[TAKE_STAGE].slot] := false;
    endif;
  endif;

  -- shift
  moved := s0.valid & !blocked(s0);
  for i := STAGES to 2 by -1 do
    pipe[i] := pipe[i-1];
  endfor;
  if moved then
    pipe[1] := s0;
    clear_pass(s0);
    s0_wait := 0;
  else
    clear_pass(pipe[1]);
    if s0.valid then
      s0_wait := s0_wait + 1;
      assert s0_wait <= STAGES "event waits in S0 without bound";
    endif;
  endif;

  -- select, with the slot reserved in S0
  if input.valid then
    if input.kind = NEW & input.has_slot & !ALLOC_IN_S3 then
      free[input.slot] := false;
    endif;
    s0 := input;
  endif;
end;

-- ============================================================================
-- Inputs
-- ============================================================================

-- a gap between events only separates them further, so the clock idles
-- only while S0 waits
rule "idle"
  !s0_free()
==>
var p: pass_t;
begin
  clear_pass(p);
  clock(p);
end;

ruleset c: conn_t; k: class_t do
  ruleset s: slot_t do
    rule "new packet"
      s0_free() & free[s]
    ==>
    var p: pass_t;
    begin
      clear_pass(p);
      p.valid := true; p.kind := NEW; p.conn := c; p.class := k;
      p.has_slot := true; p.slot := s; p.stale := false;
      clock(p);
    end;
  endruleset;

  rule "new packet without a free slot"
    s0_free() & !any_free()
  ==>
  var p: pass_t;
  begin
    clear_pass(p);
    p.valid := true; p.kind := NEW; p.conn := c; p.class := k;
    p.has_slot := false; p.stale := false;
    clock(p);
  end;

  rule "acknowledge"
    s0_free()
  ==>
  var p: pass_t;
  begin
    clear_pass(p);
    p.valid := true; p.kind := ACK; p.conn := c; p.class := k;
    p.has_slot := false; p.stale := false;
    clock(p);
  end;
endruleset;

ruleset c: conn_t do
  rule "credit"
    s0_free()
  ==>
  var p: pass_t;
  begin
    clear_pass(p);
    p.valid := true; p.kind := CREDIT; p.conn := c;
    p.has_slot := false; p.stale := false;
    clock(p);
  end;

  rule "register command"
    s0_free()
  ==>
  var p: pass_t;
  begin
    clear_pass(p);
    p.valid := true; p.kind := COMMAND; p.conn := c;
    p.has_slot := false; p.stale := false;
    clock(p);
  end;

  rule "scrub slot"
    s0_free() & c = scrub_next
  ==>
  var p: pass_t;
  begin
    clear_pass(p);
    scrub_next := (c + 1) % CONNS;
    p.valid := true; p.kind := SCRUB; p.conn := c;
    p.has_slot := false; p.stale := false;
    clock(p);
  end;
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  for c: conn_t do
    undefine table[c];
    table[c].open := true;
    table[c].held := 0;
    table[c].limit := 0;
    for k: class_t do
      table[c].lists[k].empty := true;
      table[c].lists[k].length := 0;
      table[c].lists[k].released := 0;
    endfor;
  endfor;
  for s: slot_t do
    undefine entries[s];
    entries[s].state := FREE;
    free[s] := true;
  endfor;
  for i: stage_t do
    clear_pass(pipe[i]);
  endfor;
  clear_pass(s0);
  s0_wait := 0;
  clear_pass(scrub);
  scrub_age := 0;
  scrub_next := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- free, reserved by one new packet, or on one list
function owners(s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if free[s] then n := n + 1; endif;
  if s0.valid & s0.kind = NEW & s0.has_slot & !ALLOC_IN_S3 then
    if s0.slot = s then n := n + 1; endif;
  endif;
  for i: stage_t do
    if pipe[i].valid & pipe[i].kind = NEW & pipe[i].has_slot then
      if pipe[i].slot = s & (!ALLOC_IN_S3 | i > TAKE_STAGE) then n := n + 1; endif;
    endif;
  endfor;
  for c: conn_t do
    for k: class_t do
      for j: count_t do
        if j < table[c].lists[k].length then
          if list_slot(c, k, j) = s then n := n + 1; endif;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

invariant "slot ownership"
  forall s: slot_t do owners(s) = 1 endforall;

-- consecutive sequence numbers, sent entries first
invariant "list contents"
  forall c: conn_t do forall k: class_t do forall n: count_t do
    n < table[c].lists[k].length ->
      (entries[list_slot(c, k, n)].conn = c
       & entries[list_slot(c, k, n)].class = k
       & entries[list_slot(c, k, n)].seq = n
       & (entries[list_slot(c, k, n)].state = SENT) = (n < table[c].lists[k].released))
  endforall endforall endforall;

invariant "quota held"
  forall c: conn_t do
    table[c].held = table[c].lists[0].length + table[c].lists[1].length
  endforall;

invariant "window and credit"
  forall s: slot_t do
    entries[s].state = SENT ->
      (entries[s].seq < WINDOW
       & (entries[s].class = 1 -> entries[s].seq < table[entries[s].conn].limit))
  endforall;

-- on the ordered connection every sent entry is older than every waiting one
invariant "release order"
  forall a: slot_t do forall b: slot_t do
    (entries[a].state = SENT & entries[b].state = WAITING
     & entries[a].conn = 0 & entries[b].conn = 0)
      -> entries[a].age > entries[b].age
  endforall endforall;
