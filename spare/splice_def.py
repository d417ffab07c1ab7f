#!/usr/bin/env python3
"""Wiring of the touched nets, from the scratch routing DEF into the patched DEF."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(path):
    """Header lines, entries of the NETS section by name (in order), and the trailer."""
    head, entries, tail = [], {}, []
    order = []
    section = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    if current is not None:
                        raise ValueError(f"{path}: net {current[0]} has no closing semicolon")
                    section = "tail"
                    tail.append(line)
                    continue
                if current is None:
                    match = re.match(r"^\s*-\s+(\S+)", line)
                    if not match:
                        raise ValueError(f"{path}: unreadable line in NETS: {line.strip()}")
                    current = [match.group(1), []]
                current[1].append(line)
                if line.rstrip().endswith(";"):
                    entries[current[0]] = current[1]
                    order.append(current[0])
                    current = None
            else:
                tail.append(line)
    if section != "tail":
        raise ValueError(f"{path}: no complete NETS section")
    return head, order, entries, tail


def connections(lines):
    text = " ".join(line for line in lines if "+ ROUTED" not in line and "NEW " not in line)
    text = text.split("+", 1)[0]
    return sorted(CONNECTION.findall(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    head, order, entries, tail = net_entries(options.patched)
    _, _, routed, _ = net_entries(options.routed)

    def_names = {name.replace("\\", ""): name for name in entries}
    failures = []
    spliced = 0
    for name in touched:
        def_name = def_names.get(name.replace("\\", ""))
        if def_name is None or def_name not in routed:
            failures.append(f"touched net {name} is missing from the patched or the routed DEF")
            continue
        if connections(entries[def_name]) != connections(routed[def_name]):
            failures.append(f"touched net {name} connects other pins in the routed DEF")
            continue
        if len(connections(routed[def_name])) > 1 and not any("ROUTED" in line for line in routed[def_name]):
            failures.append(f"touched net {name} has no wiring in the routed DEF")
            continue
        entries[def_name] = routed[def_name]
        spliced += 1
    for line in failures:
        print(f"FAIL splice: {line}")
    if failures:
        return 1
    with open(options.output, "w") as output:
        output.writelines(head)
        for name in order:
            output.writelines(entries[name])
        output.writelines(tail)
    print(f"splice: wiring of {spliced} touched nets taken into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
