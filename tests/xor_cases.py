#!/usr/bin/env python3
"""Layouts for the XOR check: a small start layout, a revision of it that
changes only metal, and one with a cell moved by one site. With --from, the
moved cell is taken from a real GDS instead.
"""
import argparse
import os
import sys

import klayout.db as db

SITE = 0.054
ROW = 0.27
# ASAP7 GDS layers: well, fin, gate, active and V0 below M1, then M1, V1 and M2
WELL, FIN, GATE, ACTIVE, V0, M1, V1, M2 = (1, 0), (2, 0), (7, 0), (11, 0), (18, 0), (19, 0), (21, 0), (20, 0)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def draw_start():
    layout = db.Layout()
    layout.dbu = 0.00025
    gate = layout.create_cell("NAND2x1_CASE")
    box(layout, gate, WELL, 0, ROW / 2, 5 * SITE, ROW)
    for fin in range(4):
        box(layout, gate, FIN, 0, 0.021 + fin * 0.054, 5 * SITE, 0.027 + fin * 0.054)
    for pitch in range(1, 5):
        box(layout, gate, GATE, pitch * SITE - 0.008, 0, pitch * SITE + 0.008, ROW)
    box(layout, gate, ACTIVE, 0.027, 0.036, 5 * SITE - 0.027, 0.234)
    box(layout, gate, V0, 0.1, 0.12, 0.118, 0.138)
    box(layout, gate, M1, 0.09, 0.02, 0.108, 0.25)

    top = layout.create_cell("case_top")
    for column in range(4):
        for row in range(3):
            place = db.DTrans(db.DTrans.R0 if row % 2 == 0 else db.DTrans.M0,
                              db.DVector(column * 6 * SITE, row * ROW + (ROW if row % 2 else 0)))
            top.insert(db.DCellInstArray(gate.cell_index(), place))
    box(layout, top, M2, 0.0, 0.13, 1.2, 0.148)
    box(layout, top, V1, 0.09, 0.13, 0.108, 0.148)
    return layout


def change_metal(layout):
    top = layout.cell("case_top")
    box(layout, top, M2, 0.0, 0.4, 1.0, 0.418)
    box(layout, top, V1, 0.41, 0.4, 0.428, 0.418)


def move_one_cell(layout, top, pattern):
    """Moves the first instance of a cell whose name holds the pattern one site east."""
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if pattern in name:
            instance.transform(db.DTrans(db.DVector(SITE, 0)))
            return name, instance.dtrans.disp
    sys.exit(f"xor_cases: no instance of a cell named like {pattern} in {top.name}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the layouts")
    parser.add_argument("--from", dest="source", help="real GDS whose cell is moved into OUT/moved.gds")
    parser.add_argument("--cell", default="NAND2x1", help="part of the name of the cell to move")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.source:
        layout = db.Layout()
        layout.read(arguments.source)
        top = layout.top_cells()[0]
        name, place = move_one_cell(layout, top, arguments.cell)
        layout.write(os.path.join(arguments.out, "moved.gds"))
        print(f"moved {name} from {place} by one site, into {arguments.out}/moved.gds")
        return 0

    start = draw_start()
    start.write(os.path.join(arguments.out, "start.gds"))
    metal = draw_start()
    change_metal(metal)
    metal.write(os.path.join(arguments.out, "metal.gds"))
    moved = draw_start()
    move_one_cell(moved, moved.cell("case_top"), arguments.cell)
    moved.write(os.path.join(arguments.out, "moved.gds"))
    print(f"start.gds, metal.gds and moved.gds in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
