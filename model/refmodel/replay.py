# ============================================================================
# replay.py  Replay of an engine trace through the model
# ============================================================================
"""Replay the transport engine trace of a testbench through the model.

Usage::

    python3 -m refmodel.replay --events trace.txt [--alloc lowest|fifo|lifo|any]
                               [--allow-pending] [--ignore-other]

Run it with ``model`` on PYTHONPATH (or from the model folder).  Exit code 0
means that at least one event was replayed and every decision matched.  A
mismatch exits with 1 and names the first mismatching line, and an unusable
trace (empty, an unparsable line, a missing file) exits with 2.

Trace format
    One event per line, a keyword, ``key=value`` fields in any order, and
    for events that have a result, ``->`` and the result.  Values are
    decimal, or hex with 0x.  Blank lines and lines starting with ``#`` are
    skipped.  Every line carries ``t=<cycle>`` and ``port=<0..3>``, and
    ``t`` must not decrease.  Lines are replayed in file order, so each
    line must be printed in the cycle in which the engine commits the
    event, which keeps file order equal to processing order.

    ::

        NEW t= port= conn= class= len= [parity=] -> ACCEPT slot= seq= order= inc=
        NEW t= port= conn= class= len= [parity=] -> DROP reason=<closed|quota|noslot|parity>
        CTRL t= port= type=<ACK|CREDIT|NAK> class= conn= value= inc= [parity=]
        REL t= port= slot= conn= class= seq= retx=<0|1>
        DONE t= port= slot=
        CMD t= port= op=OPEN conn= inc= ordered= quota= reqwin= datawin= -> <OK|REJECT|BUSY>
        CMD t= port= op=CLOSE conn= -> <OK|REJECT|BUSY>
        PROBE t= port= conn= inc=
        CFG t= port= timeout= probe= retry=
        SWEEP t= port= entry= [count=]
        PORT t= port= state=<DOWN|UP>
        DERR t= port= target=<conn|entry> index=
        RDERR t= port= slot=
        RESET t= port=

    ``parity`` is the received parity bit and is checked as the engine
    would; without it the parity is taken as correct.  NEW, CTRL, CMD, CFG,
    SWEEP, PORT, DERR, RDERR and RESET are inputs, and REL and PROBE are
    outputs.  ``SWEEP entry=e count=n`` stands for sweep visits to entries
    e .. e+n-1 (mod 4,096).

Checks
    NEW and CMD results must equal the model's.  The slot is compared
    under the allocation policy given (``any`` accepts any slot that is
    free in the model and follows the trace's choice).  The model decides
    its releases when it processes an event, and every one of them must
    appear later as a REL line.  First sends of an ordered connection must
    appear in the model's order, those of an unordered connection in the
    model's order per class.  Retransmissions may appear in any order.
    When the trace has no SWEEP line the timeouts cannot be predicted, so a
    retransmission of a SENT entry that the model did not ask for is
    accepted as a timeout and the summary says that timeouts were not
    checked.  A PROBE must be allowed by the model (``Engine.probe_allowed``)
    and carry the connection's incarnation.  A DONE must name a slot whose
    REL has appeared.  At the end every model release must have appeared,
    unless ``--allow-pending`` is given.  A CFG line must come before the
    first SWEEP line of its port.

    The checker assumes that the engine decides a release when it
    processes the event that makes it legal, as the model does.  An engine
    that defers the decision under rel_ready backpressure can differ when a
    close or acknowledgement arrives in between.
"""

import argparse
import sys
from collections import defaultdict

from .engine import ACK, CREDIT, NAK, Engine, Release

SLOTS = 4096


class TraceError(Exception):
    """A line that cannot be parsed."""


class Mismatch(Exception):
    """A decision of the trace that differs from the model."""


# ============================================================================
# Parsing
# ============================================================================

