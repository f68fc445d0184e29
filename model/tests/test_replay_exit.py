# ============================================================================
# test_replay_exit.py  Exit codes of the trace replay checker
# ============================================================================

import os
import subprocess
import sys

import pytest

from refmodel.engine import CREDIT, Engine
from refmodel.replay import TraceWriter

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")


def replay(path, *options):
    environment = dict(os.environ, PYTHONPATH=MODEL)
    completed = subprocess.run(
        [sys.executable, "-m", "refmodel.replay", "--events", path, *options],
        cwd=MODEL, env=environment, capture_output=True, text=True, timeout=60)
    return completed.returncode, completed.stdout + completed.stderr


@pytest.mark.parametrize("name, code", [
    ("replay_good.txt", 0),
    ("replay_wrong_seq.txt", 1),
    ("replay_missing_release.txt", 1),
    ("replay_unasked_retransmission.txt", 1),
    ("replay_garbled.txt", 2),
    ("replay_comments_only.txt", 2),
])
def test_exit_code_of_case(name, code):
    path = os.path.join(CASES, name)
    assert os.path.isfile(path), f"missing case {path}"
    returned, output = replay(path)
    assert returned == code, output


def test_mismatch_names_the_line():
    returned, output = replay(os.path.join(CASES, "replay_wrong_seq.txt"))
    assert returned == 1
    assert "replay_wrong_seq.txt:9:" in output


def test_allow_pending_accepts_cut_trace():
    returned, output = replay(os.path.join(CASES, "replay_missing_release.txt"),
                              "--allow-pending")
    assert returned == 0, output


def test_missing_file_is_unusable():
    returned, _ = replay(os.path.join(CASES, "no_such_trace.txt"))
    assert returned == 2


def test_empty_file_is_unusable(tmp_path):
    path = tmp_path / "empty.txt"
    path.write_text("")
    returned, _ = replay(str(path))
    assert returned == 2


def written_trace():
    writer = TraceWriter(Engine(port=2))
    writer.configure(0, timeout=2, probe=1, retry=2)
    writer.command(1, "OPEN", 17, incarnation=300, ordered=True, quota=4,
                   req_window=2, data_window=2)
    writer.new_packet(2, 17, 1, 200)
    writer.new_packet(3, 17, 0, 30)
    writer.control(4, CREDIT, 1, 17, 2, 300)
    for t, release in enumerate(writer.take_releases(), 5):
        writer.done(t, release.slot)
    writer.tick(10, 4096)
    writer.tick(11, 4096)
    for t, release in enumerate(writer.take_releases(), 12):
        writer.done(t, release.slot)
    return writer.lines


def test_written_trace_replays(tmp_path):
    lines = written_trace()
    assert sum(line.startswith("REL") for line in lines) == 4
    path = tmp_path / "trace.txt"
    path.write_text("\n".join(lines) + "\n")
    returned, output = replay(str(path))
    assert returned == 0, output


def test_swapped_ordered_releases_fail(tmp_path):
    lines = written_trace()
    first = next(index for index, line in enumerate(lines) if line.startswith("REL"))
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    path = tmp_path / "swapped.txt"
    path.write_text("\n".join(lines) + "\n")
    returned, output = replay(str(path))
    assert returned == 1, output


def test_decreasing_time_fails(tmp_path):
    lines = written_trace()
    lines[3] = lines[3].replace("t=3 ", "t=1 ", 1)
    path = tmp_path / "backwards.txt"
    path.write_text("\n".join(lines) + "\n")
    returned, output = replay(str(path))
    assert returned == 1, output
