-- ============================================================================
-- admission_sequencer.m  Sequential admission engine, cycle by cycle
-- ============================================================================
-- expect: pass
-- rumur-options: --deadlock-detection stuttering

-- One clock rule is one core cycle. Connection words move one per cycle and
-- every tracker access takes one cycle of its port. Compute cycles are folded
-- into their neighbours, because they use no shared resource.
--
-- Where the plan leaves a choice, the simplest was taken:
--  * Every connection event ends with one bounded step, which frees one
--    acknowledged entry or else releases one packet. A step that did work
--    with more pending queues its connection as a continuation.
--  * An ACK marks the entries it covers (unfreed) in the release word, and a
--    close marks every list entry, so both are freed by steps.
--  * Only a continuation or done is selected while the continuation queue is
--    full, so it never overflows.
--  * Done is an event of its own that touches the tracker only, after the
--    control records in priority.
--  * The sweep never writes. A timeout carries the slot with the connection,
--    class and sequence number read by the sweep, and its event acts only if
--    the entry is still SENT and matches.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOT_COUNT      : 3;
  QUOTA           : 2;
  WINDOW          : 2;
  CONTINUATIONS   : 1;
  TIMEOUTS        : 1;
  ORDERED_PACKETS : 2;
  OTHER_PACKETS   : 2;
  CLOSE_BUDGET    : 1;
  TIMEOUT_BUDGET  : 2;

  ORDERED   : 0;
  REQUEST   : 0;
  DATA      : 1;

-- The seeded variants differ from this file only in SEEDED_BUG.
  BUG_NONE               : 0;
  BUG_NO_TIMEOUT_RECHECK : 1;
  BUG_FREE_BUSY          : 2;
  BUG_DROP_CONTINUATION  : 3;
  BUG_NO_ORDER_MERGE     : 4;
  SEEDED_BUG             : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  SlotId    : scalarset(SLOT_COUNT);
  ConnId    : 0..1;
  ClassId   : 0..1;
  Seq       : 0..ORDERED_PACKETS;
  Order     : 0..ORDERED_PACKETS;
  Count     : 0..QUOTA;
  WordIndex : 0..3;

  EntryState : enum { FREE, WAITING, BUSY, SENT, ACKED_BUSY };
  ConnState  : enum { CLOSED, OPEN };
  EventKind  : enum { COMMAND, ACK, CREDIT, DONE, TIMEOUT, NEW_PACKET, CONTINUATION };
  Phase      : enum { IDLE, WORD_READ,
                      NEW_HEAD_READ, NEW_TAIL_READ, NEW_TAIL_WRITE, NEW_ENTRY_WRITE,
                      TIMEOUT_READ, TIMEOUT_WRITE, DONE_READ, DONE_WRITE,
                      FREE_READ, FREE_WRITE,
                      RELEASE_READ, RELEASE_SECOND_READ, RELEASE_WRITE,
                      WORD_WRITE };

  -- a free entry holds only its state and next pointer
  Entry : record
    state : EntryState;
    conn  : ConnId;
    class : ClassId;
    seq   : Seq;
    order : Order;
    next  : SlotId;
  end;

  -- words 0 and 2
  ListWord : record
    next_seq : Seq;
    count    : Count;
    head     : SlotId;
    tail     : SlotId;
  end;

  -- word 1
  ConnWord : record
    state      : ConnState;
    next_order : Order;
    limit      : Seq;
  end;

  -- word 3, with the acknowledged entries still to be freed
  ReleaseWord : record
    released : array [ClassId] of Count;
    pointer  : array [ClassId] of SlotId;
    unfreed  : array [ClassId] of Count;
  end;

  ConnRecord : record
    list    : array [ClassId] of ListWord;
    conn    : ConnWord;
    release : ReleaseWord;
  end;

  Event : record
    kind  : EventKind;
    conn  : ConnId;
    class : ClassId;
    value : Seq;
    slot  : SlotId;
  end;

  -- a release as given on rel_*, and the same slot waiting for done
  Send : record
    slot  : SlotId;
    conn  : ConnId;
    class : ClassId;
    seq   : Seq;
  end;

  SendQueue : record
    count : 0..SLOT_COUNT;
    entry : array [0..SLOT_COUNT - 1] of Send;
  end;

  TimeoutQueue : record
    count : 0..TIMEOUTS;
    entry : array [0..TIMEOUTS - 1] of Send;
  end;

  ContinuationQueue : record
    count : 0..CONTINUATIONS;
    entry : array [0..CONTINUATIONS - 1] of ConnId;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- tables and tracker control
  table      : array [ConnId] of ConnRecord;
  tracker    : array [SlotId] of Entry;
  free_head  : SlotId;
  free_count : 0..SLOT_COUNT;

  -- event sources
  new_valid     : boolean;
  new_in        : Event;
  control_valid : boolean;
  control_in    : Event;
  command_valid : boolean;
  command_in    : Event;
  timeouts      : TimeoutQueue;
  dones         : SendQueue;
  continuations : ContinuationQueue;

  -- release output
  releases : SendQueue;

  -- sequencer
  phase      : Phase;
  word       : WordIndex;
  event      : Event;
  rec        : ConnRecord;
  entry_a    : Entry;
  slot_a     : SlotId;
  entry_b    : Entry;
  slot_b     : SlotId;
  step_class : ClassId;
  worked     : boolean;

  -- traffic bounds
  arrivals      : array [ConnId] of 0..ORDERED_PACKETS;
  closes_left   : 0..CLOSE_BUDGET;
  timeouts_left : 0..TIMEOUT_BUDGET;
  quiesce       : boolean;
  finished      : boolean;

