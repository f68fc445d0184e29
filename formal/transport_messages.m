-- ============================================================================
-- transport_messages.m  Transport message protocol, endpoint and far end
-- ============================================================================
-- expect: pass
-- rumur-options: --deadlock-detection stuttering --pack-state off --set-capacity 2000000000

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOT_COUNT      : 3;
  ORDERED_PACKETS : 3;
  OTHER_PACKETS   : 2;
  QUOTA           : 2;
  WINDOW          : 2;
  SEQ_SPACE       : 4;
  INITIAL_SEQ     : 3;      -- both ends start here, so a class wraps on its second packet
  ORDER_SPACE     : 8;
  PAYLOAD_SPACE   : 8;
  CREDIT_BUFFER   : 1;
  DATA_DEPTH      : 1;
  CONTROL_DEPTH   : 1;
  RESET_BUDGET    : 1;
  INCARNATION_MAX : 1;

  ORDERED   : 0;
  UNORDERED : 1;
  REQUEST   : 0;
  DATA      : 1;

-- The seeded variants differ from this file only in SEEDED_BUG.
  BUG_NONE                  : 0;
  BUG_NO_INCARNATION_CHECK  : 1;
  BUG_NO_PROBE              : 2;
  BUG_FREE_BUSY_ON_ACK      : 3;
  BUG_FAR_END_IGNORES_ORDER : 4;
  SEEDED_BUG                : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  SlotId      : scalarset(SLOT_COUNT);
  ConnId      : 0..1;
  ClassId     : 0..1;
  Seq         : 0..SEQ_SPACE - 1;
  Order       : 0..ORDER_SPACE - 1;
  Payload     : 0..PAYLOAD_SPACE - 1;
  Incarnation : 0..INCARNATION_MAX;
  Position    : 0..QUOTA - 1;

  SlotState   : enum { FREE, LISTED, PENDING };
  ConnState   : enum { CLOSED, OPENING, OPEN };
  FrameKind   : enum { DATA_FRAME, PROBE_FRAME };

  -- tracker entry and its SDRAM copy of header and payload
  Slot : record
    state       : SlotState;
    conn        : ConnId;
    class       : ClassId;
    seq         : Seq;
    order       : Order;
    payload     : Payload;
    incarnation : Incarnation;
    released    : boolean;
    busy        : boolean;
  end;

  ClassList : record
    count : 0..QUOTA;
    entry : array [Position] of SlotId;
  end;

  Sender : record
    state       : ConnState;
    incarnation : Incarnation;
    next        : array [ClassId] of Seq;
    acked       : array [ClassId] of Seq;
    limit       : Seq;
    next_order  : Order;
    arrivals    : array [ClassId] of Payload;
    taken       : 0..ORDERED_PACKETS;
    list        : array [ClassId] of ClassList;
  end;

  Receiver : record
    open           : boolean;
    incarnation    : Incarnation;
    expected       : array [ClassId] of Seq;
    expected_order : Order;
    delivered      : array [ClassId] of Payload;
  end;

  Frame : record
    kind        : FrameKind;
    conn        : ConnId;
    incarnation : Incarnation;
    class       : ClassId;
    seq         : Seq;
    order       : Order;
    payload     : Payload;
  end;

  -- one control frame, its records in ACK, NAK, CREDIT order, an absent
  -- record left undefined
  ControlFrame : record
    conn        : ConnId;
    incarnation : Incarnation;
    ack         : array [ClassId] of Seq;
    nak_class   : ClassId;
    nak         : Seq;
    credit      : Seq;
  end;

  DataChannel : record
    count : 0..DATA_DEPTH;
    frame : array [0..DATA_DEPTH - 1] of Frame;
  end;

  ControlChannel : record
    count : 0..CONTROL_DEPTH;
    entry : array [0..CONTROL_DEPTH - 1] of ControlFrame;
  end;

  ReleaseQueue : record
    count : 0..SLOT_COUNT;
    entry : array [0..SLOT_COUNT - 1] of SlotId;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  slot        : array [SlotId] of Slot;
  sender      : array [ConnId] of Sender;
  receiver    : array [ConnId] of Receiver;
  to_far_end  : DataChannel;
  to_endpoint : ControlChannel;
  release     : ReleaseQueue;
  resets_left : 0..RESET_BUDGET;
  quiesce     : boolean;
  finished    : boolean;

