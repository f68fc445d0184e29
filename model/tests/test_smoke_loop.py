# ============================================================================
# test_smoke_loop.py  Engine, lossy wire and peer in a loop
# ============================================================================

import random

import pytest

from refmodel.engine import ACK, CREDIT, NAK, Engine
from refmodel.frames import (RECORD_ACK, RECORD_CREDIT, TYPE_DATA, TYPE_PROBE,
                             TransportHeader, pack_control_packet, pack_data_packet,
                             unpack_transport)
from refmodel.peer import Peer, PeerError
from refmodel.replay import TraceWriter, run

RECORD_NAMES = {1: ACK, 2: CREDIT, 3: NAK}


class Loop:
    """One port: frames in, releases on a lossy wire, records back."""

    def __init__(self, seed, connections=4, frames=40, wire_loss=0.1, record_loss=0.1,
                 quota=6, windows=(3, 4), credit_window=3, stalls=(), engine=None):
        self.rng = random.Random(seed)
        self.writer = TraceWriter(engine or Engine())
        self.peer = Peer(credit_window=credit_window, loss=record_loss, seed=seed,
                         stalls=stalls)
        self.wire_loss = wire_loss
        self.time = 0
        self.stored = {}
        self.wire = []
        self.back = []
        self.queues = {}
        self.writer.configure(0, timeout=3, probe=1, retry=4)
        for index in range(connections):
            conn = 10 * index + 1
            incarnation = self.rng.randrange(1, 1 << 16)
            ordered = index % 2 == 0
            assert self.writer.command(0, "OPEN", conn, incarnation, ordered, quota,
                                       windows[0], windows[1]) == "OK"
            self.peer.open(conn, incarnation, ordered)
            self.queues[conn] = []
            for _ in range(frames):
                klass = self.rng.randrange(2)
                payload = bytes(self.rng.randrange(256) for _ in range(self.rng.randint(1, 40)))
                self.queues[conn].append((klass, payload))
                self.peer.expect(conn, klass, payload)

    def step(self):
        self.time += 1
        t = self.time
        writer = self.writer

        # New packets
        for conn, queue in self.queues.items():
            if queue and self.rng.random() < 0.5:
                klass, payload = queue[0]
                result = writer.new_packet(t, conn, klass, len(payload))
                if result.accept:
                    queue.pop(0)
                    self.stored[result.slot] = (result, klass, payload)

        # Sends
        for release in writer.take_releases():
            result, klass, payload = self.stored[release.slot]
            header = TransportHeader(TYPE_DATA, klass, release.retransmit, release.conn,
                                     result.incarnation, result.seq, result.order)
            writer.done(t, release.slot)
            if self.rng.random() >= self.wire_loss:
                self.wire.append((t + self.rng.randint(1, 4), pack_data_packet(header, payload)))

        # Sweep and probes
        writer.tick(t, 8)
        if t % 6 == 0:
            for probe in writer.probe_scan(t):
                header = TransportHeader(TYPE_PROBE, conn=probe.conn, incarnation=probe.incarnation)
                self.wire.append((t + 1, header.pack()))

        # Far end
        arrived = [item for item in self.wire if item[0] <= t]
        self.wire = [item for item in self.wire if item[0] > t]
        for _when, packet in arrived:
            records = self.peer.receive_udp(packet, t)
            if records:
                self.back.append((t + self.rng.randint(1, 3), pack_control_packet(records)))

        # Control records
        arrived = [item for item in self.back if item[0] <= t]
        self.back = [item for item in self.back if item[0] > t]
        for _when, packet in arrived:
            _header, records = unpack_transport(packet)
            for record in records:
                writer.control(t, RECORD_NAMES[record.record_type], record.klass, record.conn,
                               record.value, record.incarnation)

    def run(self, limit=6000):
        while self.time < limit:
            self.step()
            if not any(self.queues.values()) and not self.peer.pending():
                return True
        return False


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_loop_delivers_exactly_once(seed):
    loop = Loop(seed)
    assert loop.run(), f"not delivered: {loop.peer.pending()}"
    loop.peer.finish()
    assert loop.peer.counters.get("delivered", 0) >= 4 * 40 * 0.5
    assert loop.writer.engine.counters.get("retransmits", 0) > 0


