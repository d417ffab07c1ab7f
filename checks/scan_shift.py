#!/usr/bin/env python3
"""Scan shift simulation of every chain of a laid-out dte_top netlist."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

CHAIN_COUNT = 16
TOP = "dte_top"
TESTBENCH = "scan_shift_tb"

# Shift clocks of the testbench (ns). The periods differ to make a chain fail when it runs on
# another clock than its file names.
CLOCK_PERIODS = {"core_clk": 10.0, "cxl_clk": 12.5}
RESETS = ("core_rst_n", "cxl_rst_n")

# Physical cells without function, dropped from the simulated copy of the netlist
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+b?)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
FLAVORS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.02
SNAPSHOTS = 24

CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) inverting ([01])$")
CHAIN_MEMBER = re.compile(r"^\s+(\S+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
RESULT_OUT = re.compile(r"^OUT (\S+) (\d+) ([01xzXZ]{%d})$" % CHAIN_COUNT)
RESULT_STATE = re.compile(r"^STATE (\d+) (\d+) ([01xzXZ]+)$")
RESULT_DONE = re.compile(r"^DONE (\S+)$")
INSTANCE_LINE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


class CheckError(Exception):
    pass


class Chain:
    def __init__(self, number, clock, length, inverting):
        self.number = number
        self.clock = clock
        self.length = length
        self.inverting = inverting
        self.members = []
        self.problems = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Chain file

def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            member = CHAIN_MEMBER.match(line)
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = Chain(index, header.group(2), int(header.group(3)), int(header.group(4)))
                chains[index] = current
            elif member and current is not None:
                current.members.append(unescape(member.group(1)))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)} found, 0 to {CHAIN_COUNT - 1} expected")
    return [chains[index] for index in range(CHAIN_COUNT)]


# Netlist

def read_netlist(path, copy_path):
    ports = {}
    cells = {}
    dropped = 0
    module_seen = False
    with open(path) as stream, open(copy_path, "w") as copy:
        for line in stream:
            instance = INSTANCE_LINE.match(line)
            if instance:
                cell, name = instance.groups()
                if PHYSICAL_CELL.match(cell) and line.rstrip().endswith("();"):
                    dropped += 1
                    continue
                cells[name[1:] if name.startswith("\\") else name] = cell
            else:
                port = PORT_LINE.match(line)
                if port:
                    direction, high, low, name = port.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports[name] = (direction, width)
                elif line.startswith("module "):
                    if module_seen:
                        raise CheckError(f"{path}: more than one module, a flat netlist expected")
                    if not line.startswith(f"module {TOP} "):
                        raise CheckError(f"{path}: top module {TOP} expected: {line.strip()}")
                    module_seen = True
            copy.write(line)
    if not module_seen:
        raise CheckError(f"{path}: no module {TOP}")
    return ports, cells, dropped


def check_ports(ports):
    needed = {"scan_en": ("input", 1), "scan_in": ("input", CHAIN_COUNT), "scan_out": ("output", CHAIN_COUNT)}
    needed.update({clock: ("input", 1) for clock in CLOCK_PERIODS})
    needed.update({reset: ("input", 1) for reset in RESETS})
    for name, shape in needed.items():
        if ports.get(name) != shape:
            raise CheckError(f"port {name}: {ports.get(name)} found, {shape} expected")


def check_structure(chains, cells):
    owner = {}
    for chain in chains:
        if chain.clock not in CLOCK_PERIODS:
            chain.problems.append(f"clock {chain.clock} is not a scan clock")
        if chain.length != len(chain.members):
            chain.problems.append(f"header length {chain.length}, {len(chain.members)} instances listed")
        if chain.inverting != chain.length % 2:
            chain.problems.append(f"header inverting {chain.inverting} for length {chain.length}")
        for position, name in enumerate(chain.members):
            cell = cells.get(name)
            if cell is None:
                chain.problems.append(f"position {position}: {name} is not in the netlist")
            elif not SCAN_FLOP.match(cell):
                chain.problems.append(f"position {position}: {name} is a {cell}, not a scan flop")
            if name in owner:
                chain.problems.append(f"position {position}: {name} is also in chain {owner[name]}")
            else:
                owner[name] = chain.number
    unchained = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in owner)
    return unchained


# Cell models

def write_cell_models(kit_folder, folder, flavors):
    sources = sorted(Path(kit_folder).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise CheckError(f"{kit_folder}: no standard-cell models")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    delayed = 0
    for flavor in [flavor for flavor in FLAVORS if flavor in flavors]:
        for source in sources:
            text = source.read_text()

            # Flop outputs get a small delay in these copies. In a zero-delay run a flop whose
            # clock passes fewer tree buffers could change before its neighbour samples it.
            def delay_flop(match):
                nonlocal delayed
                body, count = re.subn(r"\bbuf \((QN?), ", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1, ", match.group(0))
                delayed += count
                return body
            text = re.sub(r"module (SDF|DFF)\w*.*?endmodule", delay_flop, text, flags=re.S)

            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = folder / source.name.replace("_RVT_", f"_{flavor}VT_")
            target.write_text(text)
            written.append(target)
    if delayed == 0:
        raise CheckError(f"{kit_folder}: no flop output found to delay")
    return written


# Testbench

def snapshot_cycles(first, cycles):
    step = max(1, (cycles - first) // SNAPSHOTS)
    return list(range(first, cycles, step))[:SNAPSHOTS]


def write_testbench(path, ports, chains, cells, domains):
    lines = ["`timescale 1ns/10ps", f"module {TESTBENCH};", ""]

    # Clocks and ports
    for clock in domains:
        half = CLOCK_PERIODS[clock] / 2
        lines += [f"  logic {clock} = 1'b0;", f"  always #{half} {clock} = ~{clock};"]
    lines += [f"  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;", f"  wire [{CHAIN_COUNT - 1}:0] scan_out;", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in domains or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in CLOCK_PERIODS:
            connections.append(f".{name}(1'b0)")
        elif name in RESETS or name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Chain state in shift order, position 0 nearest scan_in
    for chain in chains:
        present = [(position, name) for position, name in enumerate(chain.members)
                   if SCAN_FLOP.match(cells.get(name, ""))]
        lines.append(f"  wire [{max(len(chain.members), 1) - 1}:0] state_{chain.number};")
        for position, name in present:
            lines.append(f"  assign state_{chain.number}[{position}] = dut.{verilog_name(name)}.QN;")
    lines.append("")

    # Shift loop of each clock domain
    lines.append("  integer results;")
    for clock, (cycles, members, snapshots) in domains.items():
        lines += [
            f"  logic [{CHAIN_COUNT - 1}:0] stimulus_{clock} [{cycles}];",
            f"  task automatic shift_{clock}();",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
            f"      @(negedge {clock});",
            f"      $fdisplay(results, \"OUT {clock} %0d %b\", cycle, scan_out);",
        ]
        for cycle in snapshots:
            lines.append(f"      if (cycle == {cycle}) begin")
            for chain in members:
                lines.append(f"        $fdisplay(results, \"STATE {chain.number} %0d %b\", cycle, state_{chain.number});")
            lines.append("      end")
        for chain in members:
            lines.append(f"      scan_in[{chain.number}] = stimulus_{clock}[cycle][{chain.number}];")
        lines += ["    end", f"    $fdisplay(results, \"DONE {clock}\");", "  endtask", ""]
    lines += ["  initial begin", "    results = $fopen(\"results.txt\", \"w\");"]
    for clock in domains:
        lines.append(f"    $readmemb(\"stimulus_{clock}.mem\", stimulus_{clock});")
    lines.append("    fork")
    for clock in domains:
        lines.append(f"      shift_{clock}();")
    lines += ["    join", "    $fclose(results);", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_stimulus(folder, domains, seed):
    generator = random.Random(seed)
    patterns = {}
    for clock, (cycles, members, _) in domains.items():
        rows = [[0] * CHAIN_COUNT for _ in range(cycles)]
        for chain in members:
            bits = [generator.getrandbits(1) for _ in range(cycles)]
            patterns[chain.number] = bits
            for cycle, bit in enumerate(bits):
                rows[cycle][chain.number] = bit
        text = "".join("".join(str(row[index]) for index in reversed(range(CHAIN_COUNT))) + "\n" for row in rows)
        (folder / f"stimulus_{clock}.mem").write_text(text)
    return patterns


# Simulator run

def run_simulator(command, folder, timeout):
    start = time.monotonic()
    with open(folder / "simulation.log", "w") as log:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")

        # A time-out ends the simulator's own process group, compile jobs included
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulator timed out after {timeout} s (log {folder / 'simulation.log'})")
    seconds = time.monotonic() - start
    if process.returncode != 0:
        tail = (folder / "simulation.log").read_text().splitlines()[-10:]
        raise CheckError(f"simulator exit code {process.returncode}:\n  " + "\n  ".join(tail))
    return seconds


def read_results(path, domains):
    if not path.exists():
        raise CheckError(f"{path}: no results written")
    outputs = {clock: [] for clock in domains}
    states = {}
    done = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            output = RESULT_OUT.match(line)
            state = RESULT_STATE.match(line)
            finish = RESULT_DONE.match(line)
            if output and output.group(1) in domains:
                clock, cycle, bits = output.groups()
                if int(cycle) != len(outputs[clock]):
                    raise CheckError(f"{path}:{number}: cycle {cycle} out of order")
                outputs[clock].append(bits.lower()[::-1])
            elif state:
                chain, cycle, bits = state.groups()
                states.setdefault(int(chain), []).append((int(cycle), bits.lower()[::-1]))
            elif finish and finish.group(1) in domains:
                done.add(finish.group(1))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    for clock, (cycles, _, _) in domains.items():
        if clock not in done or len(outputs[clock]) != cycles:
            raise CheckError(f"{path}: {clock} shift incomplete ({len(outputs[clock])} of {cycles} cycles)")
    return outputs, states


# Verdict of one chain

def seen_delay(stream, pattern):
    for delay in range(1, len(stream) // 2):
        tail = stream[delay:]
        for inverting in (0, 1):
            if all(bit == str(pattern[cycle] ^ inverting) for cycle, bit in enumerate(tail)):
                return delay, inverting
    return None, None


def judge_chain(chain, stream, pattern, states):
    problems = list(chain.problems)
    length, inverting = seen_delay(stream, pattern)
    if length is None:
        problems.append("scan_out follows scan_in at no delay")
    else:
        if length != chain.length:
            problems.append(f"length seen {length}, file {chain.length}")
        if inverting != chain.inverting:
            problems.append(f"inverting seen {inverting}, file {chain.inverting}")

    # Bits after the flush
    flushed = stream[chain.length:]
    unknown = sum(bit not in "01" for bit in flushed)
    wrong = [cycle for cycle, bit in enumerate(flushed) if bit != str(pattern[cycle] ^ chain.inverting)]
    if unknown:
        problems.append(f"{unknown} unknown bits at scan_out after the flush")
    if wrong:
        problems.append(f"{len(wrong)} of {len(flushed)} pattern bits wrong, first at cycle {chain.length + wrong[0]}")

    # Each stage holds the bit that entered position + 1 edges before, inverted once per stage.
    # A listed instance that is no scan flop is not read (z) and was reported above.
    misplaced = {}
    for cycle, bits in states:
        if len(bits) != len(chain.members):
            problems.append(f"state of {len(bits)} flops read, {len(chain.members)} listed")
            break
        for position, bit in enumerate(bits):
            entered = cycle - 1 - position
            if bit == "z":
                continue
            if entered >= 0 and bit != str(pattern[entered] ^ ((position + 1) % 2)):
                misplaced.setdefault(position, cycle)
    if not states:
        problems.append("no flop state read")
    for position in sorted(misplaced)[:3]:
        problems.append(f"position {position} ({chain.members[position]}) holds a wrong bit at cycle {misplaced[position]}")
    if len(misplaced) > 3:
        problems.append(f"{len(misplaced)} positions hold wrong bits in all")

    summary = (f"chain {chain.number:2d} {chain.clock:8s} length {chain.length:4d} seen "
               f"{length if length is not None else '-':>4} inverting {chain.inverting} seen "
               f"{inverting if inverting is not None else '-'} bits {len(flushed) - len(wrong)}/{len(flushed)} "
               f"flops {len(chain.members) - len(misplaced)}/{len(chain.members)}")
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's standard-cell models")
    parser.add_argument("--ram-models", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=20260101)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("command", nargs="+", help="simulator command, run in the run folder on sources.f")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    failed = False
    try:
        for needed in [arguments.netlist, arguments.chains, *arguments.ram_models]:
            if not Path(needed).is_file():
                raise CheckError(f"{needed}: no such file")
        folder.mkdir(parents=True, exist_ok=True)
        for stale in ("results.txt", "simulation.log"):
            (folder / stale).unlink(missing_ok=True)

        chains = read_chains(arguments.chains)
        ports, cells, dropped = read_netlist(arguments.netlist, folder / "netlist.v")
        check_ports(ports)
        unchained = check_structure(chains, cells)
        flops = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell))
        print(f"netlist {arguments.netlist}: {len(cells)} cells, {flops} scan flops, {dropped} physical cells dropped")
        if unchained:
            failed = True
            print(f"FAIL {len(unchained)} scan flops on no chain, first {unchained[0]}")

        # Each domain shifts three times its longest chain
        domains = {}
        for clock in CLOCK_PERIODS:
            members = [chain for chain in chains if chain.clock == clock]
            if members:
                longest = max(max(chain.length, len(chain.members)) for chain in members)
                cycles = 3 * longest + 16
                domains[clock] = (cycles, members, snapshot_cycles(longest + 1, cycles))
        if any(chain.clock not in domains for chain in chains):
            raise CheckError("a chain has no shift clock")

        flavors = {cell.rsplit("_", 1)[-1] for cell in cells.values()}
        models = write_cell_models(arguments.cell_models, folder / "cells", flavors)
        patterns = write_stimulus(folder, domains, arguments.seed)
        write_testbench(folder / f"{TESTBENCH}.sv", ports, chains, cells, domains)
        sources = [*models, *[Path(model).resolve() for model in arguments.ram_models],
                   folder / "netlist.v", folder / f"{TESTBENCH}.sv"]
        (folder / "sources.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

        seconds = run_simulator(arguments.command, folder, arguments.timeout)
        print(f"simulation {seconds:.0f} s, seed {arguments.seed}")
        outputs, states = read_results(folder / "results.txt", domains)

        for chain in chains:
            stream = [bits[chain.number] for bits in outputs[chain.clock]]
            summary, problems = judge_chain(chain, stream, patterns[chain.number], states.get(chain.number, []))
            print(f"{'FAIL' if problems else 'PASS'} {summary}")
            for problem in problems:
                print(f"     {problem}")
            failed = failed or bool(problems)
    except CheckError as error:
        print(f"FAIL {error}")
        failed = True

    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