-- ============================================================================
-- Sequence arithmetic
-- ============================================================================

function distance(origin : Seq; target : Seq) : Seq;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function increment(value : Seq) : Seq;
begin
  return (value + 1) % SEQ_SPACE;
end;

function before(value : Seq; limit : Seq) : boolean;
var gap : Seq;
begin
  gap := distance(value, limit);
  return gap >= 1 & gap <= SEQ_SPACE / 2;
end;

function order_before(first : Order; second : Order) : boolean;
var gap : Order;
begin
  gap := (second + ORDER_SPACE - first) % ORDER_SPACE;
  return gap >= 1 & gap <= ORDER_SPACE / 2;
end;

-- The ordered connection numbers payloads across both classes, the other
-- connection within each class, so the far-end check sees its own order rule.
function payload_class(c : ConnId; k : ClassId) : ClassId;
begin
  if c = ORDERED then
    return REQUEST;
  end;
  return k;
end;

-- Traffic is bounded per incarnation, so the state count does not multiply
-- by every base of the modular counters.
function packet_limit(c : ConnId) : 0..ORDERED_PACKETS;
begin
  if c = ORDERED then
    return ORDERED_PACKETS;
  end;
  return OTHER_PACKETS;
end;

-- ============================================================================
-- Engine helpers
-- ============================================================================

procedure free_slot(s : SlotId);
begin
  if slot[s].state = FREE then
    error "slot freed twice";
  end;
  undefine slot[s];
  slot[s].state := FREE;
end;

procedure list_pop(c : ConnId; k : ClassId);
begin
  for i : Position do
    if i + 1 < sender[c].list[k].count then
      sender[c].list[k].entry[i] := sender[c].list[k].entry[i + 1];
    end;
  end;
  sender[c].list[k].count := sender[c].list[k].count - 1;
  undefine sender[c].list[k].entry[sender[c].list[k].count];
end;

procedure queue_push(s : SlotId);
begin
  if release.count = SLOT_COUNT then
    error "release queue overflow";
  end;
  release.entry[release.count] := s;
  release.count := release.count + 1;
  slot[s].busy := true;
end;

function listed_count(c : ConnId) : 0..2 * QUOTA;
begin
  if sender[c].state = CLOSED then
    return 0;
  end;
  return sender[c].list[REQUEST].count + sender[c].list[DATA].count;
end;

function admitted(c : ConnId; s : SlotId) : boolean;
var k : ClassId;
begin
  k := slot[s].class;
  if distance(sender[c].acked[k], slot[s].seq) >= WINDOW then
    return false;
  end;
  if k = DATA & !before(slot[s].seq, sender[c].limit) then
    return false;
  end;
  return true;
end;

-- position of the first unreleased entry, or QUOTA when there is none
function first_unreleased(c : ConnId; k : ClassId) : 0..QUOTA;
begin
  for i : Position do
    if i < sender[c].list[k].count then
      if !slot[sender[c].list[k].entry[i]].released then
        return i;
      end;
    end;
  end;
  return QUOTA;
end;

function outstanding(c : ConnId; k : ClassId) : 0..QUOTA;
var n : 0..QUOTA;
begin
  n := 0;
  for i : Position do
    if i < sender[c].list[k].count then
      if slot[sender[c].list[k].entry[i]].released then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function waiting(c : ConnId) : boolean;
var s : SlotId;
begin
  for k : ClassId do
    for i : Position do
      if i < sender[c].list[k].count then
        s := sender[c].list[k].entry[i];
        if !slot[s].released & !admitted(c, s) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- The far-end buffer drains as soon as a packet is delivered.
function credit_limit(c : ConnId) : Seq;
begin
  return (receiver[c].expected[DATA] + CREDIT_BUFFER) % SEQ_SPACE;
end;

