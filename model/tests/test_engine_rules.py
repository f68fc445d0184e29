# ============================================================================
# test_engine_rules.py  Admission engine rules against the model
# ============================================================================

import pytest

from refmodel.engine import (ACK, CREDIT, NAK, Engine, new_parity, control_parity)

SEQ_MOD = 1 << 16
REQUEST = 0
DATA = 1


def open_connection(engine, conn, incarnation=11, ordered=False, quota=16,
                    windows=(4, 4), credit=None):
    result = engine.command("OPEN", conn, incarnation=incarnation, ordered=ordered,
                            quota=quota, req_window=windows[0], data_window=windows[1])
    assert result == "OK"
    if credit is not None:
        engine.control(CREDIT, DATA, conn, credit, incarnation)
    return engine


def released(engine):
    return [(release.conn, release.klass, release.seq, release.retransmit)
            for release in engine.take_releases()]


def send_all(engine):
    """Finish the send of every queued release; return the releases."""
    releases = engine.take_releases()
    for release in releases:
        assert engine.done(release.slot)
    return releases


# ============================================================================
# Admission: windows, credit and wrap
# ============================================================================

def test_request_window_limits_first_sends():
    engine = open_connection(Engine(), 2, windows=(3, 4), credit=0)
    for _ in range(5):
        engine.new_packet(2, REQUEST, 64)
    assert [item[2] for item in released(engine)] == [0, 1, 2]


def test_request_window_slides_on_ack():
    engine = open_connection(Engine(), 2, windows=(2, 4), credit=0)
    for _ in range(5):
        engine.new_packet(2, REQUEST, 64)
    send_all(engine)
    engine.control(ACK, REQUEST, 2, 1, 11)
    assert [item[2] for item in released(engine)] == [2]
    engine.control(ACK, REQUEST, 2, 3, 11)
    assert [item[2] for item in released(engine)] == [3, 4]


def test_data_needs_credit_before_release():
    engine = open_connection(Engine(), 2, windows=(4, 8), credit=0)
    for _ in range(4):
        engine.new_packet(2, DATA, 64)
    assert released(engine) == []
    engine.control(CREDIT, DATA, 2, 2, 11)
    assert [item[2] for item in released(engine)] == [0, 1]
    engine.control(CREDIT, DATA, 2, 3, 11)
    assert [item[2] for item in released(engine)] == [2]


def test_data_window_limits_even_with_credit():
    engine = open_connection(Engine(), 2, windows=(4, 2), credit=100)
    for _ in range(4):
        engine.new_packet(2, DATA, 64)
    assert [item[2] for item in released(engine)] == [0, 1]


def test_credit_ignores_class_field():
    engine = open_connection(Engine(), 2, windows=(4, 4), credit=0)
    engine.new_packet(2, DATA, 64)
    engine.control(CREDIT, REQUEST, 2, 1, 11)
    assert [item[1:3] for item in released(engine)] == [(DATA, 0)]


def test_window_straddles_sequence_wrap():
    engine = open_connection(Engine(), 4, windows=(4, 4), credit=0, quota=8)
    for seq in range(SEQ_MOD - 2):
        result = engine.new_packet(4, REQUEST, 8)
        assert result.seq == seq
        send_all(engine)
        engine.control(ACK, REQUEST, 4, (seq + 1) % SEQ_MOD, 11)
    seqs = [engine.new_packet(4, REQUEST, 8).seq for _ in range(6)]
    assert seqs == [SEQ_MOD - 2, SEQ_MOD - 1, 0, 1, 2, 3]
    assert [item[2] for item in released(engine)] == [SEQ_MOD - 2, SEQ_MOD - 1, 0, 1]


def test_credit_limit_across_wrap_admits_before_limit_only():
    engine = open_connection(Engine(), 4, windows=(4, 4), quota=8, credit=0)
    for seq in range(SEQ_MOD - 1):
        engine.control(CREDIT, DATA, 4, (seq + 1) % SEQ_MOD, 11)
        engine.new_packet(4, DATA, 8)
        send_all(engine)
        engine.control(ACK, DATA, 4, (seq + 1) % SEQ_MOD, 11)
    # next data seq is 65535, credit limit 65535: nothing may go
    for _ in range(3):
        engine.new_packet(4, DATA, 8)
    assert released(engine) == []
    engine.control(CREDIT, DATA, 4, 1, 11)
    assert [item[2] for item in released(engine)] == [SEQ_MOD - 1, 0]
    engine.control(CREDIT, DATA, 4, 2, 11)
    assert [item[2] for item in released(engine)] == [1]


