#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import FILL_OR_DECAP, Unreadable, layer_number, load, unescape  # noqa: E402

UTILIZATION_MIN = 56.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.10
CHANNEL_MAX = 10.0
CHAIN_TOLERANCE = 0.10
EDGE_TOLERANCE = 0.5
STACK_TOLERANCE = 2.0

TOP_LAYER = {"lane": "M5", "top": "M7"}
CHAINS = {"lane": range(8), "top": range(32, 36)}
LANES = [f"u_lane{index}" for index in range(4)]
LANE_MACROS = ["u_res0", "u_res1", "u_trp0", "u_trp1", "u_lvl"]
TOP_MACROS = ["u_cub0", "u_cub1", "u_ofifo0", "u_ofifo1"]
TOP_SIDES = [
    (r"cu_.*|rst_n|scan_en|scan_in\[\d+\]", "west"),
    (r"res_.*|lvl_.*|scan_out\[\d+\]", "east"),
    (r"clk", "south"),
]
HORIZONTAL, VERTICAL = {"M4", "M6"}, {"M3", "M5", "M7"}

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def settings_of(paths):
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            make = re.fullmatch(r"(?:export\s+)?(?:\w+\.)?(\w+)\s*[:?+]?=\s*(.*)", line)
            tcl = re.fullmatch(r"set\s+(?:::env\()?(\w+)\)?\s+\"?([^\"]*)\"?", line)
            match = make or tcl
            if match:
                found[match[1]] = match[2].strip()
    return found


def side_of(design, shape):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = design.die
    touching = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    side = min(touching, key=touching.get)
    return side if touching[side] <= EDGE_TOLERANCE else "inside"


# outline and utilization

def check_outline(design, report):
    left, bottom, right, top = design.die
    aspect = (top - bottom) / (right - left)
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"height over width {aspect:.2f} for a die of {right - left:.2f} x {top - bottom:.2f} um, "
                f"against {ASPECT:.1f} within {ASPECT_TOLERANCE:.0%}")


def check_utilization(design, report):
    x1, y1, x2, y2 = design.core()
    core = (x2 - x1) * (y2 - y1)
    cells = macros = 0.0
    for component in design.components.values():
        if FILL_OR_DECAP.match(component.master):
            continue
        master = design.master(component)
        if master.is_block:
            macros += master.width * master.height
        else:
            cells += master.width * master.height
    utilization = 100.0 * (cells + macros) / core
    report.item("utilization", utilization >= UTILIZATION_MIN,
                f"{utilization:.1f}% ({cells:.0f} um2 of cells and taps, {macros:.0f} um2 of macros, "
                f"core {core:.0f} um2), at least {UTILIZATION_MIN:.0f}%")


# pins

def check_pins(design, level, report):
    wrong_side, wrong_layer = [], []
    for port in design.ports.values():
        if not port.shapes:
            wrong_side.append(f"{port.name} (unplaced)")
            continue
        supply = port.use in ("POWER", "GROUND")
        if supply:
            if any(layer_number(layer) > layer_number(TOP_LAYER[level]) for layer, *_ in port.shapes):
                wrong_layer.append(f"{port.name} on {port.shapes[0][0]}")
            continue
        if level == "lane":
            wanted = "south"
        else:
            wanted = next((side for pattern, side in TOP_SIDES if re.fullmatch(pattern, port.name)), None)
        for shape in port.shapes:
            side = side_of(design, shape)
            if wanted is None or side != wanted:
                wrong_side.append(f"{port.name} on {side}, wanted {wanted}")
            layer = shape[0]
            if level == "lane":
                allowed = {"M3", "M5"}
            else:
                allowed = HORIZONTAL if side in ("west", "east") else VERTICAL
            if layer not in allowed or layer_number(layer) > layer_number(TOP_LAYER[level]):
                wrong_layer.append(f"{port.name} on {layer} at the {side} edge")
    report.item("pins/sides", not wrong_side, f"{len(design.ports)} pins; misplaced: {_some(wrong_side)}")
    report.item("pins/layers", not wrong_layer, f"on other layers: {_some(wrong_layer)}")


# macros

def one_macro(design, name, report):
    found = [component for component in design.instances(name) if design.master(component).is_block]
    if len(found) != 1:
        report.item(f"macros/{name}", False, f"{len(found)} macro instances named {name}")
        return None
    if not found[0].placed:
        report.item(f"macros/{name}", False, "not placed")
        return None
    return found[0]