procedure send_control(c : ConnId; k : ClassId; answer_probe : boolean; last_seq : Seq);
var gap : Seq;
begin
  -- a full channel loses the frame, like any other loss
  if to_endpoint.count < CONTROL_DEPTH then
    to_endpoint.entry[to_endpoint.count].conn := c;
    to_endpoint.entry[to_endpoint.count].incarnation := receiver[c].incarnation;
    if answer_probe then
      for j : ClassId do
        to_endpoint.entry[to_endpoint.count].ack[j] := receiver[c].expected[j];
      end;
    else
      gap := distance(receiver[c].expected[k], last_seq);
      if gap != 0 & gap < SEQ_SPACE / 2 then
        to_endpoint.entry[to_endpoint.count].nak_class := k;
        to_endpoint.entry[to_endpoint.count].nak := receiver[c].expected[k];
      else
        to_endpoint.entry[to_endpoint.count].ack[k] := receiver[c].expected[k];
      end;
    end;
    if answer_probe | k = DATA then
      to_endpoint.entry[to_endpoint.count].credit := credit_limit(c);
    end;
    to_endpoint.count := to_endpoint.count + 1;
  end;
end;

-- ============================================================================
-- Endpoint control records
-- ============================================================================

procedure take_ack(c : ConnId; k : ClassId; value : Seq);
var s : SlotId;
begin
  if distance(sender[c].acked[k], value) > distance(sender[c].acked[k], sender[c].next[k]) then
    return;
  end;
  while sender[c].acked[k] != value do
    s := sender[c].list[k].entry[0];
    if !slot[s].released then
      error "acknowledgement of a packet never sent";
    end;
    list_pop(c, k);
    if slot[s].busy & SEEDED_BUG != BUG_FREE_BUSY_ON_ACK then
      slot[s].state := PENDING;
    else
      free_slot(s);
    end;
    sender[c].acked[k] := increment(sender[c].acked[k]);
  end;
end;

procedure take_nak(c : ConnId; k : ClassId; value : Seq);
var s     : SlotId;
    index : Seq;
begin
  index := distance(sender[c].acked[k], value);
  if index < distance(sender[c].acked[k], sender[c].next[k]) then
    s := sender[c].list[k].entry[index];
    if !slot[s].released then
      error "negative acknowledgement of a packet never sent";
    end;
    if !slot[s].busy then
      queue_push(s);
    end;
  end;
end;

procedure take_control(r : ControlFrame);
var c : ConnId;
begin
  c := r.conn;
  if sender[c].state = CLOSED then
    return;
  end;
  if r.incarnation != sender[c].incarnation & SEEDED_BUG != BUG_NO_INCARNATION_CHECK then
    return;
  end;
  if sender[c].state = OPENING then
    sender[c].state := OPEN;
  end;

  for k : ClassId do
    if !isundefined(r.ack[k]) then
      take_ack(c, k, r.ack[k]);
    end;
  end;
  if !isundefined(r.nak) then
    take_nak(c, r.nak_class, r.nak);
  end;
  if !isundefined(r.credit) then
    if before(sender[c].limit, r.credit) then
      sender[c].limit := r.credit;
    end;
  end;
end;

-- ============================================================================
-- Far end
-- ============================================================================

procedure adopt(c : ConnId; incarnation : Incarnation);
begin
  undefine receiver[c];
  receiver[c].open := true;
  receiver[c].incarnation := incarnation;
  for k : ClassId do
    receiver[c].expected[k] := INITIAL_SEQ;
  end;
  receiver[c].delivered[REQUEST] := 0;
  if c = ORDERED then
    receiver[c].expected_order := 0;
  else
    receiver[c].delivered[DATA] := 0;
  end;
end;

procedure take_frame(f : Frame);
var c       : ConnId;
    k       : ClassId;
    p       : ClassId;
    gap     : Seq;
    in_turn : boolean;
