#!/usr/bin/env python3
"""Bound of the metal-only change's rerouted nets: the nets that its netlist change touches or removes."""

import argparse
import re
import sys

BEGIN = "# BEGIN spare/rerouted.py"
END = "# END spare/rerouted.py"


def block(count):
    return "\n".join([BEGIN, "[[goal]]", 'figure = "eco_nets_rerouted"', 'value = "nets_rerouted"',
                      f"max = {count}", END])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--touched", required=True, help="nets whose pins the change moves, one a line")
    parser.add_argument("--removed", required=True, help="nets that the change leaves without a pin, one a line")
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="write the bound into the configuration")
    options = parser.parse_args()

    try:
        with open(options.touched) as handle:
            names = [line.strip() for line in handle if line.strip()]
        with open(options.removed) as handle:
            removed = [line.strip() for line in handle if line.strip()]
        with open(options.config) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL rerouted: {error}")
        return 1
    if not names:
        print(f"FAIL rerouted: {options.touched} names no net")
        return 1
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"FAIL rerouted: {options.config} has {len(found)} blocks of spare/rerouted.py, not one")
        return 1
    # A removed net loses its wiring, which counts as rerouted.
    names += removed
    wanted = block(len(names))
    if options.write:
        with open(options.config, "w") as handle:
            handle.write(pattern.sub(wanted, text))
        print(f"rerouted: bound of {len(names)} nets written into {options.config}")
        return 0
    if found[0] != wanted:
        print(f"FAIL rerouted: the bound in {options.config} differs from the {len(names)} nets that the change touches")
        return 1
    print(f"rerouted: {options.config} bounds the rerouted nets by the {len(names)} that the change touches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
