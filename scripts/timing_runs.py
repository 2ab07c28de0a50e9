import gzip
import os
import re
import shlex
import subprocess
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")


class CannotRun(Exception):
    pass


def read_config(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no configuration {path}")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", None)
    if included:
        base = read_config(ROOT / included)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(base.get(key), dict):
                for inner, entry in value.items():
                    if isinstance(entry, list) and isinstance(base[key].get(inner), list):
                        base[key][inner] = base[key][inner] + entry
                    else:
                        base[key][inner] = entry
            elif isinstance(value, list) and isinstance(base.get(key), list):
                base[key] = base[key] + value
            else:
                base[key] = value
        config = base
    return config


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    return Path(home)


def expand(text):
    return text.replace("$FLOW_HOME", str(flow_home())).replace("${FLOW_HOME}", str(flow_home()))


def memories(*configs):
    """Memories with one Liberty view for every corner, by name."""
    found = {}
    for config in configs:
        for macro in config.get("macro", []):
            if isinstance(macro.get("lib"), str):
                path = Path(expand(macro["lib"]))
                if not path.is_file():
                    raise CannotRun(f"no Liberty {path} for {macro['name']}")
                found[macro["name"]] = path
    return found


def patch_clock_gates(source, target):
    """Drop the condition of the clock gates' CLK to GCLK arc through an open gate.

    With scan_en held at 1 the timer reads that condition as blocking the
    rising edge, so the registers behind every gate would go untimed in shift.
    """
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        lines = handle.read().splitlines(keepends=True)
    cell = pin = group = ""
    dropped = 0
    for index, line in enumerate(lines):
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)", line):
            cell = match[1]
        elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)", line):
            pin = match[1]
        elif match := re.match(r"\s*(\w+)\s*\(", line):
            group = match[1]
        elif (cell.startswith("ICG") and pin == "GCLK" and group == "timing"
              and re.match(r'\s*when\s*:\s*"\(ENA\)\s*\+\s*\(!ENA\s*\*\s*SE\)"', line)):
            lines[index] = "\n"
            dropped += 1
    cells = sum(bool(re.match(r"\s*cell\s*\(\s*\"?ICG", line)) for line in lines)
    if dropped != cells:
        raise CannotRun(f"{source} has {cells} clock gates, and {dropped} open-gate arcs were found")
    target.write_text("".join(lines))


def cell_libraries(corner, folder):
    """The flow's Liberty for one corner, with the clock gates patched as above."""
    variable = f"{corner.upper()}_LIB_FILES"
    rule = f"show:\n\t@echo $({variable})\n"
    try:
        done = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/kit.mk", "-f", "-", "show"],
                              cwd=ROOT, input=rule, capture_output=True, text=True, timeout=60)
    except OSError as error:
        raise CannotRun(f"make could not list {variable}: {error}")
    found = [Path(name) for name in done.stdout.split()]
    if done.returncode != 0 or not found:
        raise CannotRun(f"flow/kit.mk gives no {variable}: {done.stderr.strip()}")
    need_files(found)
    folder.mkdir(parents=True, exist_ok=True)
    libs = []
    for path in found:
        if "_SEQ_" in path.name:
            copy = folder / path.name
            patch_clock_gates(path, copy)
            libs.append(copy)
        else:
            libs.append(path)
    return libs


def clocks(config, mode):
    """Period and uncertainty (hold, setup) of a mode, in ps."""
    for clock in config.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", [mode]):
            hold, setup = clock["uncertainty_ns"]
            return 1000.0 * clock["period_ns"], 1000.0 * hold, 1000.0 * setup
    raise CannotRun(f"no [[timing.clock]] entry for mode {mode}")


def modes(config):
    found = {}
    for mode in config.get("mode", []):
        sdc = mode.get("sdc", [])
        if len(sdc) != 1:
            raise CannotRun(f"mode {mode.get('name')} names {len(sdc)} SDC files, and one is read")
        found[mode["name"]] = ROOT / sdc[0]
    if not found:
        raise CannotRun("the configuration has no [[mode]]")
    return found


def corner_files(pairs, option):
    found = {}
    for pair in pairs or []:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise CannotRun(f"{option} takes CORNER=FILE with a corner of {', '.join(CORNERS)}: {pair}")
        found[corner] = Path(path)
    return found


def need_files(paths):
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise CannotRun(f"missing or empty file {path}")


def spef_origin(path):
    head = Path(path).open(errors="replace").read(2000)
    design = re.search(r"^\*DESIGN\s+\"?([^\"\n]*)", head, re.M)
    program = re.search(r"^\*PROGRAM\s+\"?([^\"\n]*)", head, re.M)
    divider = re.search(r"^\*DIVIDER\s+(\S+)", head, re.M)
    if not design:
        raise CannotRun(f"{path} has no SPEF header")
    if divider and divider[1] != "/":
        raise CannotRun(f"{path} divides names with {divider[1]}, and the netlists with /")
    return f"{design[1]}, written by {program[1] if program else 'an unnamed program'}"


def run_sessions(timer, script, sessions, jobs):
    """Run the timer on script once per session; each session is (folder, environment)."""
    command = shlex.split(timer) + [str(script)]

    def one(session):
        folder, environment = session
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "timer.log"
        with log.open("w") as handle:
            done = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                  stdout=handle, stderr=subprocess.STDOUT)
        return done.returncode, log.read_text(errors="replace")

    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        return list(pool.map(one, sessions))


def records(text):
    """The TIMING lines of a log, split into fields."""
    return [line[len("TIMING "):].split("\t") for line in text.splitlines() if line.startswith("TIMING ")]


def session_fault(code, text):
    for fields in records(text):
        if fields[0] == "abort":
            return fields[1]
    for line in text.splitlines():
        if re.match(r"\s*(\[ERROR|Error)", line):
            return line.strip()
    if code != 0:
        return f"the timer ended with exit code {code}"
    if not any(fields[0] == "done" for fields in records(text)):
        return "the timer stopped before the end of the script"
    return None


def number(text):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"unreadable number {text!r} in the timer's output")


def words(paths):
    names = [str(path) for path in paths]
    if any(re.search(r"[\s{}\\\[\]\"$]", name) for name in names):
        raise CannotRun("a file name holds a space or a Tcl special character")
    return " ".join(names)


def environment(libs, netlists, top, instances, top_spef, instance_spefs, sdc, tree, typical_only, out):
    return {
        "TIMING_LIBS": words(libs),
        "TIMING_NETLISTS": words(netlists),
        "TIMING_TOP": top,
        "TIMING_INSTANCES": " ".join(instances),
        "TIMING_TOP_SPEF": words([top_spef]) if top_spef else "",
        "TIMING_INSTANCE_SPEFS": words(instance_spefs),
        "TIMING_SDC": str(sdc),
        "TIMING_TREE_BUILT": "1" if tree else "0",
        "TIMING_TYPICAL_ONLY": " ".join(typical_only),
        "TIMING_OUT": str(out),
    }
