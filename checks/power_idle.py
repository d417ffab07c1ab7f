#!/usr/bin/env python3
"""Disarmed-idle against full-load standard-cell power: cell models, windows, verdict and table."""

import argparse
import os
import re
import sys
import tomllib

from cells import PHYSICAL_CLASSES, CheckError, read_lef

WINDOWS = ("idle", "load")
GROUPS = ("Sequential", "Combinational", "Clock")
PARTS = ("internal", "switching", "leakage")


def write_models(args):
    """Simulation models of every flavor, from the kit's RVT models, and empty physical cells."""
    os.makedirs(args.out, exist_ok=True)
    text = ""
    for path in args.models:
        with open(path) as model:
            text += model.read() + "\n"
    modeled = set(re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\b", text, re.M))
    if not modeled:
        raise CheckError("no RVT cell models read")
    for flavor in ("R", "L", "SL"):
        with open(os.path.join(args.out, f"cells_{flavor}.v"), "w") as out:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))

    # Fill, taps and decaps have no function, so their models are empty.
    masters, _ = read_lef(args.lef)
    physical = sorted(name for name, (cell_class, _, _) in masters.items()
                      if cell_class.startswith(PHYSICAL_CLASSES))
    with open(os.path.join(args.out, "physical.v"), "w") as out:
        for name in physical:
            out.write(f"module {name};\nendmodule\n")
    print(f"{len(modeled)} cell models in 3 flavors, {len(physical)} empty physical cells")
    return 0


def figures(log_path):
    found = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def find_windows(args):
    """The windows that the workload test prints, a line each: name, start and end in ns, then in ps."""
    found = figures(args.log)
    lines = []
    for window in WINDOWS:
        try:
            start = found[f"{window}_start_ns"]
            end = found[f"{window}_end_ns"]
            start_ps = round(float(start) * 1000)
            end_ps = round(float(end) * 1000)
        except (KeyError, ValueError):
            raise CheckError(f"{args.log} gives no {window} window")
        if end_ps <= start_ps:
            raise CheckError(f"{window} window ends at {end} ns, before its start at {start} ns")
        lines.append(f"{window} {start} {end} {start_ps} {end_ps}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def read_windows(path):
    windows = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) == 5 and words[0] in WINDOWS:
                windows[words[0]] = (words[1], words[2])
    return windows


def confirm_window(args):
    """The gate-level run must open its window where the reference run did, and close it on time."""
    start, end = read_windows(args.windows)[args.window]
    found = figures(args.log)
    gate_start = found.get(f"{args.window}_start_ns")
    if gate_start != start:
        raise CheckError(f"the gate-level run starts the {args.window} window at {gate_start} ns, "
                         f"the reference run at {start} ns")
    with open(args.log) as log:
        text = log.read()
    trouble = re.search(r"^.*(BENCH FAIL|\berror\b|\bfatal\b).*$", text, re.M | re.I)
    if trouble:
        raise CheckError(f"the gate-level run reports '{trouble.group(0).strip()}'")
    closed = re.search(r"^activity window closed at (\S+) ns", text, re.M)
    if not closed or float(closed.group(1)) != float(end):
        raise CheckError(f"the gate-level run did not close the {args.window} window at {end} ns")
    print(f"{args.window} window {start} to {end} ns, the same at gate level")
    if args.saif:
        unknown_note(args.saif, args.window)
    return 0


def unknown_note(path, window):
    """Nets that stay unknown over most of the window, from the simulator's own state times."""
    duration = None
    nets = 0
    unknown = 0
    with open(path) as saif:
        for line in saif:
            match = re.search(r"\(DURATION (\d+)\)", line)
            if match:
                duration = int(match.group(1))
            match = re.search(r"\(TX (\d+)\)", line)
            if match and line.startswith("(") and not line.startswith("(INSTANCE"):
                nets += 1
                if duration and 2 * int(match.group(1)) > duration:
                    unknown += 1
    if not duration or not nets:
        raise CheckError(f"{path} holds no net states")
    print(f"note: {unknown} of {nets} nets are unknown for more than half of the {window} window")


def read_power(path):
    """One result of checks/power_idle.tcl: the corner, then a number a line."""
    values = {}
    with open(path) as result:
        for number, line in enumerate(result, 1):
            words = line.split()
            if len(words) != 2:
                raise CheckError(f"{path} line {number} is not a name and a value: {line.strip()}")
            if words[0] == "corner":
                values["corner"] = words[1]
            else:
                values[words[0]] = float(words[1])
    needed = ["corner", "pins_annotated", "pins_total", "drivers_unparasitic", "nets", "duration_ns"]
    needed += [f"{group}_{part}" for group in GROUPS + ("Macro",) for part in PARTS]
    missing = [key for key in needed if key not in values]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return values


