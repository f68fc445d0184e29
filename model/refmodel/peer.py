# ============================================================================
# peer.py  Far-end transport peer with delivery checks
# ============================================================================
"""Far-end peer of one port: delivers, acknowledges and grants credit.

The peer takes transport packets (a ``TransportHeader`` and its payload, or
a whole UDP payload with ``receive_udp``) and returns the control records
that it sends back.  It raises ``PeerError`` on every violation instead of
counting it.

Connections
    ``open(conn, incarnation, ordered)`` sets the incarnation that the peer
    accepts.  With ``learn_from_probe`` (the default) a PROBE that carries a
    new incarnation restarts the connection at that incarnation, as the
    far end of a reopened connection would.  DATA with any other
    incarnation is discarded and counted (``stale``).

Delivery
    Per class, packets are kept by sequence number and the next expected
    sequence number moves over the contiguous ones.  An ordered connection
    delivers by order index across both classes, starting at 0.  An
    unordered connection delivers each class in sequence order.  A packet
    whose sequence number is already received is a duplicate.  It is
    counted, its header and payload must equal the first copy, and it is
    acknowledged again.

Expected data
    ``expect(conn, klass, payload)`` appends one front-end frame to the
    connection's expected list.  A delivered packet must equal the
    concatenation of the next frames of its class, and on an ordered
    connection those frames must also be next across both classes.
    ``finish()`` raises when an expected frame was never delivered.

Acknowledgement and credit
    After every ``ack_every`` DATA packets of a class the peer sends an ACK
    for that class (value = next expected sequence number), and after a
    data packet also a CREDIT.  A gap causes one NAK for the missing
    sequence number (``nak=True``).  A PROBE is answered with an ACK for
    each class and a CREDIT.  The default credit limit is the next expected
    data sequence number plus ``credit_window``, held at its last value
    during each (start, end) interval of ``stalls`` in ``receive`` time
    units.  ``credit_policy(conn, time, next_expected, limit)`` replaces
    that rule when given.  Each record is lost with probability ``loss``
    (seeded), and ``lose_next(n)`` loses the next n records.

Checks
    A data packet at or beyond the last credit limit granted, a data packet
    of an unopened connection, a PROBE or DATA of a port other than
    ``port``, a duplicate that differs from the first copy, and a delivered
    packet that does not match the expected frames all raise PeerError.
"""

import random
from dataclasses import dataclass, field

from .frames import (ControlRecord, RECORD_ACK, RECORD_CREDIT, RECORD_NAK,
                     TYPE_CONTROL, TYPE_DATA, TYPE_PROBE, TransportHeader,
                     unpack_transport)

SEQ_MOD = 1 << 16
SEQ_HALF = 1 << 15


class PeerError(AssertionError):
    """A transport rule broken by the endpoint."""


def seq_before(a, b):
    return 1 <= (b - a) % SEQ_MOD <= SEQ_HALF


@dataclass
class Delivery:
    conn: int
    klass: int
    seq: int
    order: int
    payload: bytes


@dataclass
class PeerConnection:
    conn: int
    incarnation: int
    ordered: bool
    next_expected: list = field(default_factory=lambda: [0, 0])
    ahead: list = field(default_factory=lambda: [{}, {}])
    history: list = field(default_factory=lambda: [{}, {}])
    next_order: int = 0
    by_order: dict = field(default_factory=dict)
    unacked: list = field(default_factory=lambda: [0, 0])
    limit: int = 0
    granted: bool = False
    nak_sent: list = field(default_factory=lambda: [None, None])


