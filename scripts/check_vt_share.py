#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import PHYSICAL_ONLY, Unreadable, load  # noqa: E402

SLVT_MAX = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_of_netlist(path):
    text = Path(path).read_text(errors="replace")
    if not re.search(r"\bmodule\b", text):
        raise Unreadable(f"{path} holds no module")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def masters_of_layout(path):
    design = load(path)
    return [component.master for component in design.components.values()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or a placed design.")
    parser.add_argument("design", help="a synthesized .v or a placed .def")
    arguments = parser.parse_args(argv)

    try:
        if arguments.design.endswith(".def"):
            masters = masters_of_layout(arguments.design)
        else:
            masters = masters_of_netlist(arguments.design)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"ERROR vt_share: the check could not run: {error}")
        return 2

    flavours = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[match[1]] += 1
    cells = sum(flavours.values())
    if not cells:
        print(f"ERROR vt_share: no standard cells in {arguments.design}")
        return 2
    share = 100.0 * flavours["SL"] / cells
    counts = ", ".join(f"{name} {flavours[name]}" for name in ("R", "L", "SL", "SRAM") if flavours[name])
    passed = share <= SLVT_MAX
    print(f"{'PASS' if passed else 'FAIL'} vt_share: SLVT {share:.1f}% of {cells} cells ({counts}), at most {SLVT_MAX:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