-- ============================================================================
-- Record arithmetic
-- ============================================================================

function packet_limit(c : ConnId) : Seq;
begin
  if c = ORDERED then
    return ORDERED_PACKETS;
  end;
  return OTHER_PACKETS;
end;

-- sequence number of the list head
function base_seq(r : ConnRecord; k : ClassId) : Seq;
begin
  return r.list[k].next_seq - r.list[k].count;
end;

function acked_seq(r : ConnRecord; k : ClassId) : Seq;
begin
  return base_seq(r, k) + r.release.unfreed[k];
end;

function frontier(r : ConnRecord; k : ClassId) : Seq;
begin
  return base_seq(r, k) + r.release.released[k];
end;

function unreleased(r : ConnRecord; k : ClassId) : boolean;
begin
  return r.release.released[k] < r.list[k].count;
end;

function admissible(r : ConnRecord; k : ClassId) : boolean;
begin
  if frontier(r, k) - acked_seq(r, k) >= WINDOW then
    return false;
  end;
  return k = REQUEST | frontier(r, k) < r.conn.limit;
end;

function candidate(r : ConnRecord; k : ClassId) : boolean;
begin
  return unreleased(r, k) & admissible(r, k);
end;

function has_work(r : ConnRecord) : boolean;
begin
  if r.release.unfreed[REQUEST] > 0 | r.release.unfreed[DATA] > 0 then
    return true;
  end;
  return r.conn.state = OPEN & (candidate(r, REQUEST) | candidate(r, DATA));
end;

-- ============================================================================
-- Queues and free list
-- ============================================================================

procedure push_release(s : SlotId; e : Entry);
begin
  if releases.count = SLOT_COUNT then
    error "release queue overflow";
  end;
  releases.entry[releases.count].slot := s;
  releases.entry[releases.count].conn := e.conn;
  releases.entry[releases.count].class := e.class;
  releases.entry[releases.count].seq := e.seq;
  releases.count := releases.count + 1;
end;

procedure push_free(s : SlotId);
var e : Entry;
begin
  undefine e;
  e.state := FREE;
  if free_count > 0 then
    e.next := free_head;
  end;
  tracker[s] := e;
  free_head := s;
  free_count := free_count + 1;
end;