def read_corners(corners):
    """Idle and load results by corner, each checked against the corner it is given for."""
    results = {}
    for corner, idle_path, load_path in corners:
        if corner in results:
            raise CheckError(f"corner {corner} is given twice")
        results[corner] = {}
        for window, path in (("idle", idle_path), ("load", load_path)):
            values = read_power(path)
            if values["corner"] != corner:
                raise CheckError(f"{path} holds results of corner {values['corner']}, not of {corner}")
            results[corner][window] = values
    return results


def milliwatts(values, group):
    return 1e3 * sum(values[f"{group}_{part}"] for part in PARTS)


def cell_milliwatts(values):
    return sum(milliwatts(values, group) for group in GROUPS)


def ratios(results):
    """Idle against load cell power at each corner, and the corner where it is worst."""
    found = {}
    for corner, windows in results.items():
        idle = cell_milliwatts(windows["idle"])
        load = cell_milliwatts(windows["load"])
        if load <= 0.0:
            raise CheckError(f"no load power at {corner}")
        found[corner] = (idle, load, idle / load)
    worst = max(found, key=lambda corner: found[corner][2])
    return found, worst


def judge(args):
    failures = 0
    results = read_corners(args.corner)
    print(f"{'corner':6} {'window':8} {'group':14} {'internal':>10} {'switching':>10} {'leakage':>10} "
          f"{'total':>10}  (mW)")
    for corner, windows in results.items():
        for window in WINDOWS:
            values = windows[window]
            for group in GROUPS:
                parts = [1e3 * values[f"{group}_{part}"] for part in PARTS]
                print(f"{corner:6} {window:8} {group:14} {parts[0]:10.4f} {parts[1]:10.4f} {parts[2]:10.4f} "
                      f"{sum(parts):10.4f}")
            print(f"{corner:6} {window:8} {'cells':14} {'':32} {cell_milliwatts(values):10.4f}")
            print(f"{corner:6} {window:8} {'macros':14} {'':32} {milliwatts(values, 'Macro'):10.4f}  "
                  f"Liberty, left out")

    # Idle cell power by source
    for corner, windows in results.items():
        idle = {key: 1e3 * value for key, value in windows["idle"].items() if key != "corner"}
        shares = {
            "clock tree": idle["Clock_internal"] + idle["Clock_switching"],
            "flops": idle["Sequential_internal"] + idle["Sequential_switching"],
            "logic": idle["Combinational_internal"] + idle["Combinational_switching"],
            "leakage": sum(idle[f"{group}_leakage"] for group in GROUPS),
        }
        total = sum(shares.values())
        print(f"idle cells at {corner}: " + ", ".join(
            f"{name} {value:.4f} mW ({100 * value / total if total else 0.0:.0f}%)" for name, value in shares.items()))

    for corner, windows in results.items():
        for window in WINDOWS:
            values = windows[window]
            name = f"annotation_{window}_{corner}"
            fraction = values["pins_annotated"] / values["pins_total"] if values["pins_total"] else 0.0
            text = (f"{window} activity annotates {int(values['pins_annotated'])} of {int(values['pins_total'])} "
                    f"pins at {corner} ({100 * fraction:.2f}%, at least {100 * args.annotation_min:.0f}%) "
                    f"over {values['duration_ns']:.1f} ns")
            if fraction < args.annotation_min:
                print(f"FAIL {name}: {text}")
                failures += 1
            else:
                print(f"PASS {name}: {text}")
            print(f"note: {int(values['drivers_unparasitic'])} of {int(values['nets'])} nets have no "
                  f"extracted parasitics")

    # The ratio counts standard cells only, judged where it is highest.
    found, worst = ratios(results)
    idle, load, ratio = found[worst]
    others = "; ".join(f"{corner}: {100 * found[corner][2]:.2f}%, {found[corner][0]:.3f} of "
                       f"{found[corner][1]:.3f} mW" for corner in found if corner != worst)
    where = f"at {worst}, the worst corner" if others else f"at {worst}, the only corner given"
    text = (f"{where}, disarmed idle {idle:.3f} mW is {100 * ratio:.2f}% of full load {load:.3f} mW, "
            f"limit {100 * args.ratio_max:.0f}%")
    if others:
        text += f" ({others})"
    if ratio > args.ratio_max:
        print(f"FAIL idle_ratio: {text}")
        failures += 1
    else:
        print(f"PASS idle_ratio: {text}")
    return 1 if failures else 0


