# ============================================================================
# test_generated_files.py  Committed generated files match their generators
# ============================================================================

import filecmp
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# generator command, with {out} for the output folder, and the files it writes
GENERATORS = {
    "microcode": (["rtl/transport/gen_microcode.py", "{out}"],
                  ["rtl/transport/lean_microcode_rom.v", "rtl/transport/lean_entries.vh"]),
    "decoder": (["rtl/frontend/gen_decode_8b10b.py", "{out}/decode_8b10b.v"],
                ["rtl/frontend/decode_8b10b.v"]),
    "pins": (["flow/make_lpf.py", "--output", "{out}/readout_top.lpf"],
             ["constraints/readout_top.lpf"]),
}


def generate(name, folder):
    command, _ = GENERATORS[name]
    arguments = [part.format(out=folder) for part in command]
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    assert result.returncode == 0, result.stdout


def stale(name, folder, committed_root=ROOT):
    _, files = GENERATORS[name]
    return [path for path in files
            if not filecmp.cmp(os.path.join(folder, os.path.basename(path)),
                               os.path.join(committed_root, path), shallow=False)]


@pytest.mark.parametrize("name", sorted(GENERATORS))
def test_committed_file_is_current(name, tmp_path):
    generate(name, str(tmp_path))
    assert stale(name, str(tmp_path)) == []


def test_edited_file_is_found(tmp_path):
    generated = tmp_path / "generated"
    committed = tmp_path / "committed"
    generated.mkdir()
    generate("microcode", str(generated))

    # an edit by hand in a copy of the committed tree
    _, files = GENERATORS["microcode"]
    for path in files:
        target = committed / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), target)
    rom = committed / files[0]
    rom.write_text(rom.read_text().replace("[8:0]  address", "[7:0]  address", 1))

    assert stale("microcode", str(generated), str(committed)) == [files[0]]