procedure push_continuation(c : ConnId);
begin
  if continuations.count = CONTINUATIONS then
    if SEEDED_BUG != BUG_DROP_CONTINUATION then
      error "continuation queue overflow";
    end;
  else
    continuations.entry[continuations.count] := c;
    continuations.count := continuations.count + 1;
  end;
end;

procedure pop_timeout();
begin
  for i : 0..TIMEOUTS - 1 do
    if i + 1 < timeouts.count then
      timeouts.entry[i] := timeouts.entry[i + 1];
    end;
  end;
  timeouts.count := timeouts.count - 1;
  undefine timeouts.entry[timeouts.count];
end;

procedure pop_done();
begin
  for i : 0..SLOT_COUNT - 1 do
    if i + 1 < dones.count then
      dones.entry[i] := dones.entry[i + 1];
    end;
  end;
  dones.count := dones.count - 1;
  undefine dones.entry[dones.count];
end;

procedure pop_continuation();
begin
  for i : 0..CONTINUATIONS - 1 do
    if i + 1 < continuations.count then
      continuations.entry[i] := continuations.entry[i + 1];
    end;
  end;
  continuations.count := continuations.count - 1;
  undefine continuations.entry[continuations.count];
end;

-- ============================================================================
-- Event selection
-- ============================================================================

function room() : boolean;
begin
  return continuations.count < CONTINUATIONS | SEEDED_BUG = BUG_DROP_CONTINUATION;
end;

function selectable() : boolean;
begin
  if dones.count > 0 | continuations.count > 0 then
    return true;
  end;
  return room() & (command_valid | control_valid | timeouts.count > 0 | new_valid);
end;

procedure select_event();
var t : Send;
begin
  undefine event;
  if room() & command_valid then
    event := command_in;
    command_valid := false;
    undefine command_in;
  elsif room() & control_valid then
    event := control_in;
    control_valid := false;
    undefine control_in;
  elsif dones.count > 0 then
    event.kind := DONE;
    event.slot := dones.entry[0].slot;
    pop_done();
  elsif room() & timeouts.count > 0 then
    t := timeouts.entry[0];
    event.kind := TIMEOUT;
    event.slot := t.slot;
    event.conn := t.conn;
    event.class := t.class;
    event.value := t.seq;
    pop_timeout();
  elsif room() & new_valid then
    event := new_in;
    new_valid := false;
    undefine new_in;
  else
    event.kind := CONTINUATION;
    event.conn := continuations.entry[0];
    pop_continuation();
  end;

  worked := false;
  if event.kind = DONE then
    phase := DONE_READ;
  else
    phase := WORD_READ;
    word := 0;
  end;
end;

-- ============================================================================
-- Bounded step: free one acknowledged entry or release one packet
-- ============================================================================

procedure begin_step();
begin
  if rec.release.unfreed[REQUEST] > 0 then
    step_class := REQUEST;
    phase := FREE_READ;
  elsif rec.release.unfreed[DATA] > 0 then
    step_class := DATA;
    phase := FREE_READ;
  elsif rec.conn.state = OPEN & event.conn = ORDERED & unreleased(rec, REQUEST) &
        unreleased(rec, DATA) & (admissible(rec, REQUEST) | admissible(rec, DATA)) then
    -- both heads are read, the earlier order index goes first
    step_class := REQUEST;
    if SEEDED_BUG = BUG_NO_ORDER_MERGE & !admissible(rec, REQUEST) then
      step_class := DATA;
    end;
    phase := RELEASE_READ;
  elsif rec.conn.state = OPEN & candidate(rec, REQUEST) then
    step_class := REQUEST;
    phase := RELEASE_READ;
  elsif rec.conn.state = OPEN & candidate(rec, DATA) then
    step_class := DATA;
    phase := RELEASE_READ;
  else
    phase := WORD_WRITE;
    word := 0;
  end;
end;

-- ============================================================================
-- Event work on the record registers
-- ============================================================================

procedure apply_event();
var c : ConnId;
    k : ClassId;
