#!/usr/bin/env python3
"""Keep the input buffers of the 1.0 layout in front of the logic that a patch ties to a port.

The patch is taken against synthesis, which drives logic from the ports directly. Where the 1.0
layout had an input buffer on that port and the patch removes it, we keep the buffer and take the
new connection from its output, so that every port still meets a buffer first.
"""
import argparse
import re
import sys


def fail(text):
    print(f"FAIL port_buffers: {text}")
    sys.exit(1)


def port_buffers(netlist_path, ports):
    """Instances whose A pin is one of the ports, with their cell and output net."""
    found = {}
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s+\(\.A\(([^()\s]+)\),\s*$")
    output = re.compile(r"^\s*\.Y\(([^()\s]+)\)\);\s*$")
    with open(netlist_path) as netlist:
        pending = None
        for line in netlist:
            if pending:
                match = output.match(line)
                if match:
                    found.setdefault(pending[2], []).append((pending[1], pending[0], match.group(1)))
                pending = None
                continue
            match = instance.match(line)
            if match and match.group(3) in ports:
                pending = match.groups()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="routed 1.0 netlist")
    parser.add_argument("--patch", required=True, help="patch of the layout script, rewritten in place")
    args = parser.parse_args()

    with open(args.patch) as patch_file:
        records = [line.rstrip("\n").split("\t") for line in patch_file if line.strip()]
    for number, words in enumerate(records, 1):
        fields = {"net": (2,), "cell": (3,), "connect": (5, 6), "remove": (2,)}
        # A clock record names a new flop and the registers that share its clock, any number
        readable = len(words) >= 3 if words[0] == "clock" else len(words) in fields.get(words[0], ())
        if not readable:
            fail(f"{args.patch}:{number}: unreadable patch record: {' '.join(words)}")

    removed = {words[1] for words in records if words[0] == "remove"}
    ports = {words[4] for words in records if words[0] == "connect" and len(words) == 5 and words[3] == "port"}
    buffers = port_buffers(args.base, ports)

    kept = {}
    for port in sorted(ports):
        candidates = [entry for entry in buffers.get(port, [])
                      if entry[0] in removed and re.match(r"(HB|BUF)", entry[1])]
        if len(candidates) > 1:
            fail(f"port {port} drives {len(candidates)} removed buffers in {args.base}")
        if candidates:
            kept[port] = candidates[0][0]

    rewritten = []
    for words in records:
        if words[0] == "remove" and words[1] in kept.values():
            continue
        if words[0] == "connect" and len(words) == 5 and words[3] == "port" and words[4] in kept:
            words = [words[0], words[1], words[2], "pin", kept[words[4]], "Y"]
        rewritten.append(words)
    with open(args.patch, "w") as patch_file:
        for words in rewritten:
            patch_file.write("\t".join(words) + "\n")

    for port, buffer in sorted(kept.items()):
        print(f"port {port}: kept {buffer}, the new logic takes its output")
    print(f"cells removed {sum(1 for words in rewritten if words[0] == 'remove')}")


if __name__ == "__main__":
    main()
