# ============================================================================
# engine.py  Admission engine and retransmit tracker of one port
# ============================================================================
"""Event-level model of one port's admission engine and retransmit tracker.

The model takes the same events as the transport engine RTL and makes the
same decisions, one event at a time.  Each method call is one event and is
processed to completion before the next, which is the order in which the RTL
pipeline selects events in S0.  Decisions that the RTL reports on its own
interfaces are returned (new packet response, command result) or queued
(releases, probes) and taken with ``take_releases()`` and ``take_probes()``.

Connection state
    Each of the 256 connections is CLOSED, OPENING or OPEN and holds its
    incarnation, ordered flag, slot quota, and per class (0 request, 1 data)
    the next sequence number, the oldest unacknowledged sequence number
    (``acked``) and the window.  The data class also has a credit limit.  An
    open sets both sequence numbers, both ``acked`` values, the order index
    and the credit limit to 0, so no data packet is admitted before the first
    CREDIT record.

Tracker entries
    A slot is FREE, WAITING (allocated, not yet released), BUSY (released,
    send or SDRAM read still queued), SENT (released and the send finished)
    or ACKED_BUSY (acknowledged or aborted while BUSY).  An ACKED_BUSY entry
    has left its class list and is freed by ``done()``.  A slot counts
    against its connection's quota until it is FREE or ACKED_BUSY.

Slot allocation
    ``allocation="lowest"`` (the default) takes the lowest-numbered free
    slot.  ``"fifo"`` takes slots in the order they were freed, starting from
    0, 1, 2, ... after reset, and ``"lifo"`` takes the most recently freed
    slot first.  ``new_packet(..., slot=s)`` forces slot s, which must be
    free (the replay checker uses this when it follows the RTL's choice).

Admission and release
    After every event that touches a connection, each class list is admitted
    from its first unadmitted entry while the sequence number lies in the
    window, ``(seq - acked) mod 2**16 < window``, and for data also before
    the credit limit, ``(limit - seq) mod 2**16`` in 1..2**15.  Admission
    stops at the first entry that fails.  Only an OPEN connection on a port
    that is up releases.  An unordered connection releases every admitted
    entry, request class first, then data.  An ordered connection releases
    the unreleased entry with the lowest order index of either class while
    that entry is admitted.  A release makes the entry BUSY and sets its age
    to 0.

Timeout sweep
    ``sweep(entry)`` is one visit of the timer sweep to one tracker entry,
    and ``tick(n)`` makes n visits from the sweep pointer upward, wrapping
    after the last slot.  A visit to a SENT entry while the port is up
    increments its age.  When the age reaches ``retx_timeout_sweeps`` the
    entry is released again as a retransmission, its age is cleared and its
    retry count is incremented, saturating at ``max_retry`` (the counter
    ``retry_limit`` counts each entry that reaches it).  A BUSY entry does
    not age.  ``retx_timeout_sweeps = 0`` disables timeouts.

Probes
    ``probe_scan()`` stands for one probe interval.  While the port is up it
    queues a probe for every OPENING connection and for every OPEN
    connection that has an unadmitted packet and no released packet
    awaiting acknowledgement, in connection order.  ``probe_allowed(conn)``
    tells whether a probe for the connection is legal now.

Decisions not fixed elsewhere
    The following choices are made here and the RTL must match them.
    An open with a window above 4,095 (the table field) is rejected.  An open on a CLOSED
    connection that still holds ACKED_BUSY slots returns BUSY.  A NAK for an
    entry that is BUSY, unreleased or not found, or that arrives while the
    port is down, is ignored and counted.
    Port up only resumes releases (timeouts then retransmit what is
    outstanding).  A double error in a FREE or ACKED_BUSY tracker entry is
    counted and resets no connection.
"""

import heapq
from collections import deque
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

SEQ_MOD = 1 << 16
SEQ_HALF = 1 << 15
WINDOW_MAX = (1 << 12) - 1

CLOSED = "CLOSED"
OPENING = "OPENING"
OPEN = "OPEN"

FREE = "FREE"
WAITING = "WAITING"
BUSY = "BUSY"
SENT = "SENT"
ACKED_BUSY = "ACKED_BUSY"

REQUEST = 0
DATA = 1

ACK = "ACK"
CREDIT = "CREDIT"
NAK = "NAK"