begin
  c := event.conn;
  if !isundefined(event.class) then
    k := event.class;
  end;
  switch event.kind
  case NEW_PACKET:
    if rec.conn.state = OPEN & rec.list[REQUEST].count + rec.list[DATA].count < QUOTA &
       free_count > 0 then
      phase := NEW_HEAD_READ;
    else
      begin_step();
    end;

  case ACK:
    if rec.conn.state = OPEN & event.value > acked_seq(rec, k) & event.value <= frontier(rec, k) then
      rec.release.unfreed[k] := event.value - base_seq(rec, k);
    end;
    begin_step();

  case CREDIT:
    if rec.conn.state = OPEN & event.value > rec.conn.limit then
      rec.conn.limit := event.value;
    end;
    begin_step();

  case TIMEOUT:
    phase := TIMEOUT_READ;

  case COMMAND:
    if rec.conn.state = OPEN then
      -- close: every list entry is freed by the steps
      rec.conn.state := CLOSED;
      for j : ClassId do
        rec.release.unfreed[j] := rec.list[j].count;
        rec.release.released[j] := 0;
        undefine rec.release.pointer[j];
      end;
    elsif rec.list[REQUEST].count + rec.list[DATA].count = 0 then
      rec.conn.state := OPEN;
      rec.conn.next_order := 0;
      rec.conn.limit := 0;
      for j : ClassId do
        rec.list[j].next_seq := 0;
      end;
    end;
    begin_step();

  case CONTINUATION:
    begin_step();
  end;
end;

-- ============================================================================
-- One core clock of the sequencer
-- ============================================================================

procedure sequencer_clock();
var c : ConnId;
    k : ClassId;
    e : Entry;
