# ============================================================================
# test_smoke_stimulus.py  Smoke tests of stimulus files and replay CLI
# ============================================================================

import os
import subprocess
import sys

import re

from refmodel.frames import decode_fe_frame, encode_fe_frame
from refmodel import stimulus as stimulus_module
from refmodel.stimulus import (END_LINK, generate, read_expected, read_hex,
                               read_open_script)

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")


def frames_from_link(words):
    """(conn, class, inject, payload) of each frame in a link file."""
    frames = []
    for word in words:
        tag = word >> 28
        if word == END_LINK:
            break
        if tag == 1:
            length = word & 0x7FF
            frames.append(((word >> 16) & 0xFF, (word >> 12) & 1, (word >> 24) & 0xF,
                           length, bytearray()))
        elif tag == 2:
            frames[-1][4].append(word & 0xFF)
        else:
            assert tag == 3 and word & 0xFFFF
    for conn, klass, inject, length, payload in frames:
        assert length == len(payload)
    return [(conn, klass, inject, bytes(payload))
            for conn, klass, inject, _length, payload in frames]


def test_stimulus_files_agree(tmp_path):
    stimulus = generate(11, frames_per_link=10, error_rate=0.2)
    stimulus.write(tmp_path)
    assert generate(11, frames_per_link=10, error_rate=0.2) == stimulus

    delivered = {}
    errors = 0
    for link in range(8):
        for conn, klass, inject, payload in frames_from_link(read_hex(tmp_path / f"link{link}.hex")):
            if inject:
                errors += 1
                continue
            assert decode_fe_frame(encode_fe_frame(conn, klass, payload)) == (conn, klass, payload)
            delivered.setdefault((link // 2, conn), []).append((klass, payload))
    expected = read_expected(tmp_path / "expected.hex")
    assert errors == sum(1 for frame in stimulus.frames if frame.error) > 0
    assert {key: value for key, value in expected.items() if value} == delivered

    opens = read_open_script(tmp_path / "open.txt")
    assert [(spec.port, spec.conn, spec.incarnation) for spec in opens] == [
        (spec.port, spec.conn, spec.incarnation) for spec in stimulus.connections]
    writes = read_hex(tmp_path / "open.hex")
    assert len(writes) == 4 * len(opens) + 1


def test_register_layout_matches_map():
    path = os.path.join(os.path.dirname(MODEL), "rtl", "include", "register_map.vh")
    with open(path) as handle:
        text = handle.read()
    pattern = r"localparam\s+\[[^]]+\]\s+(\w+)\s*=\s*\d+'([hd])([0-9A-Fa-f_]+)"
    values = {name: int(digits.replace("_", ""), 16 if radix == "h" else 10)
              for name, radix, digits in re.findall(pattern, text)}
    for name in ("REG_CONN_TARGET", "REG_CONN_QUOTA", "REG_CONN_WINDOWS", "REG_CONN_COMMAND",
                 "CONN_OP_OPEN", "CONN_OP_CLOSE"):
        assert values[name] == getattr(stimulus_module, name), name
    assert values["REG_PORT_BASE"] == stimulus_module.PORT_BASE
    assert values["REG_PORT_STRIDE"] == stimulus_module.PORT_STRIDE


def replay(arguments, cwd=MODEL):
    return subprocess.run([sys.executable, "-m", "refmodel.replay", *arguments],
                          cwd=cwd, capture_output=True, text=True, timeout=60)


def test_replay_cli_cases():
    good = replay(["--events", os.path.join(CASES, "engine_trace_basic.txt")])
    assert good.returncode == 0, good.stdout
    bad = replay(["--events", os.path.join(CASES, "engine_trace_bad_order.txt")])
    assert bad.returncode == 1, bad.stdout
    assert "mismatch" in bad.stdout


def test_replay_cli_unusable(tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing\n\n")
    assert replay(["--events", str(empty)]).returncode == 2
    garbage = tmp_path / "garbage.txt"
    garbage.write_text("NEW t=1 port=0 conn=1 class=0 len=4 -> ACCEPT slot=0\n")
    assert replay(["--events", str(garbage)]).returncode == 2
    other = tmp_path / "other.txt"
    other.write_text("VCD info: dumpfile\n")
    assert replay(["--events", str(other)]).returncode == 2
    assert replay(["--events", str(tmp_path / "missing.txt")]).returncode == 2
