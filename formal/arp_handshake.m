-- ============================================================================
-- arp_handshake.m  ARP request handshake across MAC clock resets
-- ============================================================================
-- expect: pass
-- rumur-options: --threads 6 --pack-state off --set-capacity 4000000000

-- One port at the cycle level of each clock, with the three clocks free
-- against each other. Left out: payload frames of the transmitter, received
-- frames other than ARP requests for the local address, the address values,
-- register writes to the addresses, resets of eth_tx and eth_rx other than by
-- a lost Ethernet PLL or a lost RXC, and any bound on cycle counts.

-- Cut to finish within five minutes: one core reset after the power-on
-- reset, and the liveness properties are required only of states that no
-- core reset after power-on has reached. Safety is checked with the reset.

-- A bit that crosses a clock boundary may be seen one sample late if it
-- changed at the last edge of its own clock, or by the asynchronous assertion
-- of a reset that no sample has seen yet. Each bit of a count is late or not
-- on its own. A later edge of the source clock settles it, which holds while
-- the routed skew of the crossing stays under one source period.

-- The request count and every copy taken whole from it are held as binary
-- values modulo 16, whose low bits give the Gray register. The spare bit
-- tells the true distance between counts apart from an alias, and the model
-- subtracts 8 from all of them together once the request count reaches 8.
-- The answer and its crossing copy done are held the same way. The copies of
-- done in eth_rx are held as Gray bits, since a sample there would mix the
-- bits of a copy that jumps.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  RESET_BUDGET : 1;         -- core resets after the power-on reset
  RESET_LIMIT  : 2;         -- the same for no_ahead_limit and two_bit_count

-- The seeded variants differ from this file only in SEEDED_BUG.
  BUG_NONE               : 0;
  BUG_COPY_IN_RESET      : 1;
  BUG_NO_RESET_HOLD      : 2;
  BUG_NO_FRAME_LOADED    : 3;
  BUG_RELEASE_WITH_CLOSE : 4;
  BUG_DONE_AT_END        : 5;
  BUG_NO_AHEAD_LIMIT     : 6;
  BUG_TWO_BIT_COUNT      : 7;
  BUG_COPY_JUMPS         : 8;
  SEEDED_BUG             : 0;

  AHEAD_LIMIT : 2;          -- receiver opens a request up to this distance
  AHEAD_BOUND : 4;          -- request count never further ahead of done
  FULL_RANGE  : 16;

-- ============================================================================
-- Types
-- ============================================================================

type
  Count   : 0..15;            -- binary count modulo FULL_RANGE
  Gray    : 0..7;             -- Gray register value
  Bit     : 0..2;
  Chain   : 0..2;             -- flip-flops of a reset synchronizer still set
  Chain3  : 0..3;
  Moved   : array [Bit] of boolean;
  TxState : enum { TX_IDLE, TX_HEADER, TX_TAIL, TX_GAP_FIRST, TX_GAP };

-- ============================================================================
-- State
-- ============================================================================

var
  -- core
  core_reset          : boolean;
  core_tx_reset       : Chain;
  core_rx_reset       : Chain;
  tx_request          : boolean;
  rx_request          : boolean;
  tx_acknowledge_meta : boolean;
  tx_acknowledge_sync : boolean;
  rx_acknowledge_meta : boolean;
  rx_acknowledge_sync : boolean;

  -- eth_tx
  tx_running          : boolean;
  eth_tx_reset        : Chain;
  tx_link_reset       : Chain;
  tx_core_reset       : Chain3;   -- BUG_COPY_IN_RESET only
  tx_request_meta     : boolean;
  tx_request_sync     : boolean;
  tx_acknowledge      : boolean;
  request_meta        : Count;
  request_sync        : Count;
  reset_meta          : boolean;
  reset_sync          : boolean;
  replied             : Count;
  answer              : Count;
  done                : Count;
  tx_state            : TxState;
  frame_arp           : boolean;
  frame_poison        : boolean;
  arp_sent            : boolean;

  -- eth_rx
  rx_running          : boolean;
  clock_lost          : boolean;
  eth_rx_reset        : Chain;
  rx_link_reset       : Chain;
  rx_core_reset       : Chain;
  rx_request_meta     : boolean;
  rx_request_sync     : boolean;
  rx_acknowledge      : boolean;
  rx_valid            : boolean;
  rx_loaded           : boolean;
  in_frame            : boolean;
  closing             : boolean;
  frame_loaded        : boolean;
  sender_open         : boolean;
  request             : Count;
  done_meta           : Gray;
  done_sync           : Gray;

  -- crossing bits not yet settled
  request_moved       : boolean;
  reset_moved         : boolean;
  done_moved          : Moved;

  -- environment
  resets_left         : 0..RESET_LIMIT;
  reset_seen          : boolean;  -- core reset after the power-on reset

  -- ghosts
  held_fresh          : boolean;  -- held copy loaded since the last core reset
  fields_reset        : boolean;  -- core reset since the held request's frame started
  held_count          : Count;    -- count of the matched request held, if any
  owed                : boolean;  -- matched request that must be answered
  owed_count          : Count;
  reply_tainted       : boolean;  -- core reset while the reply header was read
  reply_overwritten   : boolean;  -- sender fields written while the header was read

