#!/usr/bin/env python3
import math
import os
import re
import sys

ROW = 0.27
# track offsets and pitches of the pin layers, and their widths
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M4": (0.012, 0.048), "M6": (0.016, 0.064)}
WIDTHS = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
# pins reach this far into the die, so that the level above can land on them
PIN_LENGTH = 0.3
# a lane is a whole number of sites and of M3 and M5 pitches wide, and of
# row pairs tall, so that its pins stay on the top's tracks
GRID_X = 0.432
GRID_Y = 0.54


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan.py: {name} is not set")
    return value


def number(name, default=None):
    return float(setting(name, default))


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan.py: module {top} not found in {path}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("module", "input", "output", "wire", "assign")]
    return ports, instances


# pins in the order of the groups, each a list of name patterns
def order_pins(ports, groups):
    ordered = []
    taken = set()
    for group in groups:
        members = []
        for pattern in group:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
            members += [port for port in ports if regex.match(port) and port not in taken
                        and port not in members]
        members.sort(key=pin_sort_key)
        taken.update(members)
        ordered.append(members)
    missing = [port for port in ports if port not in taken]
    if missing:
        sys.exit(f"floorplan.py: ports without a pin group: {missing[:8]}")
    return ordered


def pin_sort_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# groups along one edge in order, on alternate layers, snapped to tracks
def spread_pins(groups, start, end, layers, gap):
    count = sum(len(group) for group in groups)
    step = (end - start - gap * (len(groups) - 1)) / count
    if step < 2 * max(TRACKS[layer][1] for layer in layers) / len(layers):
        sys.exit("floorplan.py: the edge is too short for its pins")
    places = []
    position = start + step / 2
    index = 0
    for group in groups:
        for port in group:
            layer = layers[index % len(layers)]
            offset, pitch = TRACKS[layer]
            places.append((port, layer, round(offset + round((position - offset) / pitch) * pitch, 4)))
            position += step
            index += 1
        position += gap
    return places


def area_report(instances, sizes, macros):
    standard = 0.0
    flops = {}
    macro_area = 0.0
    for master, _ in instances:
        if master in macros:
            macro_area += sizes[master][0] * sizes[master][1]
        elif master in sizes:
            standard += sizes[master][0] * sizes[master][1]
            if master.startswith("DFFHQN"):
                flops[master] = flops.get(master, 0) + 1
        else:
            sys.exit(f"floorplan.py: no LEF view of {master}")
    return standard, flops, macro_area


def scan_growth(flops, sizes, scan_map):
    growth = 0.0
    for flop, count in flops.items():
        strength = flop.split("_")[0]
        twin = scan_map.get(strength)
        if twin is None:
            sys.exit(f"floorplan.py: {flop} has no scan twin")
        twin_cell = flop.replace(strength, twin)
        growth += count * (sizes[twin_cell][0] * sizes[twin_cell][1] - sizes[flop][0] * sizes[flop][1])
    return growth


def find_macro(instances, master, name):
    found = [inst for m, inst in instances if m == master and re.search(r"(^|\.|/)" + name + r"(\.|/|$)", inst)]
    if len(found) != 1:
        sys.exit(f"floorplan.py: {len(found)} instances of {master} named {name}")
    return found[0]


