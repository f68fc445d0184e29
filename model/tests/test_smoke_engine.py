# ============================================================================
# test_smoke_engine.py  Smoke tests of the engine model rules
# ============================================================================

from refmodel.engine import (ACK, BUSY, CREDIT, Engine, NAK, SENT, ACKED_BUSY, FREE,
                             new_parity, control_parity)


def opened(ordered=False, quota=8, windows=(4, 4), incarnation=7, connect=True):
    engine = Engine()
    assert engine.command("OPEN", 3, incarnation=incarnation, ordered=ordered, quota=quota,
                          req_window=windows[0], data_window=windows[1]) == "OK"
    if connect:
        engine.control(CREDIT, 1, 3, 0, incarnation)
    return engine


def test_open_close_results():
    engine = Engine()
    assert engine.command("CLOSE", 1) == "REJECT"
    assert engine.command("OPEN", 1, incarnation=2, quota=4, req_window=2, data_window=2) == "OK"
    assert engine.command("OPEN", 1, incarnation=3, quota=4, req_window=2, data_window=2) == "REJECT"
    assert engine.command("CLOSE", 1) == "OK"
    assert engine.command("OPEN", 1, incarnation=3, quota=4, req_window=1 << 16 - 1,
                          data_window=(1 << 15) + 1) == "REJECT"


def test_new_packet_fields_and_lowest_slot():
    engine = opened()
    first = engine.new_packet(3, 0, 100)
    second = engine.new_packet(3, 1, 50)
    third = engine.new_packet(3, 0, 10)
    assert (first.slot, first.seq, first.order, first.incarnation) == (0, 0, 0, 7)
    assert (second.slot, second.seq, second.order) == (1, 0, 1)
    assert (third.slot, third.seq, third.order) == (2, 1, 2)


def test_drop_reasons():
    engine = opened(quota=1)
    assert engine.new_packet(4, 0, 10).reason == "closed"
    assert engine.new_packet(3, 0, 10, parity=new_parity(3, 0, 10) ^ 1).reason == "parity"
    assert engine.new_packet(3, 0, 10, parity=new_parity(3, 0, 10)).accept
    assert engine.new_packet(3, 0, 10).reason == "quota"


def test_no_slot_when_tracker_full():
    engine = Engine(slots=4)
    for conn in (1, 2):
        engine.command("OPEN", conn, incarnation=1, quota=3, req_window=8, data_window=8)
    results = [engine.new_packet(conn, 0, 1) for conn in (1, 2, 1, 2, 1)]
    assert [result.accept for result in results] == [True, True, True, True, False]
    assert results[-1].reason == "noslot"
    assert sorted(result.slot for result in results[:4]) == [0, 1, 2, 3]


def test_opening_holds_release_until_first_record():
    engine = opened(connect=False)
    engine.new_packet(3, 0, 10)
    assert engine.take_releases() == []
    engine.probe_scan()
    assert [probe.conn for probe in engine.take_probes()] == [3]
    assert engine.control(ACK, 0, 3, 0, 99) == "stale"
    assert engine.take_releases() == []
    engine.control(ACK, 0, 3, 0, 7)
    assert [release.slot for release in engine.take_releases()] == [0]


def test_window_and_credit_admission():
    engine = opened(windows=(2, 8))
    for _ in range(3):
        engine.new_packet(3, 0, 10)
    assert [release.seq for release in engine.take_releases()] == [0, 1]
    engine.new_packet(3, 1, 10)
    assert engine.take_releases() == []
    engine.control(CREDIT, 1, 3, 1, 7)
    assert [(release.klass, release.seq) for release in engine.take_releases()] == [(1, 0)]


def test_ordered_release_across_classes():
    engine = opened(ordered=True)
    engine.new_packet(3, 1, 10)
    engine.new_packet(3, 0, 10)
    assert engine.take_releases() == []
    engine.control(CREDIT, 1, 3, 4, 7)
    assert [(release.klass, release.seq) for release in engine.take_releases()] == [(1, 0), (0, 0)]


