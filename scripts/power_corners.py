#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# fixed memory power of the specification, on top of what the Liberty view models
MACRO_MW = {
    "fakeram_256x128": 1.0,
    "fakeram7_64x256": 0.7,
    "fakeregfile_128x64": 0.4,
    "fakeregfile_64x64": 0.4,
}

KIT_CELLS = re.compile(r"^(asap7sc7p5t_[A-Z]+_(?:RVT|LVT|SLVT)_)TT(_nldm_\w+\.lib(?:\.gz)?)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK = re.compile(r"create_clock\b.*-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]")


class CannotRun(Exception):
    pass


def arguments(argv):
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run at SS, TT and FF.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DIR",
                        help="hardened block instantiated in the run, with its own sign-off run")
    parser.add_argument("--block-lib", action="append", default=[], metavar="NAME=PATTERN",
                        help="Liberty view of a block for linking, {corner} standing for slow, typical or fast")
    parser.add_argument("--top", help="top module of the netlist, if it holds more than one")
    parser.add_argument("--min-activity", type=float, default=95.0, metavar="PERCENT")
    parser.add_argument("--max-unannotated", type=float, default=0.1, metavar="PERCENT",
                        help="loaded drivers without parasitics")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta -no_splash -exit"))
    parser.add_argument("--timeout", type=float, default=1800.0, metavar="SECONDS")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", help="folder for the timer logs (default build/power_corners/RUN)")
    return parser.parse_args(argv)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"missing or empty file {path}")
    return path


def pairs(values, option):
    found = {}
    for value in values:
        name, _, rest = value.partition("=")
        if not name or not rest:
            raise CannotRun(f"{option} takes NAME=VALUE: {value}")
        found[name] = rest
    return found