def lane_plan(ports, instances, sizes, report):
    macros = ("fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64")
    scan_map = dict(pair.split(":") for pair in setting("SCAN_FLOP_MAP").split())
    standard, flops, macro_area = area_report(instances, sizes, macros)
    scan = scan_growth(flops, sizes, scan_map)
    cells = standard + scan
    spares = number("SPARE_SHARE") * cells
    repair = number("REPAIR_SHARE") * cells
    utilization = number("CORE_UTILIZATION") / 100
    aspect = number("CORE_ASPECT_RATIO")
    margin = number("CORE_MARGIN")
    tap = sizes[setting("TAP_CELL_NAME")]
    tap_distance = number("TAP_DISTANCE")

    # taps depend on the outline, so settle it in a few rounds
    taps = 0.0
    for _ in range(4):
        placed = cells + spares + repair + taps
        core_area = (placed + macro_area) / utilization
        width = snap(math.sqrt(core_area / aspect), GRID_X)
        height = snap(core_area / width, GRID_Y)
        rows = round(height / ROW)
        taps = rows * (math.ceil(width / tap_distance) + 2) * tap[0] * tap[1]

    # a held outline replaces the derived one, and must not fall below the
    # utilization that the derivation aims at
    held = setting("DIE_AREA", "").split()
    if held:
        x0, y0, x1, y1 = (float(value) for value in held)
        width = round(x1 - x0 - 2 * margin, 4)
        height = round(y1 - y0 - 2 * margin, 4)
        rows = round(height / ROW)
        taps = rows * (math.ceil(width / tap_distance) + 2) * tap[0] * tap[1]
        placed = cells + spares + repair + taps
        if placed + macro_area < utilization * width * height:
            sys.exit(f"floorplan.py: the held outline is {100 * (placed + macro_area) / (width * height):.2f}% "
                     f"utilized, below {100 * utilization:.0f}%")
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)

    report.append(("standard cells after synthesis", standard))
    report.append(("scan flop growth", scan))
    report.append(("spares", spares))
    report.append(("placement repair", repair))
    report.append(("taps", taps))
    report.append(("macros", macro_area))
    report.append(("core", width * height))
    report.append(("utilization %", 100 * (placed + macro_area) / (width * height)))

    # residual stores against the west edge, the upper one mirrored
    res_w, res_h = sizes["fakeram7_64x256"]
    res0 = find_macro(instances, "fakeram7_64x256", "u_res0")
    res1 = find_macro(instances, "fakeram7_64x256", "u_res1")
    res0_y = snap(core[3] - res_h, ROW)
    res1_y = snap(res0_y - res_h, ROW)
    placements = [(res0, "fakeram7_64x256", core[0], res0_y, "MY"),
                  (res1, "fakeram7_64x256", core[0], res1_y, "R180")]

    # transpose memories east of them, past the channel that holds the engine
    trp_w, trp_h = sizes["fakeregfile_128x64"]
    engine = number("ENGINE_CHANNEL")
    trp_x = snap(core[0] + res_w + engine, GRID_X)
    trp0_y = snap(core[3] - trp_h - number("MACRO_HALO"), ROW)
    trp1_y = snap(trp0_y - trp_h, ROW)
    placements += [(find_macro(instances, "fakeregfile_128x64", "u_trp0"), "fakeregfile_128x64", trp_x, trp0_y, "R0"),
                   (find_macro(instances, "fakeregfile_128x64", "u_trp1"), "fakeregfile_128x64", trp_x, trp1_y, "R0")]

    # level store on the east edge, above the out_ pins
    lvl_w, lvl_h = sizes["fakeregfile_64x64"]
    lvl_x = snap(core[2] - lvl_w, GRID_X)
    if lvl_x + lvl_w > core[2]:
        lvl_x = round(lvl_x - GRID_X, 4)
    lvl_y = snap(core[1] + number("PORT_DEPTH"), ROW)
    placements.append((find_macro(instances, "fakeregfile_64x64", "u_lvl"), "fakeregfile_64x64", lvl_x, lvl_y, "R0"))

    # channels in front of every pin edge hold the hold buffers
    channel = number("MACRO_CHANNEL")
    blockages = [
        (core[0] + res_w, res1_y, core[0] + res_w + channel, core[3], number("CHANNEL_DENSITY")),
        (trp_x - channel, trp1_y, trp_x, trp0_y + trp_h, number("CHANNEL_DENSITY")),
        (lvl_x - channel, lvl_y, lvl_x, lvl_y + lvl_h, number("CHANNEL_DENSITY")),
    ]

    data_ports = [port for port in ports if not port.startswith(("scan_in[", "scan_out["))]
    groups = order_pins(data_ports, [
        ["rst_n", "scan_en"],
        ["bc_valid", "bc_kind", "bc_data", "bc_free"],
        ["cand_valid", "cand_ready", "cand_data"],
        ["clk"],
        ["cost_valid", "cost_data", "cost_sat"],
        ["sel_valid", "sel_data"],
        ["out_valid", "out_ready", "out_data", "out_last"],
    ])
    corner = number("PIN_CORNER")
    pins = [(port, layer, x, die[1]) for port, layer, x in
            spread_pins(groups, die[0] + corner, die[2] - corner, ["M3", "M5"], number("PIN_GROUP_GAP"))]

    # Each chain is a column of the core that starts and ends at its foot, so
    # its scan pins stand there. In the functional mode the lane's scan output
    # then costs little of the top's 400 ps port budget.
    chains = int(number("SCAN_CHAINS"))
    taken = {(layer, x) for _, layer, x, _ in pins}
    for chain in range(chains):
        foot = core[0] + (chain + 0.5) * (core[2] - core[0]) / chains
        for port, side in ((f"scan_in[{chain}]", -1), (f"scan_out[{chain}]", 1)):
            if port not in ports:
                sys.exit(f"floorplan.py: no port {port}")
            x = free_track(taken, "M3", foot + side * 0.2, side)
            taken.add(("M3", x))
            pins.append((port, "M3", x, die[1]))
    return die, core, placements, blockages, pins, []