class Peer:
    """Far end of one port; see the module description for the rules."""

    def __init__(self, port=0, credit_window=8, ack_every=1, nak=True,
                 stalls=(), loss=0.0, seed=1, credit_policy=None,
                 learn_from_probe=True):
        self.port = port
        self.credit_window = credit_window
        self.ack_every = ack_every
        self.nak = nak
        self.stalls = list(stalls)
        self.loss = loss
        self.random = random.Random(seed)
        self.credit_policy = credit_policy
        self.learn_from_probe = learn_from_probe
        self.connections = {}
        self.expected = {}
        self.expected_position = {}
        self.deliveries = []
        self.counters = {}
        self.lose_count = 0

    def count(self, name):
        self.counters[name] = self.counters.get(name, 0) + 1

    # ------------------------------------------------------------------
    # Setup
    # ------------------------------------------------------------------

    def open(self, conn, incarnation, ordered=False):
        """Accept ``conn`` at ``incarnation``; clears its receive state."""
        self.connections[conn] = PeerConnection(conn, incarnation, bool(ordered))

    def expect(self, conn, klass, payload):
        """Append one expected frame to the connection's list."""
        self.expected.setdefault(conn, []).append((klass, bytes(payload)))
        self.expected_position.setdefault(conn, [0, 0, 0])

    def lose_next(self, records):
        """Lose the next ``records`` control records."""
        self.lose_count += records

    # ------------------------------------------------------------------
    # Receive
    # ------------------------------------------------------------------

    def receive_udp(self, udp_payload, time=0):
        """Take one UDP payload; returns the records sent back."""
        header, body = unpack_transport(udp_payload)
        return self.receive(header, body, time)

    def receive(self, header, payload=b"", time=0):
        """Take one transport packet; returns the records sent back."""
        if header.port != self.port:
            raise PeerError(f"packet of port {header.port} at peer of port {self.port}")
        if header.packet_type == TYPE_PROBE:
            return self._probe(header, time)
        if header.packet_type == TYPE_DATA:
            return self._data(header, bytes(payload), time)
        if header.packet_type == TYPE_CONTROL:
            raise PeerError("CONTROL packet sent towards the far end")
        raise PeerError(f"unknown packet type {header.packet_type}")

    def _probe(self, header, time):
        self.count("probes")
        connection = self.connections.get(header.conn)
        if connection is None or connection.incarnation != header.incarnation:
            if not self.learn_from_probe:
                self.count("stale")
                return []
            ordered = connection.ordered if connection else False
            self.open(header.conn, header.incarnation, ordered)
            connection = self.connections[header.conn]
        records = [self._ack(connection, 0), self._ack(connection, 1),
                   self._credit(connection, time)]
        return self._send(records)

    def _data(self, header, payload, time):
        connection = self.connections.get(header.conn)
        if connection is None:
            raise PeerError(f"DATA for connection {header.conn} that was never opened")
        if header.incarnation != connection.incarnation:
            self.count("stale")
            return []
        if header.length != len(payload):
            raise PeerError(f"length field {header.length} with {len(payload)} payload bytes")
        klass = header.klass
        if klass not in (0, 1):
            raise PeerError(f"class {klass}")
        if klass == 1 and not (connection.granted
                               and seq_before(header.seq, connection.limit)):
            raise PeerError(f"conn {header.conn} data seq {header.seq} sent without "
                            f"credit (limit {connection.limit})")
        self.count("retransmissions" if header.retransmit else "first_sends")

        records = []
        expected = connection.next_expected[klass]
        ahead = connection.ahead[klass]
        if seq_before(header.seq, expected) or header.seq in ahead:
            self._duplicate(connection, header, payload)
            records.append(self._ack(connection, klass))
            if klass == 1:
                records.append(self._credit(connection, time))
            return self._send(records)

        ahead[header.seq] = (header.order, payload)
        if connection.ordered:
            if header.order in connection.by_order:
                raise PeerError(f"conn {header.conn} order {header.order} used twice")
            connection.by_order[header.order] = (klass, header.seq, payload)
        self._advance(connection, klass)

        if header.seq != expected and self.nak and connection.nak_sent[klass] != expected:
            connection.nak_sent[klass] = expected
            records.append(ControlRecord(RECORD_NAK, klass, connection.conn,
                                         expected, connection.incarnation))
        connection.unacked[klass] += 1
        if connection.unacked[klass] >= self.ack_every:
            connection.unacked[klass] = 0
            records.append(self._ack(connection, klass))
            if klass == 1:
                records.append(self._credit(connection, time))
        return self._send(records)

    def _duplicate(self, connection, header, payload):
        self.count("duplicates")
        first = (connection.history[header.klass].get(header.seq)
                 or connection.ahead[header.klass].get(header.seq))
        if first is None:
            return
        if first != (header.order, payload):
            raise PeerError(f"conn {connection.conn} class {header.klass} seq {header.seq}: "
                            f"copy differs from the first")

    # ------------------------------------------------------------------
    # Delivery
    # ------------------------------------------------------------------

    def _advance(self, connection, klass):
        ahead = connection.ahead[klass]
        history = connection.history[klass]
        while connection.next_expected[klass] in ahead:
            seq = connection.next_expected[klass]
            order, payload = ahead.pop(seq)
            history[seq] = (order, payload)

            # Drop copies half the sequence space back, so a wrapped number is new.
            history.pop((seq - SEQ_HALF) % SEQ_MOD, None)
            if not connection.ordered:
                self._hand_over(connection, klass, seq, order, payload)
            connection.next_expected[klass] = (seq + 1) % SEQ_MOD

        while connection.ordered and connection.next_order in connection.by_order:
            order = connection.next_order
            packet_class, seq, payload = connection.by_order.pop(order)
            self._hand_over(connection, packet_class, seq, order, payload)
            connection.next_order = (order + 1) % SEQ_MOD

    def _hand_over(self, connection, klass, seq, order, payload):
        self.deliveries.append(Delivery(connection.conn, klass, seq, order, payload))
        self.count("delivered")
        frames = self.expected.get(connection.conn)
        if frames is None:
            return
        position = self.expected_position[connection.conn]
        offset = 0
        while offset < len(payload):
            index = self._next_frame(connection, frames, position, klass)
            if index is None:
                raise PeerError(f"conn {connection.conn} class {klass} seq {seq}: "
                                f"more data delivered than expected")
            frame_class, frame = frames[index]
            if payload[offset:offset + len(frame)] != frame:
                raise PeerError(f"conn {connection.conn} class {klass} seq {seq} "
                                f"order {order}: payload differs from frame {index}")
            offset += len(frame)
            position[klass] = index + 1
            position[2] = index + 1

    def _next_frame(self, connection, frames, position, klass):
        if connection.ordered:
            index = position[2]
            if index >= len(frames):
                return None
            if frames[index][0] != klass:
                raise PeerError(f"conn {connection.conn}: class {klass} delivered where "
                                f"frame {index} of class {frames[index][0]} is next")
            return index
        index = position[klass]
        while index < len(frames) and frames[index][0] != klass:
            index += 1
        return index if index < len(frames) else None

    # ------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------

    def _ack(self, connection, klass):
        return ControlRecord(RECORD_ACK, klass, connection.conn,
                             connection.next_expected[klass], connection.incarnation)

    def _credit(self, connection, time):
        if self.credit_policy is not None:
            limit = self.credit_policy(connection.conn, time,
                                       connection.next_expected[1], connection.limit)
        elif any(start <= time < end for start, end in self.stalls) and connection.granted:
            limit = connection.limit
        else:
            limit = (connection.next_expected[1] + self.credit_window) % SEQ_MOD
        if connection.granted and seq_before(limit, connection.limit):
            raise PeerError(f"credit policy moved the limit of conn {connection.conn} back")
        connection.limit = limit % SEQ_MOD
        connection.granted = True
        return ControlRecord(RECORD_CREDIT, 1, connection.conn, connection.limit,
                             connection.incarnation)

    def _send(self, records):
        sent = []
        for record in records:
            if self.lose_count:
                self.lose_count -= 1
                self.count("records_lost")
                continue
            if self.loss and self.random.random() < self.loss:
                self.count("records_lost")
                continue
            sent.append(record)
        self.counters["records_sent"] = self.counters.get("records_sent", 0) + len(sent)
        return sent

    # ------------------------------------------------------------------
    # End of run
    # ------------------------------------------------------------------

    def take_deliveries(self):
        deliveries, self.deliveries = self.deliveries, []
        return deliveries

    def pending(self):
        """Expected frames not yet delivered, as {conn: [frame indices]}."""
        missing = {}
        for conn, frames in self.expected.items():
            position = self.expected_position[conn]
            connection = self.connections.get(conn)
            ordered = connection.ordered if connection else False
            if ordered:
                indices = list(range(position[2], len(frames)))
            else:
                indices = [index for index, (klass, _frame) in enumerate(frames)
                           if index >= position[klass]]
            if indices:
                missing[conn] = indices
        return missing

    def finish(self):
        """Raise PeerError when an expected frame was never delivered."""
        missing = self.pending()
        if missing:
            summary = ", ".join(f"conn {conn}: {len(indices)} frames from {indices[0]}"
                                for conn, indices in sorted(missing.items()))
            raise PeerError(f"data never delivered: {summary}")