-- ============================================================================
-- Helpers
-- ============================================================================

function count_bits() : Bit;
begin
  if SEEDED_BUG = BUG_TWO_BIT_COUNT then
    return 2;
  end;
  return 3;
end;

function count_range() : 0..8;
begin
  if SEEDED_BUG = BUG_TWO_BIT_COUNT then
    return 4;
  end;
  return 8;
end;

function count_next(value : Count) : Count;
begin
  return (value + 1) % FULL_RANGE;
end;

function count_back(value : Count) : Count;
begin
  return (value + FULL_RANGE - 1) % FULL_RANGE;
end;

function distance(ahead : Count; behind : Count) : Count;
begin
  return (ahead + FULL_RANGE - behind) % FULL_RANGE;
end;

function bit_of(value : 0..15; index : Bit) : 0..1;
begin
  if index = 0 then
    return value % 2;
  elsif index = 1 then
    return (value / 2) % 2;
  end;
  return (value / 4) % 2;
end;

function weight_of(index : Bit) : 1..4;
begin
  if index = 0 then
    return 1;
  elsif index = 1 then
    return 2;
  end;
  return 4;
end;

-- Gray register of a binary count
function gray(value : Count) : Gray;
var binary : 0..7;
    result : Gray;
    weight : 1..8;
begin
  binary := value % count_range();
  result := 0;
  weight := 1;
  for index : Bit do
    if index < count_bits() then
      if bit_of(binary, index) != bit_of(binary / 2, index) then
        result := result + weight;
      end;
      weight := weight * 2;
    end;
  end;
  return result;
end;

function binary_of(value : Gray) : 0..7;
var result : 0..7;
    parity : 0..1;
begin
  result := 0;
  parity := 0;
  for step : Bit do
    if 2 - step < count_bits() then
      parity := (parity + bit_of(value, 2 - step)) % 2;
      if parity = 1 then
        result := result + weight_of(2 - step);
      end;
    end;
  end;
  return result;
end;

function asking(value : Count) : boolean;
begin
  return value % 2 = 1;
end;

procedure mark_moved(var moved : Moved; before : Gray; after : Gray);
begin
  for index : Bit do
    moved[index] := bit_of(before, index) != bit_of(after, index);
  end;
end;

function release_chain(value : Chain) : Chain;
begin
  if value = 0 then
    return 0;
  end;
  return value - 1;
end;

function tx_open() : boolean;
begin
  return tx_request_sync != tx_acknowledge;
end;

function tx_replying() : boolean;
begin
  return tx_state != TX_IDLE & frame_arp;
end;

-- The transmitter reads the sender fields in the reply header. Past the ARP
-- payload, or in a reply that a core reset has poisoned, the receiver may
-- write them again.
function tx_reads_header() : boolean;
begin
  return tx_replying() & tx_state = TX_HEADER;
end;

function rx_busy() : boolean;
var ahead : 0..7;
begin
  ahead := (binary_of(gray(request)) + count_range() - binary_of(done_sync)) %
           count_range();
  if SEEDED_BUG = BUG_NO_AHEAD_LIMIT then
    return asking(request);
  end;
  return asking(request) | ahead > AHEAD_LIMIT;
end;