begin
  c := f.conn;

  -- probe: adopt a newer incarnation, answer with the full state
  if f.kind = PROBE_FRAME then
    if !receiver[c].open then
      adopt(c, f.incarnation);
    elsif f.incarnation > receiver[c].incarnation then
      adopt(c, f.incarnation);
    elsif f.incarnation < receiver[c].incarnation then
      return;
    end;
    send_control(c, REQUEST, true, 0);
    return;
  end;

  -- data: the endpoint cannot release before its probe was answered
  if !receiver[c].open then
    error "data of an incarnation the far end never opened";
  end;
  if f.incarnation > receiver[c].incarnation then
    error "data of an incarnation the far end never opened";
  end;
  if f.incarnation < receiver[c].incarnation then
    return;
  end;

  k := f.class;
  gap := distance(receiver[c].expected[k], f.seq);
  if k = DATA & gap < SEQ_SPACE / 2 then
    if !before(f.seq, credit_limit(c)) then
      error "data beyond the credit limit";
    end;
  end;

  in_turn := gap = 0;
  if c = ORDERED & SEEDED_BUG != BUG_FAR_END_IGNORES_ORDER then
    if gap = 0 & order_before(f.order, receiver[c].expected_order) then
      error "next sequence number carries an order index already delivered";
    end;
    in_turn := in_turn & f.order = receiver[c].expected_order;
  end;

  -- delivery check against the front-end numbering
  if in_turn then
    p := payload_class(c, k);
    if f.payload != receiver[c].delivered[p] then
      error "payload delivered out of order or twice";
    end;
    receiver[c].delivered[p] := (receiver[c].delivered[p] + 1) % PAYLOAD_SPACE;
    receiver[c].expected[k] := increment(receiver[c].expected[k]);
    if c = ORDERED then
      receiver[c].expected_order := (receiver[c].expected_order + 1) % ORDER_SPACE;
    end;
  end;

  send_control(c, k, false, f.seq);
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure open_connection(c : ConnId; incarnation : Incarnation);
begin
  undefine sender[c];
  sender[c].state := OPENING;
  sender[c].incarnation := incarnation;
  for k : ClassId do
    sender[c].next[k] := INITIAL_SEQ;
    sender[c].acked[k] := INITIAL_SEQ;
    sender[c].list[k].count := 0;
  end;
  sender[c].limit := INITIAL_SEQ;
  sender[c].taken := 0;
  sender[c].arrivals[REQUEST] := 0;
  if c = ORDERED then
    sender[c].next_order := 0;
  else
    sender[c].arrivals[DATA] := 0;
  end;
end;

startstate "both connections opening"
begin
  for s : SlotId do
    undefine slot[s];
    slot[s].state := FREE;
  end;
  for c : ConnId do
    open_connection(c, 0);
    undefine receiver[c];
    receiver[c].open := false;
  end;
  undefine to_far_end;
  to_far_end.count := 0;
  undefine to_endpoint;
  to_endpoint.count := 0;
  undefine release;
  release.count := 0;
  resets_left := RESET_BUDGET;
  quiesce := false;
  finished := false;
end;

-- ============================================================================
-- Endpoint rules
-- ============================================================================

ruleset c : ConnId; k : ClassId; s : SlotId do
  rule "packet arrives"
    !quiesce & sender[c].state != CLOSED & slot[s].state = FREE & listed_count(c) < QUOTA &
    sender[c].taken < packet_limit(c)
  ==>
  var p : ClassId;
  begin
    p := payload_class(c, k);
    slot[s].state := LISTED;
    slot[s].conn := c;
    slot[s].class := k;
    slot[s].seq := sender[c].next[k];
    if c = ORDERED then
      slot[s].order := sender[c].next_order;
      sender[c].next_order := (sender[c].next_order + 1) % ORDER_SPACE;
    end;
    slot[s].payload := sender[c].arrivals[p];
    slot[s].incarnation := sender[c].incarnation;
    slot[s].released := false;
    slot[s].busy := false;
    sender[c].arrivals[p] := (sender[c].arrivals[p] + 1) % PAYLOAD_SPACE;
    sender[c].taken := sender[c].taken + 1;
    sender[c].next[k] := increment(sender[c].next[k]);
    sender[c].list[k].entry[sender[c].list[k].count] := s;
    sender[c].list[k].count := sender[c].list[k].count + 1;
  end;
end;

ruleset c : ConnId; k : ClassId do
  rule "release"
    sender[c].state = OPEN & first_unreleased(c, k) < QUOTA
  ==>
  var s         : SlotId;
      other     : ClassId;
      other_pos : 0..QUOTA;
      in_turn   : boolean;
  begin
    s := sender[c].list[k].entry[first_unreleased(c, k)];
    in_turn := true;
    other := 1 - k;
    other_pos := first_unreleased(c, other);
    if c = ORDERED & other_pos < QUOTA then
      in_turn := !order_before(slot[sender[c].list[other].entry[other_pos]].order, slot[s].order);
    end;
    if in_turn & admitted(c, s) then
      slot[s].released := true;
      queue_push(s);
    end;
  end;
end;

-- Retransmit and probe timers are taken to exceed the round trip, so they
-- expire only with nothing on the wire.
function quiet_wire() : boolean;
begin
  return to_far_end.count = 0 & to_endpoint.count = 0;