def test_credit_moves_forward_only_within_half_space():
    engine = open_connection(Engine(), 6, windows=(4, 4), credit=10)
    engine.control(CREDIT, DATA, 6, 5, 11)
    engine.control(CREDIT, DATA, 6, (10 + (1 << 15) + 1) % SEQ_MOD, 11)
    for _ in range(12):
        engine.new_packet(6, DATA, 8)
    sent = send_all(engine)
    assert [release.seq for release in sent] == [0, 1, 2, 3]
    for value in range(1, 11):
        engine.control(ACK, DATA, 6, value, 11)
        for release in engine.take_releases():
            engine.done(release.slot)
    # limit stayed 10: seq 10 and 11 wait, so the window is not the bound
    assert engine.entry(sent[0].slot).state == "FREE"
    engine.control(CREDIT, DATA, 6, 10 + (1 << 15), 11)
    assert [item[2] for item in released(engine)] == [10, 11]


# ============================================================================
# Release: unordered and ordered
# ============================================================================

def test_unordered_releases_each_class_on_admission():
    engine = open_connection(Engine(), 7, windows=(4, 4), credit=0)
    engine.new_packet(7, DATA, 100)
    engine.new_packet(7, REQUEST, 20)
    assert released(engine) == [(7, REQUEST, 0, False)]
    engine.control(CREDIT, DATA, 7, 1, 11)
    assert released(engine) == [(7, DATA, 0, False)]


def test_ordered_release_follows_order_index_across_classes():
    engine = open_connection(Engine(), 8, ordered=True, windows=(4, 4), credit=0)
    engine.new_packet(8, REQUEST, 20)
    engine.new_packet(8, DATA, 100)
    engine.new_packet(8, REQUEST, 20)
    engine.new_packet(8, DATA, 100)
    engine.new_packet(8, REQUEST, 20)
    assert released(engine) == [(8, REQUEST, 0, False)]
    engine.control(CREDIT, DATA, 8, 1, 11)
    assert released(engine) == [(8, DATA, 0, False), (8, REQUEST, 1, False)]
    engine.control(CREDIT, DATA, 8, 2, 11)
    assert released(engine) == [(8, DATA, 1, False), (8, REQUEST, 2, False)]


def test_ordered_release_with_order_index_wrap():
    engine = open_connection(Engine(), 9, ordered=True, windows=(4, 4), quota=8, credit=0)
    total = SEQ_MOD + 6
    sequence = [0, 0]
    credit = 0
    expected = []
    for index in range(total):
        klass = DATA if index % 3 == 1 else REQUEST
        if klass == DATA:
            credit = (credit + 1) % SEQ_MOD
            engine.control(CREDIT, DATA, 9, credit, 11)
        result = engine.new_packet(9, klass, 8)
        assert result.accept
        assert result.order == index % SEQ_MOD
        assert result.seq == sequence[klass]
        expected.append((9, klass, sequence[klass], False))
        sequence[klass] = (sequence[klass] + 1) % SEQ_MOD
        got = released(engine)
        assert got == expected[-1:]
        engine.done(result.slot)
        engine.control(ACK, klass, 9, sequence[klass], 11)


def test_ordered_waits_behind_earlier_packet_without_credit():
    engine = open_connection(Engine(), 8, ordered=True, windows=(4, 4), credit=0)
    engine.new_packet(8, DATA, 100)
    for _ in range(3):
        engine.new_packet(8, REQUEST, 20)
    assert released(engine) == []
    engine.control(CREDIT, DATA, 8, 1, 11)
    assert [item[1:3] for item in released(engine)] == [(DATA, 0), (REQUEST, 0),
                                                       (REQUEST, 1), (REQUEST, 2)]


