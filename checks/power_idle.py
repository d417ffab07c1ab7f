#!/usr/bin/env python3
"""Disarmed-idle against full-load standard-cell power: cell models, windows and verdict."""

import argparse
import os
import re
import sys

from cells import PHYSICAL_CLASSES, CheckError, read_lef

WINDOWS = ("idle", "load")
GROUPS = ("Sequential", "Combinational", "Clock")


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
    values = {}
    with open(path) as result:
        for line in result:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = float(words[1])
    needed = ["pins_annotated", "pins_total", "drivers_unparasitic", "nets", "duration_ns"]
    needed += [f"{group}_{part}" for group in GROUPS + ("Macro",) for part in ("internal", "switching", "leakage")]
    missing = [key for key in needed if key not in values]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return values


def judge(args):
    failures = 0
    results = {"idle": read_power(args.idle), "load": read_power(args.load)}
    cell_power = {}
    print(f"{'window':8} {'group':14} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
    for window, values in results.items():
        cell_power[window] = 0.0
        for group in GROUPS:
            parts = [1e3 * values[f"{group}_{part}"] for part in ("internal", "switching", "leakage")]
            cell_power[window] += sum(parts)
            print(f"{window:8} {group:14} {parts[0]:10.4f} {parts[1]:10.4f} {parts[2]:10.4f} {sum(parts):10.4f}")
        macro = 1e3 * sum(values[f"Macro_{part}"] for part in ("internal", "switching", "leakage"))
        print(f"{window:8} {'cells':14} {'':32} {cell_power[window]:10.4f}")
        print(f"{window:8} {'macros':14} {'':32} {macro:10.4f}  estimate, left out")

    # Idle cell power by source
    idle = {key: 1e3 * value for key, value in results["idle"].items()}
    shares = {
        "clock tree": idle["Clock_internal"] + idle["Clock_switching"],
        "flops": idle["Sequential_internal"] + idle["Sequential_switching"],
        "logic": idle["Combinational_internal"] + idle["Combinational_switching"],
        "leakage": sum(idle[f"{group}_leakage"] for group in GROUPS),
    }
    total = sum(shares.values())
    print("idle cells: " + ", ".join(
        f"{name} {value:.4f} mW ({100 * value / total if total else 0.0:.0f}%)" for name, value in shares.items()))

    for window, values in results.items():
        fraction = values["pins_annotated"] / values["pins_total"] if values["pins_total"] else 0.0
        text = (f"{window} activity annotates {int(values['pins_annotated'])} of {int(values['pins_total'])} pins "
                f"({100 * fraction:.2f}%, at least {100 * args.annotation_min:.0f}%) over {values['duration_ns']:.1f} ns")
        if fraction < args.annotation_min:
            print(f"FAIL annotation_{window}: {text}")
            failures += 1
        else:
            print(f"PASS annotation_{window}: {text}")
        unparasitic = int(values["drivers_unparasitic"])
        print(f"note: {unparasitic} of {int(values['nets'])} nets have no extracted parasitics")

    if cell_power["load"] <= 0.0:
        print("FAIL idle_ratio: no load power")
        return 1
    ratio = cell_power["idle"] / cell_power["load"]
    text = (f"disarmed idle {cell_power['idle']:.3f} mW is {100 * ratio:.2f}% of full load "
            f"{cell_power['load']:.3f} mW, limit {100 * args.ratio_max:.0f}%")
    if ratio > args.ratio_max:
        print(f"FAIL idle_ratio: {text}")
        failures += 1
    else:
        print(f"PASS idle_ratio: {text}")
    return 1 if failures else 0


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
    verdict = commands.add_parser("judge", help="annotation and idle-to-load ratio")
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--load", required=True)
    verdict.add_argument("--ratio-max", type=float, required=True)
    verdict.add_argument("--annotation-min", type=float, required=True)
    args = parser.parse_args()
    actions = {"models": write_models, "windows": find_windows, "confirm": confirm_window, "judge": judge}
    try:
        return actions[args.command](args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
