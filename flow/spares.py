#!/usr/bin/env python3
import math
import os
import sys

# one group of spares, as the metal-only revisions need them
GROUP = (("inv", "INVx2_ASAP7_75t_R"), ("buf", "BUFx2_ASAP7_75t_R"), ("nand2", "NAND2x1_ASAP7_75t_R"),
         ("nor2", "NOR2x1_ASAP7_75t_R"), ("ao22", "AO22x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_R"),
         ("flop", "SDFHx1_ASAP7_75t_R"))
REPEATERS = (("inv", "INVx2_ASAP7_75t_R"), ("buf", "BUFx2_ASAP7_75t_R"))
# room lost to legalization and to the cell's own width, kept off the reach
MARGIN = 3.0


def read_geometry(path):
    geometry = {"rows": [], "areas": {}, "clusters": [], "spine": None}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "row":
            geometry["rows"].append(tuple(map(float, words[1:4])))
        elif words[0] == "area":
            geometry["areas"][words[1]] = float(words[2])
        elif words[0] == "cluster":
            geometry["clusters"].append(tuple(map(float, words[1:3])))
        elif words[0] == "spine":
            geometry["spine"] = tuple(map(float, words[1:4]))
        elif words[0] in ("cells", "reach", "share", "cluster_groups", "spine_pitch"):
            geometry[words[0]] = float(words[1])
        else:
            sys.exit(f"spares.py: unknown line {line.strip()}")
    return geometry


def nearest_site(rows, x, y):
    best = None
    for x0, x1, row_y in rows:
        px = min(max(x, x0 + 1.0), x1 - 1.0)
        distance = math.hypot(px - x, row_y - y)
        if best is None or distance < best[0]:
            best = (distance, px, row_y)
    return best[1], best[2]


def samples(rows, step):
    for x0, x1, y in rows:
        count = max(1, int((x1 - x0) / step))
        for index in range(count + 1):
            yield x0 + (x1 - x0) * index / count, y


# A level may give some kinds a stronger cell, as kind:master pairs in
# SPARE_DRIVES, for spares that drive long routes.
def with_drives(cells, drives):
    stronger = dict(pair.split(":") for pair in drives.split())
    return tuple((kind, stronger.get(kind, master)) for kind, master in cells)


def main():
    global GROUP, REPEATERS
    drives = os.environ.get("SPARE_DRIVES", "")
    GROUP = with_drives(GROUP, drives)
    REPEATERS = with_drives(REPEATERS, drives)
    geometry = read_geometry(sys.argv[1])
    rows = geometry["rows"]
    reach = geometry["reach"] - MARGIN
    group_area = sum(geometry["areas"][master] for _, master in GROUP)
    needed = math.ceil(geometry["share"] * geometry["cells"] / group_area)

    # a square grid within reach of every site, made denser until the area is met
    x_low = min(row[0] for row in rows)
    x_high = max(row[1] for row in rows)
    y_low = min(row[2] for row in rows)
    y_high = max(row[2] for row in rows)
    pitch = reach * math.sqrt(2)
    sites = list(samples(rows, 1.0))
    while True:
        centres = []
        columns = max(1, math.ceil((x_high - x_low) / pitch))
        lines = max(1, math.ceil((y_high - y_low) / pitch))
        for column in range(columns):
            for line in range(lines):
                x = x_low + (column + 0.5) * (x_high - x_low) / columns
                y = y_low + (line + 0.5) * (y_high - y_low) / lines
                centre = nearest_site(rows, x, y)
                if centre not in centres:
                    centres.append(centre)
        # sites that the grid leaves out, such as beside macros, get groups of their own
        for x, y in sites:
            if min(math.hypot(x - cx, y - cy) for cx, cy in centres) > reach:
                centres.append((x, y))
        clustered = int(geometry["cluster_groups"]) * len(geometry["clusters"])
        if len(centres) + clustered >= needed or pitch < 4.0:
            break
        pitch *= 0.97

    groups = [(x, y) for x, y in centres]
    for cx, cy in geometry["clusters"]:
        for index in range(int(geometry["cluster_groups"])):
            angle = 2 * math.pi * index / geometry["cluster_groups"]
            groups.append(nearest_site(rows, cx + 4.0 * math.cos(angle), cy + 4.0 * math.sin(angle)))

    # a group's cells stand side by side in one row
    row_height = 0.27
    places = []
    for number, (x, y) in enumerate(groups):
        x -= sum(geometry["areas"][master] for _, master in GROUP) / row_height / 2
        for kind, master in GROUP:
            places.append((f"spare_{number}_{kind}", master, x, y))
            x += geometry["areas"][master] / row_height
    if geometry["spine"]:
        x0, x1, y = geometry["spine"]
        step = geometry["spine_pitch"]
        # stations stand at most the pitch apart
        count = math.ceil((x1 - x0) / step)
        for number in range(count + 1):
            x, row_y = nearest_site(rows, x0 + number * (x1 - x0) / max(count, 1), y)
            for kind, master in REPEATERS:
                places.append((f"spare_spine_{number}_{kind}", master, x, row_y))
                x += geometry["areas"][master] / row_height

    area = sum(geometry["areas"][master] for _, master, _, _ in places)
    print(f"spares: {len(groups)} groups, {len(places)} cells, {area:.1f} um2, "
          f"{100 * area / geometry['cells']:.2f} % of {geometry['cells']:.1f} um2, grid pitch {pitch:.1f} um",
          file=sys.stderr)
    with open(sys.argv[2], "w") as out:
        out.write("set spare_places {\n")
        for name, master, x, y in places:
            out.write(f"  {{{name} {master} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
