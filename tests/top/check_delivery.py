#!/usr/bin/env python3
# ============================================================================
# check_delivery.py  End-to-end delivery check of the top level
# ============================================================================
"""Compare the far-end delivery logs of a top-level run with expected.hex.

Usage::

    check_delivery.py --expected expected.hex delivery_port0.txt ...

Every expected frame must be delivered exactly once.  The packets of a
connection, taken in order index, must split its frames into runs of
consecutive frames of one class, each packet holding the bytes of its run.
Sequence numbers of each class and the order indices of each connection
must run from 0 without a gap or a repeat.  On an ordered connection the
log must list the packets in order index, and on an unordered one each
class in sequence order.  Exit code 0 means every check passed, 1 a
mismatch, and 2 an unusable input (missing or empty file, unparsable line).

After a reset of one domain the frames of some links may be lost.  With
``--links`` (the frame files of the run) and ``--window``, whose lines
``LINK <n> <lose_from> <deliver_from>`` give the frames of link n that may
be lost as the indices lose_from to deliver_from - 1, every frame outside
that range must still be delivered once and in order.  Lines ``CONN <port>
<conn>``, if any, name the only connections that may lose frames.  Lost
frames form one run per connection between two packets, so no packet holds
a cut frame.  With ``--reopen`` a connection may continue under one new
incarnation (``inc`` of the log), whose sequence numbers and order indices
start again from 0.  Its frames may then be lost only before the first
packet of an incarnation or, on an unordered connection, where its order
indices leave a hole.
"""

import argparse
import re
import sys
from collections import defaultdict

END_EXPECTED = 0xFFFFFFFF


class InputError(Exception):
    """A file that cannot be used."""


