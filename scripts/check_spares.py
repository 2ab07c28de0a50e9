#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import PHYSICAL_ONLY, Unreadable, load  # noqa: E402

AREA_MIN = 3.0
REACH_MAX = 15.0
TYPES = {
    "inverter": r"INVx",
    "buffer": r"BUFx",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "ao22": r"AO22x",
    "xor2": r"XOR2x",
    "flop": r"SDFHx",
}


def sites_of(design):
    """Centres of the standard-cell sites that no macro covers."""
    blocks = [design.box(component) for component in design.components.values()
              if component.placed and design.master(component).is_block]
    centres = []
    for row in design.rows:
        width, height = design.site(row.site)
        for step in range(row.count_y):
            xs = row.x + numpy.arange(row.count_x) * row.step_x + width / 2
            y = row.y + step * row.step_y + height / 2
            keep = numpy.ones(len(xs), dtype=bool)
            for left, bottom, right, top in blocks:
                if bottom < y < top:
                    keep &= ~((xs > left) & (xs < right))
            centres.append(numpy.column_stack([xs[keep], numpy.full(keep.sum(), y)]))
    return numpy.concatenate(centres) if centres else numpy.zeros((0, 2))


def farthest(sites, spares):
    """The largest distance from a site to its nearest spare, and that site."""
    worst, where = 0.0, None
    step = max(1, 4000000 // len(spares))
    for first in range(0, len(sites), step):
        chunk = sites[first:first + step]
        squares = (chunk[:, None, 0] - spares[None, :, 0]) ** 2 + (chunk[:, None, 1] - spares[None, :, 1]) ** 2
        gaps = numpy.sqrt(squares.min(axis=1))
        index = int(numpy.argmax(gaps))
        if gaps[index] > worst:
            worst, where = float(gaps[index]), chunk[index]
    return worst, where


def main(argv=None):
    parser = argparse.ArgumentParser(description="Spare cell area at a level, and spare reach over a lane's sites.")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's, such as the lane's abstract")
    parser.add_argument("--prefix", default="spare_", help="instance names of spare cells start with this")
    arguments = parser.parse_args(argv)

    failed = 0
    try:
        design = load(arguments.def_path, arguments.lef)
        cells = spare_area = 0.0
        spares = {kind: [] for kind in TYPES}
        for component in design.components.values():
            master = design.master(component)
            if master.is_block or PHYSICAL_ONLY.match(component.master):
                continue
            area = master.width * master.height
            cells += area
            if not component.name.startswith(arguments.prefix):
                continue
            spare_area += area
            kind = next((kind for kind, pattern in TYPES.items() if re.match(pattern, component.master)), None)
            if kind is None:
                print(f"FAIL spares/type: {component.name} is a {component.master}, none of the spare types")
                failed += 1
                continue
            x1, y1, x2, y2 = design.box(component)
            spares[kind].append(((x1 + x2) / 2, (y1 + y2) / 2))
        if not cells:
            raise Unreadable(f"no standard cells in {arguments.def_path}")

        share = 100.0 * spare_area / cells
        passed = share >= AREA_MIN
        failed += not passed
        counts = ", ".join(f"{kind} {len(places)}" for kind, places in spares.items())
        print(f"{'PASS' if passed else 'FAIL'} spares/area: {share:.2f}% of {cells:.1f} um2 of cells ({counts}), at least {AREA_MIN:.0f}%")

        if arguments.level == "lane":
            sites = sites_of(design)
            if not len(sites):
                raise Unreadable("the lane has no standard-cell sites")
            for kind, places in spares.items():
                if not places:
                    print(f"FAIL spares/reach/{kind}: no spare {kind}")
                    failed += 1
                    continue
                worst, where = farthest(sites, numpy.array(places))
                passed = worst <= REACH_MAX
                failed += not passed
                print(f"{'PASS' if passed else 'FAIL'} spares/reach/{kind}: farthest site {worst:.1f} um from a spare "
                      f"(at {where[0]:.2f}, {where[1]:.2f}), at most {REACH_MAX:.0f} um over {len(sites)} sites")
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR spares {arguments.level}: the check could not run: {error}")
        return 2
    print(f"{'FAIL' if failed else 'PASS'} spares {arguments.level}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
