#!/usr/bin/env python3
"""SLVT share of the final netlist and outline of the final DEF."""

import argparse
import collections
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FLAVORS = ("R", "L", "SL")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def read_lef(paths):
    """Masters as name to (class, width, height) and sites as name to (width, height), in um."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = ["", 0.0, 0.0]
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name][0] = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name][1:] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and words[1:2] == [name]:
                    kind = name = None
    if not masters:
        raise CheckError("no LEF macros read")
    return {name: tuple(value) for name, value in masters.items()}, sites


def kind_of(master, masters):
    if master not in masters:
        raise CheckError(f"master {master} is in no LEF given")
    cell_class = masters[master][0]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class.startswith(PHYSICAL_CLASSES):
        return "physical"
    if cell_class.startswith("CORE"):
        return "logic"
    raise CheckError(f"master {master} has class {cell_class or 'none'}")


def flavor_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise CheckError(f"standard cell {master} has no threshold flavor in its name")
    return match.group(1)


def netlist_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist has one")
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = []
    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"cannot read statement '{statement[:60]}'")
        masters.append(match.group(1))
    if not masters:
        raise CheckError(f"no instances in {path}")
    return masters


def check_slvt(args):
    masters, _ = read_lef(args.lef)
    counts = collections.Counter()
    physical = 0
    macros = 0
    for master in netlist_masters(args.netlist):
        kind = kind_of(master, masters)
        if kind == "physical":
            physical += 1
        elif kind == "macro":
            macros += 1
        else:
            counts[flavor_of(master)] += 1
    total = sum(counts.values())
    print(f"netlist {args.netlist}")
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor in FLAVORS:
        print(f"{flavor:8} {counts[flavor]:8d} {100.0 * counts[flavor] / total:7.2f}%")
    print(f"{'all':8} {total:8d}")
    print(f"left out: {physical} physical-only cells, {macros} macros")
    share = counts["SL"] / total
    if share > args.limit:
        print(f"FAIL slvt_share: {100 * share:.2f}% of standard cells are SLVT, limit {100 * args.limit:.0f}%")
        return 1
    print(f"PASS slvt_share: {100 * share:.2f}% of standard cells are SLVT, limit {100 * args.limit:.0f}%")
    return 0


def read_def(path):
    """Units, die outline points, row boxes and component masters of a DEF."""
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "-" and len(words) >= 3:
                    components.append(words[2])
                elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not rows:
        raise CheckError(f"{path} has no rows")
    if not components:
        raise CheckError(f"{path} has no components")
    return units, die, rows, components


def die_box(points):
    """The die as (x0, y0, x1, y1) if its outline is a rectangle, else None."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
    if len(points) == 4:
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        corners = {(x, y) for x in xs for y in ys}
        if len(xs) == 2 and len(ys) == 2 and set(points) == corners:
            return xs[0], ys[0], xs[1], ys[1]
    return None


def check_outline(args):
    masters, sites = read_lef(args.lef)
    units, points, rows, components = read_def(args.def_file)
    failures = 0

    # Die outline
    box = die_box(points)
    if box is None:
        print(f"FAIL outline_rectangle: DIEAREA has {len(points)} points {points[:6]}, not a rectangle")
        return 1
    width = (box[2] - box[0]) / units
    height = (box[3] - box[1]) / units
    ratio = width / height
    print(f"die: {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    print("PASS outline_rectangle: DIEAREA is a rectangle")
    if width > height:
        print(f"PASS outline_long_edges: north and south edges ({width:.3f} um) are the long ones")
    else:
        print(f"FAIL outline_long_edges: width {width:.3f} um is not greater than height {height:.3f} um")
        failures += 1
    aspect = max(width, height) / min(width, height)
    low, high = args.aspect
    if low <= aspect <= high:
        print(f"PASS outline_aspect: {aspect:.3f} to 1, allowed {low} to {high}")
    else:
        print(f"FAIL outline_aspect: {aspect:.3f} to 1, allowed {low} to {high}")
        failures += 1

    # Core and utilization
    # The core is the box around every standard-cell row, which is what the placer fills.
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF given")
        site_width, site_height = sites[site]
        right = x + (count_x - 1) * step_x + round(site_width * units)
        top = y + (count_y - 1) * step_y + round(site_height * units)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    core_width = (x1 - x0) / units
    core_height = (y1 - y0) / units
    core_area = core_width * core_height
    areas = collections.Counter()
    for master in components:
        kind = kind_of(master, masters)
        areas[kind] += masters[master][1] * masters[master][2]
    utilization = (areas["logic"] + areas["macro"]) / core_area
    print(f"core: {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2, aspect {core_width / core_height:.3f}")
    print(f"cells {areas['logic']:.1f} um2, macros {areas['macro']:.1f} um2, "
          f"physical-only {areas['physical']:.1f} um2 (left out)")
    print(f"utilization: {100 * utilization:.1f}% of the core (cells and macros; floorplan target 52%)")
    if not 0.0 < utilization <= 1.0:
        print(f"FAIL outline_utilization: {100 * utilization:.1f}% is not a possible fill of the core")
        failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="SLVT share of the standard cells of a netlist")
    slvt.add_argument("netlist")
    slvt.add_argument("--lef", action="append", required=True)
    slvt.add_argument("--limit", type=float, required=True, help="largest SLVT share, as a fraction")
    outline = commands.add_parser("outline", help="die outline and core utilization of a DEF")
    outline.add_argument("def_file", metavar="def")
    outline.add_argument("--lef", action="append", required=True)
    outline.add_argument("--aspect", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    args = parser.parse_args()
    try:
        status = check_slvt(args) if args.command == "slvt" else check_outline(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
