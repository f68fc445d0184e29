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
"""

import argparse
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
                record["data"] = bytes.fromhex(fields["data"])
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}:{number}: bad delivery line ({error})") from None
            if len(record["data"]) != record["len"]:
                raise InputError(f"{path}:{number}: len={record['len']} with "
                                 f"{len(record['data'])} data bytes")
            record["line"] = f"{path}:{number}"
            deliveries.append(record)
    return deliveries


def check_connection(key, ordered, frames, packets, problems):
    port, conn = key
    name = f"port {port} conn {conn}"

    # log order
    if ordered:
        orders = [packet["order"] for packet in packets]
        if orders != list(range(len(packets))):
            problems.append(f"{name}: ordered connection delivered out of order index "
                            f"(first {orders[:8]})")
    for klass in (0, 1):
        seqs = [packet["seq"] for packet in packets if packet["class"] == klass]
        if seqs != list(range(len(seqs))):
            problems.append(f"{name} class {klass}: sequence numbers {seqs[:8]}... are not "
                            f"0, 1, 2, ... in log order")

    # packets in order index split the frames
    by_order = sorted(packets, key=lambda packet: packet["order"])
    if [packet["order"] for packet in by_order] != list(range(len(by_order))):
        problems.append(f"{name}: order indices are not 0 to {len(by_order) - 1} exactly once")
        return
    position = 0
    for packet in by_order:
        payload = packet["data"]
        offset = 0
        while offset < len(payload):
            if position >= len(frames):
                problems.append(f"{packet['line']}: {name} order {packet['order']} carries "
                                f"{len(payload) - offset} bytes beyond the expected frames")
                return
            klass, frame = frames[position]
            if klass != packet["class"]:
                problems.append(f"{packet['line']}: {name} order {packet['order']} class "
                                f"{packet['class']} where frame {position} of class {klass} is next")
                return
            if payload[offset:offset + len(frame)] != frame:
                problems.append(f"{packet['line']}: {name} order {packet['order']} differs "
                                f"from frame {position} at packet byte {offset}")
                return
            offset += len(frame)
            position += 1
    if position != len(frames):
        problems.append(f"{name}: {len(frames) - position} of {len(frames)} frames never "
                        f"delivered, first missing frame {position}")


def check(expected, deliveries):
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
        check_connection(key, ordered, frames, grouped.get(key, []), problems)
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check far-end deliveries against expected.hex.")
    parser.add_argument("--expected", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args(argv)
    try:
        expected = read_expected(arguments.expected)
        deliveries = []
        for path in arguments.logs:
            deliveries.extend(read_log(path))
    except (OSError, InputError) as error:
        print(f"check_delivery: {error}")
        return 2
    if not expected:
        print("check_delivery: expected.hex holds no frame")
        return 2

    problems = check(expected, deliveries)
    frames = sum(len(frames) for _, frames in expected.values())
    volume = sum(len(packet["data"]) for packet in deliveries)
    for problem in problems[:20]:
        print(f"check_delivery: {problem}")
    if problems:
        print(f"check_delivery: failed with {len(problems)} finding(s)")
        return 1
    print(f"check_delivery: {len(expected)} connections, {frames} frames in "
          f"{len(deliveries)} packets, {volume} bytes, all delivered once and in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