# the nearest free track of a layer, searching in one direction and then the other
def free_track(taken, layer, x, side):
    offset, pitch = TRACKS[layer]
    track = round((x - offset) / pitch)
    for step in range(200):
        for candidate in (track + side * step, track - side * step):
            place = round(offset + candidate * pitch, 4)
            if all((layer, round(place + near * pitch, 4)) not in taken for near in (-1, 0, 1)):
                return place
    sys.exit(f"floorplan.py: no free {layer} track near {x:.3f}")


def top_plan(ports, instances, sizes, report):
    margin = number("CORE_MARGIN")
    lane_w, lane_h = sizes["sbt_lane"]
    cub_w, cub_h = sizes["fakeram_256x128"]
    fifo_w, fifo_h = sizes["fakeregfile_128x64"]
    west = number("WEST_STRIP")
    east = number("EAST_STRIP")
    spine = number("SPINE_HEIGHT")
    lane_channel = number("LANE_CHANNEL")
    gap = number("COLUMN_GAP")

    # west column, lanes in a row and the east column
    cub_x = snap(margin + west, GRID_X)
    lane_x = [snap(cub_x + cub_w + gap, GRID_X, up=True)]
    for _ in range(3):
        lane_x.append(snap(lane_x[-1] + lane_w + lane_channel, GRID_X, up=True))
    if lane_x[1] - lane_x[0] - lane_w > 10.0:
        sys.exit("floorplan.py: lane channels over 10 um")
    fifo_x = snap(lane_x[-1] + lane_w + gap, GRID_X, up=True)
    width = snap(fifo_x + fifo_w + east + margin, GRID_X, up=True)
    lane_y = snap(margin + spine, GRID_Y, up=True)
    height = snap(lane_y + lane_h + margin, GRID_Y, up=True)
    die = (0.0, 0.0, width, height)
    core = (margin, margin, width - margin, height - margin)

    cub0_y = snap(core[3] - cub_h, ROW)
    cub1_y = snap(cub0_y - cub_h, ROW)
    if cub1_y < core[1]:
        sys.exit("floorplan.py: the CU buffer column does not fit the height")
    fifo1_y = lane_y
    fifo0_y = snap(fifo1_y + fifo_h, ROW, up=True)
    placements = [
        (find_macro(instances, "fakeram_256x128", "u_cub0"), "fakeram_256x128", cub_x, cub0_y, "R0"),
        (find_macro(instances, "fakeram_256x128", "u_cub1"), "fakeram_256x128", cub_x, cub1_y, "R0"),
        (find_macro(instances, "fakeregfile_128x64", "u_ofifo0"), "fakeregfile_128x64", fifo_x, fifo0_y, "MY"),
        (find_macro(instances, "fakeregfile_128x64", "u_ofifo1"), "fakeregfile_128x64", fifo_x, fifo1_y, "MY"),
    ]
    for index, x in enumerate(lane_x):
        placements.append((find_macro(instances, "sbt_lane", f"u_lane{index}"), "sbt_lane", x, lane_y, "R0"))

    # no cells between the lanes, and room for hold buffers at the memory pins
    blockages = [(x + lane_w, lane_y, lane_x[index + 1], lane_y + lane_h, 0)
                 for index, x in enumerate(lane_x[:-1])]
    channel = number("MACRO_CHANNEL")
    density = number("CHANNEL_DENSITY")
    blockages += [(cub_x - channel, cub1_y, cub_x, cub0_y + cub_h, density),
                  (fifo_x + fifo_w, fifo1_y, fifo_x + fifo_w + channel, fifo0_y + fifo_h, density)]

    # units sit where their data enter and leave: input and dispatch at the
    # west end of the spine, decide and the output stage at its east end
    west_edge = lane_x[0] - gap / 2
    east_edge = lane_x[-1] + lane_w + gap / 2
    middle = snap((core[1] + core[3]) / 2, ROW)
    regions = [("input", "u_cu_in.*", [(core[0], middle, west_edge, core[3])]),
               ("dispatch", "u_dispatch.*", [(core[0], core[1], west_edge, middle),
                                             (west_edge, core[1], lane_x[1], lane_y)]),
               ("decide", "u_decide.*", [(lane_x[2] + lane_w, core[1], core[2], lane_y)]),
               ("output", "u_out_stage.*", [(east_edge, lane_y, core[2], core[3])])]
    # the broadcast registers may stand in the middle of the spine instead,
    # halving their longest route to a lane
    if setting("BROADCAST_REGION", "") == "middle":
        regions.insert(0, ("broadcast", "u_dispatch.bc_*",
                           [(lane_x[1] + lane_w / 2, core[1], lane_x[2] + lane_w / 2, lane_y)]))
    if setting("UNIT_REGIONS") == "0":
        regions = []

    report.append(("die width", width))
    report.append(("die height", height))
    report.append(("lane channel", lane_x[1] - lane_x[0] - lane_w))
    report.append(("spine height", lane_y - core[1]))

    corner = number("PIN_CORNER")
    # the scan pins stand lowest on their edges, nearest the lanes' own scan pins
    west_groups = order_pins([p for p in ports if not p.startswith(("res_", "lvl_", "scan_out", "clk"))], [
        ["rst_n", "scan_en"], ["scan_in"], ["cu_valid", "cu_ready", "cu_last", "cu_data"]])
    east_groups = order_pins([p for p in ports if p.startswith(("res_", "lvl_", "scan_out"))], [
        ["scan_out"], ["res_valid", "res_ready", "res_data"], ["lvl_valid", "lvl_ready", "lvl_last", "lvl_data"]])
    pin_gap = number("PIN_GROUP_GAP")
    pins = [(port, layer, die[0], y) for port, layer, y in
            spread_pins(west_groups, die[1] + corner, die[3] - corner, ["M4", "M6"], pin_gap)]
    pins += [(port, layer, die[2], y) for port, layer, y in
             spread_pins(east_groups, die[1] + corner, die[3] - corner, ["M4", "M6"], pin_gap)]
    clock_x = TRACKS["M5"][0] + round((width / 2 - TRACKS["M5"][0]) / TRACKS["M5"][1]) * TRACKS["M5"][1]
    pins.append(("clk", "M5", round(clock_x, 4), die[1]))
    return die, core, placements, blockages, pins, regions


