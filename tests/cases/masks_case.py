# Generates the mask check's case files into the folder given: a tiny dte_top and its revisions
"""base.gds: three instances of a small cell under dte_top, joined by M2. metal.gds: the same with one
M2 shape added and its last instance flattened into the top (other hierarchy, same geometry).
cells.gds: metal.gds with one instance moved, so that its active, gate and M1 shapes move. empty.gds: dte_top with no shape.
unnamed.gds: base.gds with one shape on a layer that the layer properties file does not name. Layer
numbers come from the kit's layer properties file, by name."""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import masks  # noqa: E402

DBU = 0.00025


def write(path, layers, flat=False, add_m2=False, move=False, unnamed=None):
    layout = kdb.Layout()
    layout.dbu = DBU

    def layer(name):
        return layout.layer(*layers[name])

    def make_cell():
        cell = layout.create_cell("INV_CASE")
        cell.shapes(layer("BOUNDARY drawing")).insert(kdb.DBox(0, 0, 0.216, 0.27))
        cell.shapes(layer("Active drawing")).insert(kdb.DBox(0.027, 0.027, 0.189, 0.243))
        cell.shapes(layer("Gate drawing")).insert(kdb.DBox(0.099, 0, 0.117, 0.27))
        cell.shapes(layer("M1 drawing")).insert(kdb.DBox(0.153, 0.045, 0.171, 0.225))
        cell.shapes(layer("M1 pin")).insert(kdb.DText("Y", kdb.DTrans(kdb.DVector(0.162, 0.135))))
        return cell

    cell = make_cell()
    top = layout.create_cell("dte_top")
    for index in range(3):
        x = 0.432 * index + (0.216 if move and index == 1 else 0)
        instance = top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, 0))))
        if flat and index == 2:
            instance.flatten()
    top.shapes(layer("M2 drawing")).insert(kdb.DBox(0.144, 0.117, 1.044, 0.135))
    if add_m2:
        top.shapes(layer("M2 drawing")).insert(kdb.DBox(0.144, 0.189, 0.612, 0.207))
    if unnamed:
        top.shapes(layout.layer(*unnamed)).insert(kdb.DBox(0, 0, 1.08, 0.27))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--layers", required=True, help="the kit's layer properties file (.lyp)")
    args = parser.parse_args()
    numbers = masks.read_names(args.layers)
    layers = {name: key for key, name in numbers.items()}
    used = {key[0] for key in numbers}
    unnamed = (next(number for number in range(1, 256) if number not in used), 0)

    os.makedirs(args.folder, exist_ok=True)
    write(os.path.join(args.folder, "base.gds"), layers)
    write(os.path.join(args.folder, "metal.gds"), layers, flat=True, add_m2=True)
    write(os.path.join(args.folder, "cells.gds"), layers, flat=True, add_m2=True, move=True)
    write(os.path.join(args.folder, "unnamed.gds"), layers, unnamed=unnamed)
    empty = kdb.Layout()
    empty.dbu = DBU
    empty.create_cell("dte_top")
    empty.write(os.path.join(args.folder, "empty.gds"))
    with open(os.path.join(args.folder, "garbled.gds"), "w") as garbled:
        garbled.write("not a GDS file\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