function at_rest() : boolean;
begin
  return !asking(request) & request_meta = request & request_sync = request &
         answer = request & done = request & done_meta = gray(request) & done_sync = gray(request);
end;

-- Shifting every count by 8 keeps each Gray register and each distance.
procedure fold_counts();
begin
  if request >= 8 then
    request      := request - 8;
    request_meta := (request_meta + 8) % FULL_RANGE;
    request_sync := (request_sync + 8) % FULL_RANGE;
    replied      := (replied + 8) % FULL_RANGE;
    answer       := (answer + 8) % FULL_RANGE;
    done         := (done + 8) % FULL_RANGE;
    if !isundefined(held_count) then
      held_count := (held_count + 8) % FULL_RANGE;
    end;
    if !isundefined(owed_count) then
      owed_count := (owed_count + 8) % FULL_RANGE;
    end;
  end;
end;

-- asynchronous assertion of each reset and what it clears at once
procedure tx_link_assert();
begin
  tx_link_reset   := 2;
  tx_request_meta := false;
  tx_request_sync := false;
  tx_acknowledge  := false;
end;

procedure rx_link_assert();
begin
  rx_link_reset   := 2;
  rx_request_meta := false;
  rx_request_sync := false;
  rx_acknowledge  := false;
  rx_valid        := false;
  rx_loaded       := false;
end;

procedure core_tx_assert();
begin
  core_tx_reset       := 2;
  tx_request          := false;
  tx_acknowledge_meta := false;
  tx_acknowledge_sync := false;
end;

procedure core_rx_assert();
begin
  core_rx_reset       := 2;
  rx_request          := false;
  rx_acknowledge_meta := false;
  rx_acknowledge_sync := false;
end;

procedure rx_core_assert();
begin
  if rx_core_reset = 0 then
    reset_moved := true;
  end;
  rx_core_reset := 2;
end;

procedure tx_frame_reset();
begin
  tx_state := TX_IDLE;
  undefine frame_arp;
  undefine frame_poison;
  undefine reply_tainted;
  undefine reply_overwritten;
  arp_sent := false;
end;

procedure rx_frame_reset();
begin
  in_frame := false;
  closing  := false;
  undefine frame_loaded;
end;

-- ============================================================================
-- Power-on
-- ============================================================================

startstate "power-on, every domain in reset"
begin
  core_reset := true;
  held_fresh := false;
  core_tx_assert();
  core_rx_assert();

  tx_running := false;
  eth_tx_reset := 2;
  tx_link_assert();
  if SEEDED_BUG = BUG_COPY_IN_RESET then
    tx_core_reset := 3;
  else
    undefine tx_core_reset;
  end;
  request_meta := 0;
  request_sync := 0;
  reset_meta   := false;
  reset_sync   := false;
  replied      := 0;
  answer       := 0;
  done         := 0;
  tx_frame_reset();

  rx_running    := false;
  clock_lost    := true;
  eth_rx_reset  := 2;
  rx_core_reset := 0;
  rx_core_assert();
  rx_link_assert();
  rx_frame_reset();
  sender_open   := false;
  request       := 0;
  done_meta     := 0;
  done_sync     := 0;

  request_moved := false;
  for index : Bit do
    done_moved[index] := false;
  end;

  -- Without the ahead limit, or with two-bit counts, the count passes four
  -- steps ahead of done only after a second core reset.
  if SEEDED_BUG = BUG_NO_AHEAD_LIMIT | SEEDED_BUG = BUG_TWO_BIT_COUNT then
    resets_left := RESET_LIMIT;
  else
    resets_left := RESET_BUDGET;
  end;
  reset_seen   := false;
  fields_reset := true;
  undefine held_count;
  owed         := false;
  undefine owed_count;
end;

-- ============================================================================
-- Core clock
-- ============================================================================

rule "core reset starts"
  !core_reset & resets_left > 0
==>
begin
  core_reset  := true;
  resets_left := resets_left - 1;
  reset_seen  := true;
  core_tx_assert();
  core_rx_assert();
  tx_link_assert();
  rx_link_assert();
  rx_core_assert();
  if SEEDED_BUG = BUG_COPY_IN_RESET then
    tx_core_reset := 3;
  end;

  held_fresh   := false;
  fields_reset := true;
  owed         := false;
  undefine owed_count;
  if tx_state = TX_HEADER & frame_arp then
    reply_tainted := true;
  end;
