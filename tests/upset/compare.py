#!/usr/bin/python3
# ============================================================================
# compare.py  Classify one upset run against the clean run
# ============================================================================
"""Print one word (the outcome) and a short reason.

flop, ram1    every output transaction must match the clean run, cycle for
              cycle (ECC status lines excepted for ram1)
flop3         the control run, which must differ
ram2record,   the victim connection must be reset, and every other
ram2entry     connection must see the same transactions in the same order
"""

import re
import sys


def read(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def first_difference(clean, run):
    for index, (expected, seen) in enumerate(zip(clean, run)):
        if expected != seen:
            return "line %d: expected '%s', got '%s'" % (index + 1, expected, seen)
    if len(clean) != len(run):
        return "%d lines expected, %d seen" % (len(clean), len(run))
    return None


def streams(lines, victim):
    """Responses, first sends and command results of every connection but the
    victim, each in its own order, without cycle or slot. Timing moves once a
    connection is reset, so the interleaving and the retransmissions by
    timeout are not compared."""
    result = {}
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[1] not in ("RESP", "REL", "CMD"):
            continue
        fields = dict(word.split("=", 1) for word in words[2:])
        conn = int(fields["conn"])
        if conn == victim or fields.get("retx") == "1":
            continue
        fields.pop("slot", None)
        key = (conn, words[1])
        result.setdefault(key, []).append(" ".join("%s=%s" % item for item in sorted(fields.items())))
    return result


def main():
    mode, clean_path, run_path, output_path = sys.argv[1:5]
    victim = int(sys.argv[5]) if len(sys.argv) > 5 else -1
    clean, run = read(clean_path), read(run_path)
    text = open(output_path).read()
    summary = re.search(r"SUMMARY .*corrected=(\d+) uncorrectable=(\d+) conn_resets=(\d+)", text)
    if not summary or "ERROR" in text:
        print(("unmasked" if mode == "flop3" else "incomplete") + " run did not finish")
        return
    corrected, uncorrectable, resets = (int(value) for value in summary.groups())

    if mode == "flop":
        difference = first_difference(clean, run)
        print("masked -" if difference is None else "unmasked " + difference)
    elif mode == "flop3":
        difference = first_difference(clean, run)
        print("unmasked " + difference if difference else "masked control run showed no difference")
    elif mode == "ram1":
        keep = lambda lines: [line for line in lines if " ECC " not in line]
        difference = first_difference(keep(clean), keep(run))
        if difference:
            print("unmasked " + difference)
        elif uncorrectable or resets:
            print("unmasked single flip reported as uncorrectable")
        else:
            print(("corrected %d corrected reads" % corrected) if corrected else "masked no read")
    else:
        expected, seen = streams(clean, victim), streams(run, victim)
        spread = sorted(set(key[0] for key in set(expected) | set(seen) if expected.get(key) != seen.get(key)))
        if "not exercised" in text:
            print("overwritten every double flip was written over before it was read")
        elif not resets:
            print("missed connection %d was not reset (%d uncorrectable reads)" % (victim, uncorrectable))
        elif spread:
            print("spread connections %s changed" % ",".join(str(conn) for conn in spread))
        else:
            print("detected connection %d reset, others unchanged" % victim)


if __name__ == "__main__":
    main()
