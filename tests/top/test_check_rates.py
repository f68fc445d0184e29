# ============================================================================
# test_check_rates.py  Rate check on written simulation logs
# ============================================================================

import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_rates.py")


def run(tmp_path, lines):
    log = tmp_path / "sim.log"
    log.write_text("".join(line + "\n" for line in lines))
    return subprocess.run([sys.executable, CHECK, str(log)], stdout=subprocess.PIPE, text=True)


def rate(port, offered, delivered, in_bytes=1000, out_bytes=1000):
    return "RATE port=%d in_bytes=%d in_MBps=%.1f delivered_bytes=%d delivered_MBps=%.1f" % (
        port, in_bytes, offered, out_bytes, delivered)


def test_full_rate_delivered_passes(tmp_path):
    assert run(tmp_path, [rate(port, 78.9, 79.0) for port in range(4)]).returncode == 0


def test_low_offered_rate_fails(tmp_path):
    result = run(tmp_path, [rate(port, 73.4, 76.0) for port in range(4)])
    assert result.returncode == 1
    assert "the case offered" in result.stdout


def test_port_falling_behind_fails(tmp_path):
    lines = [rate(port, 78.9, 79.0) for port in range(3)] + [rate(3, 78.9, 70.0)]
    assert run(tmp_path, lines).returncode == 1


def test_missing_bytes_fail(tmp_path):
    lines = [rate(port, 78.9, 79.0) for port in range(3)] + [rate(3, 78.9, 79.0, out_bytes=999)]
    assert run(tmp_path, lines).returncode == 1


def test_missing_port_fails(tmp_path):
    assert run(tmp_path, [rate(port, 78.9, 79.0) for port in range(3)]).returncode == 1