begin
  if !isundefined(event.conn) then
    c := event.conn;
  end;
  switch phase
  case IDLE:
    if selectable() then
      select_event();
    end;

  -- word-serial read
  case WORD_READ:
    switch word
    case 0: rec.list[REQUEST] := table[c].list[REQUEST];
    case 1: rec.conn := table[c].conn;
    case 2: rec.list[DATA] := table[c].list[DATA];
    case 3: rec.release := table[c].release;
    end;
    if word < 3 then
      word := word + 1;
    else
      apply_event();
    end;

  -- new packet
  case NEW_HEAD_READ:
    slot_a := free_head;
    entry_a := tracker[slot_a];
    if entry_a.state != FREE then
      error "new packet takes a slot in use";
    end;
    free_count := free_count - 1;
    if free_count > 0 then
      free_head := entry_a.next;
    else
      undefine free_head;
    end;
    if rec.list[event.class].count > 0 then
      phase := NEW_TAIL_READ;
    else
      phase := NEW_ENTRY_WRITE;
    end;

  case NEW_TAIL_READ:
    slot_b := rec.list[event.class].tail;
    entry_b := tracker[slot_b];
    phase := NEW_TAIL_WRITE;

  case NEW_TAIL_WRITE:
    entry_b.next := slot_a;
    tracker[slot_b] := entry_b;
    phase := NEW_ENTRY_WRITE;

  case NEW_ENTRY_WRITE:
    k := event.class;
    undefine e;
    e.state := WAITING;
    e.conn := c;
    e.class := k;
    e.seq := rec.list[k].next_seq;
    if c = ORDERED then
      e.order := rec.conn.next_order;
      rec.conn.next_order := rec.conn.next_order + 1;
    end;
    tracker[slot_a] := e;
    if rec.list[k].count = 0 then
      rec.list[k].head := slot_a;
    end;
    if !unreleased(rec, k) then
      rec.release.pointer[k] := slot_a;
    end;
    rec.list[k].tail := slot_a;
    rec.list[k].count := rec.list[k].count + 1;
    rec.list[k].next_seq := rec.list[k].next_seq + 1;
    begin_step();

  -- timeout, rechecked against the entry as it is now
  case TIMEOUT_READ:
    slot_a := event.slot;
    entry_a := tracker[slot_a];
    if rec.conn.state != OPEN then
      begin_step();
    elsif SEEDED_BUG = BUG_NO_TIMEOUT_RECHECK then
      phase := TIMEOUT_WRITE;
    elsif entry_a.state = SENT & entry_a.conn = c & entry_a.class = event.class &
          entry_a.seq = event.value then
      phase := TIMEOUT_WRITE;
    else
      begin_step();
    end;

  case TIMEOUT_WRITE:
    if entry_a.state != SENT then
      error "retransmission of a slot that is not SENT";
    end;
    if entry_a.conn != c | entry_a.class != event.class | entry_a.seq != event.value then
      error "retransmission of a reused slot";
    end;
    entry_a.state := BUSY;
    tracker[slot_a] := entry_a;
    push_release(slot_a, entry_a);
    begin_step();

  -- done of a send or SDRAM read
  case DONE_READ:
    slot_a := event.slot;
    entry_a := tracker[slot_a];
    phase := DONE_WRITE;

  case DONE_WRITE:
    if entry_a.state = BUSY then
      entry_a.state := SENT;
      tracker[slot_a] := entry_a;
    elsif entry_a.state = ACKED_BUSY then
      push_free(slot_a);
    else
      error "done of a slot that is not in flight";
    end;
    phase := IDLE;
    undefine event;
    undefine entry_a;
    undefine slot_a;
    worked := false;

  -- free one entry at the list head
  case FREE_READ:
    slot_a := rec.list[step_class].head;
    entry_a := tracker[slot_a];
    phase := FREE_WRITE;

  case FREE_WRITE:
    k := step_class;
    if entry_a.state = FREE | entry_a.state = ACKED_BUSY then
      error "free of an entry that is not on a list";
    end;
    rec.list[k].count := rec.list[k].count - 1;
    if rec.list[k].count > 0 then
      rec.list[k].head := entry_a.next;
    else
      undefine rec.list[k].head;
      undefine rec.list[k].tail;
    end;
    if entry_a.state = BUSY & SEEDED_BUG != BUG_FREE_BUSY then
      entry_a.state := ACKED_BUSY;
      undefine entry_a.next;
      tracker[slot_a] := entry_a;
    else
      push_free(slot_a);
    end;
    rec.release.unfreed[k] := rec.release.unfreed[k] - 1;
    if rec.release.released[k] > 0 then
      rec.release.released[k] := rec.release.released[k] - 1;
    end;
    worked := true;
    phase := WORD_WRITE;
    word := 0;

  -- release one packet
  case RELEASE_READ:
    slot_a := rec.release.pointer[step_class];
    entry_a := tracker[slot_a];
    if c = ORDERED & unreleased(rec, REQUEST) & unreleased(rec, DATA) &
       SEEDED_BUG != BUG_NO_ORDER_MERGE then
      phase := RELEASE_SECOND_READ;
    else
      phase := RELEASE_WRITE;
    end;

  case RELEASE_SECOND_READ:
    slot_b := rec.release.pointer[DATA];
    entry_b := tracker[slot_b];
    if entry_b.order < entry_a.order then
      step_class := DATA;
      slot_a := slot_b;
      entry_a := entry_b;
    end;
    undefine slot_b;
    undefine entry_b;
    if admissible(rec, step_class) then
      phase := RELEASE_WRITE;
    else
      phase := WORD_WRITE;
      word := 0;
    end;

  case RELEASE_WRITE:
    k := step_class;
    if entry_a.state != WAITING then
      error "release of an entry that is not WAITING";
    end;
    if entry_a.seq != frontier(rec, k) | !admissible(rec, k) then
      error "release outside the window or credit";
    end;
    if c = ORDERED then
      if entry_a.order != frontier(rec, REQUEST) + frontier(rec, DATA) then
        error "release out of order index";
      end;
    end;
    entry_a.state := BUSY;
    tracker[slot_a] := entry_a;
    push_release(slot_a, entry_a);
    rec.release.released[k] := rec.release.released[k] + 1;
    if unreleased(rec, k) then
      rec.release.pointer[k] := entry_a.next;
    else
      undefine rec.release.pointer[k];
    end;
    worked := true;
    phase := WORD_WRITE;
    word := 0;

  -- word-serial write-back
  case WORD_WRITE:
    switch word
    case 0: table[c].list[REQUEST] := rec.list[REQUEST];
    case 1: table[c].conn := rec.conn;
    case 2: table[c].list[DATA] := rec.list[DATA];
    case 3: table[c].release := rec.release;
    end;
    if word < 3 then
      word := word + 1;
    else
      if worked & has_work(rec) then
        push_continuation(c);
      end;
      phase := IDLE;
      undefine word;
      undefine event;
      undefine rec;
      undefine entry_a;
      undefine slot_a;
      undefine entry_b;
      undefine slot_b;
      undefine step_class;
      worked := false;
    end;
  end;