def check_lane_macros(design, report):
    found = {name: one_macro(design, name, report) for name in LANE_MACROS}
    upper, lower = found["u_res0"], found["u_res1"]
    if not upper or not lower:
        return
    core = design.core()
    report.item("macros/u_res0/orient", upper.orient == "FN", f"{upper.orient}, wanted FN")
    report.item("macros/u_res1/orient", lower.orient == "S", f"{lower.orient}, wanted S")
    upper_box, lower_box = design.box(upper), design.box(lower)
    for name, component, box in (("u_res0", upper, upper_box), ("u_res1", lower, lower_box)):
        report.item(f"macros/{name}/west", abs(box[0] - core[0]) <= STACK_TOLERANCE,
                    f"west edge at {box[0]:.2f} um, core edge at {core[0]:.2f} um")
        side = design.pin_side(component)
        report.item(f"macros/{name}/pins", side == "east", f"pin edge faces {side}, wanted east")
    report.item("macros/u_res0/north", abs(core[3] - upper_box[3]) <= STACK_TOLERANCE,
                f"top edge at {upper_box[3]:.2f} um, core top at {core[3]:.2f} um")
    report.item("macros/u_res1/stacked", abs(upper_box[1] - lower_box[3]) <= STACK_TOLERANCE
                and abs(upper_box[0] - lower_box[0]) <= STACK_TOLERANCE,
                f"u_res1 top at {lower_box[3]:.2f} um under u_res0 bottom at {upper_box[1]:.2f} um")


def check_top_macros(design, report):
    found = {name: one_macro(design, name, report) for name in TOP_MACROS}
    lanes = [one_macro(design, name, report) for name in LANES]
    if None in lanes:
        return
    west_of_lanes = min(design.box(lane)[0] for lane in lanes)
    east_of_lanes = max(design.box(lane)[2] for lane in lanes)
    for pair, side in ((("u_cub0", "u_cub1"), "west"), (("u_ofifo0", "u_ofifo1"), "east")):
        components = [found[name] for name in pair]
        if None in components:
            continue
        boxes = [design.box(component) for component in components]
        for name, component, box in zip(pair, components, boxes):
            faces = design.pin_side(component)
            report.item(f"macros/{name}/pins", faces == side, f"pin edge faces {faces}, wanted {side}")
            column = box[2] <= west_of_lanes if side == "west" else box[0] >= east_of_lanes
            report.item(f"macros/{name}/column", column,
                        f"at x {box[0]:.2f} to {box[2]:.2f} um, lanes span {west_of_lanes:.2f} to {east_of_lanes:.2f} um")
        report.item(f"macros/{pair[0]}/stacked", abs(boxes[0][0] - boxes[1][0]) <= STACK_TOLERANCE,
                    f"west edges at {boxes[0][0]:.2f} and {boxes[1][0]:.2f} um")


def check_lanes(design, report):
    lanes = [one_macro(design, name, report) for name in LANES]
    if None in lanes:
        return
    boxes = [design.box(lane) for lane in lanes]
    turned = [f"{lane.name} {lane.orient}" for lane in lanes if lane.orient != "N"]
    report.item("lanes/orient", not turned, f"not in R0: {_some(turned)}")
    rows = {round(box[1], 3) for box in boxes}
    report.item("lanes/row", len(rows) == 1, f"lower edges at {sorted(rows)} um")
    bottom, top = min(box[1] for box in boxes), max(box[3] for box in boxes)
    for index in range(3):
        gap = boxes[index + 1][0] - boxes[index][2]
        name = f"channels/{LANES[index]}_{LANES[index + 1]}"
        report.item(name, 0 <= gap <= CHANNEL_MAX, f"{gap:.2f} um between the lanes, at most {CHANNEL_MAX:.0f} um")
        inside = [component.name for component in design.components.values()
                  if not design.master(component).is_block and component.placed
                  and _overlaps(design.box(component), (boxes[index][2], bottom, boxes[index + 1][0], top))]
        report.item(name + "/cells", not inside, f"{len(inside)} cells in the channel: {_some(inside)}")


# routing layers

def check_layers(design, level, settings, report):
    limit = TOP_LAYER[level]
    stated = settings.get("MAX_ROUTING_LAYER")
    if stated is None:
        report.item("layers/settings", False, "the flow's settings give no MAX_ROUTING_LAYER")
    else:
        report.item("layers/settings", layer_number(stated) <= layer_number(limit), f"MAX_ROUTING_LAYER {stated}, at most {limit}")
    over = sorted({f"{net} on {layer}" for net, layers in design.routed_layers.items() for layer in layers
                   if layer_number(layer) > layer_number(limit)})
    report.item("layers/signal", not over, f"{len(design.routed_layers)} routed nets; above {limit}: {_some(over)}")
    over = sorted({f"{net} on {layer}" for net, layers in design.special_layers.items() for layer in layers
                   if layer_number(layer) > layer_number(limit)})
    report.item("layers/supply", not over, f"above {limit}: {_some(over)}")


# scan chains

