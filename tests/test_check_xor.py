import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_xor.py"
CASES = ROOT / "tests" / "xor_cases.py"
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def run(*arguments, env=None):
    done = subprocess.run([PYTHON, *map(str, arguments)], capture_output=True, text=True, timeout=300, env=env)
    return done.returncode, done.stdout + done.stderr


@pytest.fixture(scope="module")
def layouts(tmp_path_factory):
    folder = tmp_path_factory.mktemp("xor")
    code, output = run(CASES, folder)
    assert code == 0, output
    return folder


def test_same_layout_passes(layouts):
    code, output = run(CHECK, layouts / "start.gds", layouts / "start.gds", "--threads", 1)
    assert code == 0, output
    assert "layers changed at M1 and above: none" in output


def test_metal_change_passes_and_names_its_layers(layouts):
    code, output = run(CHECK, layouts / "start.gds", layouts / "metal.gds", "--threads", 1)
    assert code == 0, output
    assert "layers changed at M1 and above: M2, V1" in output
    assert "FAIL" not in output


def test_moved_cell_fails_below_m1(layouts):
    code, output = run(CHECK, layouts / "start.gds", layouts / "moved.gds", "--threads", 1)
    assert code == 1, output
    failed = {line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")}
    assert {"2/0", "7/0", "11/0", "18/0"} <= failed, output
    assert "layers changed at M1 and above: M1" in output


def test_missing_layout_cannot_run(layouts):
    code, output = run(CHECK, layouts / "start.gds", layouts / "absent.gds")
    assert code == 2, output
    assert "CANNOT RUN" in output


def test_layer_map_without_m1_cannot_run(layouts, tmp_path):
    technology = tmp_path / "plain.lyt"
    technology.write_text("<technology><reader-options><lefdef><layer-map>layer_map('M2 : 20/0')"
                          "</layer-map></lefdef></reader-options></technology>")
    code, output = run(CHECK, layouts / "start.gds", layouts / "metal.gds", "--technology", technology)
    assert code == 2, output


def test_no_platform_cannot_run(layouts):
    env = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
    code, output = run(CHECK, layouts / "start.gds", layouts / "metal.gds", env=env)
    assert code == 2, output
    assert "FLOW_HOME" in output
