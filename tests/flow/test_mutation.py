# ============================================================================
# test_mutation.py  Planted-fault runner refuses a failing checker
# ============================================================================

import os
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def test_checker_failing_on_unchanged_design_fails_the_run(tmp_path):
    # a copy without a netlist, so the pin check cannot run on any tree
    tree = tmp_path / "tree"
    shutil.copytree(ROOT, tree, symlinks=False,
                    ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
    rows = [line for line in open(tree / "tests" / "mutations" / "table.csv")]
    lpf_rows = [line.split(",")[0] for line in rows[1:] if "check_lpf.py" in line]
    assert lpf_rows

    result = subprocess.run(["python3", "flow/mutation.py", "run", lpf_rows[0]], cwd=tree,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=600)
    output = result.stdout.decode()
    assert result.returncode != 0
    assert "FAILS UNCHANGED" in output
    assert "RESULT FAIL" in output