def macro_estimates(limits_path, results):
    """The sign-off's SRAM loads times the instances of each master, the same in every result."""
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    loads = limits.get("power", {}).get("macro_mw")
    if not isinstance(loads, dict):
        raise CheckError(f"{limits_path} has no [power] macro_mw")
    counts = None
    for corner, windows in results.items():
        for window, values in windows.items():
            found = {key[len("instances_"):]: int(value) for key, value in values.items()
                     if key.startswith("instances_")}
            if counts is None:
                counts = found
            elif found != counts:
                raise CheckError(f"the {window} result at {corner} counts other SRAMs than the first result")
            if not found and milliwatts(values, "Macro") > 0.0:
                raise CheckError(f"the {window} result at {corner} has macro power but names no SRAM")
    unpriced = sorted(set(counts) - set(loads))
    if unpriced:
        raise CheckError(f"{limits_path} gives no load for {', '.join(unpriced)}")
    return {master: (count, float(loads[master])) for master, count in sorted(counts.items())}


def write_table(args):
    """RST table of both windows at every corner, with the SRAM estimates, and the idle ratios."""
    results = read_corners(args.corner)
    estimates = macro_estimates(args.limits, results)
    estimate = sum(count * load for count, load in estimates.values())
    columns = [(window, corner) for window in ("load", "idle") for corner in results]
    rows = [(group, lambda values, group=group: milliwatts(values, group)) for group in GROUPS]
    rows += [
        ("Cells total", cell_milliwatts),
        ("Macro (Liberty)", lambda values: milliwatts(values, "Macro")),
        ("Macro (estimate)", lambda values: estimate),
        ("Total", lambda values: cell_milliwatts(values) + milliwatts(values, "Macro") + estimate),
    ]

    lines = [
        ".. Generated by checks/power_idle.py (make power-table) from the power check's results.",
        "",
        f"Power of the {args.revision} revision",
        "-" * len(f"Power of the {args.revision} revision"),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - mW",
    ]
    lines += [f"     - {window.capitalize()} {corner}" for window, corner in columns]
    for name, value_of in rows:
        lines.append(f"   * - {name}")
        lines += [f"     - {value_of(results[corner][window]):.3f}" for window, corner in columns]

    durations = {window: results[next(iter(results))][window]["duration_ns"] for window in WINDOWS}
    sram_text = ", ".join(f"{count} x {master} at {load:g} mW" for master, (count, load) in estimates.items())
    lines += [
        "",
        f"The load window lasts {durations['load']:.1f} ns and the idle window {durations['idle']:.1f} ns of "
        f"the workload run. The estimate is the sign-off's SRAM load ({sram_text}), added in every window.",
        "",
    ]
    found, worst = ratios(results)
    for corner, (idle, load, ratio) in found.items():
        verdict = ""
        if corner == worst:
            verdict = ", the judged corner, " + ("within" if ratio <= args.ratio_max else "above")
            verdict += f" the limit of {100 * args.ratio_max:.0f}%"
        lines.append(f"- Idle ratio at {corner}, cells only: {idle:.3f} of {load:.3f} mW, "
                     f"{100 * ratio:.2f}%{verdict}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rows)} rows, {len(columns)} columns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="gate-level simulation models of the kit's cells")
    models.add_argument("--out", required=True)
    models.add_argument("--lef", action="append", required=True)
    models.add_argument("models", nargs="+")
    windows = commands.add_parser("windows", help="activity windows from the reference run's log")
    windows.add_argument("log")
    windows.add_argument("--out", required=True)
    confirm = commands.add_parser("confirm", help="gate-level run against the reference windows")
    confirm.add_argument("window", choices=WINDOWS)
    confirm.add_argument("log")
    confirm.add_argument("--windows", required=True)
    confirm.add_argument("--saif", help="the run's state times, for a note on unknown nets")
    verdict = commands.add_parser("judge", help="annotation and idle-to-load ratio at the worst corner")
    verdict.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "IDLE", "LOAD"))
    verdict.add_argument("--ratio-max", type=float, required=True)
    verdict.add_argument("--annotation-min", type=float, required=True)
    table = commands.add_parser("table", help="RST table of both windows at every corner")
    table.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "IDLE", "LOAD"))
    table.add_argument("--revision", required=True)
    table.add_argument("--limits", required=True, help="the sign-off limits with [power] macro_mw")
    table.add_argument("--ratio-max", type=float, required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    actions = {"models": write_models, "windows": find_windows, "confirm": confirm_window, "judge": judge,
               "table": write_table}
    try:
        return actions[args.command](args)
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
