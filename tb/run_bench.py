#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("plusargs"):
        sys.exit(f"{path}: the bench has no plusargs list")
    return design, bench


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(output, code):
    # the simulators' own closing reports and warnings may follow the bench's last line
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not re.match(r"^[\w./-]+: (warning|note)", line)]
    failures = []
    if code != 0:
        failures.append(f"exit {code}")
    if any("BENCH FAIL" in line for line in lines):
        failures.append("BENCH FAIL")
    elif not lines or lines[-1].strip() != "BENCH PASS":
        failures.append("no BENCH PASS")

    # A failed assertion prints an error line and the bench's own verdict stays BENCH PASS,
    # so the run fails on those lines even where the simulator exits with status 0.
    errors = sum(1 for line in lines if re.match(r"^(\[\d+\] )?%?(ERROR|Error)\b", line))
    if errors:
        failures.append(f"{errors} error lines")
    return ", ".join(failures) or "pass"


def main():
    parser = argparse.ArgumentParser(description="Build and run the sbt_rdo testbench outside sign-off.")
    parser.add_argument("--design", default="designs/sbt_rdo.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--models", nargs="*",
                        default=["macros/*.sv", "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"],
                        help="models of the macros and of the kit cells that the RTL instantiates")
    parser.add_argument("--simulator", help="command that compiles and runs the sources in one call, "
                        "used instead of Verilator (the tools folder's make include sets it)")
    parser.add_argument("--only", help="run only the entries whose name contains this text")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design, bench = read_design(args.design)
    period = design["clocks"][0]["period_ns"]
    top = bench["top"]
    sources = []
    for pattern in design["files"] + bench["files"] + args.models:
        matches = sorted(glob.glob(os.path.expandvars(pattern)))
        if not matches:
            sys.exit(f"no source matches {pattern}")
        sources += [match for match in matches if match not in sources]
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    defines = [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []
    entries = [entry for entry in bench["plusargs"] if not args.only or args.only in run_name(entry)]
    if not entries:
        sys.exit(f"{args.design}: no plusargs entry matches {args.only}")

    tool = "simulator" if args.simulator else "verilator"
    folder = os.path.join(args.build, tool)
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)

    # one build for every run
    if not args.simulator:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", top,
                   "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O2",
                   "-Mdir", os.path.join(folder, "obj"), "-o", "sim", "-j", str(args.jobs)]
        command += timescale + includes + defines + sources
        with open(os.path.join(folder, "logs", "build.log"), "w") as log:
            log.write(shlex.join(command) + "\n")
            log.flush()
            started = time.time()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"build failed, see {folder}/logs/build.log")
        print(f"built in {time.time() - started:.0f} s")

    def run(entry):
        plusargs = shlex.split(entry) + [f"+period_ns={period}"]
        if args.simulator:
            command = shlex.split(args.simulator) + ["--top", top] + timescale + includes + defines
            command += sources + plusargs
        else:
            command = [os.path.join(folder, "obj", "sim")] + plusargs
        started = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output, code = (expired.stdout or b"").decode(errors="replace"), "time-out"
        seconds = time.time() - started
        with open(os.path.join(folder, "logs", run_name(entry) + ".log"), "w") as log:
            log.write(output)
        figures = re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M)
        state = verdict(output, code) if code != "time-out" else "time-out"
        return entry, state, seconds, figures

    failed = 0
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for entry, state, seconds, figures in pool.map(run, entries):
            total += seconds
            failed += state != "pass"
            shown = " ".join(f"{name}={value}" for name, value in figures)
            print(f"{run_name(entry):40s} {state:30s} {seconds:7.1f} s  {shown}")
    print(f"{len(entries) - failed} of {len(entries)} runs pass, {total:.1f} s of runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