end;

rule "core reset ends"
  core_reset
==>
begin
  core_reset := false;
end;

-- The held copy follows the configuration registers while both links are
-- idle.
rule "core clock edge"
  !core_reset
==>
var tx_idle : boolean;
    rx_idle : boolean;
    load    : boolean;
begin
  tx_idle := core_tx_reset > 0 | tx_request = tx_acknowledge_sync;
  rx_idle := core_rx_reset > 0 | rx_request = rx_acknowledge_sync;
  load    := tx_idle & rx_idle;

  if load & tx_open() then
    error "held copy reloaded while the transmitter reads it";
  end;
  if load then
    held_fresh := true;
  end;

  if core_tx_reset > 0 then
    tx_request          := false;
    tx_acknowledge_meta := false;
    tx_acknowledge_sync := false;
  else
    if load then
      tx_request := !tx_request;
    end;
    tx_acknowledge_sync := tx_acknowledge_meta;
    tx_acknowledge_meta := tx_acknowledge;
  end;

  if core_rx_reset > 0 then
    rx_request          := false;
    rx_acknowledge_meta := false;
    rx_acknowledge_sync := false;
  else
    if load then
      rx_request := !rx_request;
    end;
    rx_acknowledge_sync := rx_acknowledge_meta;
    rx_acknowledge_meta := rx_acknowledge;
  end;

  if eth_tx_reset > 0 then
    core_tx_reset := 2;
  else
    core_tx_reset := release_chain(core_tx_reset);
  end;
  if eth_rx_reset > 0 then
    core_rx_reset := 2;
  else
    core_rx_reset := release_chain(core_rx_reset);
  end;
end;

-- ============================================================================
-- Transmit clock
-- ============================================================================

-- The Ethernet PLL can lose lock and lock again in any order against core.
-- While it is unlocked eth_tx_clk is stopped and eth_tx_rst is asserted.
rule "Ethernet PLL loses lock"
  tx_running
==>
begin
  tx_running   := false;
  eth_tx_reset := 2;
  tx_frame_reset();
  tx_link_assert();
  core_tx_assert();
end;

rule "Ethernet PLL locks"
  !tx_running
==>
begin
  tx_running := true;
end;

