#!/usr/bin/env python3
"""Power of one sign-off run by class, by memory and by memory port.

Reads the run's report.json, power/instances.tsv and activity/activity.tcl,
and prints reStructuredText tables for the power run record.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLOCK_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown.py: {message}")


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(run, memory_pattern):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the expected header")
    memories = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        name, cell = fields[0], fields[1]
        if re.fullmatch(memory_pattern, cell):
            memories[name] = (cell, *[float(value) * 1e3 for value in fields[2:]])
    if not memories:
        fail(f"{path} holds no instance of {memory_pattern}")
    return memories


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LABEL=DIR of a sign-off run")
    parser.add_argument("--memories", default="fake.*", help="cell names of the memories")
    parser.add_argument("--period-ps", type=float, default=888.8)
    args = parser.parse_args()

    runs = []
    for entry in args.run:
        label, _, folder = entry.partition("=")
        if not folder:
            fail(f"--run {entry} is not LABEL=DIR")
        run = Path(folder)
        runs.append((label, read_figures(run), read_instances(run, args.memories), read_activity(run)))

    # by class
    rows = [["mW"] + [label for label, *_ in runs]]
    for name in CLASSES:
        rows.append([name.replace("_power_mw", "").replace("_mw", "")] + [f"{figures[name]:.2f}" for _, figures, _, _ in runs])
    print(table(rows))
    print()

    # by memory, and the clock pins' share of edges and the enables' share of cycles
    for label, _, memories, activity in runs:
        rows = [["memory", "cell", "internal", "switching", "leakage", "total", "clock pin", "edges", "enabled"]]
        for name in sorted(memories):
            cell, internal, switching, leakage, total = memories[name]
            first = True
            for pin, enable in CLOCK_PINS.items():
                key = f"{name}.{pin}"
                if key not in activity:
                    continue
                if f"{name}.{enable}" not in activity:
                    fail(f"{label}: {name} has activity on {pin} but none on {enable}")
                density = activity[key][0]
                share = activity[f"{name}.{enable}"][1]
                powers = [f"{internal:.2f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.2f}"] if first else ["", "", "", ""]
                rows.append([name if first else "", cell if first else ""] + powers +
                            [pin, f"{100 * density * args.period_ps * 1e-12 / 2:.1f}%", f"{100 * share:.1f}%"])
                first = False
            if first:
                fail(f"{label}: {name} has no activity on any clock pin")
        print(f"{label}, power in mW; edges: rising and falling edges of the clock pin as a share of the clock's")
        print()
        print(table(rows))
        print()


if __name__ == "__main__":
    main()