end;

-- Cycles in which the sweep reads. The tracker read port is idle in them,
-- and they stand for every idle cycle of the port: an entry changes only at
-- a tracker write, the sequencer never leaves an idle port cycle between its
-- read and write of one entry, and a queued timeout is only taken at the
-- next selection.
function sweep_cycle() : boolean;
begin
  return phase = IDLE | phase = DONE_WRITE | (phase = WORD_WRITE & word = 3);
end;

-- slot written by the sequencer in this cycle
function written(s : SlotId) : boolean;
begin
  switch phase
  case NEW_TAIL_WRITE:
    return slot_b = s;
  case NEW_ENTRY_WRITE, TIMEOUT_WRITE, DONE_WRITE, FREE_WRITE, RELEASE_WRITE:
    return slot_a = s;
  else
    return false;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "tables rebuilt, both connections open"
begin
  undefine table;
  for c : ConnId do
    table[c].conn.state := OPEN;
    table[c].conn.next_order := 0;
    table[c].conn.limit := 0;
    for k : ClassId do
      table[c].list[k].next_seq := 0;
      table[c].list[k].count := 0;
      table[c].release.released[k] := 0;
      table[c].release.unfreed[k] := 0;
    end;
  end;

  -- free list linked through the entries
  undefine tracker;
  free_count := 0;
  undefine free_head;
  for s : SlotId do
    push_free(s);
  end;

  new_valid := false;
  undefine new_in;
  control_valid := false;
  undefine control_in;
  command_valid := false;
  undefine command_in;
  undefine timeouts;
  timeouts.count := 0;
  undefine dones;
  dones.count := 0;
  undefine continuations;
  continuations.count := 0;
  undefine releases;
  releases.count := 0;

  phase := IDLE;
  undefine word;
  undefine event;
  undefine rec;
  undefine entry_a;
  undefine slot_a;
  undefine entry_b;
  undefine slot_b;
  undefine step_class;
  worked := false;

  for c : ConnId do
    arrivals[c] := 0;
  end;
  closes_left := CLOSE_BUDGET;
  timeouts_left := TIMEOUT_BUDGET;
  quiesce := false;
  finished := false;
end;

-- ============================================================================
-- Clock
-- ============================================================================

rule "clock"
  true
==>
begin
  sequencer_clock();
end;

-- The sweep reads the entry before this cycle's write lands, and never the
-- entry written in this cycle. Timers freeze once traffic stops.
ruleset s : SlotId do
  rule "clock, sweep finds slot due"
    !quiesce & timeouts_left > 0 & sweep_cycle() & !written(s) & tracker[s].state = SENT &
    timeouts.count < TIMEOUTS
  ==>
  var t : Send;
  begin
    t.slot := s;
    t.conn := tracker[s].conn;
    t.class := tracker[s].class;
    t.seq := tracker[s].seq;
    sequencer_clock();
    timeouts_left := timeouts_left - 1;
    timeouts.entry[timeouts.count] := t;
    timeouts.count := timeouts.count + 1;
  end;
end;

-- ============================================================================
-- Port datapath and scheduler
-- ============================================================================

