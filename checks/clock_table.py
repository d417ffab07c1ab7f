#!/usr/bin/env python3
"""Clock tree tables of flow/clock_table.tcl: the joined RST table, and the final revision against the base."""

import argparse
import sys

COLUMNS = [
    "clock", "branch", "register_sinks", "sram_sinks", "buffers", "inverters", "gates", "levels",
    "own_registers",
    "late_min", "late_max", "late_skew", "late_sram_min", "late_sram_max", "late_own_min", "late_own_max",
    "early_min", "early_max", "early_skew", "early_sram_min", "early_sram_max", "early_own_min",
    "early_own_max",
]
COUNTS = ["register_sinks", "sram_sinks", "buffers", "inverters", "gates", "levels", "own_registers"]
TIMES = COLUMNS[9:]
# Rounding of the script's one decimal
ROUNDING = 0.11


class TableError(Exception):
    pass


def time_groups(side):
    """Time columns of one side by the count that says whether they exist."""
    return {
        "register_sinks": [f"{side}_min", f"{side}_max", f"{side}_skew"],
        "sram_sinks": [f"{side}_sram_min", f"{side}_sram_max"],
        "own_registers": [f"{side}_own_min", f"{side}_own_max"],
    }


def parse_row(path, number, fields):
    if len(fields) != len(COLUMNS):
        raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
    row = dict(zip(COLUMNS, fields))
    for name in COUNTS:
        try:
            row[name] = int(row[name])
        except ValueError:
            raise TableError(f"{path}:{number}: {name} is '{row[name]}', not a count") from None
        if row[name] < 0:
            raise TableError(f"{path}:{number}: {name} is negative")
    for name in TIMES:
        if row[name] == "-":
            row[name] = None
            continue
        try:
            row[name] = float(row[name])
        except ValueError:
            raise TableError(f"{path}:{number}: {name} is '{row[name]}', not a time") from None
    for side in ("late", "early"):
        for count, names in time_groups(side).items():
            for name in names:
                if (row[count] > 0) != (row[name] is not None):
                    raise TableError(f"{path}:{number}: {name} does not match {count} = {row[count]}")
        for prefix in (f"{side}", f"{side}_sram", f"{side}_own"):
            low, high = row[f"{prefix}_min"], row[f"{prefix}_max"]
            if low is not None and low > high:
                raise TableError(f"{path}:{number}: {prefix}_min {low} is above {prefix}_max {high}")
        if row["register_sinks"] and abs(row[f"{side}_max"] - row[f"{side}_min"] - row[f"{side}_skew"]) > ROUNDING:
            raise TableError(f"{path}:{number}: {side}_skew is not {side}_max less {side}_min")
    return row


def check_clock(path, clock, rows):
    """The whole-clock row must be the union of its branch rows."""
    whole = rows.get((clock, "all"))
    branches = [row for (name, branch), row in rows.items() if name == clock and branch != "all"]
    if whole is None:
        raise TableError(f"{path}: {clock} has no 'all' row")
    if not branches:
        raise TableError(f"{path}: {clock} has no branch rows")
    for name in ("register_sinks", "sram_sinks", "buffers", "inverters", "gates"):
        total = sum(row[name] for row in branches)
        if total != whole[name]:
            raise TableError(f"{path}: {clock} {name} is {whole[name]} but its branches hold {total}")
    if max(row["levels"] for row in branches) != whole["levels"]:
        raise TableError(f"{path}: {clock} levels do not match its deepest branch")
    for side in ("late", "early"):
        for prefix in (f"{side}", f"{side}_sram"):
            lows = [row[f"{prefix}_min"] for row in branches if row[f"{prefix}_min"] is not None]
            highs = [row[f"{prefix}_max"] for row in branches if row[f"{prefix}_max"] is not None]
            if lows and (abs(min(lows) - whole[f"{prefix}_min"]) > ROUNDING
                         or abs(max(highs) - whole[f"{prefix}_max"]) > ROUNDING):
                raise TableError(f"{path}: {clock} {prefix} range is not that of its branches")


def load(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}") from None
    corner = None
    header = None
    rows = {}
    order = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if fields[0] == "corner":
                if len(fields) != 2 or not fields[1]:
                    raise TableError(f"{path}:{number}: corner line without a corner")
                corner = fields[1]
            continue
        if not line.strip():
            raise TableError(f"{path}:{number}: empty line")
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise TableError(f"{path}:{number}: unexpected columns: {' '.join(fields)}")
            header = fields
            continue
        row = parse_row(path, number, fields)
        key = (row["clock"], row["branch"])
        if key in rows:
            raise TableError(f"{path}:{number}: {key[0]} {key[1]} is given twice")
        rows[key] = row
        order.append(key)
    if corner is None:
        raise TableError(f"{path}: no corner line")
    if header is None or not rows:
        raise TableError(f"{path}: no table")
    for clock in sorted({clock for clock, _ in rows}):
        check_clock(path, clock, rows)
    return corner, rows, order


# Joined table