class Chains:
    def __init__(self, design):
        self.design = design
        self.net_of = design.connectivity()

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.ports.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        component = self.design.components.get(instance)
        if component is None:
            raise Unreadable(f"net pin of an unknown instance {instance}")
        return self.design.master(component).directions.get(pin, "INPUT")

    def ends(self, net, seen):
        """Scan inputs and lane or chip scan pins reached from a net, through repeaters only."""
        found, waiting = [], [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if self.direction(instance, pin) != "INPUT":
                    continue
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = self.design.components[instance].master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin))
                elif master == "sbt_lane" and pin.startswith("scan_in"):
                    found.append((instance, pin))
                elif REPEATER.match(master):
                    outputs = [name for name, way in self.design.master(self.design.components[instance]).directions.items()
                               if way == "OUTPUT"]
                    waiting += [self.net_of[(instance, name)] for name in outputs if (instance, name) in self.net_of]
        return found

    def trace(self, index):
        """Flip-flops of one chain from scan_in to scan_out, or the reason it breaks."""
        start = f"scan_in[{index}]"
        if start not in self.design.ports:
            return None, f"no port {start}"
        net = self.design.ports[start].net
        flops, passes, seen = [], [], set()
        last = start
        while True:
            found = self.ends(net, seen)
            if len(found) != 1:
                where = last
                return None, f"after {where} the chain reaches {len(found)} scan inputs: {_some([' '.join(end) for end in found])}"
            instance, pin = found[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    return None, f"ends at {pin}"
                return (flops, passes), None
            if instance in flops:
                return None, f"loops back to {instance}"
            last = instance if pin == "SI" else f"{instance}/{pin.replace('scan_in', 'scan_out')}"
            if pin == "SI":
                flops.append(instance)
                outputs = [name for name, way in self.design.master(self.design.components[instance]).directions.items()
                           if way == "OUTPUT"]
            else:
                passes.append(f"{instance}/{pin}")
                outputs = [pin.replace("scan_in", "scan_out")]
            nets = [self.net_of.get((instance, name)) for name in outputs]
            nets = [net for net in nets if net]
            if len(nets) != 1:
                return None, f"{instance} drives {len(nets)} nets"
            net = nets[0]


def check_scan(design, level, report):
    chains = Chains(design)
    lengths, on_chain = {}, set()
    for index in CHAINS[level]:
        result, problem = chains.trace(index)
        if problem:
            report.item(f"scan/chain{index}", False, problem)
            continue
        flops, passes = result
        lengths[index] = len(flops)
        on_chain.update(flops)
        report.item(f"scan/chain{index}", bool(flops), f"{len(flops)} flip-flops")
    if level == "top":
        for lane_index, lane in enumerate(LANES):
            for index in range(8 * lane_index, 8 * lane_index + 8):
                result, problem = chains.trace(index)
                if problem:
                    report.item(f"scan/chain{index}", False, problem)
                    continue
                flops, passes = result
                wanted = [f"{lane}/scan_in[{index - 8 * lane_index}]"]
                report.item(f"scan/chain{index}", passes == wanted and not flops,
                            f"passes {_some(passes)} with {len(flops)} top flip-flops, wanted {wanted[0]} alone")
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        far = [f"chain{index} {length}" for index, length in lengths.items() if abs(length - mean) > CHAIN_TOLERANCE * mean]
        report.item("scan/balance", not far, f"mean {mean:.1f} flip-flops; beyond {CHAIN_TOLERANCE:.0%}: {_some(far)}")
    flops = [component.name for component in design.components.values() if SCAN_FLOP.match(component.master)]
    plain = [component.name for component in design.components.values() if PLAIN_FLOP.match(component.master)]
    off = [name for name in flops if name not in on_chain]
    report.item("scan/stitched", not off, f"{len(flops)} scan flip-flops; off every chain: {_some(off)}")
    report.item("scan/plain_flops", not plain, f"flip-flops without scan: {_some(plain)}")


def _overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def _some(names, most=6):
    names = list(names)
    if not names:
        return "none"
    return ", ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold a placed lane or top to its floorplan and scan targets.")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", default=[], help="the flow's settings for this level")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's, such as the lane's abstract")
    arguments = parser.parse_args(argv)

    report = Report()
    try:
        settings = settings_of(arguments.settings)
        design = load(arguments.def_path, arguments.lef)
        if arguments.level == "lane":
            check_outline(design, report)
            check_utilization(design, report)
            check_lane_macros(design, report)
        else:
            check_lanes(design, report)
            check_top_macros(design, report)
        check_pins(design, arguments.level, report)
        check_layers(design, arguments.level, settings, report)
        check_scan(design, arguments.level, report)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {arguments.level}: the check could not run: {error}")
        return 2
    verdict = "FAIL" if report.failed else "PASS"
    print(f"{verdict} floorplan {arguments.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
