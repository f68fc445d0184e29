# ============================================================================
# test_make_seeds.py  Seed sweep status of make seeds
# ============================================================================

import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SEEDS = [1, 2, 3, 4]

# Each seed listed in passing_seeds.txt meets timing and the others miss. The
# stand-in sleeps before it writes its result, so a recipe that does not wait
# for every seed finds no result.
FAKE_PNR = """#!/bin/bash
set -u
cd "$(dirname "$0")/.."
seed=$1
sleep 0.3
mkdir -p build/pnr/seed$seed
echo "ran" > build/pnr/seed$seed/ran
if grep -qx "$seed" passing_seeds.txt; then
    echo "RESULT PASS" > build/pnr/seed$seed/timing.txt
    cat build/pnr/seed$seed/timing.txt
    echo "nextpnr exit status 0"
    exit 0
fi
echo "RESULT FAIL: core_clk" > build/pnr/seed$seed/timing.txt
cat build/pnr/seed$seed/timing.txt
echo "pnr seed $seed: timing missed"
exit 1
"""


def sweep(tmp_path, passing):
    tree = tmp_path / "tree"
    shutil.copytree(os.path.join(ROOT, "flow"), tree / "flow")
    shutil.copy(os.path.join(ROOT, "Makefile"), tree / "Makefile")
    (tree / "build" / "synth").mkdir(parents=True)
    (tree / "build" / "synth" / "readout_top.json").write_text("{}\n")
    script = tree / "flow" / "pnr.sh"
    script.write_text(FAKE_PNR)
    script.chmod(0o755)
    (tree / "passing_seeds.txt").write_text("".join("%d\n" % seed for seed in passing))

    # the flags of an enclosing make run stay out of the sweep
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-C", str(tree), "-o", "synth", "seeds", "SEED=1", "SEEDS=1 2 3 4"],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    for seed in SEEDS:
        assert (tree / "build" / "pnr" / ("seed%d" % seed) / "ran").exists(), result.stdout
        assert re.search(r"seed\s*%d\b" % seed, result.stdout), result.stdout
    return result


@pytest.mark.parametrize("passing", [[], [2, 3, 4], [1], [2]],
                         ids=["every-seed-fails", "committed-seed-fails", "only-committed-passes",
                              "one-other-passes"])
def test_sweep_fails(tmp_path, passing):
    result = sweep(tmp_path, passing)
    assert result.returncode != 0, result.stdout


@pytest.mark.parametrize("passing", [[1, 2], [1, 4], [1, 2, 3, 4]],
                         ids=["committed-and-second", "committed-and-last", "every-seed-passes"])
def test_sweep_passes(tmp_path, passing):
    result = sweep(tmp_path, passing)
    assert result.returncode == 0, result.stdout