BRANCH_NAMES = {"all": "whole clock", "rest": "ungated rest"}
RST_COLUMNS = [
    ("Clock", lambda row, side: row["clock"]),
    ("Branch", lambda row, side: BRANCH_NAMES.get(row["branch"], row["branch"])),
    ("Corner", None),
    ("Register sinks", lambda row, side: str(row["register_sinks"])),
    ("SRAM clock pins", lambda row, side: str(row["sram_sinks"])),
    ("Buffers and inverters", lambda row, side: str(row["buffers"] + row["inverters"])),
    ("Levels", lambda row, side: str(row["levels"])),
    ("Insertion min", lambda row, side: row[f"{side}_min"]),
    ("Insertion max", lambda row, side: row[f"{side}_max"]),
    ("Skew", lambda row, side: row[f"{side}_skew"]),
    ("SRAM min", lambda row, side: row[f"{side}_sram_min"]),
    ("SRAM max", lambda row, side: row[f"{side}_sram_max"]),
    ("Own registers", lambda row, side: str(row["own_registers"])),
    ("Own registers min", lambda row, side: row[f"{side}_own_min"]),
    ("Own registers max", lambda row, side: row[f"{side}_own_max"]),
]


def cell(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.1f}"
    return value


def format_tables(arguments):
    tables = [load(path) for path in arguments.tables]
    corners = [corner for corner, _, _ in tables]
    if len(set(corners)) != len(corners):
        raise TableError(f"the tables repeat a corner: {' '.join(corners)}")
    _, first_rows, order = tables[0]
    for (corner, rows, _), path in zip(tables[1:], arguments.tables[1:]):
        if set(rows) != set(first_rows):
            raise TableError(f"{path} has other clocks or branches than {arguments.tables[0]}")
        for key in order:
            for name in COUNTS:
                if rows[key][name] != first_rows[key][name]:
                    raise TableError(f"{path}: {key[0]} {key[1]} {name} differs between corners")

    body = []
    for key in order:
        for corner, rows, _ in tables:
            line = []
            for title, value in RST_COLUMNS:
                line.append(corner if value is None else cell(value(rows[key], arguments.arrival)))
            body.append(line)
    titles = [title for title, _ in RST_COLUMNS]
    widths = [max(len(line[index]) for line in body + [titles]) for index in range(len(titles))]
    rule = "   " + " ".join("=" * width for width in widths)

    def text(line):
        return ("   " + " ".join(field.ljust(width) for field, width in zip(line, widths))).rstrip()

    sources = " and ".join(arguments.tables)
    lines = [
        f".. Generated by checks/clock_table.py format from {sources}, rebuilt by make clock-table.",
        "",
        f".. table:: Clock tree of the routed layout. {arguments.arrival.capitalize()} arrivals in ps at the clock "
        "pins, propagated from the clock port with the constraints' derates. Insertion delay and skew cover the "
        "register clock pins. An SRAM's own registers are those whose data reaches it or that it feeds "
        "through logic alone. Levels count buffers and inverters from the port.",
        "",
        rule,
        text(titles),
        rule,
    ]
    lines += [text(line) for line in body]
    lines += [rule, ""]
    output = "\n".join(lines)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)
    return 0


# Final revision against the base

def compare_tables(arguments):
    base_corner, base, base_order = load(arguments.base)
    final_corner, final, _ = load(arguments.final)
    if base_corner != final_corner:
        raise TableError(f"the base table is at {base_corner} and the final one at {final_corner}")
    missing = [f"{clock} {branch}" for clock, branch in base_order if (clock, branch) not in final]
    added = [f"{clock} {branch}" for clock, branch in final if (clock, branch) not in base]
    faults = [f"{name}: branch missing in the final revision" for name in missing]
    faults += [f"{name}: branch new in the final revision" for name in added]

    extra_sinks = 0
    largest = 0.0
    for key in base_order:
        if key not in final:
            continue
        name = f"{key[0]} {key[1]}"
        before, after = base[key], final[key]
        for column in ("sram_sinks", "buffers", "inverters", "gates", "levels"):
            if before[column] != after[column]:
                faults.append(f"{name}: {column} {before[column]} -> {after[column]}")
        for column in ("register_sinks", "own_registers"):
            grown = after[column] - before[column]
            if grown < 0 or grown > arguments.extra_sinks:
                faults.append(f"{name}: {column} {before[column]} -> {after[column]}, "
                              f"allowed 0 to {arguments.extra_sinks} more")
        if key[1] != "all":
            extra_sinks += after["register_sinks"] - before["register_sinks"]
        for column in TIMES:
            if before[column] is None or after[column] is None:
                continue
            moved = after[column] - before[column]
            largest = max(largest, abs(moved))
            if abs(moved) > arguments.tolerance:
                faults.append(f"{name}: {column} {before[column]:.1f} -> {after[column]:.1f} ps, "
                              f"moved {moved:+.1f} beyond {arguments.tolerance:.1f}")
    if extra_sinks > arguments.extra_sinks:
        faults.append(f"{extra_sinks} register sinks added in all, allowed {arguments.extra_sinks}")

    print(f"{base_corner}: {len(base_order)} rows, register sinks {extra_sinks:+d}, "
          f"largest move {largest:.1f} ps against a tolerance of {arguments.tolerance:.1f} ps")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"the final revision's clock tree differs from the base at {base_corner} in {len(faults)} figures")
        return 1
    print(f"the final revision's clock tree matches the base at {base_corner}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("format", help="join the corners' tables into one RST table")
    joined.add_argument("tables", nargs="+", help="one table a corner, in the order of the rows")
    joined.add_argument("--arrival", choices=("late", "early"), default="late")
    joined.add_argument("-o", "--output")
    compared = commands.add_parser("compare", help="the final revision's table against the base's")
    compared.add_argument("--base", required=True)
    compared.add_argument("--final", required=True)
    compared.add_argument("--extra-sinks", type=int, required=True)
    compared.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()
    try:
        if arguments.command == "format":
            return format_tables(arguments)
        return compare_tables(arguments)
    except TableError as error:
        print(f"clock table: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
