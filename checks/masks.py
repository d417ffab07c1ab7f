#!/usr/bin/env python3
"""GDS layers that differ between two layouts of the block, and whether any base layer does."""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# At most four layers compared at once, each in a forked process with a single-threaded store
PROCESSES = 4
# M1 to M9 and V1 to V9, every datatype. V0 is the contact under M1 inside the cells: a base layer.
METAL_VIA = re.compile(r"^[MV][1-9]$")
NUMBER = re.compile(r"^(\d+)/(\d+)$")


class Failure(Exception):
    pass


def layer_key(text):
    match = NUMBER.match(text.strip())
    if not match:
        raise Failure(f"'{text}' is no layer/datatype pair")
    return int(match.group(1)), int(match.group(2))


def read_names(path):
    """(layer, datatype) to name, from every entry of a KLayout layer properties file that has one"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties file {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if not match or not name:
            continue
        key = int(match.group(1)), int(match.group(2))
        if names.get(key, name) != name:
            raise Failure(f"{path} names {key[0]}/{key[1]} both '{names[key]}' and '{name}'")
        names[key] = name
    if not names:
        raise Failure(f"{path} names no layer")
    return names


def layer_class(name):
    return "metal/via" if METAL_VIA.match(name.split()[0]) else "base"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise Failure(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise Failure(f"{path} has a layer without a number: {info}")
        layers[info.layer, info.datatype] = index
    return layout, layout.cell(top_name), layers


def texts(top, index, trans):
    """Multiset of the texts under the top cell on one layer, as string and position"""
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in kdb.Texts(shapes).transformed(trans).each())


# The two layouts as (top, layers, trans) each, read before the workers fork, and each worker's store
SIDES = []
STORE = []


def compare(key):
    """The ways one layer differs: shapes, texts, neither"""
    if not STORE:
        STORE.append(kdb.DeepShapeStore())
        STORE[0].threads = 1
    sides = [(top, layers[key], trans) if key in layers else None for top, layers, trans in SIDES]
    regions = [kdb.Region() if side is None else kdb.Region(side[0].begin_shapes_rec(side[1]), STORE[0], side[2])
               for side in sides]
    ways = []
    if not (regions[0] ^ regions[1]).is_empty():
        ways.append("shapes")
    labels = [collections.Counter() if side is None else texts(*side) for side in sides]
    if labels[0] != labels[1]:
        ways.append("texts")
    return key, ways


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--revised", required=True, help="GDS of the revision")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layers", required=True, help="the kit's layer properties file (.lyp)")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name of a layer that the .lyp leaves unnamed; such a layer is a base layer")
    parser.add_argument("--report", required=True, help="table of the layers and the verdict")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        names = read_names(args.layers)
        extra = {}
        for item in args.name:
            key, _, name = item.partition("=")
            key = layer_key(key)
            if not name.strip() or key in names:
                raise Failure(f"--name {item}: give a name, and only to a layer that {args.layers} leaves unnamed")
            extra[key] = name.strip()
        base_layout, base_top, base_layers = read_layout(args.base, args.top)
        revised_layout, revised_top, revised_layers = read_layout(args.revised, args.top)
        for path, top, layers in ((args.base, base_top, base_layers), (args.revised, revised_top, revised_layers)):
            if not layers or top.bbox().empty():
                raise Failure(f"{path} has no layer with a shape under {args.top}")
        keys = sorted(set(base_layers) | set(revised_layers))

        # Both sides in the base file's database unit
        SIDES.append((base_top, base_layers, kdb.ICplxTrans()))
        SIDES.append((revised_top, revised_layers, kdb.ICplxTrans(revised_layout.dbu / base_layout.dbu)))
        try:
            with concurrent.futures.ProcessPoolExecutor(PROCESSES, multiprocessing.get_context("fork")) as pool:
                differences = dict(pool.map(compare, keys))
        except RuntimeError as error:
            raise Failure(f"the comparison stopped: {error}")
        for key in keys:
            if key in names:
                name, kind = names[key], layer_class(names[key])
            elif key in extra:
                name, kind = extra[key], "base"
            else:
                name, kind = "(unnamed)", "base"
                failures.append(f"FAIL masks: layer {key[0]}/{key[1]} has no name in {args.layers} (unparsed input)")
            ways = differences[key]
            rows.append((f"{key[0]}/{key[1]}", name, kind, ", ".join(ways) or "equal"))
            if ways and kind == "base":
                failures.append(f"FAIL masks: base layer {name} ({key[0]}/{key[1]}) differs between "
                                f"{args.base} and {args.revised}")
    except Failure as error:
        failures.append(f"FAIL masks: {error}")

    costs = [f"{name} ({number})" for number, name, kind, ways in rows if kind == "metal/via" and ways != "equal"]
    lines = [f"masks the revision costs: {', '.join(costs) or 'none'}"] if rows else []
    lines += failures
    differing = sum(1 for row in rows if row[2] == "base" and row[3] != "equal")
    if differing:
        lines.append(f"FAIL masks: {args.revised} is no metal-only revision of {args.base}: "
                     f"{differing} of the base layers of {args.top} differ")
    elif failures:
        lines.append(f"FAIL masks: the layers of {args.revised} and {args.base} were not all named and compared")
    else:
        lines.append(f"PASS masks: every base layer of {args.top} equal in {args.revised} and {args.base}; "
                     f"{len(costs)} of {len(rows)} layers differ, none of them a base layer")

    titles = ("Layer", "Name", "Class", "Differs")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [titles] + rows]
    table = [rule, table[0], rule] + table[1:] + [rule]
    try:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as report:
            report.write(f".. Generated by checks/masks.py (make masks).\n\n"
                         f"Layers of {args.top}: {args.revised} against {args.base}\n\n")
            report.write("\n".join((table if rows else []) + [""] + lines) + "\n")
    except OSError as error:
        lines.append(f"FAIL masks: cannot write {args.report}: {error}")
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
