import os
import re
import subprocess
import sys
from pathlib import Path

import gen_timing_cases as cases

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "timing"
TIMER = os.environ.get("TIMER", "sta -no_splash -exit")
CONFIGS = ["--config", CASES / "top.toml", "--lane-config", CASES / "lane.toml"]


def run(script, out, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *map(str, CONFIGS), "--timer", TIMER, "--jobs", "2",
               "--out", str(out), "--parasitics", "generated test case", *map(str, arguments)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    return done.returncode, done.stdout + done.stderr


def corners(option, path, names=("slow", "fast")):
    return [word for name in names for word in (option, f"{name}={path}")]


def flat(out, top="top", lane="lane", lane_spef=None, lane_config="lane"):
    return run("flat_timing.py", out, "--clocks", "propagated", "--lane-config", CASES / f"{lane_config}.toml",
               "--top-netlist", CASES / f"{top}.v", "--lane-netlist", CASES / f"{lane}.v",
               *corners("--top-spef", CASES / f"{top}.spef"),
               *corners("--lane-spef", lane_spef or CASES / f"{lane}.spef"))


def item(output, name):
    """Verdict and text of one item line."""
    found = re.findall(rf"^(PASS|FAIL|NOTE) {re.escape(name)}: (.*)$", output, re.M)
    assert len(found) == 1, output
    return found[0]


def held(text):
    """Least budget slack of each interface in a budget item, by interface: (slack, pin, share)."""
    return {interface: (float(slack), pin, float(share)) for slack, pin, share, interface
            in re.findall(r"(-?\d+\.\d) ps at (\S+) held to ([\d.]+)% by ([^;]+)", text)}


def clocks(out, lane="lane", spef=None, top=None):
    every = ("slow", "typical", "fast")
    arguments = ["--lane-netlist", CASES / f"{lane}.v", *corners("--lane-spef", spef or CASES / f"{lane}.spef", every)]
    if top:
        arguments += ["--level", "top", "--top-netlist", CASES / f"{top}.v",
                      *corners("--top-spef", CASES / f"{top}.spef", every)]
    else:
        arguments += ["--level", "lane"]
    return run("clock_report.py", out, *arguments)


def test_committed_cases_are_generated(tmp_path):
    cases.main(["gen_timing_cases.py", str(tmp_path)])
    for name in cases.committed():
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name


# flat timing

def test_flat_timing_passes_good_hierarchy(tmp_path):
    code, output = flat(tmp_path)
    assert code == 0, output
    assert "lane budgets: CONFIRMED" in output
    assert "PASS setup/func/slow" in output and "PASS hold/func/fast" in output
    verdict, text = item(output, "budget/func/fast/output/hold")
    assert verdict == "PASS" and held(text)["*"][0] >= 0 and held(text)["*"][2] == 0, text


def test_flat_timing_fails_buffer_chain_into_a_lane(tmp_path):
    code, output = flat(tmp_path, top="top_boundary_chain")
    assert code == 1, output
    assert "FAIL setup/func/slow" in output
    assert "FAIL budget/func/slow/input/setup" in output and "at u_lane2/din[0]" in output
    assert "lane budgets: REFUTED" in output


def test_flat_timing_holds_each_pin_to_its_named_entry(tmp_path):
    code, output = flat(tmp_path, lane_config="lane_tight")
    assert code == 1, output
    assert "PASS setup/func/slow" in output and "PASS hold/func/fast" in output
    assert "lane budgets: REFUTED" in output
    for corner in ("slow", "fast"):
        verdict, text = item(output, f"budget/func/{corner}/output/hold")
        interfaces = held(text)
        assert verdict == "FAIL" and set(interfaces) == {"dout[0] dout[1]", "*"}, text
        slack, pin, share = interfaces["dout[0] dout[1]"]
        assert slack < 0 and share == 8 and re.fullmatch(r"u_lane\d/dout\[[01]\]", pin), text
        slack, pin, share = interfaces["*"]
        assert slack >= 0 and share == 0 and re.fullmatch(r"u_lane\d/dout\[[2-5]\]", pin), text
        verdict, text = item(output, f"budget/func/{corner}/input/setup")
        assert verdict == "PASS" and set(held(text)) == {"din"} and held(text)["din"][2] == 72, text
        verdict, text = item(output, f"budget/func/{corner}/output/setup")
        assert verdict == "PASS" and held(text)["dout[0] dout[1]"][2] == 68 and held(text)["*"][2] == 60, text
        verdict, text = item(output, f"outside/func/{corner}")
        assert verdict == "NOTE" and "din: input most" in text and "dout[0] dout[1]: output most" in text, text
        assert "*: output most" in text, text
    assert item(output, "budget/func/fast/output/hold")[1].startswith("8 of 24 pins short")


def test_flat_timing_cannot_run_with_entry_matching_no_pin(tmp_path):
    code, output = flat(tmp_path, lane_config="lane_unmatched")
    assert code == 2, output
    assert "sel_* of the lane's [[timing.port]] entry din sel_* matches no lane pin" in output


def test_flat_timing_cannot_run_with_pin_no_entry_covers(tmp_path):
    code, output = flat(tmp_path, lane_config="lane_uncovered")
    assert code == 2, output
    assert "covers 4 lane pins in mode func, first dout[2]" in output


def test_flat_timing_cannot_run_without_port_shares(tmp_path):
    code, output = flat(tmp_path, lane_config="lane_no_share")
    assert code == 2, output
    assert "entry din gives no input_pct" in output


def test_flat_timing_cannot_run_with_entry_for_unknown_mode(tmp_path):
    code, output = flat(tmp_path, lane_config="lane_unknown_mode")
    assert code == 2, output
    assert "entry din names mode scan" in output


def test_flat_timing_cannot_run_without_lane_spef(tmp_path):
    code, output = flat(tmp_path, lane_spef=CASES / "absent.spef")
    assert code == 2, output
    assert "absent.spef" in output


def test_flat_timing_cannot_run_on_unannotated_lane(tmp_path):
    code, output = flat(tmp_path, lane_spef=CASES / "lane_bare.spef")
    assert code == 2, output
    assert "without parasitics" in output


def test_flat_timing_cannot_run_without_lane_module(tmp_path):
    code, output = flat(tmp_path, lane="top", lane_spef=CASES / "lane.spef")
    assert code == 2, output


# clock trees

def test_clock_report_passes_good_lane(tmp_path):
    code, output = clocks(tmp_path)
    assert code == 0, output
    assert "PASS port_spread/func/slow" in output


def test_clock_report_passes_good_top(tmp_path):
    code, output = clocks(tmp_path, top="top")
    assert code == 0, output
    assert "insertion/func/slow/u_lane3/flop" in output
    assert "lane_offset/func/slow" in output


def test_clock_report_fails_late_port_register(tmp_path):
    code, output = clocks(tmp_path, lane="lane_late_clock")
    assert code == 1, output
    assert "FAIL port_spread/func/slow" in output and "in_q_0/CLK" in output


def test_clock_report_cannot_run_without_tree(tmp_path):
    code, output = clocks(tmp_path, lane="lane_no_tree")
    assert code == 2, output
    assert "no clock tree" in output


def test_clock_report_cannot_run_without_spef(tmp_path):
    code, output = clocks(tmp_path, spef=CASES / "absent.spef")
    assert code == 2, output
