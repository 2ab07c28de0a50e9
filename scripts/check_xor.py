#!/usr/bin/env python3
"""XOR of a metal-only revision's GDS against the layout it started from.

Every layer below M1 must be identical. The layers at M1 and above may
change, and the report names those that did.
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

CANNOT_RUN = 2
DIFFERENT = 1

# names in the layer map of the kit's KLayout technology, such as 'M2 : 20/0' or 'V1 : 21/0'
MAP_ENTRY = re.compile(r"^\s*'?([A-Za-z0-9_]+)(?:\.[A-Za-z]+)?\s*:\s*(\d+)/(\d+)'?\s*$")
STACK_NAME = re.compile(r"^(M|V)(\d+)$")


class CannotRun(Exception):
    pass


def read_layer_map(technology):
    """GDS layer numbers of the metals and vias from M1 up, and names of every mapped layer."""
    try:
        root = ElementTree.parse(technology).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the technology {technology}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise CannotRun(f"{technology} has no LEF/DEF layer map")
    body = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text, re.S)
    if not body:
        raise CannotRun(f"unread layer map in {technology}: {text[:60]}")
    stack = {}
    names = {}
    for entry in body.group(1).split(";"):
        found = MAP_ENTRY.match(entry)
        if not found:
            raise CannotRun(f"unread entry of the layer map: {entry}")
        name, layer, datatype = found.group(1), int(found.group(2)), int(found.group(3))
        names.setdefault(layer, name)
        level = STACK_NAME.match(name)
        if level and int(level.group(2)) >= 1:
            stack[layer] = name
    if not any(name == "M1" for name in stack.values()):
        raise CannotRun(f"the layer map of {technology} has no M1")
    return stack, names


def read_layer_names(properties):
    """Names such as 'fin drawing' by (layer, datatype), from the kit's layer properties."""
    names = {}
    if not properties or not os.path.exists(properties):
        return names
    try:
        root = ElementTree.parse(properties).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot read the layer properties {properties}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        found = re.match(r"(\d+)/(\d+)@", source)
        words = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)$", name)
        if found and words:
            names[(int(found.group(1)), int(found.group(2)))] = words.group(1).strip()
    return names


def read_layout(db, path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layers_with_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def xor_layer(db, start, revised, key, tile, threads):
    """Polygons of the XOR of one layer over both whole layouts, tile by tile."""
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = start, revised
    index_a = layers_a.get(key)
    index_b = layers_b.get(key)
    if index_a is None:
        index_a = layout_a.layer(db.LayerInfo(*key))
    if index_b is None:
        index_b = layout_b.layer(db.LayerInfo(*key))
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), index_a)
    processor.input("b", layout_b, top_b.cell_index(), index_b)
    processor.output("difference", difference)
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(difference, a ^ b)")
    try:
        processor.execute(f"xor {key[0]}/{key[1]}")
    except RuntimeError as error:
        raise CannotRun(f"the XOR of layer {key[0]}/{key[1]} stopped: {error}")
    return difference.merged()


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS of the layout that the revision starts from")
    parser.add_argument("revised", help="GDS of the revision")
    parser.add_argument("--top", help="top cell, where a file holds several")
    parser.add_argument("--technology", help="KLayout technology with the GDS layer map "
                        "(default: the ASAP7 platform's, under $FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "3")))
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--report", help="file that gets a copy of the report")
    arguments = parser.parse_args(argv)

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        try:
            import klayout.db as db
        except ImportError as error:
            raise CannotRun(f"no klayout module in {sys.executable}: {error}")
        technology = arguments.technology
        if not technology:
            if not os.environ.get("FLOW_HOME"):
                raise CannotRun("FLOW_HOME is not set, so the platform's layer map cannot be found")
            technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
        stack, map_names = read_layer_map(technology)
        layer_names = read_layer_names(os.path.join(os.path.dirname(technology),
                                                    os.path.splitext(os.path.basename(technology))[0] + ".lyp"))

        began = time.time()
        layout_a, top_a = read_layout(db, arguments.start, arguments.top)
        layout_b, top_b = read_layout(db, arguments.revised, arguments.top)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CannotRun(f"the database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        if top_a.name != top_b.name:
            raise CannotRun(f"the top cells differ: {top_a.name} and {top_b.name}")
        layers_a = layers_with_shapes(layout_a, top_a)
        layers_b = layers_with_shapes(layout_b, top_b)
        keys = sorted(set(layers_a) | set(layers_b))
        if not keys:
            raise CannotRun("neither layout has a shape")
        base_keys = [key for key in keys if key[0] not in stack]
        if not base_keys:
            raise CannotRun("no layer below M1 in either layout, so there is nothing to compare")
        say(f"xor of {arguments.revised} against {arguments.start}, top cell {top_a.name}, "
            f"{len(base_keys)} layers below M1 and {len(keys) - len(base_keys)} above")

        start = (layout_a, top_a, layers_a)
        revised = (layout_b, top_b, layers_b)
        base_faults = 0
        changed = {}
        for key in keys:
            name = layer_names.get(key) or map_names.get(key[0], "unnamed")
            label = f"{key[0]}/{key[1]} {name}"
            difference = xor_layer(db, start, revised, key, arguments.tile, arguments.threads)
            count = difference.count()
            if key[0] in stack:
                if count:
                    changed.setdefault(stack[key[0]], 0)
                    changed[stack[key[0]]] += count
                    say(f"CHANGED {label}: {count} polygons, {difference.area() * layout_a.dbu ** 2:.3f} um2")
                else:
                    say(f"same    {label}")
            elif count:
                base_faults += 1
                box = difference.bbox()
                say(f"FAIL    {label}: {count} polygons differ, {difference.area() * layout_a.dbu ** 2:.3f} um2, "
                    f"within ({box.left * layout_a.dbu:.3f}, {box.bottom * layout_a.dbu:.3f}) to "
                    f"({box.right * layout_a.dbu:.3f}, {box.top * layout_a.dbu:.3f}) um")
            else:
                say(f"PASS    {label}")

        order = sorted(changed, key=lambda layer: (layer[0] != "M", int(layer[1:])))
        above = ", ".join(order) if order else "none"
        say(f"layers changed at M1 and above: {above}")
        say(f"time {time.time() - began:.0f} s")
        if base_faults:
            say(f"xor: FAIL, {base_faults} of {len(base_keys)} layers below M1 differ")
            status = DIFFERENT
        else:
            say(f"xor: PASS, all {len(base_keys)} layers below M1 are identical")
            status = 0
    except CannotRun as error:
        say(f"xor: CANNOT RUN, {error}")
        status = CANNOT_RUN
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