-- Inputs and the scheduler act between events, because the sequencer looks
-- at them only when it selects. Connection 1 carries requests only, to keep
-- the state count down.
ruleset c : ConnId; k : ClassId do
  rule "new packet"
    phase = IDLE & !quiesce & !new_valid & arrivals[c] < packet_limit(c) &
    (c = ORDERED | k = REQUEST)
  ==>
  begin
    new_in.kind := NEW_PACKET;
    new_in.conn := c;
    new_in.class := k;
    new_valid := true;
    arrivals[c] := arrivals[c] + 1;
  end;
end;

-- Release is a FIFO that the scheduler drains while rel_ready is high, and
-- the send and its done are one step.
rule "send released slot"
  phase = IDLE & releases.count > 0
==>
begin
  if dones.count = SLOT_COUNT then
    error "done queue overflow";
  end;
  dones.entry[dones.count] := releases.entry[0];
  dones.count := dones.count + 1;
  for i : 0..SLOT_COUNT - 1 do
    if i + 1 < releases.count then
      releases.entry[i] := releases.entry[i + 1];
    end;
  end;
  releases.count := releases.count - 1;
  undefine releases.entry[releases.count];
end;

-- ============================================================================
-- Far end and registers
-- ============================================================================

-- The value is taken from the table when the record arrives, so it can be
-- stale by the time the event runs.
ruleset c : ConnId; k : ClassId; v : Seq do
  rule "acknowledgement"
    phase = IDLE & !quiesce & !control_valid & table[c].conn.state = OPEN &
    v > acked_seq(table[c], k) & v <= frontier(table[c], k)
  ==>
  begin
    control_in.kind := ACK;
    control_in.conn := c;
    control_in.class := k;
    control_in.value := v;
    control_valid := true;
  end;
end;

rule "credit"
  phase = IDLE & !quiesce & !control_valid & table[ORDERED].conn.state = OPEN &
  table[ORDERED].conn.limit < packet_limit(ORDERED)
==>
begin
  control_in.kind := CREDIT;
  control_in.conn := ORDERED;
  control_in.value := table[ORDERED].conn.limit + 1;
  control_valid := true;
end;

ruleset c : ConnId do
  rule "register command"
    phase = IDLE & !quiesce & !command_valid & (table[c].conn.state = CLOSED | closes_left > 0)
  ==>
  begin
    if table[c].conn.state = OPEN then
      closes_left := closes_left - 1;
    end;
    command_in.kind := COMMAND;
    command_in.conn := c;
    command_valid := true;
  end;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================

-- Inputs and timers stop here. From then on a state in which no rule changes
-- anything is reported as a deadlock unless the engine has settled, which
-- toggles finished to stay out of that check.
rule "stop traffic"
  !quiesce
==>
begin
  quiesce := true;
end;

function release_due(c : ConnId) : boolean;
var k : ClassId;
begin
  if table[c].conn.state != OPEN then
    return false;
  end;
  if c = ORDERED & unreleased(table[c], REQUEST) & unreleased(table[c], DATA) then
    k := REQUEST;
    if tracker[table[c].release.pointer[DATA]].order <
       tracker[table[c].release.pointer[REQUEST]].order then
      k := DATA;
    end;
    return admissible(table[c], k);
  end;
  return candidate(table[c], REQUEST) | candidate(table[c], DATA);
end;

function settled() : boolean;
begin
  if phase != IDLE | new_valid | control_valid | command_valid then
    return false;
  end;
  if timeouts.count > 0 | dones.count > 0 | continuations.count > 0 | releases.count > 0 then
    return false;
  end;
  for c : ConnId do
    for k : ClassId do
      if table[c].release.unfreed[k] > 0 then
        return false;
      end;
    end;
    if release_due(c) then
      return false;
    end;
  end;
  return true;
end;

rule "traffic finished"
  quiesce & settled()
==>
begin
  finished := !finished;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The table is only whole between events.