def read_hex(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            for token in text.split():
                try:
                    words.append(int(token, 16))
                except ValueError:
                    raise InputError(f"{path}:{number}: not a hex word: {token!r}") from None
    return words


def read_expected(path):
    """{(port, conn): (ordered, [(class, payload), ...])}"""
    words = read_hex(path)
    expected = {}
    index = 0
    while True:
        if index >= len(words):
            raise InputError(f"{path}: no end word")
        header = words[index]
        if header == END_EXPECTED:
            return expected
        if header >> 28 != 0xA:
            raise InputError(f"{path}: word {index} is not a record header")
        port = (header >> 26) & 3
        klass = (header >> 25) & 1
        ordered = bool((header >> 24) & 1)
        conn = (header >> 16) & 0xFF
        length = header & 0xFFFF
        count = (length + 3) // 4
        if index + 1 + count > len(words):
            raise InputError(f"{path}: record at word {index} runs past the end")
        data = b"".join(word.to_bytes(4, "big") for word in words[index + 1:index + 1 + count])
        entry = expected.setdefault((port, conn), (ordered, []))
        entry[1].append((klass, data[:length]))
        index += 1 + count


FIELDS = ("port", "conn", "class", "seq", "order", "len")
TAG_FRAME = 0x1
TAG_BYTE = 0x2
TAG_IDLES = 0x3


def read_links(paths):
    """{(port, conn): [(link, index), ...]} of the frames without an injected error."""
    places = defaultdict(list)
    for path in paths:
        match = re.search(r"link(\d+)\.hex$", path)
        if not match:
            raise InputError(f"{path}: not a link<N>.hex frame file")
        link = int(match.group(1))
        index = 0
        for word in read_hex(path):
            tag = word >> 28
            if tag == TAG_FRAME:
                if (word >> 24) & 0xF == 0:
                    places[(link // 2, (word >> 16) & 0xFF)].append((link, index))
                index += 1
            elif word == 0:
                break
            elif tag not in (TAG_BYTE, TAG_IDLES):
                raise InputError(f"{path}: word {word:08x} has no known tag")
    return places


def read_window(path):
    """({link: (lose_from, deliver_from)}, {(port, conn), ...}); no CONN line means every connection."""
    window = {}
    connections = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split("#")[0].split()
            if not tokens:
                continue
            try:
                if tokens[0] == "CONN" and len(tokens) == 3:
                    connections.add((int(tokens[1]), int(tokens[2])))
                    continue
                if tokens[0] != "LINK" or len(tokens) != 4:
                    raise ValueError
                link, lose_from, deliver_from = (int(token) for token in tokens[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: not a LINK or CONN line: {line.strip()!r}") from None
            if lose_from > deliver_from:
                raise InputError(f"{path}:{number}: window ends before it starts")
            window[link] = (lose_from, deliver_from)
    if not window:
        raise InputError(f"{path}: no LINK line")
    return window, connections


def read_log(path):
    """List of delivery dicts in log order."""
    deliveries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            tokens = text.split()
            if tokens[0] != "DELIVER":
                raise InputError(f"{path}:{number}: unknown line {text[:60]!r}")
            fields = {}
            for token in tokens[1:]:
                key, _, value = token.partition("=")
                fields[key] = value
            try:
                record = {name: int(fields[name]) for name in FIELDS}
                record["inc"] = int(fields.get("inc", "0"))
                record["data"] = bytes.fromhex(fields["data"])
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}:{number}: bad delivery line ({error})") from None
            if len(record["data"]) != record["len"]:
                raise InputError(f"{path}:{number}: len={record['len']} with "
                                 f"{len(record['data'])} data bytes")
            record["line"] = f"{path}:{number}"
            deliveries.append(record)
    return deliveries


def check_connection(key, ordered, frames, packets, problems, may_lose=None, reopen=False):
    port, conn = key
    name = f"port {port} conn {conn}"
    if may_lose is None:
        may_lose = [False] * len(frames)

    # incarnations in log order
    runs = []
    for packet in packets:
        if not runs or runs[-1][0] != packet["inc"]:
            if any(run[0] == packet["inc"] for run in runs):
                problems.append(f"{packet['line']}: {name} returns to incarnation {packet['inc']}")
                return 0
            runs.append((packet["inc"], []))
        runs[-1][1].append(packet)
    if len(runs) > (2 if reopen else 1):
        problems.append(f"{name}: delivered under {len(runs)} incarnations "
                        f"({', '.join(str(run[0]) for run in runs)})")
        return 0

    position = 0
    gaps = 0
    lost = 0
    for incarnation, run in runs:
        # log order
        orders = [packet["order"] for packet in run]
        if ordered and orders != list(range(len(run))):
            problems.append(f"{name}: ordered connection delivered out of order index "
                            f"(first {orders[:8]})")
        for klass in (0, 1):
            seqs = [packet["seq"] for packet in run if packet["class"] == klass]
            if seqs != list(range(len(seqs))):
                problems.append(f"{name} class {klass}: sequence numbers {seqs[:8]}... are not "
                                f"0, 1, 2, ... in log order")

        # Packets in order index split the frames. Under a later incarnation
        # an unordered connection can leave a hole in its order indices, where
        # the packets of one class were held back when the connection was reset.
        by_order = sorted(run, key=lambda packet: packet["order"])
        indices = [packet["order"] for packet in by_order]
        if reopen and not ordered:
            if len(set(indices)) != len(indices):
                problems.append(f"{name}: an order index delivered twice under incarnation {incarnation}")
                return lost
        elif indices != list(range(len(by_order))):
            problems.append(f"{name}: order indices are not 0 to {len(by_order) - 1} exactly once")
            return lost
        for rank, packet in enumerate(by_order):
            payload = packet["data"]
            hole = rank == 0 or packet["order"] != by_order[rank - 1]["order"] + 1

            # a lost run ends where a packet starts
            skipped = position
            while (position < len(frames) and may_lose[position]
                   and not (frames[position][0] == packet["class"]
                            and payload[:len(frames[position][1])] == frames[position][1])):
                position += 1
            if position > skipped:
                gaps += 1
                lost += position - skipped
                if reopen and not hole:
                    problems.append(f"{packet['line']}: {name} order {packet['order']} follows "
                                    f"lost frames {skipped} to {position - 1} within one incarnation")
                    return lost
                if not reopen and gaps > 1:
                    problems.append(f"{packet['line']}: {name} order {packet['order']} follows a "
                                    f"second run of lost frames ({skipped} to {position - 1})")
                    return lost

            offset = 0
            while offset < len(payload):
                if position >= len(frames):
                    problems.append(f"{packet['line']}: {name} order {packet['order']} carries "
                                    f"{len(payload) - offset} bytes beyond the expected frames")
                    return lost
                klass, frame = frames[position]
                if klass != packet["class"]:
                    problems.append(f"{packet['line']}: {name} order {packet['order']} class "
                                    f"{packet['class']} where frame {position} of class {klass} is next")
                    return lost
                if payload[offset:offset + len(frame)] != frame:
                    problems.append(f"{packet['line']}: {name} order {packet['order']} differs "
                                    f"from frame {position} at packet byte {offset}")
                    return lost
                offset += len(frame)
                position += 1

    # frames after the last packet
    tail = position
    while position < len(frames) and may_lose[position]:
        position += 1
    if position > tail:
        gaps += 1
        lost += position - tail
        if not reopen and gaps > 1:
            problems.append(f"{name}: frames {tail} to {position - 1} lost after a second run of lost frames")
            return lost
    if position != len(frames):
        problems.append(f"{name}: {len(frames) - position} of {len(frames)} frames never "
                        f"delivered, first missing frame {position}")
    return lost


def loss_map(expected, places, window, connections=frozenset()):
    """{(port, conn): [may be lost, ...]} per expected frame."""
    lossy = {}
    for key, (_, frames) in expected.items():
        if connections and key not in connections:
            lossy[key] = [False] * len(frames)
            continue
        where = places.get(key, [])
        if len(where) != len(frames):
            raise InputError(f"port {key[0]} conn {key[1]}: {len(frames)} expected frames, "
                             f"{len(where)} in the link files")
        flags = []
        for link, index in where:
            lose_from, deliver_from = window.get(link, (0, 0))
            flags.append(lose_from <= index < deliver_from)
        lossy[key] = flags
    return lossy


def check(expected, deliveries, lossy=None, reopen=False, counts=None):
    lossy = lossy or {}
    problems = []
    grouped = defaultdict(list)
    for packet in deliveries:
        grouped[(packet["port"], packet["conn"])].append(packet)
    for key in sorted(grouped):
        if key not in expected:
            problems.append(f"port {key[0]} conn {key[1]}: {len(grouped[key])} packets "
                            f"delivered on a connection with no expected frames")
    for key in sorted(expected):
        ordered, frames = expected[key]
        lost = check_connection(key, ordered, frames, grouped.get(key, []), problems,
                                lossy.get(key), reopen)
        if counts is not None:
            counts[key] = lost
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check far-end deliveries against expected.hex.")
    parser.add_argument("--expected", required=True)
    parser.add_argument("--links", nargs="+", help="link<N>.hex frame files of the run")
    parser.add_argument("--window", help="frames of each link that a reset may lose")
    parser.add_argument("--reopen", action="store_true",
                        help="a connection may continue under one new incarnation")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args(argv)
    if bool(arguments.links) != bool(arguments.window):
        print("check_delivery: --links and --window go together")
        return 2
    try:
        expected = read_expected(arguments.expected)
        deliveries = []
        for path in arguments.logs:
            deliveries.extend(read_log(path))
        lossy = None
        if arguments.window:
            lossy = loss_map(expected, read_links(arguments.links), *read_window(arguments.window))
    except (OSError, InputError) as error:
        print(f"check_delivery: {error}")
        return 2
    if not expected:
        print("check_delivery: expected.hex holds no frame")
        return 2

    counts = {}
    problems = check(expected, deliveries, lossy, arguments.reopen, counts)
    frames = sum(len(frames) for _, frames in expected.values())
    volume = sum(len(packet["data"]) for packet in deliveries)
    for problem in problems[:20]:
        print(f"check_delivery: {problem}")
    if problems:
        print(f"check_delivery: failed with {len(problems)} finding(s)")
        return 1
    lost = sum(counts.values())
    if lossy is None:
        print(f"check_delivery: {len(expected)} connections, {frames} frames in "
              f"{len(deliveries)} packets, {volume} bytes, all delivered once and in order")
    else:
        allowed = sum(sum(flags) for flags in lossy.values())
        print(f"check_delivery: {len(expected)} connections, {frames - lost} of {frames} frames in "
              f"{len(deliveries)} packets, {volume} bytes, delivered once and in order; "
              f"{lost} frames lost of {allowed} in the reset window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
