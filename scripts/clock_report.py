#!/usr/bin/env python3
import argparse
import os
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_runs as runs  # noqa: E402
from timing_runs import CannotRun, number  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

# the sign-off's ASAP7 figures for clock trees
PORT_SPREAD_SHARE = 0.05
PORT_SPREAD_LEAST = 30.0
CLOCK_SLEW_MAX = 60.0
# a clock port that drives more pins than this has no tree behind it
ROOT_FANOUT_MAX = 16


def arguments(argv):
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and port-register spread of a level.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", action="append", metavar="CORNER=FILE", required=True)
    parser.add_argument("--top-netlist", help="for the top, which is timed flat with its lane copies")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--parasitics", required=True, help="where the SPEF files come from, as printed")
    parser.add_argument("--config", default=str(runs.ROOT / "signoff/sbt_rdo.toml"))
    parser.add_argument("--lane-config", default=str(runs.ROOT / "signoff/sbt_lane.toml"))
    parser.add_argument("--top", default="sbt_rdo")
    parser.add_argument("--lane", default="sbt_lane")
    parser.add_argument("--instances", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--max-unannotated", type=float, default=0.1, metavar="PERCENT")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta -no_splash -exit"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args(argv)


def spread(values):
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}"


def session(args, config, mode, corner, fields_of):
    period, _, _ = runs.clocks(config, mode)
    label = f"{mode}/{corner}"
    items = []
    (annotation,) = fields_of("annotation")
    drivers, missing = int(annotation[1]), int(annotation[2])
    share = 100.0 * missing / max(drivers, 1)
    if share > args.max_unannotated or drivers == 0:
        raise CannotRun(f"{label}: {missing} of {drivers} loaded drivers without parasitics ({share:.3f}%), "
                        f"at most {args.max_unannotated}%; first: {annotation[3][:300]}")
    ((_, root, fanout),) = fields_of("root")
    if int(fanout) > ROOT_FANOUT_MAX:
        raise CannotRun(f"{label}: {root} drives {fanout} pins directly, so the database holds no clock tree")
    unclocked = [fields[1] for fields in fields_of("unclocked")]
    if unclocked:
        raise CannotRun(f"{label}: {len(unclocked)} register clock pins get no clock, first {unclocked[0]}")

    sinks = []
    for _, owner, kind, name, early, late, slew in fields_of("sink"):
        early, late = number(early), number(late)
        sinks.append((owner, kind, name, (early + late) / 2, early, late, number(slew)))
    flops = [sink for sink in sinks if sink[1] == "flop"]
    if not flops:
        raise CannotRun(f"{label}: no flip-flop is clocked")
    mean = statistics.mean(sink[3] for sink in flops)

    owners = ["top"] + args.instances if args.level == "top" else ["top"]
    for owner in owners:
        for kind in ("flop", "macro"):
            group = [sink for sink in sinks if sink[0] == owner and sink[1] == kind]
            if not group:
                continue
            name = args.lane if args.level == "lane" else owner
            slowest = max(group, key=lambda sink: sink[6])
            items.append(("NOTE", f"insertion/{label}/{name}/{kind}",
                          f"{len(group)} pins, min / mean / max {spread([sink[3] for sink in group])} ps, "
                          f"early {min(sink[4] for sink in group):.1f}, late {max(sink[5] for sink in group):.1f}, "
                          f"skew {max(s[3] for s in group) - min(s[3] for s in group):.1f} ps, "
                          f"slew at most {slowest[6]:.1f} ps"))
    skew = max(sink[3] for sink in flops) - min(sink[3] for sink in flops)
    items.append(("NOTE", f"skew/{label}", f"{skew:.1f} ps across {len(flops)} flip-flops "
                  f"(mean {mean:.1f} ps); no limit is stated"))
    if args.level == "top":
        top_flops = [sink[3] for sink in flops if sink[0] == "top"]
        if top_flops:
            top_mean = statistics.mean(top_flops)
            offsets = ", ".join(
                f"{instance} {statistics.mean(s[3] for s in flops if s[0] == instance) - top_mean:+.1f}"
                for instance in args.instances if any(s[0] == instance for s in flops))
            items.append(("NOTE", f"lane_offset/{label}", f"mean arrival of each copy's flip-flops against the "
                          f"top's own (ps): {offsets}"))

    limit = max(PORT_SPREAD_SHARE * period, PORT_SPREAD_LEAST)
    unresolved = [fields[1] for fields in fields_of("unresolved")]
    if unresolved:
        raise CannotRun(f"{label}: no net was found for {len(unresolved)} ports, first {unresolved[0]}")
    at_ports = {fields[1]: fields[2] for fields in fields_of("port_register")}
    by_name = {sink[2]: sink for sink in flops}
    lost = [name for name in at_ports if name not in by_name]
    if lost:
        raise CannotRun(f"{label}: port registers without a clock arrival, first {lost[0]}")
    if not at_ports:
        raise CannotRun(f"{label}: no register was found on a port path")

    # The top's port budgets count from its own flip-flops, as the sign-off
    # reads the top with the lanes as views; against the flat mean, which the
    # lanes' many flip-flops pull their way, the figure is only reported.
    own = [sink[3] for sink in flops if sink[0] == "top"]
    references = [("port_spread", statistics.mean(own) if own else mean, True)]
    if args.level == "top":
        references.append(("port_spread_flat", mean, False))
    for item, reference, judged in references:
        offsets = sorted(((abs(by_name[name][3] - reference), name) for name in at_ports), reverse=True)
        worst, pin = offsets[0]
        over = sum(offset > limit for offset, _ in offsets)
        verdict = ("PASS" if worst <= limit else "FAIL") if judged else "NOTE"
        items.append((verdict, f"{item}/{label}",
                      f"{len(offsets)} port registers, farthest {worst:.1f} ps from the mean {reference:.1f} ps "
                      f"at {pin} (port {at_ports[pin]}), limit {limit:.1f} ps; {over} over"))

    slew, name = max((sink[6], sink[2]) for sink in sinks)
    if corner == "typical":
        over = sum(sink[6] > CLOCK_SLEW_MAX for sink in sinks)
        items.append(("PASS" if slew <= CLOCK_SLEW_MAX else "FAIL", f"clock_slew/{label}",
                      f"{slew:.1f} ps at {name}, limit {CLOCK_SLEW_MAX:.0f} ps at the typical corner; "
                      f"{over} of {len(sinks)} pins over"))
    else:
        items.append(("NOTE", f"clock_slew/{label}", f"{slew:.1f} ps at {name}; limited at the typical corner only"))
    return items


