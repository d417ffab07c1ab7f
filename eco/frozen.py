#!/usr/bin/env python3
"""Except list of a sign-off configuration's frozen table, from an ECO's layout patch."""

import argparse
import re
import sys

BEGIN = "# BEGIN eco/frozen.py"
END = "# END eco/frozen.py"
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")


def read_patch(path):
    removed, flops, added = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "remove" and len(fields) == 2:
                removed.append(fields[1])
            elif kind == "cell" and len(fields) == 3:
                added.append(fields[1])
                if FLOP.match(fields[2]):
                    flops.append(fields[1])
            elif kind in ("net", "connect", "clock") and len(fields) >= 2:
                continue
            else:
                raise ValueError(f"{path}:{number}: unreadable patch record: {line.strip()}")
    if not added and not removed:
        raise ValueError(f"{path} changes no cell")
    return removed, flops, added


# A register's name from synthesis carries its cell type after a "$", which the layout's names
# may escape, so the register is matched up to there.
def pattern(name):
    return name.split("$", 1)[0] + "*" if "$" in name else name


def block(removed, flops, added):
    names = sorted(pattern(name) for name in flops) + sorted(removed)
    lines = ["except = ["]
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    lines.append("]")
    parts = []
    if flops:
        parts.append(f"the ECO adds the register{'s' if len(flops) > 1 else ''} "
                     f"{', '.join(sorted(pattern(name) for name in flops))} "
                     "on an existing clock leaf")
    else:
        parts.append("the ECO adds no register")
    if removed:
        parts.append(f"removes {len(removed)} gate{'s' if len(removed) > 1 else ''} of the 1.0 layout "
                     "that the revised logic leaves without a load")
    else:
        parts.append("removes no cell of the 1.0 layout")
    reason = ", and ".join(parts) + f" ({len(added)} cells added by the patch, before repair)"
    lines.append(f'reason = "{reason}"')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch.tsv of eco/netlist_patch.py")
    parser.add_argument("--config", required=True, help="sign-off configuration with the marked block")
    parser.add_argument("--write", action="store_true", help="rewrite the block instead of comparing")
    options = parser.parse_args()

    try:
        wanted = block(*read_patch(options.patch))
        text = open(options.config).read()
    except (OSError, ValueError) as error:
        print(f"FAIL frozen: {error}")
        return 1
    pattern = re.compile(re.escape(BEGIN) + r"\n(.*?)" + re.escape(END), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"FAIL frozen: {options.config} needs exactly one block between '{BEGIN}' and '{END}'")
        return 1
    if options.write:
        text = pattern.sub(lambda match: f"{BEGIN}\n{wanted}{END}", text)
        with open(options.config, "w") as handle:
            handle.write(text)
        print(f"frozen: {options.config} rewritten from {options.patch}")
        return 0
    if found[0] != wanted:
        print(f"FAIL frozen: the except list of {options.config} differs from the one {options.patch} gives")
        print("committed:\n" + found[0] + "from the patch:\n" + wanted, end="")
        return 1
    print(f"PASS frozen: {options.config} holds the except list of {options.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