# ============================================================================
# Acknowledgement
# ============================================================================

def test_ack_frees_only_its_class_after_lost_request():
    engine = open_connection(Engine(), 10, windows=(4, 4), credit=4)
    request = engine.new_packet(10, REQUEST, 20)
    data = [engine.new_packet(10, DATA, 100) for _ in range(2)]
    send_all(engine)
    engine.control(ACK, DATA, 10, 2, 11)
    assert [engine.entry(item.slot).state for item in data] == ["FREE", "FREE"]
    assert engine.entry(request.slot).state == "SENT"
    engine.control(ACK, REQUEST, 10, 0, 11)
    assert engine.entry(request.slot).state == "SENT"


def test_lost_request_is_retransmitted_after_data_ack():
    engine = open_connection(Engine(), 10, windows=(4, 4), credit=4)
    engine.configure(retx_timeout_sweeps=2, max_retry=3)
    request = engine.new_packet(10, REQUEST, 20)
    engine.new_packet(10, DATA, 100)
    send_all(engine)
    engine.control(ACK, DATA, 10, 1, 11)
    engine.tick(2 * engine.slot_count)
    assert released(engine) == [(10, REQUEST, 0, True)]
    assert engine.entry(request.slot).state == "BUSY"


def test_ack_value_behind_acked_is_ignored():
    engine = open_connection(Engine(), 10, windows=(4, 4), credit=0)
    slots = [engine.new_packet(10, REQUEST, 20).slot for _ in range(3)]
    send_all(engine)
    engine.control(ACK, REQUEST, 10, 2, 11)
    assert engine.control(ACK, REQUEST, 10, 1, 11) == "ignored"
    assert engine.control(ACK, REQUEST, 10, SEQ_MOD - 1, 11) == "ignored"
    assert engine.entry(slots[2]).state == "SENT"


def test_ack_beyond_next_sequence_is_ignored():
    engine = open_connection(Engine(), 10, windows=(4, 4), credit=0)
    slot = engine.new_packet(10, REQUEST, 20).slot
    send_all(engine)
    assert engine.control(ACK, REQUEST, 10, 5, 11) == "ignored"
    assert engine.entry(slot).state == "SENT"
    counts = sum(engine.counters.values())
    engine.control(ACK, REQUEST, 10, 9, 11)
    assert sum(engine.counters.values()) > counts


def test_ack_beyond_release_frontier_is_ignored():
    # The specification bounds the value by the release frontier, so an
    # acknowledgement of a packet that was never sent frees nothing.
    engine = open_connection(Engine(), 10, windows=(1, 4), credit=0)
    first = engine.new_packet(10, REQUEST, 20).slot
    waiting = engine.new_packet(10, REQUEST, 20).slot
    send_all(engine)
    assert engine.entry(waiting).state == "WAITING"
    assert engine.control(ACK, REQUEST, 10, 2, 11) == "ignored"
    assert engine.entry(first).state == "SENT"
    assert engine.entry(waiting).state == "WAITING"


def test_ack_equal_to_acked_changes_nothing():
    engine = open_connection(Engine(), 10, windows=(4, 4), credit=0)
    slot = engine.new_packet(10, REQUEST, 20).slot
    send_all(engine)
    assert engine.control(ACK, REQUEST, 10, 0, 11) == "applied"
    assert engine.entry(slot).state == "SENT"


def test_ack_of_busy_slot_frees_it_only_on_done():
    engine = open_connection(Engine(slots=2), 12, windows=(4, 4), credit=0, quota=2)
    busy = engine.new_packet(12, REQUEST, 20).slot
    other = engine.new_packet(12, REQUEST, 20).slot
    releases = engine.take_releases()
    engine.done(other)
    engine.control(ACK, REQUEST, 12, 2, 11)
    assert engine.entry(busy).state == "ACKED_BUSY"
    assert engine.entry(other).state == "FREE"
    engine.command("OPEN", 13, incarnation=1, quota=4, req_window=4, data_window=4)
    assert engine.new_packet(13, REQUEST, 8).slot == other
    assert engine.new_packet(13, REQUEST, 8).reason == "noslot"
    assert engine.done(busy)
    assert engine.entry(busy).state == "FREE"
    assert engine.new_packet(13, REQUEST, 8).slot == busy
    assert len(releases) == 2