FIELDS = {
    "NEW": ("t", "port", "conn", "class", "len"),
    "CTRL": ("t", "port", "type", "class", "conn", "value", "inc"),
    "REL": ("t", "port", "slot", "conn", "class", "seq", "retx"),
    "DONE": ("t", "port", "slot"),
    "CMD": ("t", "port", "op", "conn"),
    "PROBE": ("t", "port", "conn", "inc"),
    "CFG": ("t", "port", "timeout", "probe", "retry"),
    "SWEEP": ("t", "port", "entry"),
    "PORT": ("t", "port", "state"),
    "DERR": ("t", "port", "target", "index"),
    "RDERR": ("t", "port", "slot"),
    "RESET": ("t", "port"),
}
WORD_FIELDS = {"type", "op", "state", "target", "reason"}
RESULTS = {"NEW": ("ACCEPT", "DROP"), "CMD": ("OK", "REJECT", "BUSY")}


def _pairs(tokens):
    fields = {}
    for token in tokens:
        if "=" not in token:
            raise TraceError(f"expected key=value, got {token!r}")
        key, value = token.split("=", 1)
        if key in fields:
            raise TraceError(f"field {key} given twice")
        if key in WORD_FIELDS:
            fields[key] = value
        else:
            try:
                fields[key] = int(value, 0)
            except ValueError:
                raise TraceError(f"field {key}={value!r} is not a number") from None
    return fields


def parse_line(text):
    """Parse one trace line into (keyword, fields, result, result_fields)."""
    left, arrow, right = text.partition("->")
    tokens = left.split()
    keyword = tokens[0]
    if keyword not in FIELDS:
        raise TraceError(f"unknown event {keyword!r}")
    fields = _pairs(tokens[1:])
    missing = [name for name in FIELDS[keyword] if name not in fields]
    if keyword == "CMD" and fields.get("op") == "OPEN":
        missing += [name for name in ("inc", "ordered", "quota", "reqwin", "datawin")
                    if name not in fields]
    if missing:
        raise TraceError(f"{keyword} without {', '.join(missing)}")

    result, result_fields = None, {}
    if keyword in RESULTS:
        if not arrow:
            raise TraceError(f"{keyword} without '-> result'")
        result_tokens = right.split()
        if not result_tokens or result_tokens[0] not in RESULTS[keyword]:
            raise TraceError(f"{keyword} result must be one of {'/'.join(RESULTS[keyword])}")
        result = result_tokens[0]
        result_fields = _pairs(result_tokens[1:])
        needed = {"ACCEPT": ("slot", "seq", "order", "inc"), "DROP": ("reason",)}.get(result, ())
        absent = [name for name in needed if name not in result_fields]
        if absent:
            raise TraceError(f"{result} without {', '.join(absent)}")
    elif arrow:
        raise TraceError(f"{keyword} takes no result")

    if keyword == "CTRL" and fields["type"] not in (ACK, CREDIT, NAK):
        raise TraceError(f"control type {fields['type']!r}")
    if keyword == "CMD" and fields["op"] not in ("OPEN", "CLOSE"):
        raise TraceError(f"command {fields['op']!r}")
    if keyword == "PORT" and fields["state"] not in ("UP", "DOWN"):
        raise TraceError(f"port state {fields['state']!r}")
    if keyword == "DERR" and fields["target"] not in ("conn", "entry"):
        raise TraceError(f"double error target {fields['target']!r}")
    if not 0 <= fields["port"] <= 3:
        raise TraceError(f"port {fields['port']}")
    return keyword, fields, result, result_fields


# ============================================================================
# Replay
# ============================================================================


class PortReplay:
    """Model and bookkeeping of one port."""

    def __init__(self, port, allocation, sweep_checked):
        policy = "lowest" if allocation == "any" else allocation
        self.engine = Engine(port=port, allocation=policy)
        self.follow_slots = allocation == "any"
        self.sweep_checked = sweep_checked
        self.configured = False
        self.first = defaultdict(list)
        self.retransmissions = defaultdict(list)
        self.ordered = {}
        self.in_flight = set()

    def collect(self):
        for release in self.engine.take_releases():
            if release.retransmit:
                self.retransmissions[release.conn].append(release)
            else:
                ordered = self.engine.connection(release.conn).ordered
                self.first[release.conn].append((release, ordered))

    def pending(self):
        waiting = [release for queue in self.first.values() for release, _ in queue]
        waiting += [release for queue in self.retransmissions.values() for release in queue]
        return waiting


def describe(release):
    return (f"slot={release.slot} conn={release.conn} class={release.klass} "
            f"seq={release.seq} retx={int(release.retransmit)}")


