#!/usr/bin/env python3
import sys

from floorplan import read_lef_sizes, read_netlist

VT_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def main():
    level, netlist, lefs = sys.argv[1], sys.argv[2], sys.argv[3].split()
    sizes = read_lef_sizes(lefs)
    _, instances = read_netlist(netlist, level)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    area = 0.0
    flops = 0
    macros = {}
    for master, _ in instances:
        suffix = next((vt for end, vt in VT_SUFFIXES if master.endswith(end)), None)
        if suffix is None:
            macros[master] = macros.get(master, 0) + 1
            continue
        counts[suffix] += 1
        area += sizes[master][0] * sizes[master][1]
        if master.startswith("DFF"):
            flops += 1
    cells = sum(counts.values())
    print(f"{level}: {cells} standard cells, {area:.1f} um2, {flops} flops")
    for vt, count in counts.items():
        print(f"  {vt:5s} {count:7d} {100.0 * count / max(cells, 1):5.1f} %")
    for master, count in sorted(macros.items()):
        print(f"  {master} x {count}")


if __name__ == "__main__":
    main()
