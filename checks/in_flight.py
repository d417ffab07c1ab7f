#!/usr/bin/env python3
"""Copy rate of the workload run against the entry loop: IN_FLIGHT / (a + b + k) lines a cycle, with
agents that answer in a + b cycles (32 by default), and optionally a least rate that it must reach."""

import argparse
import re
import sys

ROUND_TRIP = 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--size", type=int, required=True, help="IN_FLIGHT of the run")
    parser.add_argument("--loop", type=int, required=True, help="engine cycles k of the entry loop")
    parser.add_argument("--status", help="file with the simulator's exit code")
    parser.add_argument("--tolerance", type=float, default=0.2, help="percentage points")
    parser.add_argument("--round-trip", type=int, default=ROUND_TRIP, help="agent cycles a + b of the run")
    parser.add_argument("--min-pct", type=float, help="least copy rate, in percent")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"FAIL in_flight_{args.size}: cannot read {args.log}: {error}")
        return 1
    if args.status is not None:
        try:
            status = open(args.status).read().strip()
        except OSError as error:
            print(f"FAIL in_flight_{args.size}: cannot read {args.status}: {error}")
            return 1
        if status != "0":
            print(f"FAIL in_flight_{args.size}: the simulator exited with {status}")
            return 1

    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        print(f"FAIL in_flight_{args.size}: the bench did not pass")
        return 1
    figures = re.findall(r"^FIGURE copy_rate_pct ([0-9.]+)$", text, re.MULTILINE)
    if len(figures) != 1:
        print(f"FAIL in_flight_{args.size}: expected one copy_rate_pct line, found {len(figures)}")
        return 1

    measured = float(figures[0])
    expected = min(100.0, 100.0 * args.size / (args.round_trip + args.loop))
    if abs(measured - expected) > args.tolerance:
        print(f"FAIL in_flight_{args.size}: copy rate {measured:.2f}% at IN_FLIGHT {args.size}, "
              f"expected {expected:.2f}% for a loop of {args.round_trip} + {args.loop} cycles")
        return 1
    if args.min_pct is not None and measured < args.min_pct:
        print(f"FAIL in_flight_{args.size}: copy rate {measured:.2f}% at IN_FLIGHT {args.size}, "
              f"under the least rate of {args.min_pct:.2f}% with {args.round_trip}-cycle agents")
        return 1
    print(f"PASS in_flight_{args.size}: copy rate {measured:.2f}% at IN_FLIGHT {args.size}, "
          f"expected {expected:.2f}% for a loop of {args.round_trip} + {args.loop} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
