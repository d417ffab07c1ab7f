#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into internal wires, for a reference that lacks them."""

import re
import sys


def remove_output(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("remove_outputs: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_outputs: {port} is not a port")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*\n", re.M)
    found = declaration.search(text)
    if not found:
        sys.exit(f"remove_outputs: no output declaration of {port}")
    has_wire = re.search(r"^\s*wire\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
    replacement = "" if has_wire else f"  wire {found.group(1) or ''}{port};\n"
    return text[:found.start()] + replacement + text[found.end():]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    for port in sys.argv[3:]:
        text = remove_output(text, port)
    with open(sys.argv[2], "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