class Replay:
    """Replays parsed lines; ``event()`` raises Mismatch on a difference."""

    def __init__(self, allocation="lowest", sweep_checked=True):
        self.allocation = allocation
        self.sweep_checked = sweep_checked
        self.ports = {}
        self.counts = defaultdict(int)
        self.time = None

    def port(self, number):
        if number not in self.ports:
            self.ports[number] = PortReplay(number, self.allocation, self.sweep_checked)
        return self.ports[number]

    def event(self, keyword, fields, result, result_fields):
        if self.time is not None and fields["t"] < self.time:
            raise Mismatch(f"time {fields['t']} is before the previous line's {self.time}")
        self.time = fields["t"]
        state = self.port(fields["port"])
        handler = getattr(self, "_" + keyword.lower())
        handler(state, fields, result, result_fields)
        state.collect()
        self.counts[keyword] += 1

    # ------------------------------------------------------------------
    # Inputs with results
    # ------------------------------------------------------------------

    def _new(self, state, fields, result, result_fields):
        engine = state.engine
        forced = None
        if state.follow_slots and result == "ACCEPT":
            forced = result_fields["slot"]
            if not 0 <= forced < SLOTS or engine.entry(forced).state != "FREE":
                raise Mismatch(f"slot {forced} is not free in the model")
        model = engine.new_packet(fields["conn"], fields["class"], fields["len"],
                                  parity=fields.get("parity"), slot=forced)
        if not model.accept:
            if result != "DROP" or result_fields["reason"] != model.reason:
                raise Mismatch(f"model drops the packet (reason={model.reason})")
            return
        if result != "ACCEPT":
            raise Mismatch(f"model accepts: slot={model.slot} seq={model.seq} "
                           f"order={model.order} inc={model.incarnation}")
        expected = {"slot": model.slot, "seq": model.seq, "order": model.order,
                    "inc": model.incarnation}
        for name, value in expected.items():
            if result_fields[name] != value:
                raise Mismatch(f"model accepts with slot={model.slot} seq={model.seq} "
                               f"order={model.order} inc={model.incarnation}")

    def _cmd(self, state, fields, result, _result_fields):
        if fields["op"] == "OPEN":
            model = state.engine.command(
                "OPEN", fields["conn"], incarnation=fields["inc"],
                ordered=bool(fields["ordered"]), quota=fields["quota"],
                req_window=fields["reqwin"], data_window=fields["datawin"])
        else:
            model = state.engine.command("CLOSE", fields["conn"])
        if model != result:
            raise Mismatch(f"model answers {model}")

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    def _ctrl(self, state, fields, _result, _result_fields):
        state.engine.control(fields["type"], fields["class"], fields["conn"],
                             fields["value"], fields["inc"], parity=fields.get("parity"))

    def _cfg(self, state, fields, _result, _result_fields):
        state.engine.configure(fields["timeout"], fields["probe"], fields["retry"])
        state.configured = True

    def _sweep(self, state, fields, _result, _result_fields):
        if not state.configured:
            raise Mismatch("SWEEP before any CFG line of this port")
        for offset in range(fields.get("count", 1)):
            state.engine.sweep((fields["entry"] + offset) % SLOTS)

    def _port(self, state, fields, _result, _result_fields):
        if fields["state"] == "DOWN":
            state.engine.port_down()
        else:
            state.engine.port_up()

    def _derr(self, state, fields, _result, _result_fields):
        if fields["target"] == "conn":
            state.engine.connection_double_error(fields["index"])
        else:
            state.engine.entry_double_error(fields["index"])

    def _rderr(self, state, fields, _result, _result_fields):
        state.engine.read_error(fields["slot"])

    def _reset(self, state, _fields, _result, _result_fields):
        state.engine.reset()
        state.first.clear()
        state.retransmissions.clear()
        state.in_flight.clear()

    def _done(self, state, fields, _result, _result_fields):
        slot = fields["slot"]
        if slot not in state.in_flight:
            raise Mismatch(f"DONE for slot {slot}, which has no REL outstanding")
        state.in_flight.discard(slot)
        if not state.engine.done(slot):
            raise Mismatch(f"slot {slot} is {state.engine.entry(slot).state} in the model")

    # ------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------

    def _rel(self, state, fields, _result, _result_fields):
        release = Release(fields["slot"], fields["conn"], fields["class"],
                          fields["seq"], bool(fields["retx"]))
        if release.retransmit:
            self._retransmission(state, release)
        else:
            self._first_send(state, release)
        state.in_flight.add(release.slot)

    def _first_send(self, state, release):
        queue = state.first[release.conn]
        for index, (candidate, ordered) in enumerate(queue):
            if ordered or candidate.klass == release.klass:
                if candidate != release:
                    raise Mismatch(f"model releases {describe(candidate)} next")
                del queue[index]
                return
        raise Mismatch(f"model has no first send of conn {release.conn} "
                       f"class {release.klass} pending")

    def _retransmission(self, state, release):
        queue = state.retransmissions[release.conn]
        if release in queue:
            queue.remove(release)
            return
        entry = state.engine.entry(release.slot)
        if not state.sweep_checked and entry.state == "SENT" and (
                entry.conn, entry.klass, entry.seq) == (release.conn, release.klass, release.seq):
            state.engine.retransmit(release.slot)
            state.engine.take_releases()
            return
        pending = ", ".join(describe(item) for item in queue) or "none"
        raise Mismatch(f"retransmission not expected (entry {entry.state}, "
                       f"pending for conn: {pending})")

    def _probe(self, state, fields, _result, _result_fields):
        engine = state.engine
        conn = fields["conn"]
        if not engine.probe_allowed(conn):
            down = ", port down" if engine.down else ""
            raise Mismatch(f"probe not allowed (conn {engine.connection(conn).state}{down})")
        if fields["inc"] != engine.connection(conn).incarnation:
            raise Mismatch(f"probe with inc={fields['inc']}, connection has "
                           f"{engine.connection(conn).incarnation}")

    # ------------------------------------------------------------------
    # End
    # ------------------------------------------------------------------

    def pending(self):
        return [(number, release) for number, state in sorted(self.ports.items())
                for release in state.pending()]