class EagerAckEngine(Engine):
    """Frees one entry more than each acknowledgement covers."""

    def _acknowledge(self, connection, klass, value):
        status = super()._acknowledge(connection, klass, value)
        class_list = connection.lists[klass]
        if status == "applied" and class_list and self.entries[class_list[0]].state == "SENT":
            super()._acknowledge(connection, klass, (value + 1) % (1 << 16))
            connection.acked[klass] = value
        return status


def test_loop_catches_planted_fault():
    loop = Loop(1, engine=EagerAckEngine())
    assert not loop.run(limit=3000)
    assert loop.peer.pending()
    with pytest.raises(PeerError):
        loop.peer.finish()


def test_loop_with_credit_stall():
    loop = Loop(5, record_loss=0.0, wire_loss=0.05, stalls=[(10, 200)])
    assert loop.run()
    loop.peer.finish()


def test_loop_trace_replays():
    loop = Loop(4)
    assert loop.run()
    assert run(loop.writer.lines, out=_Sink()) == 0


def test_replay_fails_on_changed_decision():
    loop = Loop(4)
    loop.run(limit=200)
    lines = loop.writer.lines
    index = next(number for number, line in enumerate(lines)
                 if line.startswith("NEW") and "ACCEPT" in line and "seq=3 " in line)
    bad = list(lines)
    bad[index] = bad[index].replace("seq=3 ", "seq=4 ")
    sink = _Sink()
    assert run(bad, allow_pending=True, out=sink) == 1
    assert f":{index + 1}: mismatch" in sink.text


def test_replay_fails_on_swapped_releases():
    loop = Loop(6)
    loop.run(limit=200)
    lines = list(loop.writer.lines)
    for index in range(len(lines) - 1):
        first, second = lines[index], lines[index + 1]
        if (first.startswith("REL") and second.startswith("REL") and "retx=0" in first
                and "retx=0" in second and first.split()[4] == second.split()[4]):
            lines[index], lines[index + 1] = second, first
            break
    else:
        pytest.fail("no pair of first sends of one connection to swap")
    assert run(lines, allow_pending=True, out=_Sink()) == 1


def test_peer_rejects_changed_retransmission():
    peer = Peer()
    peer.open(1, 5)
    peer.receive_udp(data_packet(0, False, 1, 5, 0, 0, b"abc"))
    with pytest.raises(PeerError):
        peer.receive_udp(data_packet(0, True, 1, 5, 0, 0, b"abd"))


def test_peer_rejects_data_without_credit():
    peer = Peer()
    peer.open(1, 5)
    with pytest.raises(PeerError):
        peer.receive_udp(data_packet(1, False, 1, 5, 0, 0, b"x"))


def test_peer_reports_missing_data():
    peer = Peer()
    peer.open(1, 5, ordered=True)
    peer.expect(1, 0, b"one")
    peer.expect(1, 0, b"two")
    peer.receive_udp(data_packet(0, False, 1, 5, 0, 0, b"one"))
    with pytest.raises(PeerError):
        peer.finish()


def test_peer_rejects_wrong_payload():
    peer = Peer()
    peer.open(1, 5)
    peer.expect(1, 0, b"one")
    with pytest.raises(PeerError):
        peer.receive_udp(data_packet(0, False, 1, 5, 0, 0, b"two"))


def test_peer_answers_probe_and_naks_gap():
    peer = Peer(credit_window=2)
    records = peer.receive(TransportHeader(TYPE_PROBE, conn=4, incarnation=9))
    assert [(record.record_type, record.value) for record in records] == [
        (RECORD_ACK, 0), (RECORD_ACK, 0), (RECORD_CREDIT, 2)]
    records = peer.receive_udp(data_packet(0, False, 4, 9, 1, 1, b"x"))
    assert [record.record_type for record in records] == [3, RECORD_ACK]
    assert peer.receive_udp(data_packet(0, False, 4, 8, 0, 0, b"x")) == []
    assert peer.counters["stale"] == 1


def data_packet(klass, retransmit, conn, incarnation, seq, order, payload):
    header = TransportHeader(TYPE_DATA, klass, retransmit, conn, incarnation, seq, order)
    return pack_data_packet(header, payload)


class _Sink:
    def __init__(self):
        self.text = ""

    def write(self, text):
        self.text += text