function on_free_list(s : SlotId) : 0..SLOT_COUNT;
var p : SlotId;
    n : 0..SLOT_COUNT;
begin
  n := 0;
  if free_count > 0 then
    p := free_head;
  end;
  for i : 0..SLOT_COUNT - 1 do
    if i < free_count then
      if isundefined(p) then
        return SLOT_COUNT;
      end;
      if p = s then
        n := n + 1;
      end;
      if i + 1 < free_count then
        p := tracker[p].next;
      end;
    end;
  end;
  return n;
end;

function on_lists(s : SlotId) : 0..2 * 2 * QUOTA;
var p : SlotId;
    n : 0..2 * 2 * QUOTA;
begin
  n := 0;
  for c : ConnId do
    for k : ClassId do
      if table[c].list[k].count > 0 then
        p := table[c].list[k].head;
      end;
      for i : 0..QUOTA - 1 do
        if i < table[c].list[k].count then
          if isundefined(p) then
            return 2 * 2 * QUOTA;
          end;
          if p = s then
            n := n + 1;
          end;
          if i + 1 < table[c].list[k].count then
            p := tracker[p].next;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function queued(s : SlotId) : 0..2 * SLOT_COUNT;
var n : 0..2 * SLOT_COUNT;
begin
  n := 0;
  for i : 0..SLOT_COUNT - 1 do
    if i < releases.count then
      if releases.entry[i].slot = s then
        n := n + 1;
      end;
    end;
    if i < dones.count then
      if dones.entry[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_flight(s : SlotId) : boolean;
begin
  return tracker[s].state = BUSY | tracker[s].state = ACKED_BUSY;
end;

invariant "slot ownership"
  phase = IDLE ->
  forall s : SlotId do
    on_free_list(s) + on_lists(s) + (tracker[s].state = ACKED_BUSY ? 1 : 0) = 1 &
    (on_free_list(s) = 1) = (tracker[s].state = FREE)
  end;

invariant "slot queued exactly while in flight"
  phase = IDLE ->
  forall s : SlotId do
    queued(s) = (in_flight(s) ? 1 : 0)
  end;

-- a queued send still names the packet in its slot
invariant "queued send matches its slot"
  forall i : 0..SLOT_COUNT - 1 do
    (i < releases.count ->
      tracker[releases.entry[i].slot].state != FREE &
      tracker[releases.entry[i].slot].conn = releases.entry[i].conn &
      tracker[releases.entry[i].slot].class = releases.entry[i].class &
      tracker[releases.entry[i].slot].seq = releases.entry[i].seq) &
    (i < dones.count ->
      tracker[dones.entry[i].slot].state != FREE &
      tracker[dones.entry[i].slot].conn = dones.entry[i].conn &
      tracker[dones.entry[i].slot].class = dones.entry[i].class &
      tracker[dones.entry[i].slot].seq = dones.entry[i].seq)
  end;

function list_slot(c : ConnId; k : ClassId; n : Count) : SlotId;
var p : SlotId;
begin
  p := table[c].list[k].head;
  for i : Count do
    if i < n then
      p := tracker[p].next;
    end;
  end;
  return p;
end;

-- consecutive sequence numbers from the head, released entries first
invariant "list holds its own consecutive sequence numbers"
  phase = IDLE ->
  forall c : ConnId do forall k : ClassId do forall n : Count do
    n < table[c].list[k].count ->
      tracker[list_slot(c, k, n)].conn = c &
      tracker[list_slot(c, k, n)].class = k &
      tracker[list_slot(c, k, n)].seq = base_seq(table[c], k) + n &
      (table[c].conn.state = OPEN ->
        (tracker[list_slot(c, k, n)].state = WAITING) = (n >= table[c].release.released[k]) &
        (n = table[c].release.released[k] -> table[c].release.pointer[k] = list_slot(c, k, n)))
  end end end;

invariant "quota held"
  forall c : ConnId do
    table[c].list[REQUEST].count + table[c].list[DATA].count <= QUOTA
  end;