end;

ruleset s : SlotId do
  rule "retransmit timeout"
    slot[s].state = LISTED & quiet_wire()
  ==>
  begin
    if slot[s].released & !slot[s].busy & sender[slot[s].conn].state = OPEN then
      queue_push(s);
    end;
  end;
end;

ruleset c : ConnId do
  rule "probe interval"
    quiet_wire() & sender[c].state != CLOSED
  ==>
  var due : boolean;
  begin
    due := sender[c].state = OPENING;
    if sender[c].state = OPEN & SEEDED_BUG != BUG_NO_PROBE then
      due := waiting(c) & outstanding(c, REQUEST) = 0 & outstanding(c, DATA) = 0;
    end;
    if due then
      to_far_end.frame[to_far_end.count].kind := PROBE_FRAME;
      to_far_end.frame[to_far_end.count].conn := c;
      to_far_end.frame[to_far_end.count].incarnation := sender[c].incarnation;
      to_far_end.count := to_far_end.count + 1;
    end;
  end;
end;

-- The send reads header and payload back from the slot, so a slot that was
-- reused while its read was queued goes out with the new owner's content.
rule "send released slot"
  release.count > 0 & to_far_end.count < DATA_DEPTH
==>
var s : SlotId;
begin
  s := release.entry[0];
  if slot[s].state = FREE then
    error "send of a free slot";
  end;
  if !slot[s].busy then
    error "send of a slot that was not released";
  end;

  to_far_end.frame[to_far_end.count].kind := DATA_FRAME;
  to_far_end.frame[to_far_end.count].conn := slot[s].conn;
  to_far_end.frame[to_far_end.count].incarnation := slot[s].incarnation;
  to_far_end.frame[to_far_end.count].class := slot[s].class;
  to_far_end.frame[to_far_end.count].seq := slot[s].seq;
  if slot[s].conn = ORDERED then
    to_far_end.frame[to_far_end.count].order := slot[s].order;
  end;
  to_far_end.frame[to_far_end.count].payload := slot[s].payload;
  to_far_end.count := to_far_end.count + 1;

  for i : 0..SLOT_COUNT - 1 do
    if i + 1 < release.count then
      release.entry[i] := release.entry[i + 1];
    end;
  end;
  release.count := release.count - 1;
  undefine release.entry[release.count];

  -- done
  slot[s].busy := false;
  if slot[s].state = PENDING then
    free_slot(s);
  end;
end;

ruleset repeat : boolean do
  rule "endpoint takes control frame"
    to_endpoint.count > 0
  ==>
  var r : ControlFrame;
  begin
    r := to_endpoint.entry[0];
    if !repeat then
      for i : 0..CONTROL_DEPTH - 1 do
        if i + 1 < to_endpoint.count then
          to_endpoint.entry[i] := to_endpoint.entry[i + 1];
        end;
      end;
      to_endpoint.count := to_endpoint.count - 1;
      undefine to_endpoint.entry[to_endpoint.count];
    end;
    take_control(r);
  end;
end;

-- ============================================================================
-- Far-end rules
-- ============================================================================

ruleset repeat : boolean do
  rule "far end takes frame"
    to_far_end.count > 0
  ==>
  var f : Frame;
  begin
    f := to_far_end.frame[0];
    if !repeat then
      for i : 0..DATA_DEPTH - 1 do
        if i + 1 < to_far_end.count then
          to_far_end.frame[i] := to_far_end.frame[i + 1];
        end;
      end;
      to_far_end.count := to_far_end.count - 1;
      undefine to_far_end.frame[to_far_end.count];
    end;
    take_frame(f);
  end;
end;

-- ============================================================================
-- Loss
-- ============================================================================

function record_count(r : ControlFrame) : 0..4;
var n : 0..4;
begin
  n := 0;
  for k : ClassId do
    if !isundefined(r.ack[k]) then
      n := n + 1;
    end;
  end;
  if !isundefined(r.nak) then
    n := n + 1;
  end;
  if !isundefined(r.credit) then
    n := n + 1;
  end;
  return n;
end;

ruleset i : 0..DATA_DEPTH - 1 do
  rule "frame lost"
    i < to_far_end.count
  ==>
  begin
    for j : 0..DATA_DEPTH - 1 do
      if j >= i & j + 1 < to_far_end.count then
        to_far_end.frame[j] := to_far_end.frame[j + 1];
      end;
    end;
    to_far_end.count := to_far_end.count - 1;
    undefine to_far_end.frame[to_far_end.count];
  end;