def main(argv=None):
    args = arguments(argv)
    out = Path(args.out)
    try:
        top_config = runs.read_config(args.config)
        lane_config = runs.read_config(args.lane_config)
        memories = runs.memories(top_config, lane_config)
        config = lane_config if args.level == "lane" else top_config
        all_modes = runs.modes(config)
        chosen_modes = args.modes or list(all_modes)
        for mode in chosen_modes:
            if mode not in all_modes:
                raise CannotRun(f"the configuration has no mode {mode}")
        lane_spefs = runs.corner_files(args.lane_spef, "--lane-spef")
        top_spefs = runs.corner_files(args.top_spef, "--top-spef")
        netlists = [Path(args.lane_netlist)]
        if args.level == "top":
            if not args.top_netlist:
                raise CannotRun("the top needs --top-netlist and --top-spef")
            netlists.append(Path(args.top_netlist))
        for corner in args.corners:
            if corner not in lane_spefs or (args.level == "top" and corner not in top_spefs):
                raise CannotRun(f"no SPEF for the {corner} corner")
        runs.need_files(netlists + [lane_spefs[c] for c in args.corners])
        if args.level == "top":
            runs.need_files(top_spefs[c] for c in args.corners)
        runs.need_files(all_modes[mode] for mode in chosen_modes)

        design = args.top if args.level == "top" else args.lane
        print(f"clock trees of {design}" + (f", flat with {', '.join(args.instances)}" if args.level == "top" else ""))
        print(f"parasitics: {args.parasitics}")
        for corner in args.corners:
            text = f"{corner} corner: {args.lane} {lane_spefs[corner]} ({runs.spef_origin(lane_spefs[corner])})"
            if args.level == "top":
                text += f", {args.top} {top_spefs[corner]} ({runs.spef_origin(top_spefs[corner])})"
            print(text)
        print(f"limits: port registers within the larger of {100 * PORT_SPREAD_SHARE:.0f}% of the period and "
              f"{PORT_SPREAD_LEAST:.0f} ps of the level's own mean flip-flop arrival, at every corner; "
              f"clock-pin slew at most "
              f"{CLOCK_SLEW_MAX:.0f} ps at the typical corner (the sign-off's ASAP7 figures). Insertion delay "
              f"and skew have no stated limit and are reported only.")

        sessions, labels = [], []
        for mode in chosen_modes:
            for corner in args.corners:
                libs = runs.cell_libraries(corner, out / "liberty") + list(memories.values())
                folder = out / mode / corner
                if args.level == "top":
                    environment = runs.environment(libs, netlists, args.top, args.instances, top_spefs[corner],
                                                   [lane_spefs[corner]] * len(args.instances), all_modes[mode],
                                                   True, sorted(memories), folder)
                else:
                    environment = runs.environment(libs, netlists, args.lane, [], lane_spefs[corner], [],
                                                   all_modes[mode], True, sorted(memories), folder)
                sessions.append((folder, environment))
                labels.append((mode, corner))
        results = runs.run_sessions(args.timer, SCRIPT, sessions, args.jobs)

        items = []
        for (mode, corner), (code, text) in zip(labels, results):
            fault = runs.session_fault(code, text)
            if fault:
                raise CannotRun(f"{mode}/{corner}: {fault} (log in {out / mode / corner / 'timer.log'})")
            records = runs.records(text)

            def fields_of(kind, records=records):
                return [fields for fields in records if fields[0] == kind]

            items += session(args, config, mode, corner, fields_of)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR clock_report: the check could not run: {error}")
        return 2

    print()
    for verdict, name, text in items:
        print(f"{verdict} {name}: {text}")
    failed = [name for verdict, name, _ in items if verdict == "FAIL"]
    print(f"{'FAIL' if failed else 'PASS'} clock_report: {len(failed)} of "
          f"{sum(verdict != 'NOTE' for verdict, _, _ in items)} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
