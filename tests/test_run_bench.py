import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("run_bench", ROOT / "tb" / "run_bench.py")
run_bench = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(run_bench)

PASSED = "test cases, seed 2, period 0.8888 ns\ncase side4 done at cycle 11506\nFIGURE cycles 11506\nBENCH PASS\n"
ASSERTION = "ERROR: rtl/lane/sbt_lane.sv:327: assertion failed\n"


def test_pass():
    assert run_bench.verdict(PASSED, 0) == "pass"


def test_closing_report_after_pass():
    assert run_bench.verdict(PASSED + "- simulation ended at 10 us\n", 0) == "pass"


def test_assertion_fails_with_status_0():
    output = PASSED.replace("FIGURE", ASSERTION + ASSERTION + "FIGURE")
    assert run_bench.verdict(output, 0) == "2 error lines"


def test_assertion_fails_with_status_1():
    assert run_bench.verdict(ASSERTION + PASSED, 1) == "exit 1, 1 error lines"


def test_error_line_of_verilator():
    output = "[7] %Error: rtl/lane/sbt_lane.sv:327: Assertion failed in sbt_rdo_tb.dut: 'assert' failed.\n" + PASSED
    assert run_bench.verdict(output, 0) == "1 error lines"


def test_bench_fail():
    output = "ERROR cycle 4982, case side32: record 0 (tag 90) differs\nBENCH FAIL: mismatches\n"
    assert run_bench.verdict(output, 1) == "exit 1, BENCH FAIL, 1 error lines"


def test_missing_pass_line():
    assert run_bench.verdict("case side4 done at cycle 11506\n", 0) == "no BENCH PASS"
    assert run_bench.verdict("", 0) == "no BENCH PASS"