def library_name(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if match := re.match(r"\s*library\s*\(\s*\"?([\w.]+)", line):
                return match[1]
    raise CannotRun(f"{path} holds no library group")


def typical_libraries(run):
    """Liberty files that the run's typical power was computed with."""
    path = need_file(run / "power" / "power.tcl")
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("set ::so::libs "):
            libs = [Path(name) for name in re.findall(r'"([^"]+)"', line)]
            if libs:
                return libs
    raise CannotRun(f"{path} names no Liberty files (no 'set ::so::libs' line)")


def corner_libraries(run, blocks, block_libs):
    """Liberty files of each corner: the kit's cells at that corner in the run's own flavours,
    the memories' views as the run read them, and each block's view of that corner."""
    libs = {corner: [] for corner in CORNERS}
    kit = False
    for path in typical_libraries(run):
        need_file(path)
        if match := KIT_CELLS.match(path.name):
            kit = True
            for corner in CORNERS:
                libs[corner].append(need_file(path.with_name(match[1] + corner + match[2])))
            continue

        # Every memory view is typical, so it stands in at every corner. The run's
        # copy is read because it makes the clock to read data arc combinational,
        # and with the kit's rising_edge arc the timer books no switching power on
        # the read data outputs.
        name = library_name(path)
        if name in MACRO_MW:
            for corner in CORNERS:
                libs[corner].append(path)
            continue
        block = next((block for block in blocks if name == block or name.startswith(block + "_")), None)
        if block is None:
            raise CannotRun(f"the run's power step reads library {name} ({path}), which is neither a kit cell "
                            f"library, a memory of the specification nor a block given with --block")
        if block not in block_libs:
            raise CannotRun(f"no --block-lib {block}=PATTERN for the block's Liberty views")
        for corner, view in CORNERS.items():
            libs[corner].append(need_file(block_libs[block].replace("{corner}", view)))
    if not kit:
        raise CannotRun(f"{run / 'power' / 'power.tcl'} reads no typical cell library of the kit")
    return libs


def top_module(netlist, top):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", netlist.read_text(errors="replace"), re.M)
    if top:
        if top not in modules:
            raise CannotRun(f"{netlist} has no module {top}")
        return top
    if len(modules) != 1:
        raise CannotRun(f"{netlist} holds {len(modules)} modules, so --top must name the top")
    return modules[0]


def read_activity(path, mode, out):
    """The workload's activity as a table for the timer, checked against the clock period."""
    entries = {}
    for number, line in enumerate(need_file(path).read_text(errors="replace").splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: unreadable activity line {line[:120]!r}")
        name = re.sub(r"\\(.)", r"\1", match[1])
        density, duty = float(match[2]), float(match[3])
        if not (math.isfinite(density) and density >= 0 and 0.0 <= duty <= 1.0):
            raise CannotRun(f"{path}:{number}: density {match[2]} or probability {match[3]} out of range")
        entries[name] = (density, duty)
    if not entries:
        raise CannotRun(f"{path} holds no activity")

    # The timer takes toggles per second, and a clock port toggles twice a period.
    clocks = [(period, port) for period, port in CLOCK.findall(mode.read_text(errors="replace")) if port in entries]
    if not clocks:
        raise CannotRun(f"{path} gives no activity for a clock port of {mode}")
    for period, port in clocks:
        expected = 2.0 / (float(period) * 1e-9)
        if abs(entries[port][0] / expected - 1.0) > 0.01:
            raise CannotRun(f"{path} gives {port} {entries[port][0]:.4g} toggles a second, and its clock of "
                            f"{period} ns toggles {expected:.4g} times")

    out.mkdir(parents=True, exist_ok=True)
    table = out / "activity.tsv"
    table.write_text("".join(f"{name}\t{density!r}\t{duty!r}\n" for name, (density, duty) in entries.items()))
    return table


def words(paths):
    names = [str(path) for path in paths]
    if any(re.search(r"[\s{}\\\[\]\"$;]", name) for name in names):
        raise CannotRun("a file name holds a space or a Tcl special character")
    return " ".join(names)


def prepare(run, blocks, block_libs, top, out):
    """Timer sessions of one run, one a corner, as (corner, folder, environment)."""
    if not run.is_dir():
        raise CannotRun(f"no run folder {run}")
    netlist = need_file(run / "layout" / "final.v")
    loads = need_file(run / "power" / "ports.sdc")
    mode = need_file(run / "power" / "mode.sdc")
    if not (run / "parasitics").is_dir():
        raise CannotRun(f"{run} has no parasitics folder, so no corner has a SPEF")
    spefs = {}
    for corner in CORNERS:
        spef = run / "parasitics" / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            raise CannotRun(f"no {corner} parasitics: {spef} is missing or empty")
        spefs[corner] = spef
    libs = corner_libraries(run, blocks, block_libs)
    activity = read_activity(run / "activity" / "activity.tcl", mode, out)
    top = top_module(netlist, top)

    # Only the port loads are read. With the mode's clock defined the timer gives
    # every pin it takes for a clock pin the clock's toggle rate in place of the
    # workload's, and the memories' clock to read data arcs carry the clock onto
    # data nets.
    sessions = []
    for corner in CORNERS:
        environment = {
            "POWER_LIBS": words(libs[corner]),
            "POWER_NETLIST": words([netlist]),
            "POWER_TOP": top,
            "POWER_SDC": words([loads]),
            "POWER_SPEF": words([spefs[corner]]),
            "POWER_ACTIVITY": words([activity]),
        }
        sessions.append((corner, out / corner, environment))
    return sessions


def run_timer(timer, timeout, session):
    corner, folder, environment = session
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "timer.log"
    command = shlex.split(timer) + [str(SCRIPT)]
    try:
        with log.open("w") as handle:
            done = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        return None, f"the timer {command[0]} is not installed", log
    except subprocess.TimeoutExpired:
        return None, f"the timer did not finish within {timeout:.0f} s", log
    return done.returncode, log.read_text(errors="replace"), log


def number(text, label):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{label}: unreadable number {text!r} in the timer's output")
    if not math.isfinite(value):
        raise CannotRun(f"{label}: the timer gave {text} for a power")
    return value


def parse(corner, code, text, log, blocks, args):
    """Power of one corner in mW, from the timer's log."""
    label = f"{corner} ({log})"
    if code is None:
        raise CannotRun(f"{label}: {text}")
    records = [line[len("POWER "):].split("\t") for line in text.splitlines() if line.startswith("POWER ")]
    for fields in records:
        if fields[0] == "abort":
            raise CannotRun(f"{label}: {fields[1]}")
    for line in text.splitlines():
        if re.match(r"\s*(\[ERROR|Error)", line):
            raise CannotRun(f"{label}: {line.strip()}")
    if code != 0:
        raise CannotRun(f"{label}: the timer ended with exit code {code}")
    kinds = [fields[0] for fields in records]
    for kind in ("parasitics", "activity", "design", "done"):
        if kinds.count(kind) != 1:
            raise CannotRun(f"{label}: the timer stopped before the end of the script (no '{kind}' line)")
    record = {fields[0]: fields for fields in records}

    drivers, unannotated = int(record["parasitics"][1]), int(record["parasitics"][2])
    share = 100.0 * unannotated / max(drivers, 1)
    if drivers == 0 or share > args.max_unannotated:
        raise CannotRun(f"{label}: {unannotated} of {drivers} loaded drivers have no parasitics ({share:.2f}%, "
                        f"at most {args.max_unannotated}%), first {record['parasitics'][3][:200]}")

    pins, annotated = int(record["activity"][1]), int(record["activity"][2])
    coverage = 100.0 * annotated / max(pins, 1)
    if pins == 0 or coverage < args.min_activity:
        raise CannotRun(f"{label}: the activity annotates {annotated} of {pins} pins ({coverage:.2f}%, "
                        f"at least {args.min_activity}%), first missing {record['activity'][5][:200]}")

    try:
        design = json.loads(record["design"][1])["Total"]
        internal, switching, leakage, total = (number(design[key], label) * 1e3
                                               for key in ("internal", "switching", "leakage", "total"))
    except (json.JSONDecodeError, KeyError, IndexError, TypeError) as error:
        raise CannotRun(f"{label}: unreadable power report ({error})")
    if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1.0):
        raise CannotRun(f"{label}: the classes add up to {internal + switching + leakage} mW, "
                        f"and the total is {total} mW")

    # A block's Liberty view may model power too, and the block run's figure replaces that.
    memories, block_count = {}, {name: 0 for name in blocks}
    for fields in records:
        if fields[0] != "macro":
            continue
        instance, cell = fields[1], fields[2]
        values = [number(value, label) * 1e3 for value in fields[3:7]]
        if len(values) != 4:
            raise CannotRun(f"{label}: incomplete power of {instance}")
        if cell in MACRO_MW:
            memories[instance] = cell
        elif cell in blocks:
            block_count[cell] += 1
            internal, switching, leakage = internal - values[0], switching - values[1], leakage - values[2]
        else:
            raise CannotRun(f"{label}: {instance} is a {cell}, which has no power in the specification "
                            f"and is not a block given with --block")
    for name, count in block_count.items():
        if count == 0:
            raise CannotRun(f"{label}: the netlist holds no instance of block {name}")

    return {
        "internal": internal,
        "switching": switching,
        "leakage": leakage,
        "macro": sum(MACRO_MW[cell] for cell in memories.values()),
        "memories": memories,
        "block_count": block_count,
        "coverage": (annotated, pins, coverage, int(record["activity"][3]) - int(record["activity"][4])),
        "parasitics": (unannotated, drivers),
    }


def corners_of(run, blocks, block_libs, top, out, args, pool):
    sessions = prepare(run, blocks, block_libs, top, out)
    results = list(pool.map(lambda session: run_timer(args.timer, args.timeout, session), sessions))
    return {session[0]: parse(session[0], *result, blocks, args) for session, result in zip(sessions, results)}


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.rjust(width) if index else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def signoff_power(run):
    path = run / "report.json"
    if not path.is_file():
        return None, f"{path} does not exist yet"
    try:
        figure = json.loads(path.read_text()).get("figures", {}).get("power_mw")
    except (json.JSONDecodeError, AttributeError):
        return None, f"{path} cannot be read"
    if not isinstance(figure, (int, float)):
        return None, f"{path} has no power_mw"
    return float(figure), None


def main(argv):
    args = arguments(argv)
    run = Path(args.run).resolve()
    blocks = {name: Path(folder).resolve() for name, folder in pairs(args.block, "--block").items()}
    block_libs = pairs(args.block_lib, "--block-lib")
    for name in block_libs:
        if name not in blocks:
            raise CannotRun(f"--block-lib names {name}, which no --block gives")
    out = Path(args.out) if args.out else ROOT / "build" / "power_corners" / run.name

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        block_power = {}
        for name, folder in blocks.items():
            figures = corners_of(folder, {}, {}, name, out / "blocks" / name, args, pool)
            block_power[name] = {corner: sum(figures[corner][key] for key in ("internal", "switching",
                                                                             "leakage", "macro"))
                                 for corner in CORNERS}
        figures = corners_of(run, blocks, block_libs, args.top, out, args, pool)

    rows = [["corner", "internal", "switching", "leakage", "macro", "blocks", "total"]]
    totals = {}
    for corner in CORNERS:
        found = figures[corner]
        found["blocks"] = sum(count * block_power[name][corner] for name, count in found["block_count"].items())
        totals[corner] = sum(found[key] for key in ("internal", "switching", "leakage", "macro", "blocks"))
        rows.append([corner] + [f"{found[key]:.3f}" for key in ("internal", "switching", "leakage", "macro",
                                                                 "blocks")] + [f"{totals[corner]:.3f}"])
    print(f"Workload power of {run} in mW\n")
    print(table(rows))
    print()

    typical = figures["TT"]
    annotated, pins, coverage, unused = typical["coverage"]
    cells = sorted(set(typical["memories"].values()))
    counts = ", ".join(f"{sum(cell == found for found in typical['memories'].values())} {cell}" for cell in cells)
    print(f"Activity: {annotated} of {pins} pins annotated ({coverage:.2f}%), "
          f"{unused} names of the file matching no pin.")
    print(f"Macro: {counts or 'no memory'}, at the specification's fixed power. "
          f"Every memory's Liberty view is typical, and its modelled power sits in the other columns.")
    if not blocks:
        print("Blocks: none given, and the netlist holds no block.")
    for name, count in typical["block_count"].items():
        per_corner = ", ".join(f"{corner} {block_power[name][corner]:.3f}" for corner in CORNERS)
        print(f"Blocks: {count} x {name} from {blocks[name]} ({per_corner} mW each).")
    figure, reason = signoff_power(run)
    if figure is None:
        print(f"Sign-off typical power: not compared, because {reason}.")
    else:
        difference = totals["TT"] - figure
        print(f"Sign-off typical power: {figure:.4f} mW, against {totals['TT']:.4f} mW at TT "
              f"({difference:+.4f} mW, {100.0 * difference / figure:+.3f}%).")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        sys.exit(f"power_corners.py: {error}")