def test_acked_busy_slot_leaves_the_quota():
    engine = open_connection(Engine(), 12, windows=(4, 4), credit=0, quota=1)
    slot = engine.new_packet(12, REQUEST, 20).slot
    engine.take_releases()
    engine.control(ACK, REQUEST, 12, 1, 11)
    assert engine.entry(slot).state == "ACKED_BUSY"
    assert engine.new_packet(12, REQUEST, 20).accept


def test_done_of_unreleased_slot_is_refused():
    engine = open_connection(Engine(), 12, windows=(1, 4), credit=0)
    engine.new_packet(12, REQUEST, 20)
    waiting = engine.new_packet(12, REQUEST, 20).slot
    assert not engine.done(waiting)
    assert engine.entry(waiting).state == "WAITING"


# ============================================================================
# Negative acknowledgement
# ============================================================================

def test_nak_resends_sent_entry_as_retransmission():
    engine = open_connection(Engine(), 14, windows=(4, 4), credit=4)
    slots = [engine.new_packet(14, DATA, 64).slot for _ in range(3)]
    send_all(engine)
    assert engine.control(NAK, DATA, 14, 1, 11) == "applied"
    assert released(engine) == [(14, DATA, 1, True)]
    assert engine.entry(slots[1]).state == "BUSY"


def test_nak_of_busy_unsent_or_out_of_range_entry_is_ignored():
    engine = open_connection(Engine(), 14, windows=(1, 4), credit=4)
    engine.new_packet(14, REQUEST, 64)
    engine.new_packet(14, REQUEST, 64)
    engine.take_releases()
    assert engine.control(NAK, REQUEST, 14, 0, 11) == "ignored"
    assert engine.control(NAK, REQUEST, 14, 1, 11) == "ignored"
    assert engine.control(NAK, REQUEST, 14, 700, 11) == "ignored"
    assert engine.control(NAK, DATA, 14, 0, 11) == "ignored"
    assert released(engine) == []


def test_lost_nak_is_covered_by_timeout():
    engine = open_connection(Engine(slots=8), 14, windows=(4, 4), credit=4)
    engine.configure(retx_timeout_sweeps=3, max_retry=2)
    engine.new_packet(14, DATA, 64)
    send_all(engine)
    engine.tick(2 * 8)
    assert released(engine) == []
    engine.tick(8)
    assert released(engine) == [(14, DATA, 0, True)]


# ============================================================================
# Drops
# ============================================================================

def test_drop_on_closed_connection():
    engine = Engine()
    result = engine.new_packet(40, REQUEST, 10)
    assert not result.accept and result.reason == "closed"
    assert engine.free_count() == engine.slot_count


def test_drop_on_quota_keeps_other_connections():
    engine = Engine()
    open_connection(engine, 1, quota=2, credit=0)
    open_connection(engine, 2, quota=2, credit=0)
    assert engine.new_packet(1, REQUEST, 10).accept
    assert engine.new_packet(1, DATA, 10).accept
    result = engine.new_packet(1, REQUEST, 10)
    assert not result.accept and result.reason == "quota"
    assert engine.new_packet(2, REQUEST, 10).accept


def test_drop_on_bad_parity():
    engine = open_connection(Engine(), 3, credit=0)
    good = new_parity(3, REQUEST, 100)
    result = engine.new_packet(3, REQUEST, 100, parity=good ^ 1)
    assert not result.accept and result.reason == "parity"
    assert engine.free_count() == engine.slot_count
    assert engine.new_packet(3, REQUEST, 100, parity=good).seq == 0


def test_no_slot_drop_with_several_connections_at_full_tracker():
    engine = Engine()
    for conn in range(17):
        open_connection(engine, conn, incarnation=conn + 1, quota=256, windows=(4, 4))
    owners = {}
    for index in range(4096):
        conn = index % 16
        result = engine.new_packet(conn, index % 2, 64)
        assert result.accept
        assert result.slot not in owners
        owners[result.slot] = conn
    assert engine.free_count() == 0
    for conn in (16, 0, 7):
        result = engine.new_packet(conn, REQUEST, 64)
        assert not result.accept
    assert engine.new_packet(16, REQUEST, 64).reason == "noslot"
    assert len(owners) == 4096