# ============================================================================
# Trace writer
# ============================================================================


class TraceWriter:
    """Drives an Engine and writes its events as trace lines.

    Each method takes the cycle ``t`` first, calls the engine and appends
    the line, then one REL line per release that the event caused.  The
    releases are also kept for ``take_releases()``.  ``lines`` is the trace.
    """

    def __init__(self, engine):
        self.engine = engine
        self.port = engine.port
        self.lines = []
        self.released = []

    def _write(self, t, text):
        keyword, _, rest = text.partition(" ")
        self.lines.append(f"{keyword} t={t} port={self.port} {rest}".rstrip())

    def _releases(self, t):
        for release in self.engine.take_releases():
            self._write(t, f"REL slot={release.slot} conn={release.conn} class={release.klass} "
                           f"seq={release.seq} retx={int(release.retransmit)}")
            self.released.append(release)

    def take_releases(self):
        released, self.released = self.released, []
        return released

    def configure(self, t, timeout, probe, retry):
        self.engine.configure(timeout, probe, retry)
        self._write(t, f"CFG timeout={timeout} probe={probe} retry={retry}")

    def command(self, t, op, conn, incarnation=0, ordered=False, quota=0,
                req_window=0, data_window=0):
        result = self.engine.command(op, conn, incarnation, ordered, quota,
                                     req_window, data_window)
        if op == "OPEN":
            self._write(t, f"CMD op=OPEN conn={conn} inc={incarnation} ordered={int(ordered)} "
                           f"quota={quota} reqwin={req_window} datawin={data_window} -> {result}")
        else:
            self._write(t, f"CMD op={op} conn={conn} -> {result}")
        self._releases(t)
        return result

    def new_packet(self, t, conn, klass, length, parity=None):
        result = self.engine.new_packet(conn, klass, length, parity)
        extra = "" if parity is None else f" parity={parity}"
        if result.accept:
            outcome = (f"ACCEPT slot={result.slot} seq={result.seq} order={result.order} "
                       f"inc={result.incarnation}")
        else:
            outcome = f"DROP reason={result.reason}"
        self._write(t, f"NEW conn={conn} class={klass} len={length}{extra} -> {outcome}")
        self._releases(t)
        return result

    def control(self, t, record_type, klass, conn, value, incarnation, parity=None):
        status = self.engine.control(record_type, klass, conn, value, incarnation, parity)
        extra = "" if parity is None else f" parity={parity}"
        self._write(t, f"CTRL type={record_type} class={klass} conn={conn} value={value} "
                       f"inc={incarnation}{extra}")
        self._releases(t)
        return status

    def done(self, t, slot):
        result = self.engine.done(slot)
        self._write(t, f"DONE slot={slot}")
        self._releases(t)
        return result

    def tick(self, t, visits):
        entry = self.engine.sweep_pointer
        self.engine.tick(visits)
        self._write(t, f"SWEEP entry={entry} count={visits}")
        self._releases(t)

    def probe_scan(self, t):
        self.engine.probe_scan()
        probes = self.engine.take_probes()
        for probe in probes:
            self._write(t, f"PROBE conn={probe.conn} inc={probe.incarnation}")
        return probes

    def port_state(self, t, down):
        if down:
            self.engine.port_down()
        else:
            self.engine.port_up()
        self._write(t, f"PORT state={'DOWN' if down else 'UP'}")
        self._releases(t)

    def double_error(self, t, target, index):
        if target == "conn":
            self.engine.connection_double_error(index)
        else:
            self.engine.entry_double_error(index)
        self._write(t, f"DERR target={target} index={index}")
        self._releases(t)

    def read_error(self, t, slot):
        self.engine.read_error(slot)
        self._write(t, f"RDERR slot={slot}")
        self._releases(t)


