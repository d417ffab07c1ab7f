"""Proof that two netlist models agree at given points."""

import itertools
import os
import re
import subprocess
import tempfile

import liberty

SCAN_ENABLE = "scan_en"
ABC = os.environ.get("ABC", "yosys-abc")


def truth_rows(tree, names):
    """Rows of a .names cover that give 1."""
    rows = []
    for bits in itertools.product((0, 1), repeat=len(names)):
        if liberty.evaluate(tree, dict(zip(names, bits)), 1):
            rows.append("".join(str(bit) for bit in bits))
    return rows


class Cones:
    """One model's cones as .names blocks over shared free inputs, each net written once."""

    def __init__(self, model, prefix, inputs):
        self.model = model
        self.prefix = prefix
        self.inputs = inputs
        self.defined = {}
        self.blocks = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"{self.prefix}{self.count}"

    def free(self, name):
        if name not in self.inputs:
            self.inputs[name] = f"i{len(self.inputs)}"
        return self.inputs[name]

    def block(self, output, operands, tree, names):
        self.blocks.append(f".names {' '.join(operands)} {output}")
        self.blocks.extend(f"{row} 1" for row in truth_rows(tree, names))

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            needed = [source for source in self.sources(current) if source not in self.defined]
            if needed:
                stack.extend(needed)
                continue
            self.defined[current] = self.define(current)
            stack.pop()
        return self.defined[net]

    def sources(self, net):
        driver = self.model.drivers.get(net)
        if net.startswith("const:") or driver is None or driver[0] == "port":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        found = self.model.gate(net)
        if found is None:
            return []
        instance, cell, pin = found
        return [instance.pins[name] for name in liberty.variables(cell.functions[pin])]

    def constant(self, value):
        output = self.fresh()
        tree = ("const", value)
        self.block(output, [], tree, [])
        return output

    def define(self, net):
        if net.startswith("const:"):
            return self.constant(int(net.endswith("1")))
        driver = self.model.drivers.get(net)
        if driver is None:
            return self.constant(0)
        if driver[0] == "port":
            if driver[1] == SCAN_ENABLE:
                return self.constant(0)
            return self.free(f"port:{driver[1]}")
        if driver[0] == "assign":
            return self.defined[driver[1]]
        instance = self.model.design.instances[driver[1]]
        cell = self.model.cell(instance)
        pin = driver[2]
        if cell.is_flop:
            state = self.free(f"register:{instance.name}")
            tree = substitute(cell.functions[pin], cell.state[1], ("not", ("var", cell.state[0])))
            output = self.fresh()
            self.block(output, [state], tree, [cell.state[0]])
            return output
        if not cell.is_combinational:
            return self.free(f"output:{instance.name}/{pin}")
        tree = cell.functions[pin]
        names = sorted(liberty.variables(tree))
        output = self.fresh()
        self.block(output, [self.defined[instance.pins[name]] for name in names], tree, names)
        return output

    def point(self, point):
        kind, rest = point.rsplit(" ", 1)
        if kind != "register":
            return self.net(self.model.point_nets(point)[0])
        instance = self.model.design.instances[rest]
        cell = self.model.cell(instance)
        names = sorted(liberty.variables(cell.next_state))
        operands = [self.net(instance.pins[name]) if name in instance.pins else self.constant(0)
                    for name in names]
        output = self.fresh()
        self.block(output, operands, cell.next_state, names)
        return output


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(child, name, replacement) for child in tree[1:])


def disagreements(left, right, points, seconds=300):
    """Points at which the two models can differ, each with the inputs of one such case.

    Every point goes into one miter, which the logic tool sweeps. Each output that the sweep does
    not prove constant goes to its SAT solver alone. A point that neither settles counts as
    differing, with no inputs."""
    inputs = {}
    first = Cones(left, "a", inputs)
    second = Cones(right, "b", inputs)
    pairs = []
    for index, point in enumerate(points):
        pairs.append((point, first.point(point), second.point(point), f"o{index}"))
    lines = [".model miter", ".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(p[3] for p in pairs)]
    lines += first.blocks + second.blocks
    for point, a, b, output in pairs:
        lines += [f".names {a} {b} {output}", "10 1", "01 1"]
    lines.append(".end")

    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.blif")
        swept = os.path.join(folder, "swept.blif")
        with open(miter, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run([ABC, "-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {swept}"],
                                capture_output=True, text=True, check=False, timeout=seconds)
        if result.returncode != 0 or not os.path.exists(swept):
            raise RuntimeError(f"the logic tool failed on the miter: {result.stdout[-300:]}")
        open_outputs = unproved(swept)

        names = {value: key for key, value in inputs.items()}
        outputs = outputs_of(swept)
        found = {}
        for point, a, b, output in pairs:
            if output not in open_outputs:
                continue
            example = os.path.join(folder, "example.txt")
            if os.path.exists(example):
                os.remove(example)
            script = (f"read_blif {swept}; strash; cone -O {outputs.index(output)} -a; "
                      f"sat -C 10000000; write_cex -n {example}")
            result = subprocess.run([ABC, "-c", script], capture_output=True, text=True, check=False,
                                    timeout=seconds)
            if "UNSATISFIABLE" in result.stdout:
                continue
            if "SATISFIABLE" not in result.stdout or not os.path.exists(example):
                found[point] = None
                continue
            with open(example) as handle:
                found[point] = {names[name]: value == "1"
                                for name, value in re.findall(r"^(i\d+)=([01])$", handle.read(), flags=re.M)}
    return found


def outputs_of(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return re.search(r"^\.outputs (.*)$", text, flags=re.M).group(1).split()


def unproved(path):
    """Outputs of a swept miter that are not the constant 0."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, flags=re.M).group(1).split()
    blocks = {}
    for match in re.finditer(r"^\.names ([^\n]*)\n((?:[01-]* ?[01]\n)*)", text, flags=re.M):
        names = match.group(1).split()
        blocks[names[-1]] = (names[:-1], match.group(2).split("\n"))
    left = set()
    for output in outputs:
        inputs, rows = blocks.get(output, (None, None))
        rows = [row for row in (rows or []) if row.strip()]
        if inputs == [] and not any(row.strip().endswith("1") for row in rows):
            continue
        left.add(output)
    return left