def test_control_parity_error_drops_record():
    engine = open_connection(Engine(), 3, credit=0)
    engine.new_packet(3, DATA, 10)
    bad = control_parity(CREDIT, DATA, 3, 5, 11) ^ 1
    assert engine.control(CREDIT, DATA, 3, 5, 11, parity=bad) == "parity"
    assert released(engine) == []


# ============================================================================
# Incarnation and probes
# ============================================================================

def test_opening_accepts_and_admits_but_does_not_release():
    engine = Engine()
    open_connection(engine, 20, incarnation=500, windows=(2, 2))
    for _ in range(3):
        assert engine.new_packet(20, REQUEST, 10).accept
    assert released(engine) == []
    engine.control(ACK, REQUEST, 20, 0, 500)
    assert [item[2] for item in released(engine)] == [0, 1]


def test_stale_incarnation_dropped_in_opening_and_open():
    engine = Engine()
    open_connection(engine, 20, incarnation=500, windows=(2, 2))
    engine.new_packet(20, DATA, 10)
    assert engine.control(CREDIT, DATA, 20, 4, 499) == "stale"
    engine.probe_scan()
    assert [probe.conn for probe in engine.take_probes()] == [20]
    assert released(engine) == []
    engine.control(CREDIT, DATA, 20, 1, 500)
    first = engine.take_releases()
    assert [(item.klass, item.seq) for item in first] == [(DATA, 0)]
    engine.done(first[0].slot)
    assert engine.control(ACK, DATA, 20, 1, 501) == "stale"
    assert engine.entry(first[0].slot).state == "SENT"
    assert engine.control(NAK, DATA, 20, 0, 7) == "stale"
    assert released(engine) == []


def test_reopen_uses_new_incarnation_and_restarts_numbers():
    engine = Engine()
    open_connection(engine, 21, incarnation=1, credit=3)
    for _ in range(3):
        engine.new_packet(21, DATA, 10)
    send_all(engine)
    engine.control(ACK, DATA, 21, 3, 1)
    assert engine.command("CLOSE", 21) == "OK"
    open_connection(engine, 21, incarnation=2)
    result = engine.new_packet(21, DATA, 10)
    assert (result.seq, result.order, result.incarnation) == (0, 0, 2)
    assert engine.control(CREDIT, DATA, 21, 1, 1) == "stale"
    assert released(engine) == []
    engine.control(CREDIT, DATA, 21, 1, 2)
    assert released(engine) == [(21, DATA, 0, False)]


def test_probe_while_opening_once_per_interval():
    engine = Engine()
    open_connection(engine, 30, incarnation=77)
    open_connection(engine, 31, incarnation=78)
    engine.probe_scan()
    probes = engine.take_probes()
    assert [(probe.conn, probe.incarnation) for probe in probes] == [(30, 77), (31, 78)]
    engine.control(ACK, REQUEST, 31, 0, 78)
    engine.probe_scan()
    assert [probe.conn for probe in engine.take_probes()] == [30]


def test_probe_after_lost_credit_update():
    engine = open_connection(Engine(), 32, incarnation=5, windows=(4, 4), credit=1)
    first = engine.new_packet(32, DATA, 10).slot
    engine.new_packet(32, DATA, 10)
    send_all(engine)
    engine.probe_scan()
    assert engine.take_probes() == []
    # the ACK arrives, the CREDIT that went with it is lost
    engine.control(ACK, DATA, 32, 1, 5)
    assert engine.entry(first).state == "FREE"
    assert engine.probe_allowed(32)
    engine.probe_scan()
    assert [(probe.conn, probe.incarnation) for probe in engine.take_probes()] == [(32, 5)]
    engine.control(ACK, REQUEST, 32, 0, 5)
    engine.control(ACK, DATA, 32, 1, 5)
    engine.control(CREDIT, DATA, 32, 3, 5)
    assert released(engine) == [(32, DATA, 1, False)]
    assert not engine.probe_allowed(32)


