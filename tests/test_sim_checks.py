import os
import subprocess
import sys
from pathlib import Path

import pytest

import gen_sim_check_cases as cases

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "sim_checks"
LANE_REPORT = CASES / "scan_lane_good_report.txt"
TOP_REPORT = CASES / "scan_top_good_report.txt"


def simulator():
    """The simulator command of the tools folder's make include, unless
    SIMULATOR overrides it. A missing command fails every test that needs it."""
    command = os.environ.get("SIMULATOR")
    if not command:
        done = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                               "--eval", "print-simulator: ; @echo $(SIMULATE)", "print-simulator"],
                              cwd=ROOT, capture_output=True, text=True)
        command = done.stdout.strip()
    if not command:
        pytest.fail("no simulator command: SIMULATE in tools/tools.mk or SIMULATOR in the environment")
    return command


def run(script, work, *arguments, command=None):
    words = [sys.executable, str(SCRIPTS / script), "--work", str(work),
             "--simulator", command or simulator(), *map(str, arguments)]
    done = subprocess.run(words, capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def failed_items(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")}


def reset(work, level, design):
    return run("reset_check.py", work, "--level", level, "--netlist", CASES / design)


def scan_lane(work, design):
    return run("scan_check.py", work, "--level", "sbt_lane", "--netlist", CASES / design, "--report", LANE_REPORT)


def scan_top(work, design):
    return run("scan_check.py", work, "--level", "sbt_rdo", "--netlist", CASES / design, "--report", TOP_REPORT,
               "--lane-netlist", CASES / "scan_lane_good.v", "--lane-report", LANE_REPORT)


def test_committed_cases_are_generated(tmp_path):
    cases.main(["gen_sim_check_cases.py", str(tmp_path)])
    for name in cases.committed():
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name
    assert sorted(path.name for path in CASES.iterdir()) == cases.committed()


# reset check

def test_reset_good_lane_passes(tmp_path):
    code, output = reset(tmp_path, "sbt_lane", "reset_lane_good.sv")
    assert code == 0, output


def test_reset_lane_with_out_last_not_reset_fails(tmp_path):
    code, output = reset(tmp_path, "sbt_lane", "reset_lane_out_last_not_reset.sv")
    assert code == 1, output
    assert failed_items(output) == {"known", "reset"}, output
    assert "out_last x" in output


def test_reset_good_top_passes(tmp_path):
    code, output = reset(tmp_path, "sbt_rdo", "reset_top_good.sv")
    assert code == 0, output


def test_reset_top_ready_in_quiet_cycles_fails(tmp_path):
    code, output = reset(tmp_path, "sbt_rdo", "reset_top_ready_in_quiet_cycles.sv")
    assert code == 1, output
    assert failed_items(output) == {"reset_values", "reset"}, output
    assert "cycle 5: cu_ready 1" in output


def test_reset_without_simulator_cannot_run(tmp_path):
    code, output = run("reset_check.py", tmp_path, "--level", "sbt_lane", "--netlist", CASES / "reset_lane_good.sv",
                       command=str(tmp_path / "no_such_simulator"))
    assert code == 2, output


def test_reset_of_a_design_that_does_not_compile_cannot_run(tmp_path):
    broken = tmp_path / "broken.sv"
    broken.write_text((CASES / "reset_lane_good.sv").read_text().replace("endmodule", ""))
    code, output = run("reset_check.py", tmp_path, "--level", "sbt_lane", "--netlist", broken)
    assert code == 2, output


# scan check

def test_scan_good_lane_passes(tmp_path):
    code, output = scan_lane(tmp_path, "scan_lane_good.v")
    assert code == 0, output
    # chain 1 has an inverter between flops, so its output is inverted once more
    assert "PASS chain_1: 4 flops, 4 as reported, 5 inversions, shifts out inverted" in output


@pytest.mark.parametrize("design, failed, text", [
    ("scan_lane_broken_chain.v", {"chain_2", "flops"}, "is broken after chain2_flop2"),
    ("scan_lane_short_chain.v", {"chain_5", "flops"}, "simulated output is scan_in[5] delayed 4 cycles"),
    ("scan_lane_long_chain.v", {"chain_6"}, "simulated output is scan_in[6] delayed 4 cycles"),
    ("scan_lane_swapped_chains.v", {"chain_3", "chain_4"}, "simulated output is scan_in[4] delayed 4 cycles"),
    ("scan_lane_enable_tied_low.v", {"chain_7"}, "simulated output is stuck at 0"),
])
def test_scan_lane_fault_fails(tmp_path, design, failed, text):
    code, output = scan_lane(tmp_path, design)
    assert code == 1, output
    assert failed_items(output) == failed | {"scan"}, output
    assert text in output


def test_scan_good_top_passes(tmp_path):
    code, output = scan_top(tmp_path, "scan_top_good.v")
    assert code == 0, output
    assert "PASS chain_17: 4 flops in u_lane2 chain 1" in output


def test_scan_top_with_open_lane_outputs_fails(tmp_path):
    code, output = scan_top(tmp_path, "scan_top_lane_outputs_open.v")
    assert code == 1, output
    assert failed_items(output) == {f"chain_{port}" for port in range(16, 24)} | {"scan"}, output


def test_scan_top_without_lane_netlist_cannot_run(tmp_path):
    code, output = run("scan_check.py", tmp_path, "--level", "sbt_rdo", "--netlist", CASES / "scan_top_good.v",
                       "--report", TOP_REPORT)
    assert code == 2, output


def test_scan_without_chain_report_cannot_run(tmp_path):
    code, output = run("scan_check.py", tmp_path, "--level", "sbt_lane", "--netlist", CASES / "scan_lane_good.v",
                       "--report", tmp_path / "missing_report.txt")
    assert code == 2, output


def test_scan_of_a_netlist_with_logic_in_an_assign_cannot_run(tmp_path):
    netlist = tmp_path / "sbt_lane.v"
    text = (CASES / "scan_lane_good.v").read_text()
    netlist.write_text(text.replace("assign scan_out[0] = chain0_flop2_qn;", "assign scan_out[0] = ~chain0_flop2_qn;"))
    assert netlist.read_text() != text
    code, output = run("scan_check.py", tmp_path, "--level", "sbt_lane", "--netlist", netlist, "--report", LANE_REPORT)
    assert code == 2, output
    assert "is not structural Verilog" in output


def test_scan_without_simulator_cannot_run(tmp_path):
    code, output = run("scan_check.py", tmp_path, "--level", "sbt_lane", "--netlist", CASES / "scan_lane_good.v",
                       "--report", LANE_REPORT, command=str(tmp_path / "no_such_simulator"))
    assert code == 2, output
