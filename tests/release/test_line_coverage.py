# ============================================================================
# test_line_coverage.py  Line coverage table on good and bad reports
# ============================================================================

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "line_coverage.py")


def record(path, counts):
    lines = ["SF:%s" % path]
    lines += ["DA:%d,%d" % (number + 10, count) for number, count in enumerate(counts)]
    return "\n".join(lines + ["end_of_record"]) + "\n"


def run(tmp_path, text, minimum=90):
    info = tmp_path / "coverage.info"
    info.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, "--root", str(tmp_path), "--minimum", str(minimum), str(info)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_passes_at_ninety_percent(tmp_path):
    code, output = run(tmp_path, "TN:verilator_coverage\n" + record("rtl/a.v", [1] * 9 + [0]))
    assert code == 0, output
    assert "90.0%" in output


def test_fails_below_ninety_percent(tmp_path):
    code, output = run(tmp_path, record("rtl/a.v", [1] * 8 + [0, 0]) + record("rtl/b.v", [3] * 10))
    assert code == 0, output
    code, output = run(tmp_path, record("rtl/a.v", [1] * 8 + [0, 0]) + record("rtl/b.v", [3] * 7 + [0] * 3))
    assert code == 1
    assert "below" in output


def test_testbench_and_models_left_out(tmp_path):
    text = record("rtl/a.v", [1] * 10) + record("tests/top/tb.v", [0] * 50) + record("sim/models/m.v", [0] * 50)
    code, output = run(tmp_path, text)
    assert code == 0, output
    assert "tb.v" not in output and "m.v" not in output


def test_line_hit_in_one_instance_counts(tmp_path):
    code, output = run(tmp_path, record("rtl/a.v", [0] * 10) + record("rtl/a.v", [1] * 10))
    assert code == 0, output


def test_unparsed_line_fails(tmp_path):
    code, output = run(tmp_path, record("rtl/a.v", [1] * 10) + "XX:garbage\n")
    assert code == 1
    assert "cannot read" in output


def test_bad_count_fails(tmp_path):
    code, output = run(tmp_path, "SF:rtl/a.v\nDA:10,many\nend_of_record\n")
    assert code == 1


def test_unended_record_fails(tmp_path):
    code, output = run(tmp_path, "SF:rtl/a.v\nDA:10,1\n")
    assert code == 1


def test_no_rtl_fails(tmp_path):
    code, output = run(tmp_path, record("tests/top/tb.v", [1] * 10))
    assert code == 1
    assert "no RTL file" in output


def test_empty_report_fails(tmp_path):
    code, output = run(tmp_path, "")
    assert code == 1


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--root", str(tmp_path), "--minimum", "90",
                             str(tmp_path / "absent.info")], capture_output=True, text=True)
    assert result.returncode == 1