OK = "OK"
REJECT = "REJECT"
BUSY_RESULT = "BUSY"


def seq_before(a, b):
    """True when sequence number a is before b (mod 2**16, within 2**15)."""
    return 1 <= (b - a) % SEQ_MOD <= SEQ_HALF


def even_parity(*fields):
    """Parity bit that makes the ones in (value, width) fields even."""
    ones = 0
    for value, width in fields:
        ones += bin(value & ((1 << width) - 1)).count("1")
    return ones & 1


def new_parity(conn, klass, length):
    """Expected ``new_parity`` over {new_conn, new_class, new_length}."""
    return even_parity((conn, 8), (klass, 1), (length, 11))


CONTROL_TYPE_CODE = {ACK: 1, CREDIT: 2, NAK: 3}


def control_parity(record_type, klass, conn, value, incarnation):
    """Expected ``ctrl_parity`` over every ctrl_* field."""
    return even_parity((CONTROL_TYPE_CODE[record_type], 2), (klass, 1),
                       (conn, 8), (value, 16), (incarnation, 16))


# ============================================================================
# Records
# ============================================================================

@dataclass
class Config:
    """Engine configuration (cfg_tmr): sweep passes, probe interval, retries."""
    retx_timeout_sweeps: int = 0
    probe_interval: int = 0
    max_retry: int = 0


@dataclass
class NewResult:
    """Response to one new packet (resp_*)."""
    accept: bool
    reason: str = ""
    slot: int = 0
    seq: int = 0
    order: int = 0
    incarnation: int = 0


@dataclass(frozen=True)
class Release:
    """One release to the scheduler (rel_*)."""
    slot: int
    conn: int
    klass: int
    seq: int
    retransmit: bool


@dataclass(frozen=True)
class Probe:
    """One probe request (probe_*)."""
    conn: int
    incarnation: int


@dataclass
class Entry:
    slot: int
    state: str = FREE
    conn: int = 0
    klass: int = 0
    seq: int = 0
    order: int = 0
    length: int = 0
    admitted: bool = False
    age: int = 0
    retry: int = 0


@dataclass
class Connection:
    number: int
    state: str = CLOSED
    ordered: bool = False
    incarnation: int = 0
    quota: int = 0
    window: list = field(default_factory=lambda: [0, 0])
    next_seq: list = field(default_factory=lambda: [0, 0])
    acked: list = field(default_factory=lambda: [0, 0])
    limit: int = 0
    next_order: int = 0
    held: int = 0
    lingering: int = 0
    lists: list = field(default_factory=lambda: [[], []])
    released: list = field(default_factory=lambda: [0, 0])


# ============================================================================
# Engine
# ============================================================================