def main():
    level, netlist, plan_path, report_path = sys.argv[1:5]
    sizes = read_lef_sizes(setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split())
    ports, instances = read_netlist(netlist, level)
    report = []
    plan = lane_plan if level == "sbt_lane" else top_plan
    die, core, placements, blockages, pins, regions = plan(ports, instances, sizes, report)

    with open(plan_path, "w") as out:
        out.write(f"set die_area {{{' '.join(f'{v:.4f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.4f}' for v in core)}}}\n")
        out.write("set macro_places {\n")
        for name, master, x, y, orient in placements:
            out.write(f"  {{{{{name}}} {master} {x:.4f} {y:.4f} {orient}}}\n")
        out.write("}\n")
        out.write("set channel_blockages {\n")
        for x0, y0, x1, y1, density in blockages:
            out.write(f"  {{{x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} {density:g}}}\n")
        out.write("}\n")
        out.write("set unit_regions {\n")
        for name, pattern, boxes in regions:
            boxes = " ".join("{" + " ".join(f"{v:.4f}" for v in box) + "}" for box in boxes)
            out.write(f"  {{{name} {{{pattern}}} {{{boxes}}}}}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for port, layer, x, y in pins:
            on_side = x in (die[0], die[2])
            size = (PIN_LENGTH, WIDTHS[layer]) if on_side else (WIDTHS[layer], PIN_LENGTH)
            out.write(f"  {{{{{port}}} {layer} {x:.4f} {y:.4f} {{{size[0]} {size[1]}}}}}\n")
        out.write("}\n")
    with open(report_path, "w") as out:
        out.write(f"die {' '.join(f'{v:.3f}' for v in die)}\n")
        out.write(f"core {' '.join(f'{v:.3f}' for v in core)}\n")
        for label, value in report:
            out.write(f"{label:40s} {value:12.2f}\n")


if __name__ == "__main__":
    main()