def test_ack_busy_rule():
    engine = opened()
    slot = engine.new_packet(3, 0, 10).slot
    engine.take_releases()
    assert engine.entry(slot).state == BUSY
    engine.control(ACK, 0, 3, 1, 7)
    assert engine.entry(slot).state == ACKED_BUSY
    assert engine.connection(3).held == 0
    assert engine.connection(3).lingering == 1
    assert engine.done(slot)
    assert engine.entry(slot).state == FREE
    assert engine.connection(3).held == 0
    assert not engine.done(slot)


def test_ack_out_of_range_ignored():
    engine = opened()
    engine.new_packet(3, 0, 10)
    assert engine.control(ACK, 0, 3, 5, 7) == "ignored"
    assert engine.counters["ack_range"] == 1


def test_nak_and_timeout_retransmit():
    engine = opened()
    engine.configure(retx_timeout_sweeps=2, max_retry=1)
    slot = engine.new_packet(3, 0, 10).slot
    engine.take_releases()
    assert engine.control(NAK, 0, 3, 0, 7) == "ignored"
    engine.done(slot)
    assert engine.control(NAK, 0, 3, 0, 7) == "applied"
    assert engine.take_releases()[0].retransmit
    engine.done(slot)
    engine.sweep(slot)
    assert engine.take_releases() == []
    engine.port_down()
    engine.sweep(slot)
    engine.port_up()
    engine.sweep(slot)
    released = engine.take_releases()
    assert len(released) == 1 and released[0].retransmit
    assert engine.counters["retry_limit"] == 1


def test_close_frees_and_busy_waits_for_done():
    engine = opened(windows=(1, 1))
    busy = engine.new_packet(3, 0, 10).slot
    waiting = engine.new_packet(3, 0, 10).slot
    engine.take_releases()
    assert engine.command("CLOSE", 3) == "OK"
    assert engine.entry(waiting).state == FREE
    assert engine.entry(busy).state == ACKED_BUSY
    assert engine.command("OPEN", 3, incarnation=8, quota=4, req_window=1, data_window=1) == "BUSY"
    engine.done(busy)
    assert engine.command("OPEN", 3, incarnation=8, quota=4, req_window=1, data_window=1) == "OK"


def test_double_error_resets_owner_only():
    engine = opened()
    engine.command("OPEN", 5, incarnation=1, quota=4, req_window=4, data_window=4)
    slot = engine.new_packet(3, 0, 10).slot
    engine.new_packet(5, 0, 10)
    engine.take_releases()
    engine.done(slot)
    engine.entry_double_error(slot)
    assert engine.connection(3).state == "CLOSED"
    assert engine.connection(5).state == "OPENING"
    assert engine.counters["conn_reset"] == 1


def test_probe_in_open_only_without_outstanding():
    engine = opened(windows=(1, 1))
    first = engine.new_packet(3, 0, 10).slot
    engine.new_packet(3, 0, 10)
    engine.take_releases()
    assert not engine.probe_allowed(3)
    engine.done(first)
    engine.control(ACK, 0, 3, 1, 7)
    assert not engine.probe_allowed(3)
    engine.new_packet(3, 1, 10)
    engine.done(1)
    engine.control(ACK, 0, 3, 2, 7)
    assert engine.probe_allowed(3)


def test_parity_functions_are_even():
    assert new_parity(0, 0, 0) == 0
    assert new_parity(1, 0, 0) == 1
    assert control_parity(ACK, 0, 0, 0, 0) == 1


def test_allocation_orders():
    for policy, expected in (("fifo", 3), ("lifo", 1)):
        engine = Engine(slots=4, allocation=policy)
        engine.command("OPEN", 0, incarnation=1, quota=4, req_window=4, data_window=4)
        engine.control(ACK, 0, 0, 0, 1)
        slots = [engine.new_packet(0, 0, 1).slot for _ in range(3)]
        assert slots == [0, 1, 2]
        for slot in slots[:2]:
            engine.done(slot)
        engine.control(ACK, 0, 0, 2, 1)
        assert engine.new_packet(0, 0, 1).slot == expected