def test_no_probe_with_nothing_waiting():
    engine = open_connection(Engine(), 33, incarnation=5, credit=4)
    engine.probe_scan()
    assert engine.take_probes() == []
    engine.new_packet(33, DATA, 10)
    send_all(engine)
    engine.control(ACK, DATA, 33, 1, 5)
    engine.probe_scan()
    assert engine.take_probes() == []
    assert not engine.probe_allowed(33)


# ============================================================================
# Close, double error, read error
# ============================================================================

def test_close_with_packets_outstanding():
    engine = open_connection(Engine(), 34, windows=(2, 4), credit=0)
    sent = engine.new_packet(34, REQUEST, 10).slot
    busy = engine.new_packet(34, REQUEST, 10).slot
    waiting = engine.new_packet(34, REQUEST, 10).slot
    stalled = engine.new_packet(34, DATA, 10).slot
    releases = engine.take_releases()
    assert [release.slot for release in releases] == [sent, busy]
    engine.done(sent)
    assert engine.command("CLOSE", 34) == "OK"
    assert engine.entry(sent).state == "FREE"
    assert engine.entry(waiting).state == "FREE"
    assert engine.entry(stalled).state == "FREE"
    assert engine.entry(busy).state == "ACKED_BUSY"
    assert engine.control(CREDIT, DATA, 34, 5, 11) == "closed"
    assert engine.new_packet(34, REQUEST, 10).reason == "closed"
    assert released(engine) == []
    assert engine.done(busy)
    assert engine.entry(busy).state == "FREE"
    assert engine.free_count() == engine.slot_count
    assert engine.command("CLOSE", 34) == "REJECT"


def test_open_on_open_connection_rejected():
    engine = open_connection(Engine(), 35, incarnation=3)
    assert engine.command("OPEN", 35, incarnation=4, quota=4, req_window=4,
                          data_window=4) == "REJECT"
    result = engine.new_packet(35, REQUEST, 10)
    assert result.incarnation == 3


def test_window_above_table_field_is_rejected():
    # A window is held in a 12-bit field and never exceeds 4,095.
    engine = Engine()
    assert engine.command("OPEN", 36, incarnation=1, quota=8, req_window=5000,
                          data_window=4) == "REJECT"


def test_connection_double_error_resets_only_that_connection():
    engine = Engine()
    open_connection(engine, 40, incarnation=1, credit=8)
    open_connection(engine, 41, incarnation=2, credit=8)
    hit = [engine.new_packet(40, DATA, 10).slot for _ in range(2)]
    kept = [engine.new_packet(41, DATA, 10).slot for _ in range(2)]
    send_all(engine)
    engine.connection_double_error(40)
    assert [engine.entry(slot).state for slot in hit] == ["FREE", "FREE"]
    assert engine.new_packet(40, DATA, 10).reason == "closed"
    assert [engine.entry(slot).state for slot in kept] == ["SENT", "SENT"]
    assert engine.new_packet(41, DATA, 10).accept
    assert released(engine) == [(41, DATA, 2, False)]
    engine.control(ACK, DATA, 41, 2, 2)
    assert [engine.entry(slot).state for slot in kept] == ["FREE", "FREE"]


def test_entry_double_error_resets_owner_only():
    engine = Engine()
    open_connection(engine, 42, incarnation=1, credit=8)
    open_connection(engine, 43, incarnation=2, credit=8)
    hit = engine.new_packet(42, DATA, 10).slot
    kept = engine.new_packet(43, DATA, 10).slot
    send_all(engine)
    engine.entry_double_error(hit)
    assert engine.entry(hit).state == "FREE"
    assert engine.new_packet(42, DATA, 10).reason == "closed"
    assert engine.entry(kept).state == "SENT"


def test_read_error_resets_owner():
    engine = Engine()
    open_connection(engine, 44, incarnation=1, credit=8)
    open_connection(engine, 45, incarnation=2, credit=8)
    hit = engine.new_packet(44, DATA, 10).slot
    engine.new_packet(45, DATA, 10)
    send_all(engine)
    engine.read_error(hit)
    assert engine.new_packet(44, DATA, 10).reason == "closed"
    assert engine.new_packet(45, DATA, 10).accept