-- choice: the reply moves on from a state that lasts several cycles
-- late_request, late_reset: crossing bits sampled before their change. A
-- step of the request count moves one bit, so a late sample of it gives the
-- count before the step.
ruleset choice : boolean; late_request : boolean; late_reset : boolean do
  rule "eth_tx clock edge"
    tx_running & (!late_request | request_moved) & (!late_reset | reset_moved)
  ==>
  var open      : boolean;
      wanted    : boolean;
      hold      : boolean;
      pending   : boolean;
      replying  : boolean;
      release   : boolean;
      answer_next : Count;
      done_next   : Count;
  begin
    open     := tx_open();
    wanted   := asking(request_sync);
    replying := tx_replying();
    release  := false;
    switch SEEDED_BUG
      case BUG_COPY_IN_RESET:
        hold := tx_core_reset > 0;
      case BUG_NO_RESET_HOLD:
        hold := false;
    else
      hold := reset_sync;
    end;
    pending := wanted & gray(request_sync) != gray(answer) & !hold;

    -- ARP handshake, transmit side
    answer_next := answer;
    if arp_sent then
      if SEEDED_BUG = BUG_DONE_AT_END then
        answer_next := request_sync;
      else
        answer_next := replied;
      end;
    elsif !replying & (!wanted | (SEEDED_BUG = BUG_COPY_IN_RESET & hold)) then
      answer_next := request_sync;
    end;
    if answer_next != answer & owed & distance(answer_next, owed_count) < 8 then
      error "matched request closed without a reply";
    end;

    -- crossing copy of the answer
    done_next := done;
    if SEEDED_BUG = BUG_COPY_JUMPS then
      done_next := answer;
    elsif gray(done) != gray(answer) then
      done_next := count_next(done);
    end;
    mark_moved(done_moved, gray(done), gray(done_next));
    done   := done_next;
    answer := answer_next;
    if !replying then
      replied := request_sync;
    end;

    request_sync := request_meta;
    if late_request then
      request_meta := count_back(request);
    else
      request_meta := request;
    end;
    reset_sync    := reset_meta;
    reset_meta    := (rx_core_reset > 0) != (late_reset & reset_moved);
    request_moved := false;
    reset_moved   := false;

    -- frame state
    if eth_tx_reset > 0 then
      tx_frame_reset();
    else
      switch tx_state
        case TX_IDLE:
          arp_sent := false;
          if pending & open then
            if fields_reset then
              error "reply started for a request older than a core reset";
            end;
            if isundefined(held_count) then
              error "reply started while the sender fields hold no request";
            end;
            if held_count != replied then
              error "reply started for a request other than the one held";
            end;
            tx_state          := TX_HEADER;
            frame_arp         := true;
            frame_poison      := false;
            reply_tainted     := false;
            reply_overwritten := false;
          else
            release := true;
          end;

        case TX_HEADER:
          if !open then
            frame_poison := true;
          end;
          if choice then
            release  := true;
            tx_state := TX_TAIL;
          end;

        case TX_TAIL:
          if choice then
            tx_state := TX_GAP_FIRST;
          end;

        case TX_GAP_FIRST:
          arp_sent := frame_arp;
          if frame_arp & !frame_poison then
            if reply_tainted then
              error "reply sent with addresses read across a core reset";
            end;
            if reply_overwritten then
              error "reply sent with sender fields overwritten while read";
            end;
            if owed & owed_count = replied then
              owed := false;
              undefine owed_count;
            end;
          end;
          tx_state := TX_GAP;

        case TX_GAP:
          arp_sent := false;
          if choice then
            tx_frame_reset();
          end;
      end;
    end;

    -- configuration window
    if tx_link_reset > 0 then
      tx_request_meta := false;
      tx_request_sync := false;
      tx_acknowledge  := false;
    else
      if release then
        tx_acknowledge := tx_request_sync;
      end;
      tx_request_sync := tx_request_meta;
      tx_request_meta := tx_request;
    end;

    -- reset synchronizers
    if core_reset | eth_tx_reset > 0 then
      tx_link_reset := 2;
    else
      tx_link_reset := release_chain(tx_link_reset);
    end;
    eth_tx_reset := release_chain(eth_tx_reset);
    if SEEDED_BUG = BUG_COPY_IN_RESET then
      if core_reset then
        tx_core_reset := 3;
      elsif tx_core_reset > 0 then
        tx_core_reset := tx_core_reset - 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Receive clock
-- ============================================================================

-- RXC can stop with the oscillator. The clock monitor may then declare it
-- lost, which holds eth_rx_rst until RXC has been back for a while.
rule "RXC stops"
  rx_running
==>
begin
  rx_running := false;
end;

rule "RXC runs"
  !rx_running
==>
begin
  rx_running := true;
end;

rule "clock monitor declares RXC lost"
  !rx_running & !clock_lost
==>
begin
  clock_lost   := true;
  eth_rx_reset := 2;
  rx_frame_reset();
  rx_link_assert();
  core_rx_assert();
end;

rule "clock monitor sees RXC again"
  rx_running & clock_lost
==>
begin
  clock_lost := false;
end;