class Engine:
    """One port's admission engine and retransmit tracker.

    Events (one call each): ``command``, ``new_packet``, ``control``,
    ``done``, ``sweep``/``tick``, ``probe_scan``, ``port_down``,
    ``port_up``, ``connection_double_error``, ``entry_double_error``,
    ``read_error``, ``configure`` and ``reset``.  ``counters`` is a dict of
    event counts that only grows.
    """

    def __init__(self, port=0, slots=4096, connections=256,
                 allocation="lowest", config=None):
        if allocation not in ("lowest", "fifo", "lifo"):
            raise ValueError(f"unknown allocation policy {allocation!r}")
        self.port = port
        self.slot_count = slots
        self.connection_count = connections
        self.allocation = allocation
        self.config = config if config is not None else Config()
        self.reset()

    # ------------------------------------------------------------------
    # Reset and configuration
    # ------------------------------------------------------------------

    def reset(self):
        """Core reset: every connection CLOSED, every slot FREE.

        The configuration is kept, because it lives in the registers.
        """
        self.entries = [Entry(slot) for slot in range(self.slot_count)]
        self.connections = [Connection(n) for n in range(self.connection_count)]
        if self.allocation == "lowest":
            self.free_slots = list(range(self.slot_count))
        else:
            self.free_slots = deque(range(self.slot_count))
        self.free_set = set(range(self.slot_count))
        self.sweep_pointer = 0
        self.down = False
        self.releases = []
        self.probes = []
        self.counters = {}

    def configure(self, retx_timeout_sweeps=None, probe_interval=None,
                  max_retry=None):
        """Change the configuration; None keeps a field."""
        if retx_timeout_sweeps is not None:
            self.config.retx_timeout_sweeps = retx_timeout_sweeps
        if probe_interval is not None:
            self.config.probe_interval = probe_interval
        if max_retry is not None:
            self.config.max_retry = max_retry

    def count(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------

    def take_releases(self):
        """Return and clear the releases queued since the last call."""
        releases, self.releases = self.releases, []
        return releases

    def take_probes(self):
        """Return and clear the probes queued since the last call."""
        probes, self.probes = self.probes, []
        return probes

    def free_count(self):
        return len(self.free_set)

    def connection(self, conn):
        return self.connections[conn]

    def entry(self, slot):
        return self.entries[slot]

    # ------------------------------------------------------------------
    # Register commands
    # ------------------------------------------------------------------

    def command(self, op, conn, incarnation=0, ordered=False, quota=0,
                req_window=0, data_window=0):
        """Open or close a connection; returns OK, REJECT or BUSY."""
        connection = self.connections[conn]
        if op == "OPEN":
            if connection.state != CLOSED:
                self.count("cmd_reject")
                return REJECT
            if connection.held or connection.lingering:
                self.count("cmd_busy")
                return BUSY_RESULT
            if not (0 <= req_window <= WINDOW_MAX and 0 <= data_window <= WINDOW_MAX):
                self.count("cmd_reject")
                return REJECT
            connection.state = OPENING
            connection.ordered = bool(ordered)
            connection.incarnation = incarnation % SEQ_MOD
            connection.quota = quota
            connection.window = [req_window, data_window]
            connection.next_seq = [0, 0]
            connection.acked = [0, 0]
            connection.limit = 0
            connection.next_order = 0
            connection.lists = [[], []]
            connection.released = [0, 0]
            self.count("opens")
            return OK
        if op == "CLOSE":
            if connection.state == CLOSED:
                self.count("cmd_reject")
                return REJECT
            self._abort(connection)
            self.count("closes")
            return OK
        raise ValueError(f"unknown command {op!r}")

    def _abort(self, connection):
        for klass in (REQUEST, DATA):
            for slot in connection.lists[klass]:
                entry = self.entries[slot]
                if entry.state == BUSY:
                    self._linger(entry)
                else:
                    self._free(entry)
            connection.lists[klass] = []
            connection.released[klass] = 0
        connection.state = CLOSED

    # ------------------------------------------------------------------
    # Slot allocation
    # ------------------------------------------------------------------

    def _allocate(self, forced):
        if forced is not None:
            if forced not in self.free_set:
                raise ValueError(f"slot {forced} is not free")
            self.free_set.remove(forced)
            if self.allocation != "lowest":
                self.free_slots.remove(forced)
            return forced
        if self.allocation == "lowest":
            # The heap may hold slots taken by a forced allocation, so skip them.
            while True:
                slot = heapq.heappop(self.free_slots)
                if slot in self.free_set:
                    break
        else:
            slot = self.free_slots.popleft()
        self.free_set.remove(slot)
        return slot

    def _linger(self, entry):
        # an acknowledged or aborted slot leaves the quota at once
        connection = self.connections[entry.conn]
        entry.state = ACKED_BUSY
        connection.held -= 1
        connection.lingering += 1

    def _free(self, entry):
        connection = self.connections[entry.conn]
        if entry.state == ACKED_BUSY:
            connection.lingering -= 1
        else:
            connection.held -= 1
        entry.state = FREE
        entry.admitted = False
        entry.age = 0
        entry.retry = 0
        self.free_set.add(entry.slot)
        if self.allocation == "lowest":
            heapq.heappush(self.free_slots, entry.slot)
        elif self.allocation == "lifo":
            self.free_slots.appendleft(entry.slot)
        else:
            self.free_slots.append(entry.slot)

    # ------------------------------------------------------------------
    # New packet
    # ------------------------------------------------------------------

    def new_packet(self, conn, klass, length, parity=None, slot=None):
        """Accept or drop a packet; returns a NewResult.

        ``parity`` is the received new_parity bit (None means correct).
        Drop reasons, checked in this order: parity, closed, quota, noslot.
        """
        if parity is not None and parity != new_parity(conn, klass, length):
            self.count("drop_parity")
            return NewResult(False, "parity")
        connection = self.connections[conn]
        if connection.state == CLOSED:
            self.count("drop_closed")
            return NewResult(False, "closed")
        if connection.held >= connection.quota:
            self.count("drop_quota")
            return NewResult(False, "quota")
        if not self.free_set:
            self.count("drop_noslot")
            return NewResult(False, "noslot")

        slot = self._allocate(slot)
        entry = self.entries[slot]
        entry.state = WAITING
        entry.conn = conn
        entry.klass = klass
        entry.seq = connection.next_seq[klass]
        entry.order = connection.next_order
        entry.length = length
        entry.admitted = False
        entry.age = 0
        entry.retry = 0
        connection.next_seq[klass] = (entry.seq + 1) % SEQ_MOD
        connection.next_order = (entry.order + 1) % SEQ_MOD
        connection.held += 1
        connection.lists[klass].append(slot)
        self.count("accepted")

        self._advance(connection)
        return NewResult(True, "", slot, entry.seq, entry.order,
                         connection.incarnation)

    # ------------------------------------------------------------------
    # Control records
    # ------------------------------------------------------------------

    def control(self, record_type, klass, conn, value, incarnation,
                parity=None):
        """Apply one ACK, CREDIT or NAK record; returns a status string.

        Status: ``applied``, ``parity``, ``closed``, ``stale`` (wrong
        incarnation), ``ignored`` (value out of range or NAK without a
        sendable entry).  The first record with the right incarnation moves
        an OPENING connection to OPEN, even if it is then ignored.
        """
        if parity is not None and parity != control_parity(
                record_type, klass, conn, value, incarnation):
            self.count("ctrl_parity")
            return "parity"
        connection = self.connections[conn]
        if connection.state == CLOSED:
            self.count("ctrl_closed")
            return "closed"
        if incarnation != connection.incarnation:
            self.count("ctrl_stale")
            return "stale"
        if connection.state == OPENING:
            connection.state = OPEN
            self.count("connected")

        if record_type == ACK:
            status = self._acknowledge(connection, klass, value)
        elif record_type == CREDIT:
            if seq_before(connection.limit, value):
                connection.limit = value
            elif value != connection.limit:
                self.count("credit_stale")
            status = "applied"
        elif record_type == NAK:
            status = self._negative_acknowledge(connection, klass, value)
        else:
            raise ValueError(f"unknown record type {record_type!r}")

        self._advance(connection)
        return status

    def _acknowledge(self, connection, klass, value):
        # only released packets can be acknowledged
        span = connection.released[klass]
        if (value - connection.acked[klass]) % SEQ_MOD > span:
            self.count("ack_range")
            return "ignored"
        class_list = connection.lists[klass]
        freed = 0
        while freed < len(class_list) and seq_before(
                self.entries[class_list[freed]].seq, value):
            entry = self.entries[class_list[freed]]
            if entry.state == BUSY:
                self._linger(entry)
            else:
                self._free(entry)
            freed += 1
        del class_list[:freed]
        connection.released[klass] = max(0, connection.released[klass] - freed)
        connection.acked[klass] = value
        return "applied"

    def _negative_acknowledge(self, connection, klass, value):
        class_list = connection.lists[klass]
        if class_list:
            index = (value - self.entries[class_list[0]].seq) % SEQ_MOD
            if index < connection.released[klass]:
                entry = self.entries[class_list[index]]
                if entry.state == SENT and not self.down:
                    self._release(entry, True)
                    return "applied"
        self.count("nak_ignored")
        return "ignored"

    # ------------------------------------------------------------------
    # Send finished
    # ------------------------------------------------------------------

    def done(self, slot):
        """The send or read of a released slot finished; False if unexpected."""
        entry = self.entries[slot]
        if entry.state == BUSY:
            entry.state = SENT
            return True
        if entry.state == ACKED_BUSY:
            self._free(entry)
            return True
        self.count("done_unexpected")
        return False

    # ------------------------------------------------------------------
    # Timeout sweep
    # ------------------------------------------------------------------

    def sweep(self, slot):
        """One sweep visit to tracker entry ``slot``."""
        entry = self.entries[slot]
        if self.down or entry.state != SENT:
            return
        entry.age += 1
        timeout = self.config.retx_timeout_sweeps
        if timeout and entry.age >= timeout:
            self._release(entry, True)
            if entry.retry < self.config.max_retry:
                entry.retry += 1
                if entry.retry == self.config.max_retry:
                    self.count("retry_limit")

    def tick(self, visits=1):
        """Make ``visits`` sweep visits from the sweep pointer."""
        for _ in range(visits):
            self.sweep(self.sweep_pointer)
            self.sweep_pointer += 1
            if self.sweep_pointer == self.slot_count:
                self.sweep_pointer = 0
                self.count("scrub_wrap")

    # ------------------------------------------------------------------
    # Probes
    # ------------------------------------------------------------------

    def probe_allowed(self, conn):
        """True when a probe for ``conn`` is legal now."""
        connection = self.connections[conn]
        if self.down:
            return False
        if connection.state == OPENING:
            return True
        if connection.state != OPEN:
            return False
        waiting = outstanding = False
        for klass in (REQUEST, DATA):
            for slot in connection.lists[klass]:
                entry = self.entries[slot]
                if not entry.admitted:
                    waiting = True
                if entry.state in (BUSY, SENT):
                    outstanding = True
        return waiting and not outstanding

    def probe_scan(self):
        """One probe interval: queue the probes due, in connection order."""
        for connection in self.connections:
            if self.probe_allowed(connection.number):
                self.probes.append(Probe(connection.number, connection.incarnation))
                self.count("probes")

    # ------------------------------------------------------------------
    # Port state and errors
    # ------------------------------------------------------------------

    def port_down(self):
        """Clock loss: hold releases and freeze ages."""
        self.down = True

    def port_up(self):
        """Clock back: resume releases on every connection."""
        self.down = False
        for connection in self.connections:
            self._advance(connection)

    def connection_double_error(self, conn):
        """Double error in a connection table word: reset the connection."""
        self.count("ecc_uncorrectable")
        connection = self.connections[conn]
        if connection.state != CLOSED:
            self._abort(connection)
            self.count("conn_reset")

    def entry_double_error(self, slot):
        """Double error in a tracker entry: reset the owner on its list."""
        self.count("ecc_uncorrectable")
        entry = self.entries[slot]
        if entry.state in (FREE, ACKED_BUSY):
            return
        self._abort(self.connections[entry.conn])
        self.count("conn_reset")

    def read_error(self, slot):
        """Uncorrectable SDRAM read of a slot: reset its connection."""
        entry = self.entries[slot]
        self.count("read_error")
        if entry.state in (FREE, ACKED_BUSY):
            return
        self._abort(self.connections[entry.conn])
        self.count("conn_reset")

    def retransmit(self, slot):
        """Release a SENT entry again; used when a trace has no sweep lines."""
        entry = self.entries[slot]
        if entry.state != SENT or self.down:
            return False
        self._release(entry, True)
        return True

    # ------------------------------------------------------------------
    # Admission and release
    # ------------------------------------------------------------------

    def _admissible(self, connection, entry):
        klass = entry.klass
        if (entry.seq - connection.acked[klass]) % SEQ_MOD >= connection.window[klass]:
            return False
        if klass == DATA and not seq_before(entry.seq, connection.limit):
            return False
        return True

    def _admit(self, connection):
        for klass in (REQUEST, DATA):
            for slot in connection.lists[klass]:
                entry = self.entries[slot]
                if entry.admitted:
                    continue
                if not self._admissible(connection, entry):
                    break
                entry.admitted = True

    def _release(self, entry, retransmit):
        entry.state = BUSY
        entry.age = 0
        self.releases.append(Release(entry.slot, entry.conn, entry.klass,
                                     entry.seq, retransmit))
        self.count("retransmits" if retransmit else "releases")

    def _advance(self, connection):
        self._admit(connection)
        if connection.state != OPEN or self.down:
            return
        lists = connection.lists
        released = connection.released
        if not connection.ordered:
            for klass in (REQUEST, DATA):
                while released[klass] < len(lists[klass]):
                    entry = self.entries[lists[klass][released[klass]]]
                    if not entry.admitted:
                        break
                    self._release(entry, False)
                    released[klass] += 1
            return
        while True:
            heads = [self.entries[lists[klass][released[klass]]]
                     for klass in (REQUEST, DATA)
                     if released[klass] < len(lists[klass])]
            if not heads:
                return
            head = heads[0]
            if len(heads) == 2 and seq_before(heads[1].order, heads[0].order):
                head = heads[1]
            if not head.admitted:
                return
            self._release(head, False)
            released[head.klass] += 1