# ============================================================================
# Port down, timeouts, reset
# ============================================================================

def test_port_down_freezes_releases_and_ages():
    engine = open_connection(Engine(slots=16), 50, windows=(4, 4), credit=0, quota=6)
    engine.configure(retx_timeout_sweeps=2, max_retry=3)
    sent = engine.new_packet(50, REQUEST, 10).slot
    send_all(engine)
    engine.port_down()
    for _ in range(3):
        assert engine.new_packet(50, REQUEST, 10).accept
    engine.control(CREDIT, DATA, 50, 4, 11)
    engine.new_packet(50, DATA, 10)
    engine.tick(16 * 5)
    engine.control(NAK, REQUEST, 50, 0, 11)
    assert released(engine) == []
    assert engine.entry(sent).state == "SENT"
    accepted = [engine.new_packet(50, REQUEST, 10).accept for _ in range(2)]
    assert accepted == [True, False]
    engine.port_up()
    first = released(engine)
    assert sorted(first) == sorted([(50, REQUEST, 1, False), (50, REQUEST, 2, False),
                                    (50, REQUEST, 3, False), (50, DATA, 0, False)])
    engine.tick(16)
    assert released(engine) == []
    engine.tick(16)
    assert released(engine) == [(50, REQUEST, 0, True)]


def test_timeout_retransmits_and_retry_saturates():
    engine = open_connection(Engine(slots=4), 51, windows=(4, 4), credit=0, quota=2)
    engine.configure(retx_timeout_sweeps=2, max_retry=2)
    slot = engine.new_packet(51, REQUEST, 10).slot
    send_all(engine)
    before = engine.counters.get("retry_limit", 0)
    for _ in range(5):
        engine.tick(4)
        assert released(engine) == []
        engine.tick(4)
        assert released(engine) == [(51, REQUEST, 0, True)]
        engine.done(slot)
    assert engine.entry(slot).state == "SENT"
    assert engine.counters.get("retry_limit", 0) - before == 1


def test_busy_entry_does_not_age():
    engine = open_connection(Engine(slots=4), 52, windows=(4, 4), credit=0, quota=2)
    engine.configure(retx_timeout_sweeps=1, max_retry=1)
    slot = engine.new_packet(52, REQUEST, 10).slot
    engine.take_releases()
    engine.tick(4 * 4)
    assert released(engine) == []
    engine.done(slot)
    engine.tick(4)
    assert released(engine) == [(52, REQUEST, 0, True)]


def test_reset_closes_every_connection_and_frees_every_slot():
    engine = open_connection(Engine(), 53, credit=4)
    for _ in range(4):
        engine.new_packet(53, DATA, 10)
    engine.take_releases()
    engine.reset()
    assert engine.free_count() == engine.slot_count
    assert engine.new_packet(53, DATA, 10).reason == "closed"
    assert engine.command("OPEN", 53, incarnation=9, quota=4, req_window=4,
                          data_window=4) == "OK"


@pytest.mark.parametrize("allocation", ["lowest", "fifo", "lifo"])
def test_slot_never_handed_out_while_in_use(allocation):
    engine = Engine(slots=8, allocation=allocation)
    open_connection(engine, 1, quota=8, windows=(8, 8), credit=8)
    in_use = set()
    next_seq = [0, 0]
    for round_number in range(60):
        klass = round_number % 2
        result = engine.new_packet(1, klass, 8)
        if result.accept:
            assert result.slot not in in_use
            in_use.add(result.slot)
            next_seq[klass] = (result.seq + 1) % SEQ_MOD
        for release in engine.take_releases():
            engine.done(release.slot)
        if round_number % 11 == 10:
            for klass in (REQUEST, DATA):
                engine.control(ACK, klass, 1, next_seq[klass], 11)
            engine.control(CREDIT, DATA, 1, (next_seq[DATA] + 8) % SEQ_MOD, 11)
            in_use = {slot for slot in in_use if engine.entry(slot).state != "FREE"}
    assert engine.counters.get("drop_noslot", 0) + engine.counters.get("drop_quota", 0) > 0