-- line: an ARP request for the local address starts in IDLE, or the frame
-- in progress ends
-- late: crossing bits of done sampled before their change, one flag each,
-- since a copy that jumps moves several bits
ruleset line : boolean; late_0 : boolean; late_1 : boolean;
        late_2 : boolean do
  rule "eth_rx clock edge"
    rx_running & (!late_0 | done_moved[0]) & (!late_1 | done_moved[1]) &
    (!late_2 | done_moved[2])
  ==>
  var starting      : boolean;
      ending        : boolean;
      arp_request   : boolean;
      busy          : boolean;
      open_next     : boolean;
      closing_reset : boolean;
      reset_before  : boolean;
      request_next  : Count;
      sample        : Gray;
  begin
    busy        := rx_busy();
    arp_request := false;
    if closing & rx_loaded & sender_open then
      arp_request := SEEDED_BUG = BUG_NO_FRAME_LOADED | frame_loaded;
    end;
    starting    := eth_rx_reset = 0 & !in_frame & !closing & line;
    ending      := in_frame & line;
    open_next   := !busy & !arp_request;

    -- request fields
    if starting then
      if open_next then
        if tx_reads_header() then
          if !frame_poison & !reply_tainted then
            error "sender fields overwritten while the transmitter reads them";
          end;
          reply_overwritten := true;
        end;
        fields_reset := false;
        undefine held_count;
      end;
      frame_loaded := rx_loaded;
    elsif in_frame & !rx_loaded then
      frame_loaded := false;
    end;
    if arp_request then
      if fields_reset then
        error "request matched from a frame that a core reset cut";
      end;
      if owed then
        error "matched request closed without a reply";
      end;
      owed       := true;
      held_count := count_next(request);
      owed_count := held_count;
    end;
    if !in_frame then
      sender_open := open_next;
    end;

    -- ARP handshake, receive side
    closing_reset := asking(request) & rx_core_reset > 0;
    request_next  := request;
    if asking(request) & gray(request) = done_sync & owed then
      error "matched request closed without a reply";
    end;
    if arp_request | (asking(request) & gray(request) = done_sync) |
       closing_reset then
      request_next := count_next(request);
    end;
    request_moved := request_next != request;
    request       := request_next;

    sample := gray(done);
    if late_0 & done_moved[0] then
      sample := sample + 1 - 2 * bit_of(sample, 0);
    end;
    if late_1 & done_moved[1] then
      sample := sample + 2 - 4 * bit_of(sample, 1);
    end;
    if late_2 & done_moved[2] then
      sample := sample + 4 - 8 * bit_of(sample, 2);
    end;
    done_sync := done_meta;
    done_meta := sample;
    for index : Bit do
      done_moved[index] := false;
    end;

    -- frame state
    if eth_rx_reset > 0 then
      rx_frame_reset();
    else
      if closing then
        undefine frame_loaded;
      end;
      closing  := ending;
      in_frame := starting | (in_frame & !ending);
    end;

    -- configuration copy
    if rx_link_reset > 0 then
      rx_request_meta := false;
      rx_request_sync := false;
      rx_acknowledge  := false;
      rx_valid        := false;
      rx_loaded       := false;
    else
      if rx_valid then
        rx_loaded := true;
      end;
      rx_valid        := rx_request_sync != rx_acknowledge;
      rx_acknowledge  := rx_request_sync;
      rx_request_sync := rx_request_meta;
      rx_request_meta := rx_request;
    end;

    -- reset synchronizers
    -- An asserted rx_core_rst keeps the flag of its asynchronous assertion,
    -- since an eth_rx edge gives no bound on the time since it.
    if core_reset | eth_rx_reset > 0 then
      rx_link_reset := 2;
    else
      rx_link_reset := release_chain(rx_link_reset);
    end;
    reset_before := rx_core_reset > 0;
    if core_reset then
      rx_core_reset := 2;
    elsif SEEDED_BUG = BUG_RELEASE_WITH_CLOSE then
      rx_core_reset := 0;
    else
      rx_core_reset := release_chain(rx_core_reset);
    end;
    if rx_core_reset = 0 then
      reset_moved := reset_before;
    end;
    if clock_lost then
      eth_rx_reset := 2;
    else
      eth_rx_reset := release_chain(eth_rx_reset);
    end;

    fold_counts();
  end;
end;

-- ============================================================================
-- Environment
-- ============================================================================

-- Giving up the rest of the budget leaves a twin of every state from which
-- no core reset can start. The liveness properties below are required only
-- of such states, so a reset never excuses a request that is owed, and only
-- of those that no core reset after power-on has reached, to bound the run.
rule "no further core resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "transmit window open only on a copy loaded after the last core reset"
  tx_open() -> (!core_reset & held_fresh);

invariant "request count at most four steps ahead of done"
  distance(request, done) <= AHEAD_BOUND;

invariant "request count at most four steps ahead of the answer"
  distance(request, answer) <= AHEAD_BOUND;

invariant "copy of the answer never ahead of it"
  distance(request, answer) <= distance(request, done);

-- rumur requires a state with the property to be reachable from every state,
-- with no fairness assumed.
liveness "matched request answered"
  resets_left > 0 | reset_seen | !owed;

liveness "handshake returns to rest"
  resets_left > 0 | reset_seen | at_rest();