# ============================================================================
# Command line
# ============================================================================


def run(lines, allocation="lowest", allow_pending=False, ignore_other=False,
        out=sys.stdout, name="trace"):
    """Replay an iterable of lines; returns the exit code."""
    parsed = []
    skipped = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        try:
            parsed.append((number, text, *parse_line(text)))
        except TraceError as error:
            if ignore_other and text.split()[0] not in FIELDS:
                skipped += 1
                continue
            print(f"{name}:{number}: unparsable: {error}\n  {text}", file=out)
            return 2
        except IndexError:
            print(f"{name}:{number}: unparsable line\n  {text}", file=out)
            return 2
    if not parsed:
        print(f"{name}: no events to replay", file=out)
        return 2

    sweep_checked = any(item[2] == "SWEEP" for item in parsed)
    replay = Replay(allocation, sweep_checked)
    for number, text, keyword, fields, result, result_fields in parsed:
        try:
            replay.event(keyword, fields, result, result_fields)
        except Mismatch as error:
            print(f"{name}:{number}: mismatch: {error}\n  {text}", file=out)
            return 1
        except (ValueError, IndexError) as error:
            print(f"{name}:{number}: model rejects the event: {error}\n  {text}", file=out)
            return 1

    pending = replay.pending()
    if pending and not allow_pending:
        first_port, first = pending[0]
        print(f"{name}: end of trace with {len(pending)} model releases never seen, "
              f"first port={first_port} {describe(first)}", file=out)
        return 1

    summary = " ".join(f"{keyword}={count}" for keyword, count in sorted(replay.counts.items()))
    timeouts = "checked" if sweep_checked else "not checked (no SWEEP lines)"
    print(f"{name}: {sum(replay.counts.values())} events replayed, all match ({summary})", file=out)
    print(f"{name}: timeouts {timeouts}, slots {allocation}"
          + (f", {skipped} other lines skipped" if skipped else "")
          + (f", {len(pending)} releases pending at end" if pending else ""), file=out)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m refmodel.replay",
        description="Replay a transport engine trace through the reference model.")
    parser.add_argument("--events", required=True, help="trace file")
    parser.add_argument("--alloc", default="lowest", choices=("lowest", "fifo", "lifo", "any"),
                        help="slot allocation order to check against")
    parser.add_argument("--allow-pending", action="store_true",
                        help="accept model releases that never appear (trace cut short)")
    parser.add_argument("--ignore-other", action="store_true",
                        help="skip lines that do not start with an event keyword")
    arguments = parser.parse_args(argv)
    try:
        with open(arguments.events) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"cannot read {arguments.events}: {error}")
        return 2
    return run(lines, arguments.alloc, arguments.allow_pending, arguments.ignore_other,
               name=arguments.events)


if __name__ == "__main__":
    raise SystemExit(main())