end;

-- The far end may put the records of one answer into separate frames, so
-- any one of them can be lost alone.
ruleset i : 0..CONTROL_DEPTH - 1; k : ClassId; credit : boolean do
  rule "control record lost"
    i < to_endpoint.count & record_count(to_endpoint.entry[i]) > 1
  ==>
  begin
    if credit then
      undefine to_endpoint.entry[i].credit;
    elsif !isundefined(to_endpoint.entry[i].ack[k]) then
      undefine to_endpoint.entry[i].ack[k];
    end;
  end;
end;

ruleset i : 0..CONTROL_DEPTH - 1 do
  rule "control frame lost"
    i < to_endpoint.count
  ==>
  begin
    for j : 0..CONTROL_DEPTH - 1 do
      if j >= i & j + 1 < to_endpoint.count then
        to_endpoint.entry[j] := to_endpoint.entry[j + 1];
      end;
    end;
    to_endpoint.count := to_endpoint.count - 1;
    undefine to_endpoint.entry[to_endpoint.count];
  end;
end;

-- ============================================================================
-- Connection reset
-- ============================================================================

ruleset c : ConnId do
  rule "close connection"
    !quiesce & c = ORDERED & resets_left > 0 & sender[c].state != CLOSED
  ==>
  var s           : SlotId;
      incarnation : Incarnation;
  begin
    for k : ClassId do
      for i : Position do
        if i < sender[c].list[k].count then
          s := sender[c].list[k].entry[i];
          if slot[s].busy then
            slot[s].state := PENDING;
          else
            free_slot(s);
          end;
        end;
      end;
    end;
    incarnation := sender[c].incarnation;
    undefine sender[c];
    sender[c].state := CLOSED;
    sender[c].incarnation := incarnation;
    resets_left := resets_left - 1;
  end;
end;

ruleset c : ConnId do
  rule "open connection"
    sender[c].state = CLOSED & sender[c].incarnation < INCARNATION_MAX
  ==>
  begin
    open_connection(c, sender[c].incarnation + 1);
  end;
end;

-- New packets and resets stop here. From then on a state in which every
-- enabled rule leaves the state unchanged is reported as a deadlock, unless
-- every slot is free, which toggles finished to stay out of that check.
rule "stop traffic"
  !quiesce
==>
begin
  quiesce := true;
end;

rule "traffic finished"
  quiesce & forall s : SlotId do slot[s].state = FREE end
==>
begin
  finished := !finished;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function listed_slots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : SlotId do
    if slot[s].state = LISTED then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_slots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : SlotId do
    if slot[s].state != FREE then
      if slot[s].busy then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Every list entry names a listed slot of its own connection, class and
-- sequence number, so with the counts equal no slot sits on two lists.
invariant "slot on exactly one list or none"
  listed_slots() = listed_count(0) + listed_count(1);

invariant "slot queued exactly while busy"
  busy_slots() = release.count &
  forall i : 0..SLOT_COUNT - 1 do
    i < release.count ->
      slot[release.entry[i]].state != FREE & slot[release.entry[i]].busy &
      forall j : 0..SLOT_COUNT - 1 do
        (j < release.count & j != i) -> release.entry[j] != release.entry[i]
      end
  end;

invariant "list holds its own consecutive sequence numbers"
  forall c : ConnId do
    sender[c].state != CLOSED ->
    forall k : ClassId do
      sender[c].list[k].count = distance(sender[c].acked[k], sender[c].next[k]) &
      forall i : Position do
        i < sender[c].list[k].count ->
          slot[sender[c].list[k].entry[i]].state = LISTED &
          slot[sender[c].list[k].entry[i]].conn = c &
          slot[sender[c].list[k].entry[i]].class = k &
          slot[sender[c].list[k].entry[i]].incarnation = sender[c].incarnation &
          slot[sender[c].list[k].entry[i]].seq = (sender[c].acked[k] + i) % SEQ_SPACE
      end
    end
  end;

invariant "never more than the window outstanding"
  forall c : ConnId do
    sender[c].state != CLOSED ->
    forall k : ClassId do
      outstanding(c, k) <= WINDOW
    end
  end;


