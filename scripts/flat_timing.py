#!/usr/bin/env python3
import argparse
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_runs as runs  # noqa: E402
from timing_runs import CannotRun, number  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
SHOWN_PATHS = 5


def arguments(argv):
    parser = argparse.ArgumentParser(description="Setup and hold of the top and its lane copies, timed flat.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE", required=True)
    parser.add_argument("--lane-spef", action="append", metavar="CORNER=FILE", required=True,
                        help="read once for every copy, under its instance")
    parser.add_argument("--parasitics", required=True, help="where the SPEF files come from, as printed")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--config", default=str(runs.ROOT / "signoff/sbt_rdo.toml"))
    parser.add_argument("--lane-config", default=str(runs.ROOT / "signoff/sbt_lane.toml"))
    parser.add_argument("--top", default="sbt_rdo")
    parser.add_argument("--lane", default="sbt_lane")
    parser.add_argument("--instances", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--max-unannotated", type=float, default=0.1, metavar="PERCENT")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta -no_splash -exit"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args(argv)


def port_entries(lane_config):
    """The lane's [[timing.port]] entries, each with its names, modes and input and output shares."""
    known_modes = {mode.get("name") for mode in lane_config.get("mode", [])}
    entries = []
    for port in lane_config.get("timing", {}).get("port", []):
        names = port.get("name", [])
        names = [names] if isinstance(names, str) else list(names)
        if not names:
            raise CannotRun("a [[timing.port]] entry of the lane has no name")
        label = " ".join(names)
        modes = port.get("modes")
        for mode in modes or []:
            if mode not in known_modes:
                raise CannotRun(f"the lane's [[timing.port]] entry {label} names mode {mode}, "
                                f"which the lane's configuration does not have")
        shares = []
        for key in ("input_pct", "output_pct"):
            value = port.get(key)
            if (not isinstance(value, list) or len(value) != 2
                    or not all(isinstance(share, (int, float)) for share in value) or value[0] > value[1]):
                raise CannotRun(f"the lane's [[timing.port]] entry {label} gives no {key} as [least, most]")
            shares.append((float(value[0]), float(value[1])))
        entries.append({"names": names, "label": label, "modes": modes, "input": shares[0], "output": shares[1]})
    if not entries:
        raise CannotRun("the lane's configuration has no [[timing.port]] entry")
    return entries


def matches(pattern, pin):
    """Pattern against a pin with and without its bit index; brackets are literal, as in SDC."""
    glob = "".join("[[]" if char == "[" else "[]]" if char == "]" else char for char in pattern)
    return fnmatchcase(pin, glob) or fnmatchcase(re.sub(r"\[\d+\]$", "", pin), glob)


def pin_budgets(entries, mode, pins, clock_pins):
    """Interface and binding shares of each lane pin in a mode, from every entry that matches it."""
    for entry in entries:
        for pattern in entry["names"]:
            if not any(matches(pattern, pin) for pin in pins | clock_pins):
                raise CannotRun(f"{pattern} of the lane's [[timing.port]] entry {entry['label']} matches no lane pin")
    applied = [entry for entry in entries if entry["modes"] is None or mode in entry["modes"]]
    budgets, uncovered = {}, []
    for pin in sorted(pins):
        found = [entry for entry in applied if any(matches(pattern, pin) for pattern in entry["names"])]
        if not found:
            uncovered.append(pin)
            continue

        # the entry for every port is the interface only where no named entry takes the pin
        named = [entry for entry in found if "*" not in entry["names"]] or found
        interface = " + ".join(entry["label"] for entry in named)
        shares = {direction: (max(entry[direction][0] for entry in found), max(entry[direction][1] for entry in found))
                  for direction in ("input", "output")}
        budgets[pin] = (interface, shares)
    if uncovered:
        raise CannotRun(f"no [[timing.port]] entry of the lane covers {len(uncovered)} lane pins in mode {mode}, "
                        f"first {uncovered[0]}")
    return budgets


def crossing(pin, clock_means, period, hold_uncertainty, setup_uncertainty, shares):
    """Delay outside the lane on one pin and the budget slack against its shares, in ps."""
    instance, name, direction, side, slack, arrival = pin[1:7]
    slack, arrival = number(slack), number(arrival)
    mean = clock_means[instance]
    least, most = (0.01 * share * period for share in shares[direction])
    if direction == "input":
        outside = arrival - mean
    elif side == "max":
        outside = period - setup_uncertainty - (arrival + slack - mean)
    else:
        outside = mean + hold_uncertainty - (arrival - slack)
    return outside, (most - outside if side == "max" else outside - least)


def session(args, lane_config, entries, mode, corner, fields_of):
    """Items of one mode and corner, as (verdict, name, text), and the crossing paths."""
    period, hold_uncertainty, setup_uncertainty = runs.clocks(lane_config, mode)
    label = f"{mode}/{corner}"
    items = []
    instances = {fields[1]: fields for fields in fields_of("instance")}
    for instance in args.instances:
        if instance not in instances or instances[instance][2] != args.lane:
            raise CannotRun(f"{instance} is not linked as a copy of {args.lane}")
        if int(instances[instance][3]) == 0:
            raise CannotRun(f"{instance} holds no cells")

    (annotation,) = fields_of("annotation")
    drivers, missing = int(annotation[1]), int(annotation[2])
    share = 100.0 * missing / max(drivers, 1)
    text = f"{missing} of {drivers} loaded drivers without parasitics ({share:.3f}%), at most {args.max_unannotated}%"
    if missing:
        text += f"; first: {annotation[3][:300]}"
    if share > args.max_unannotated or drivers == 0:
        raise CannotRun(f"{label}: {text}")
    items.append(("PASS", f"annotation/{label}", text))

    ((_, timer_period),) = fields_of("period")
    if abs(number(timer_period) - period) > 0.05:
        raise CannotRun(f"{label}: the SDC clock has {timer_period} ps, and the configuration {period:.1f} ps")
    ((_, setup_wns, setup_tns),) = fields_of("setup")
    ((_, hold_wns, hold_tns),) = fields_of("hold")
    for kind, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
        wns, tns = number(wns), number(tns)
        verdict = "PASS" if wns >= 0 else "FAIL"
        items.append((verdict, f"{kind}/{label}", f"WNS {wns:.1f} ps, TNS {tns:.1f} ps"))

    clock_means = {fields[1]: number(fields[3]) for fields in fields_of("clock")}
    unresolved = [f"{fields[1]}/{fields[2]}" for fields in fields_of("pin") if fields[4] == "unresolved"]
    if unresolved:
        raise CannotRun(f"{label}: no net inside the lane was found for {len(unresolved)} lane pins, "
                        f"first {unresolved[0]}")
    timed = [fields for fields in fields_of("pin") if fields[5] != "none"]
    untimed = [fields for fields in fields_of("pin") if fields[5] == "none" and fields[4] in ("max", "min")]
    if not timed:
        raise CannotRun(f"{label}: no timed path crosses a lane boundary")
    own_pins = [fields for fields in fields_of("pin") if fields[1] in args.instances]
    clock_pins = {fields[2] for fields in own_pins if fields[4] == "clock"}
    budgets = pin_budgets(entries, mode, {fields[2] for fields in own_pins} - clock_pins, clock_pins)

    paths = []
    for fields in timed:
        interface, shares = budgets[fields[2]]
        outside, budget = crossing(fields, clock_means, period, hold_uncertainty, setup_uncertainty, shares)
        share = shares[fields[3]][0 if fields[4] == "min" else 1]
        paths.append((fields, number(fields[5]), budget, outside, share, interface))
    interfaces = sorted({path[5] for path in paths}, key=lambda interface: (interface == "*", interface))

    # least budget slack of each interface, worst first
    for direction in ("input", "output"):
        for side, kind in (("max", "setup"), ("min", "hold")):
            chosen = [path for path in paths if path[0][3] == direction and path[0][4] == side]
            if not chosen:
                continue
            worst_slack = min(chosen, key=lambda path: path[1])
            pins = {(path[0][1], path[0][2]) for path in chosen}
            short = {(path[0][1], path[0][2]) for path in chosen if path[2] < 0}
            worst = [min((path for path in chosen if path[5] == interface), key=lambda path: path[2])
                     for interface in interfaces if any(path[5] == interface for path in chosen)]
            worst.sort(key=lambda path: path[2])
            held = "; ".join(f"{path[2]:.1f} ps at {path[0][1]}/{path[0][2]} held to {path[4]:g}% by {path[5]}"
                             for path in worst)
            verdict = "PASS" if worst[0][2] >= 0 else "FAIL"
            items.append((verdict, f"budget/{label}/{direction}/{kind}",
                          f"{len(short)} of {len(pins)} pins short, least path slack {worst_slack[1]:.1f} ps "
                          f"at {worst_slack[0][1]}/{worst_slack[0][2]}; least budget slack per interface "
                          f"(share of {period:.1f} ps outside the lane): {held}"))

    # largest delay outside on setup paths and least on hold paths, per interface
    uses = []
    for interface in interfaces:
        figures = []
        for direction in ("input", "output"):
            found = []
            for side, pick in (("max", max), ("min", min)):
                chosen = [path for path in paths if path[5] == interface and path[0][3] == direction
                          and path[0][4] == side]
                if chosen:
                    path = pick(chosen, key=lambda path: path[3])
                    found.append(f"{'most' if side == 'max' else 'least'} {100.0 * path[3] / period:.1f}% "
                                 f"({path[3]:.1f} ps, {path[0][1]}/{path[0][2]})")
            if found:
                figures.append(f"{direction} " + ", ".join(found))
        uses.append(f"{interface}: " + "; ".join(figures))
    items.append(("NOTE", f"outside/{label}", f"delay outside the lane per interface, in % of {period:.1f} ps: "
                  + " | ".join(uses)))
    means = ", ".join(f"{instance} {clock_means[instance]:.1f}" for instance in args.instances)
    items.append(("NOTE", f"clock/{label}", f"mean clock arrival at each copy's flip-flops (ps): {means}"))
    if untimed:
        names = sorted({f"{fields[1]}/{fields[2]} ({fields[4]})" for fields in untimed})
        items.append(("NOTE", f"untimed/{label}", f"{len(untimed)} pin sides with no path across: "
                      + ", ".join(names[:12]) + (" and more" if len(names) > 12 else "")))
    return items, paths


def main(argv=None):
    args = arguments(argv)
    out = Path(args.out)
    try:
        top_config = runs.read_config(args.config)
        lane_config = runs.read_config(args.lane_config)
        entries = port_entries(lane_config)
        memories = runs.memories(top_config, lane_config)
        all_modes = runs.modes(top_config)
        chosen_modes = args.modes or list(all_modes)
        for mode in chosen_modes:
            if mode not in all_modes:
                raise CannotRun(f"the configuration has no mode {mode}")
        top_spefs = runs.corner_files(args.top_spef, "--top-spef")
        lane_spefs = runs.corner_files(args.lane_spef, "--lane-spef")
        for corner in args.corners:
            if corner not in top_spefs or corner not in lane_spefs:
                raise CannotRun(f"no SPEF of the top and of the lane for the {corner} corner")
        netlists = [Path(args.lane_netlist), Path(args.top_netlist)]
        runs.need_files(netlists + [top_spefs[c] for c in args.corners] + [lane_spefs[c] for c in args.corners])
        runs.need_files(all_modes[mode] for mode in chosen_modes)

        print(f"flat timing of {args.top} with {', '.join(args.instances)} linked as {args.lane} modules")
        print(f"parasitics: {args.parasitics}; clocks {args.clocks}")
        for path in netlists:
            print(f"netlist: {path}")
        for corner in args.corners:
            print(f"{corner} corner: top {top_spefs[corner]} ({runs.spef_origin(top_spefs[corner])}), "
                  f"each copy {lane_spefs[corner]} ({runs.spef_origin(lane_spefs[corner])})")
        print(f"memories with one view for all corners, derated 10%: {', '.join(sorted(memories))}")

        sessions, labels = [], []
        for mode in chosen_modes:
            for corner in args.corners:
                libs = runs.cell_libraries(corner, out / "liberty") + list(memories.values())
                folder = out / mode / corner
                folder.mkdir(parents=True, exist_ok=True)
                environment = runs.environment(libs, netlists, args.top, args.instances, top_spefs[corner],
                                               [lane_spefs[corner]] * len(args.instances), all_modes[mode],
                                               args.clocks == "propagated", sorted(memories), folder)
                sessions.append((folder, environment))
                labels.append((mode, corner))
        results = runs.run_sessions(args.timer, SCRIPT, sessions, args.jobs)

        items, crossings = [], []
        for (mode, corner), (code, text) in zip(labels, results):
            fault = runs.session_fault(code, text)
            if fault:
                raise CannotRun(f"{mode}/{corner}: {fault} (log in {out / mode / corner / 'timer.log'})")
            records = runs.records(text)

            def fields_of(kind, records=records):
                return [fields for fields in records if fields[0] == kind]

            found, paths = session(args, lane_config, entries, mode, corner, fields_of)
            items += found
            crossings += [(mode, corner, *path) for path in paths]
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR flat_timing: the check could not run: {error}")
        return 2

    print()
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}   (ps)")
    for mode, corner in labels:
        row = {name.split("/")[0]: text for verdict, name, text in items if name.endswith(f"/{mode}/{corner}")
               and name.split("/")[0] in ("setup", "hold")}
        setup = row["setup"].replace("WNS ", "").replace("TNS ", "").replace(" ps", "").split(", ")
        hold = row["hold"].replace("WNS ", "").replace("TNS ", "").replace(" ps", "").split(", ")
        print(f"{mode:<6} {corner:<6} {setup[0]:>10} {setup[1]:>11} {hold[0]:>9} {hold[1]:>10}")
    print()
    for verdict, name, text in items:
        print(f"{verdict} {name}: {text}")

    print()
    for order, key in (("path slack", 3), ("budget slack", 4)):
        print(f"worst crossing pins by {order} (path slack, budget slack, share held to, mode/corner, lane pin, "
              f"at the lane cell)")
        for side, kind in (("max", "setup"), ("min", "hold")):
            worst = sorted((path for path in crossings if path[2][4] == side), key=lambda path: path[key])
            for mode, corner, fields, slack, budget, _, share, _ in worst[:SHOWN_PATHS]:
                print(f"  {kind:<5} {slack:8.1f} {budget:8.1f} {share:5g}%  {mode}/{corner}  {fields[1]}/{fields[2]} "
                      f"({fields[3]}) at {fields[7]} ({fields[8]})")
    print(f"full paths: {out}/MODE/CORNER/crossing_paths.txt and worst_paths.txt")

    failed = [name for verdict, name, _ in items if verdict == "FAIL"]
    slack_failed = [name for name in failed if not name.startswith("budget/")]
    budget_failed = [name for name in failed if name.startswith("budget/")]
    print()
    print(f"slack: {'FAIL' if slack_failed else 'PASS'}"
          + (f" ({', '.join(slack_failed)})" if slack_failed else ""))
    print(f"lane budgets: {'REFUTED' if budget_failed else 'CONFIRMED'}"
          + (f" ({', '.join(budget_failed)})" if budget_failed else ""))
    print(f"{'FAIL' if failed else 'PASS'} flat_timing: {len(failed)} of "
          f"{sum(verdict != 'NOTE' for verdict, _, _ in items)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
