#!/usr/bin/env python3
"""Rules of a leakage recovery, and its table of leakage and slack by cell class."""

import argparse
import re
import sys

KEPT_CLASSES = {"clock", "synchronizer", "spare", "eco_path"}
CLASSES = ["clock", "synchronizer", "spare", "eco_path", "flop", "flop_inverter", "hold", "port", "logic"]
# Spares keep their masters by name too, whatever class a recovery gave them
SPARE_PREFIX = "spare_"
FLAVOURS = ["SL", "L", "R"]
FLAVOUR_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_resized(path):
    lines = read_lines(path)
    if not lines or lines[0] != "cell\tclass\tfrom\tto":
        raise CheckError(f"{path}: no header line 'cell class from to'")
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
        name, cell_class, source, target = fields
        if cell_class not in CLASSES:
            raise CheckError(f"{path}:{number}: unknown class {cell_class}")
        if name in cells:
            raise CheckError(f"{path}:{number}: cell {name} is listed twice")
        cells[name] = (cell_class, source, target)
    return cells


def read_leakage(path):
    rows = {}
    total = None
    near = None
    corner = None
    lines = read_lines(path)
    if not lines or not lines[0].startswith("class\tvt\tcells\tleakage_uw"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if fields[0] == "total" and len(fields) == 6:
                total = (int(fields[2]), float(fields[3]), float(fields[4]))
            elif fields[0] == "endpoints_below" and len(fields) == 4:
                near = [int(field.split()[1]) for field in fields[1:]]
            elif fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] in CLASSES and fields[1] in FLAVOURS and len(fields) == 6:
                rows[(fields[0], fields[1])] = (int(fields[2]), float(fields[3]), float(fields[4]), int(fields[5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if total is None or near is None or corner is None:
        raise CheckError(f"{path}: the total, endpoint or corner line is missing")
    class_sum = sum(row[1] for row in rows.values())
    if abs(class_sum - total[1]) > 1e-3 * max(total[1], 1e-9) + 1e-3:
        raise CheckError(f"{path}: classes add up to {class_sum:.4f} uW, the total line gives {total[1]:.4f}")
    return {"rows": rows, "total": total, "near": near, "corner": corner}


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if not slacks:
        raise CheckError(f"{path}: no endpoints")
    return slacks


def check_swaps(cells):
    failures = []
    counts = {}
    for name, (cell_class, source, target) in sorted(cells.items()):
        source_match = FLAVOUR_PATTERN.match(source)
        target_match = FLAVOUR_PATTERN.match(target)
        if not source_match or not target_match:
            failures.append(f"{name}: {source} to {target} is no swap between kit flavours")
            continue
        if source_match.group(1) != target_match.group(1):
            failures.append(f"{name}: {source} to {target} changes the cell, not its flavour")
        if FLAVOURS.index(target_match.group(2)) <= FLAVOURS.index(source_match.group(2)):
            failures.append(f"{name}: {source} to {target} does not raise the threshold voltage")
        if cell_class in KEPT_CLASSES:
            failures.append(f"{name}: a {cell_class} cell is kept, and was swapped")
        elif name.startswith(SPARE_PREFIX):
            failures.append(f"{name}: a spare cell changed master, as a {cell_class} cell")
        counts[cell_class] = counts.get(cell_class, 0) + 1
    return failures, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--resized", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-typical", required=True)
    parser.add_argument("--after-typical", required=True)
    parser.add_argument("--setup-before", required=True)
    parser.add_argument("--setup-after", required=True)
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--drift", type=float, required=True)
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--table")
    arguments = parser.parse_args()

    try:
        cells = read_resized(arguments.resized)
        before = read_leakage(arguments.before)
        after = read_leakage(arguments.after)
        before_typical = read_leakage(arguments.before_typical)
        after_typical = read_leakage(arguments.after_typical)
        setup_before = read_slacks(arguments.setup_before)
        setup_after = read_slacks(arguments.setup_after)
    except CheckError as error:
        print(f"FAIL recovery: {error}")
        return 1
    for data, corner in ((before, "SS"), (after, "SS"), (before_typical, "TT"), (after_typical, "TT")):
        if data["corner"] != corner:
            print(f"FAIL recovery: a {data['corner']} table was given for {corner}")
            return 1

    failures, counts = check_swaps(cells)

    for cell_class in KEPT_CLASSES:
        for flavour in FLAVOURS:
            old = before["rows"].get((cell_class, flavour), (0, 0.0, 0.0, 0))
            new = after["rows"].get((cell_class, flavour), (0, 0.0, 0.0, 0))
            if old[0] != new[0] or abs(old[1] - new[1]) > 1e-3 * max(old[1], 1e-6):
                failures.append(f"kept class {cell_class} {flavour} changed: {old[0]} cells {old[1]:.4f} uW "
                                f"before, {new[0]} cells {new[1]:.4f} uW after")

    saved_pct = 100.0 * (1.0 - after["total"][1] / before["total"][1])
    if saved_pct < arguments.target_pct:
        failures.append(f"leakage at SS fell by {saved_pct:.1f}%, under the target of {arguments.target_pct:.0f}%")

    under = []
    for endpoint, slack in setup_after.items():
        floor = arguments.guard
        if endpoint in setup_before:
            floor = min(arguments.guard, setup_before[endpoint] - arguments.drift)
        if slack < floor:
            under.append((slack, endpoint, floor))
    for slack, endpoint, floor in sorted(under)[:10]:
        failures.append(f"setup at {endpoint} is {slack:.2f} ps, under its floor of {floor:.2f} ps")
    missing = sorted(set(setup_before) - set(setup_after))
    if missing:
        failures.append(f"{len(missing)} endpoints of the 1.1 layout have no slack after the recovery, "
                        f"first {missing[0]}")

    typical_pct = 100.0 * (1.0 - after_typical["total"][1] / before_typical["total"][1])
    within = [sum(1 for slack in slacks.values() if slack < 10.0) for slacks in (setup_before, setup_after)]
    within_guard = [sum(1 for slack in slacks.values() if slack < arguments.guard)
                    for slacks in (setup_before, setup_after)]
    within_wall = [sum(1 for slack in slacks.values() if slack < arguments.guard + 10.0)
                   for slacks in (setup_before, setup_after)]
    print(f"recovery {arguments.revision}: {len(cells)} cells resized, leakage SS {before['total'][1]:.2f} to "
          f"{after['total'][1]:.2f} uW ({saved_pct:.1f}% less), TT {before_typical['total'][1]:.2f} to "
          f"{after_typical['total'][1]:.2f} uW ({typical_pct:.1f}% less)")
    print(f"recovery {arguments.revision}: worst setup at SS {min(setup_before.values()):.2f} to "
          f"{min(setup_after.values()):.2f} ps; endpoints under 10 ps {within[0]} to {within[1]}, under the "
          f"{arguments.guard:g} ps guard band {within_guard[0]} to {within_guard[1]}, within 10 ps above it "
          f"{within_wall[0] - within_guard[0]} to {within_wall[1] - within_guard[1]}")

    if arguments.table:
        write_table(arguments, cells, counts, before, after, before_typical, after_typical, saved_pct,
                    typical_pct, setup_before, setup_after, within, within_guard, within_wall)

    for failure in failures:
        print(f"FAIL recovery: {failure}")
    if failures:
        return 1
    print(f"recovery {arguments.revision}: every rule holds")
    return 0


def class_leakage(data, cell_class):
    return sum(data["rows"].get((cell_class, flavour), (0, 0.0))[1] for flavour in FLAVOURS)


def class_cells(data, cell_class, flavour=None):
    flavours = FLAVOURS if flavour is None else [flavour]
    return sum(data["rows"].get((cell_class, each), (0,))[0] for each in flavours)


def write_table(arguments, cells, counts, before, after, before_typical, after_typical, saved_pct,
                typical_pct, setup_before, setup_after, within, within_guard, within_wall):
    header = ("Class", "Cells", "Resized", "SLVT/LVT before", "SLVT/LVT after", "SS before (uW)",
              "SS after (uW)", "TT before (uW)", "TT after (uW)")
    rows = []
    for cell_class in CLASSES:
        if cell_class in ("spare", "eco_path") and not class_cells(before, cell_class) and not class_cells(after, cell_class):
            continue
        rows.append((cell_class.replace("_", " "), str(class_cells(before, cell_class)),
                     str(counts.get(cell_class, 0)),
                     f"{class_cells(before, cell_class, 'SL')}/{class_cells(before, cell_class, 'L')}",
                     f"{class_cells(after, cell_class, 'SL')}/{class_cells(after, cell_class, 'L')}",
                     f"{class_leakage(before, cell_class):.2f}", f"{class_leakage(after, cell_class):.2f}",
                     f"{class_leakage(before_typical, cell_class):.2f}",
                     f"{class_leakage(after_typical, cell_class):.2f}"))
    rows.append(("total", str(before["total"][0]), str(len(cells)),
                 f"{sum(class_cells(before, c, 'SL') for c in CLASSES)}/{sum(class_cells(before, c, 'L') for c in CLASSES)}",
                 f"{sum(class_cells(after, c, 'SL') for c in CLASSES)}/{sum(class_cells(after, c, 'L') for c in CLASSES)}",
                 f"{before['total'][1]:.2f}", f"{after['total'][1]:.2f}",
                 f"{before_typical['total'][1]:.2f}", f"{after_typical['total'][1]:.2f}"))
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by checks/recovery.py from the layouts of revision {arguments.revision} "
             f"(make {arguments.revision}-recovery-check).", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines += [rule, "",
              f"Leakage falls by {saved_pct:.1f}% at SS and {typical_pct:.1f}% at TT. The worst setup slack at SS "
              f"goes from {min(setup_before.values()):.1f} ps to {min(setup_after.values()):.1f} ps; "
              f"{within[0]} endpoints lie within 10 ps of zero before and {within[1]} after, and "
              f"{within_guard[0]} before and {within_guard[1]} after lie under the {arguments.guard:g} ps guard band, "
              f"which they may where they were under it before. Within 10 ps above the band lie "
              f"{within_wall[0] - within_guard[0]} endpoints before and {within_wall[1] - within_guard[1]} after.", ""]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
