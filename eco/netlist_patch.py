#!/usr/bin/env python3
"""Netlist patch of the final revision for the routed base layout."""

import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

import liberty
import netlist
import prove

BITS = 4096
MASK = (1 << BITS) - 1
SCAN_ENABLE = "scan_en"
CONE_LIMIT = 40000
COPY_LIMIT = 150
ATTEMPTS = 12
EXAMPLES_PER_ATTEMPT = 64
# Two rules for a patch that the stubborn-point rule below would make large (--local-mends,
# --block-mends); the patches made without them are kept as they are.
# A local mend builds a changed revised net of a copied cone from its old counterpart and one glue
# gate, where that is cheaper than copying the net's gate; the glue feeds only the copy.
LOCAL_MENDS = False
# A blocked mend: when the proof finds the same points different twice in a row, the mend that
# reached most of them is not made again, and only when none is left are those points stubborn.
BLOCK_MENDS = False
BLOCKED = set()
# Registers of the base that the revised netlist cannot hold, such as spare flops (--uncompared)
UNCOMPARED = []

# Gates that mend a base net. A metal-only change has no AND or OR spare, so each becomes a NAND or
# NOR and an inverter.
GLUE = {
    "full": {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x1_ASAP7_75t_R",
             "inv": "INVx1_ASAP7_75t_R"},
    "spare": {"and": ("NAND2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"), "or": ("NOR2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"),
              "xor": "XOR2x1_ASAP7_75t_L", "inv": "INVx1_ASAP7_75t_L"},
}


# Shared inputs
# Uniform words alone almost never make two 19-bit page numbers equal, so a comparator's output
# would look constant. In all but the first eighth of the word, the bits of vectors are therefore
# drawn towards one common value per pattern (more strongly in each later eighth), while scalars
# such as valid flags and resets stay uniform.
SHARED = {}
FORCED = {}
EXAMPLES = []
# Points that the proof found different, all of them and no other, in two attempts in a row: the
# added examples did not help, since the simulated patterns do not tell the base net that a mend
# would reuse from the one it needs. No mend may reach them, and their cones are copied from the
# revised netlist instead.
STUBBORN = set()
SEED = 20261221
GROUP_BITS = BITS // 8
GROUPS = [(((1 << GROUP_BITS) - 1) << (group * GROUP_BITS), depth)
          for group, depth in enumerate([0, 2, 3, 3, 4, 4, 5, 6])]
TEMPLATE = random.Random(SEED).getrandbits(BITS)


def shared(name):
    if name in FORCED:
        return FORCED[name]
    if name not in SHARED:
        draw = random.Random(f"{SEED}:{name}")
        free = MASK
        if "[" in name:
            free = 0
            for mask, depth in GROUPS:
                word = mask
                for _ in range(depth):
                    word &= draw.getrandbits(BITS)
                free |= word
        word = (TEMPLATE & ~free & MASK) | (draw.getrandbits(BITS) & free)
        for index, example in enumerate(EXAMPLES):
            if name in example:
                bit = 1 << (BITS - 1 - index)
                word = word | bit if example[name] else word & ~bit
        SHARED[name] = word
    return SHARED[name]


class Model:
    """One netlist with its cells' functions, drivers, loads and simulated values."""

    def __init__(self, design, cells, label):
        self.design = design
        self.cells = cells
        self.label = label
        self.drivers = {}
        self.loads = defaultdict(set)
        self.values = {}
        self.order = {}
        for instance in design.instances.values():
            self.add_instance(instance)
        for target, source in design.assigns:
            self.set_driver(target, ("assign", source))
            self.loads[source].add(("assign", target))
        for port, direction in design.ports.items():
            if direction == "input":
                self.set_driver(port, ("port", port))
            else:
                self.loads[port].add(("port", port))

    def cell(self, instance):
        return self.cells.get(instance.master)

    def is_output(self, cell, pin):
        return pin.split("[")[0] in cell.outputs

    def add_instance(self, instance):
        cell = self.cell(instance)
        if cell is None:
            if instance.pins:
                raise ValueError(f"{self.label}: no Liberty view of {instance.master}")
            return
        for pin, net in instance.pins.items():
            if self.is_output(cell, pin):
                self.set_driver(net, ("pin", instance.name, pin))
            else:
                self.loads[net].add(("pin", instance.name, pin))

    def remove_instance(self, instance):
        cell = self.cell(instance)
        for pin, net in instance.pins.items():
            if self.is_output(cell, pin):
                del self.drivers[net]
            else:
                self.loads[net].discard(("pin", instance.name, pin))
        del self.design.instances[instance.name]

    def connect(self, name, pin, net):
        instance = self.design.instances[name]
        self.loads[instance.pins[pin]].discard(("pin", name, pin))
        instance.pins[pin] = net
        self.loads[net].add(("pin", name, pin))

    def set_driver(self, net, driver):
        if net.startswith("const:"):
            return
        if net in self.drivers and self.drivers[net] != driver:
            raise ValueError(f"{self.label}: net {net} has two drivers")
        self.drivers[net] = driver

    def gate(self, net):
        """Instance and cell of a net's combinational driver, or None."""
        driver = self.drivers.get(net)
        if driver is None or driver[0] != "pin":
            return None
        instance = self.design.instances[driver[1]]
        cell = self.cell(instance)
        return (instance, cell, driver[2]) if cell.is_combinational else None

    # Simulation
    def refresh(self):
        self.values.clear()
        self.order.clear()

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = [source for source in self.sources(current) if source not in self.values]
            if needed:
                if len(stack) > 200000:
                    raise ValueError(f"{self.label}: combinational loop through {current}")
                stack.extend(needed)
                continue
            self.values[current] = self.compute(current, self.values.__getitem__)
            self.order[current] = len(self.order)
            stack.pop()
        return self.values[net]

    def sources(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        found = self.gate(net)
        if found is None:
            return []
        instance, cell, pin = found
        return [instance.pins[name] for name in liberty.variables(cell.functions[pin])]

    def compute(self, net, lookup):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        driver = self.drivers.get(net)
        if driver is None:
            return 0
        if driver[0] == "port":
            return 0 if driver[1] == SCAN_ENABLE else shared(f"port:{driver[1]}")
        if driver[0] == "assign":
            return lookup(driver[1])
        instance = self.design.instances[driver[1]]
        cell = self.cell(instance)
        pin = driver[2]
        if cell.is_flop:
            state = shared(f"register:{instance.name}")
            values = {cell.state[0]: state, cell.state[1]: state ^ MASK}
            return liberty.evaluate(cell.functions[pin], values, MASK)
        if not cell.is_combinational:
            return shared(f"output:{instance.name}/{pin}")
        tree = cell.functions[pin]
        values = {name: lookup(instance.pins[name]) for name in liberty.variables(tree)}
        return liberty.evaluate(tree, values, MASK)

    # Points that both netlists must agree on
    def point_of(self, load):
        """Point name of a load, or None for a gate input or a pin that is not compared."""
        if load[0] == "port":
            return None if load[1].startswith("scan_out") else f"port {load[1]}"
        if load[0] != "pin":
            return None
        instance = self.design.instances[load[1]]
        cell = self.cell(instance)
        pin = load[2]
        if cell.is_combinational or pin in cell.clock_pins:
            return None
        if cell.is_flop:
            return f"register {instance.name}"
        if cell.clock_gate:
            return f"clock gate {instance.name}/{pin}"
        return f"pin {instance.name}/{pin}"

    def point_nets(self, point):
        kind, rest = point.rsplit(" ", 1)
        if kind == "port":
            return [rest]
        if kind == "register":
            instance = self.design.instances[rest]
            cell = self.cell(instance)
            return [instance.pins[name] for name in liberty.variables(cell.next_state)
                    if name in instance.pins]
        name, pin = rest.rsplit("/", 1)
        return [self.design.instances[name].pins[pin]]

    def point_value(self, point, lookup):
        kind, rest = point.rsplit(" ", 1)
        if kind == "register":
            instance = self.design.instances[rest]
            cell = self.cell(instance)
            values = {}
            for name in liberty.variables(cell.next_state):
                net = instance.pins.get(name)
                values[name] = 0 if net is None else lookup(net)
            return liberty.evaluate(cell.next_state, values, MASK)
        return lookup(self.point_nets(point)[0])

    def points(self):
        found = set()
        for instance in self.design.instances.values():
            cell = self.cell(instance)
            if cell is None or cell.is_combinational:
                continue
            if cell.is_flop:
                found.add(f"register {instance.name}")
                continue
            for pin in instance.pins:
                if not self.is_output(cell, pin):
                    point = self.point_of(("pin", instance.name, pin))
                    if point:
                        found.add(point)
        for port, direction in self.design.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found.add(f"port {port}")
        return {point: self.point_value(point, self.value) for point in sorted(found)}

    # Cones
    def fanout(self, net):
        """Nets behind a net through gates, in evaluation order, and the points they reach."""
        nets = set()
        points = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for load in self.loads.get(current, ()):
                point = self.point_of(load)
                if point:
                    points.add(point)
                    continue
                if load[0] == "assign":
                    targets = [load[1]]
                elif load[0] == "pin":
                    instance = self.design.instances[load[1]]
                    cell = self.cell(instance)
                    if not cell.is_combinational:
                        continue
                    targets = [value for pin, value in instance.pins.items() if self.is_output(cell, pin)]
                else:
                    continue
                for target in targets:
                    if target not in nets:
                        nets.add(target)
                        pending.append(target)
                        if len(nets) > CONE_LIMIT:
                            return None, None
        return sorted(nets, key=lambda name: self.order[name]), points

    def fanin(self, nets, limit):
        found = set()
        pending = list(nets)
        while pending and len(found) < limit:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            pending.extend(self.sources(net))
        return found


def drive_strength(master):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?f?_ASAP7", master)
    if not match:
        return 1.0
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(3) if match.group(3) else ""))


def driver_rank(model, driver):
    """Lower is better: a strong driver first, and a hold buffer, which only adds delay, last."""
    if driver[0] != "pin":
        return (0, 0.0)
    master = model.design.instances[driver[1]].master
    return (1 if master.startswith("HB") else 0, -drive_strength(master))


class Patch:
    def __init__(self, base, revised, prefix, glue_masters):
        self.glue_masters = glue_masters
        self.base = base
        self.revised = revised
        self.prefix = prefix
        self.original = {name: dict(instance.pins) for name, instance in base.design.instances.items()}
        self.escaped_names = {name for name, instance in base.design.instances.items() if instance.escaped}
        self.original_drivers = dict(base.drivers)
        self.realized = {}
        self.clock_peers = {}
        self.pending_flops = []
        self.glue = 0
        self.glue_readers = set()
        self.counterpart = {}
        self.revised_neutral = {}
        self.local = 0
        self.building = set()
        self.mends = []
        self.log = []
        self.index_nets()

    def note(self, text):
        self.log.append(text)
        print(text, flush=True)

    def index_nets(self):
        self.index = {}
        for net, driver in self.base.drivers.items():
            if driver[0] == "pin" and self.base.cell(self.base.design.instances[driver[1]]).clock_gate:
                continue
            signature = self.base.value(net)
            rank = (driver_rank(self.base, driver), net)
            if signature not in self.index or rank < self.index[signature][0]:
                self.index[signature] = (rank, net)

    def new_name(self, name):
        return f"{self.prefix}{name.strip('_')}"

    def unique_net(self, name):
        """A net name that the base does not use yet, for a second copy of one revised gate."""
        found, count = name, 0
        while found in self.base.drivers or found in self.base.loads:
            count += 1
            found = f"{name}_{count}"
        return found

    def unique_instance(self, name):
        found, count = name, 0
        while found in self.base.design.instances:
            count += 1
            found = f"{name}_{count}"
        return found

    def reusable(self, net, avoid):
        """The copy already made for a revised net, unless it lies behind the net being replaced."""
        found = self.realized.get(net)
        return found if found is not None and found not in avoid else None

    def lookup(self, net, avoid):
        """Base net of the same function as a revised net, outside the nets to avoid."""
        signature = self.revised.values[net]
        if signature in (0, MASK) or signature not in self.index:
            return None
        found = self.index[signature][1]
        return None if found in avoid else found

    def cost(self, net, avoid):
        """Gates that realize() would add for a revised net, up to COPY_LIMIT + 1."""
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or self.reusable(current, avoid) or self.lookup(current, avoid):
                continue
            driver = self.revised.drivers.get(current)
            if driver is None or driver[0] != "pin":
                return COPY_LIMIT + 1
            instance = self.revised.design.instances[driver[1]]
            cell = self.revised.cell(instance)
            if not (cell.is_combinational or cell.is_flop):
                return COPY_LIMIT + 1
            seen.add(current)
            if len(seen) > COPY_LIMIT:
                break
            if cell.is_flop:
                continue
            for pin, source in instance.pins.items():
                if pin != driver[2]:
                    pending.append(source)
        return len(seen)

    def add_cell(self, name, master, pins):
        instance = netlist.Instance(name, master, False)
        instance.pins.update(pins)
        self.base.design.instances[name] = instance
        self.base.add_instance(instance)

    def realize(self, net, avoid=frozenset()):
        """Base net that carries a revised net, copying its gates where the base has none.

        A new register is made at once with its D pin tied low, and its cone is copied at the end,
        when the mended base offers more of it. A copy made earlier is taken again unless it lies
        in the fanout of the net that is being replaced (in avoid), where it would close a loop;
        the gate is then copied once more under a name of its own."""
        reused = self.reusable(net, avoid)
        if reused:
            return reused
        again = net in self.realized
        found = self.lookup(net, avoid)
        if found:
            return found
        driver = self.revised.drivers.get(net)
        if driver is None or driver[0] != "pin":
            raise ValueError(f"revised net {net} has no counterpart in the base and no gate to copy")
        instance = self.revised.design.instances[driver[1]]
        cell = self.revised.cell(instance)
        if not (cell.is_combinational or cell.is_flop):
            raise ValueError(f"revised net {net} comes from {instance.master}, which cannot be copied")
        if LOCAL_MENDS and cell.is_combinational:
            found = self.local_mend(net, avoid)
            if found:
                self.realized[net] = found
                return found
        created = self.unique_net(self.new_name(net))
        self.realized[net] = created
        if cell.is_flop:
            peers = self.peers(instance, instance.pins["CLK"])
            self.clock_peers[instance.name] = peers
            clock = self.base.design.instances[peers[0]].pins["CLK"]
            self.add_cell(instance.name, instance.master, {driver[2]: created, "CLK": clock, "D": "const:0"})
            self.pending_flops.append(instance.name)
            return created
        pins = {driver[2]: created}
        # Until its gate is added, the copy may not feed a local mend's glue among its own inputs.
        if LOCAL_MENDS:
            self.building.add(net)
        for pin, source in instance.pins.items():
            if pin == driver[2]:
                continue
            if self.revised.is_output(cell, pin):
                # A second output, such as a full adder's carry, comes with the copy.
                if source not in self.realized or again:
                    self.realized[source] = self.unique_net(self.new_name(source))
                pins[pin] = self.realized[source]
                continue
            pins[pin] = self.realize(source, avoid)
        self.building.discard(net)
        self.add_cell(self.unique_instance(self.new_name(instance.name)), instance.master, pins)
        return created

    def peers(self, instance, clock_net):
        """Base registers of the same module that the revised netlist clocks from the same net."""
        module = instance.name.split(".")[0] + "."
        names = []
        for load in self.revised.loads[clock_net]:
            other = self.revised.design.instances[load[1]]
            if other.name != instance.name and other.name.startswith(module) \
                    and other.name in self.base.design.instances:
                names.append(other.name)
        if not names:
            raise ValueError(f"no base register shares the clock of {instance.name}")
        return sorted(names)

    # Neutral mode
    # A few register states (the new registers, and flags such as a final-pass bit) are set so
    # that the revised netlist behaves as the base does. Under them every revised net that is
    # changed has its old counterpart in the base.
    def mismatching(self, points, revised_points):
        self.base.refresh()
        self.revised.refresh()
        return {point for point in points
                if self.base.point_value(point, self.base.value)
                != self.revised.point_value(point, self.revised.value)}

    def neutralize(self, failing, revised_points):
        forced = {}
        new_registers = [point.split(" ", 1)[1] for point in revised_points
                         if point.startswith("register ") and point.split(" ", 1)[1] not in self.base.design.instances]
        left = set(failing)
        for name in new_registers:
            best = None
            for value in (0, MASK):
                FORCED.clear()
                FORCED.update(forced)
                FORCED[f"register:{name}"] = value
                count = len(self.mismatching(left, revised_points))
                if best is None or count < best[0]:
                    best = (count, value)
            forced[f"register:{name}"] = best[1]
        FORCED.clear()
        FORCED.update(forced)
        left = self.mismatching(left, revised_points)
        while left and len(forced) < 8:
            support = set()
            for point in left:
                for net in self.revised.fanin(self.revised.point_nets(point), 50000):
                    driver = self.revised.drivers.get(net)
                    if driver and driver[0] == "pin" and "[" not in driver[1] \
                            and self.revised.cell(self.revised.design.instances[driver[1]]).is_flop:
                        support.add(f"register:{driver[1]}")
            best = None
            for name in sorted(support - set(forced)):
                for value in (0, MASK):
                    FORCED.clear()
                    FORCED.update(forced)
                    FORCED[name] = value
                    count = len(self.mismatching(left, revised_points))
                    if best is None or count < best[0]:
                        best = (count, name, value)
            if best is None or best[0] >= len(left):
                break
            forced[best[1]] = best[2]
            FORCED.clear()
            FORCED.update(forced)
            left = self.mismatching(left, revised_points)
        FORCED.clear()
        self.base.refresh()
        self.revised.refresh()
        for name, value in forced.items():
            self.note(f"neutral {name} = {1 if value else 0}")
        if left:
            self.note(f"no neutral mode found for {len(left)} points")
        return forced

    def cofactors(self, forced):
        FORCED.clear()
        FORCED.update(forced)
        self.base.refresh()
        self.revised.refresh()
        base = {net: self.base.value(net) for net in self.base.drivers}
        revised = {net: self.revised.value(net) for net in self.revised.drivers}
        FORCED.clear()
        self.base.refresh()
        self.revised.refresh()
        for net in self.revised.drivers:
            self.revised.value(net)
        for net in self.base.drivers:
            self.base.value(net)
        return base, revised

    # Mending at the old counterpart of a changed net
    def trial(self, net, signature, revised_points, failing):
        cone, points = self.base.fanout(net)
        if cone is None:
            return None
        values = {net: signature}

        def lookup(name):
            return values[name] if name in values else self.base.values[name]

        for current in cone:
            values[current] = self.base.compute(current, lookup)
        fixed = 0
        for point in points:
            if point not in revised_points:
                continue
            same = self.base.point_value(point, lookup) == revised_points[point]
            if point in failing:
                fixed += same
            elif not same:
                return None
        return (fixed, cone, points) if fixed else None

    def glue_cell(self, master, pins):
        self.glue += 1
        output = f"{self.prefix}glue_net_{self.glue}"
        pins = dict(pins)
        pins["Y"] = output
        self.add_cell(f"{self.prefix}glue_{self.glue}", master, pins)
        return output

    def shannon(self, old_net, net, avoid):
        """New signal for a base net: the old one gated by a second signal, or a copied cone."""
        best = self.glue_choice(old_net, net, avoid)
        copy = self.cost(net, avoid)
        if best is None or copy <= best[0]:
            return self.realize(net, avoid), copy
        return self.glue_build(best, old_net, avoid), best[0]

    def local_mend(self, net, avoid):
        """A changed revised net of a copied cone, built from its old counterpart (the base net that
        equals it in the neutral mode) and one glue gate, or None where copying its gate is as
        cheap. The counterpart keeps its loads, and the glue gate is never moved by a later mend."""
        neutral = self.revised_neutral.get(net)
        if neutral is None or neutral == self.revised.values[net]:
            return None
        found = self.counterpart.get(neutral)
        if found is None:
            return None
        old_net = found[1]
        if net in self.building or old_net in avoid or old_net not in self.base.drivers \
                or old_net not in self.base.values:
            return None
        self.building.add(net)
        try:
            best = self.glue_choice(old_net, net, avoid)
            if best is None or self.cost(net, avoid) <= best[0]:
                return None
            self.local += 1
            found = self.glue_build(best, old_net, avoid)
            self.glue_readers.add(self.base.drivers[found][1])
            self.note(f"local mend of revised {net} from {old_net}: {best[0]} gates")
            return found
        finally:
            self.building.discard(net)

    def glue_choice(self, old_net, net, avoid):
        """Cheapest second input that makes the old base net the revised one through one glue gate,
        as (price, gate, from the revised netlist, net, inverted), or None."""
        old = self.base.values[old_net]
        new = self.revised.values[net]
        forms = []
        if new & ~old == 0:
            forms.append(("and", lambda t: t & old == new))
        if old & ~new == 0:
            forms.append(("or", lambda t: t & ~old & MASK == new & ~old and t & ~new == 0))
        forms.append(("xor", lambda t: t == new ^ old))
        best = None
        candidates = []
        pools = [(self.base, name, False) for name in self.base.drivers if name not in avoid] + \
                [(self.revised, name, True) for name in self.revised.drivers if name not in self.building]
        for model, name, revised in pools:
            signature = model.values.get(name)
            if signature is None or signature in (0, MASK):
                continue
            for master, fits in forms:
                for inverted in (False, True):
                    if not fits(signature ^ MASK if inverted else signature):
                        continue
                    price = 1 + inverted + (self.cost(name, avoid) if revised else 0)
                    candidates.append((price, master, model is self.revised, name, inverted))
                    if best is None or price < best[0]:
                        best = candidates[-1]
        if not LOCAL_MENDS:
            return best
        # A revised second input is copied in its turn, so its cone may not hold a copy that is
        # still being made: that copy would close a loop through the glue gate.
        for candidate in sorted(candidates):
            if not candidate[2] or self.building.isdisjoint(self.revised.fanin([candidate[3]], CONE_LIMIT)):
                return candidate
        return None

    def glue_build(self, best, old_net, avoid):
        """The glue gate of glue_choice's answer on the old base net, and its output net."""
        price, kind, revised, name, inverted = best
        second = self.realize(name, avoid) if revised else name
        if inverted:
            second = self.glue_cell(self.glue_masters["inv"], {"A": second})
        gate = self.glue_masters[kind]
        if isinstance(gate, tuple):
            inner = self.glue_cell(gate[0], {"A": old_net, "B": second})
            self.glue_readers.add(self.base.drivers[inner][1])
            return self.glue_cell(gate[1], {"A": inner})
        return self.glue_cell(gate, {"A": old_net, "B": second})

    def substitute(self, net, replacement):
        for load in list(self.base.loads[net]):
            if load[0] != "pin":
                raise ValueError(f"net {net} drives port or assign {load[1]}, which is not moved")
            if load[1] == self.base.drivers.get(replacement, (None, None))[1] or load[1] in self.glue_readers:
                continue
            self.base.connect(load[1], load[2], replacement)

    def failing(self, revised_points):
        self.base.refresh()
        found = set(differences(self.base.points(), revised_points))
        for net in self.base.drivers:
            self.base.value(net)
        return found

    # Mending
    # Points are mended at the base net whose function the change alters first, not at each
    # register: a new allocate enable, say, reaches some 300 registers through base logic that
    # stays as it is. The old counterpart of a changed revised net is the base net that equals
    # it in the neutral mode. The rest is mended by copying the revised register's cone.
    def mend(self, revised_points):
        failing = self.failing(revised_points)
        self.note(f"points differing {len(failing)}")
        self.failing_points = sorted(failing)
        forced = self.neutralize(failing, revised_points)
        base_neutral, revised_neutral = self.cofactors(forced)
        counterpart = {}
        for name, signature in base_neutral.items():
            driver = self.base.drivers[name]
            if self.base.gate(name) is None or signature in (0, MASK):
                continue
            rank = (driver_rank(self.base, driver), name)
            if signature not in counterpart or rank < counterpart[signature][0]:
                counterpart[signature] = (rank, name)

        # Changed nets, upstream first
        changed = [name for name in self.revised.drivers
                   if self.revised.gate(name) and self.revised.values[name] != revised_neutral[name]]
        changed.sort(key=lambda name: self.revised.order[name])
        self.changed = changed
        self.counterpart = counterpart
        self.revised_neutral = revised_neutral
        self.note(f"revised nets changed by the new function {len(changed)}")
        for name in changed:
            if not failing:
                break
            found = counterpart.get(revised_neutral[name])
            if found is None:
                continue
            old_net = found[1]
            if old_net not in self.base.drivers or self.base.values[old_net] == self.revised.values[name]:
                continue
            result = self.trial(old_net, self.revised.values[name], revised_points, failing)
            if result is None:
                continue
            fixed, cone, reached = result
            if STUBBORN & set(reached) or old_net in BLOCKED:
                continue
            replacement, price = self.shannon(old_net, name, set(cone) | {old_net})
            self.substitute(old_net, replacement)
            failing = self.failing(revised_points)
            self.index_nets()
            self.mends.append((old_net, set(reached)))
            self.note(f"mend {old_net} as revised {name}: {price} gates, {fixed} points, {len(failing)} left"
                      f" ({len(self.base.design.instances) - len(self.original)} cells so far)")

        # Copied cones for the rest
        for point in sorted(set(failing) | (STUBBORN & set(revised_points))):
            kind, rest = point.rsplit(" ", 1)
            if kind == "register":
                instance = self.revised.design.instances[rest]
                self.base.connect(rest, "D", self.realize(instance.pins["D"]))
            elif kind == "port":
                raise ValueError(f"{point} differs, and a port is not patched")
            else:
                name, pin = rest.rsplit("/", 1)
                instance = self.revised.design.instances[name]
                self.base.connect(name, pin, self.realize(instance.pins[pin]))
            self.note(f"copy the cone of {point}")
        while self.pending_flops:
            name = self.pending_flops.pop(0)
            if self.base.design.instances[name].pins["D"] != "const:0":
                continue
            self.index_nets()
            instance = self.revised.design.instances[name]
            self.base.connect(name, "D", self.realize(instance.pins["D"]))
            self.note(f"copy the cone of new register {name}")
        self.base.refresh()

    def region(self, revised_points):
        """Points behind every net that the patch or the new function touches."""
        points = set()
        for net in self.base.drivers:
            self.base.value(net)
        for name in self.changed:
            points |= self.revised.fanout(name)[1] or set()
        design = self.base.design
        touched = set()
        for name, instance in design.instances.items():
            if name not in self.original:
                touched.update(instance.pins.values())
            elif instance.pins != self.original[name]:
                cell = self.base.cell(instance)
                touched.update(net for pin, net in instance.pins.items() if self.base.is_output(cell, pin))
                for pin in instance.pins:
                    point = self.base.point_of(("pin", name, pin))
                    if point:
                        points.add(point)
        for net in touched:
            if net in self.base.drivers:
                found = self.base.fanout(net)[1]
                if found is None:
                    raise ValueError(f"the cone behind {net} is too large to prove")
                points |= found
        for point in revised_points:
            if point.split(" ", 1)[1] not in self.original and point.startswith("register "):
                points.add(point)
        return {point for point in points if point in revised_points}

    def sweep(self):
        removed = []
        changed = True
        while changed:
            changed = False
            for name in list(self.base.design.instances):
                instance = self.base.design.instances[name]
                cell = self.base.cell(instance)
                if cell is None or not cell.is_combinational or name.startswith(tuple(UNCOMPARED) or ("\0",)):
                    continue
                outputs = [net for pin, net in instance.pins.items() if self.base.is_output(cell, pin)]
                if all(not self.base.loads[net] for net in outputs):
                    self.base.remove_instance(instance)
                    removed.append(name)
                    changed = True
        return removed

    # Patch file: one record a line, fields split by tabs
    def reference(self, net):
        if net.startswith("const:"):
            raise ValueError("a constant is left on a pin of the patch")
        if net not in self.original_drivers:
            return ["new", net]
        driver = self.original_drivers[net]
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] == "assign":
            return self.reference(driver[1])
        return ["pin", netlist.odb_name(driver[1], self.escaped(driver[1])), driver[2]]

    def escaped(self, name):
        return name in self.escaped_names if name in self.original else "[" in name

    def odb(self, name):
        return netlist.odb_name(name, self.escaped(name))

    def records(self):
        design = self.base.design
        added = [name for name in design.instances if name not in self.original]
        removed = [name for name in self.original if name not in design.instances]
        lines = []
        nets = sorted({net for name in added for net in design.instances[name].pins.values()
                       if net not in self.original_drivers})
        for net in nets:
            lines.append(["net", net])
        for name in added:
            lines.append(["cell", self.odb(name), design.instances[name].master])
        for name in added:
            for pin, net in design.instances[name].pins.items():
                if name in self.clock_peers and pin == "CLK":
                    continue
                lines.append(["connect", self.odb(name), pin] + self.reference(net))
            if name in self.clock_peers:
                lines.append(["clock", self.odb(name)] + [self.odb(peer) for peer in self.clock_peers[name]])
        for name, pins in self.original.items():
            if name not in design.instances:
                continue
            for pin, net in design.instances[name].pins.items():
                if pins.get(pin) != net:
                    lines.append(["connect", self.odb(name), pin] + self.reference(net))
        for name in removed:
            lines.append(["remove", self.odb(name)])
        return lines, added, removed


def differences(base_points, revised_points):
    changed = []
    for point, signature in revised_points.items():
        if point not in base_points:
            if point.startswith("register "):
                continue
            raise ValueError(f"{point} of the revised netlist is not in the base")
        if base_points[point] != signature:
            changed.append(point)
    missing = [point for point in base_points if point not in revised_points
               and not any(point.startswith(f"register {prefix}") for prefix in UNCOMPARED)]
    if missing:
        raise ValueError(f"{len(missing)} points of the base are not in the revised netlist, "
                         f"such as {missing[:3]}")
    return sorted(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--uncompared", nargs="*", default=[],
                        help="name prefixes of base registers that are no part of the function, such as spares")
    parser.add_argument("--changed", help="registers and ports whose function the revision changes")
    parser.add_argument("--local-mends", action="store_true",
                        help="build the changed nets of a copied cone from their old counterparts where one glue gate serves")
    parser.add_argument("--block-mends", action="store_true",
                        help="before points become stubborn, block the mend that reached most of them, one an attempt")
    parser.add_argument("--glue", choices=sorted(GLUE), default="full",
                        help="masters of the gates that mend a base net: any cell, or the spare cells' types")
    options = parser.parse_args()
    UNCOMPARED.extend(options.uncompared)
    global LOCAL_MENDS, BLOCK_MENDS
    LOCAL_MENDS = options.local_mends
    BLOCK_MENDS = options.block_mends
    if os.path.exists(options.patch):
        os.remove(options.patch)

    cells = liberty.read_all(options.liberty)

    # Patch, proof, and again with the inputs that showed a difference
    attempts = []
    previous = set()
    for attempt in range(1, ATTEMPTS + 1):
        SHARED.clear()
        base = Model(netlist.Netlist(options.base), cells, "base")
        revised = Model(netlist.Netlist(options.revised), cells, "revised")
        revised_points = revised.points()
        for net in revised.drivers:
            revised.value(net)
        patch = Patch(base, revised, options.prefix, GLUE[options.glue])
        patch.mend(revised_points)
        if attempt == 1:
            first_failing = getattr(patch, "failing_points", [])
        for point in revised_points:
            name = point.split(" ", 1)[1]
            if point.startswith("register ") and name not in base.design.instances:
                raise ValueError(f"new register {name} is read by nothing that was mended")
        patch.sweep()
        base.refresh()
        left = differences(base.points(), revised_points)
        lines, added, removed = patch.records()
        if left:
            break
        region = patch.region(revised_points)
        found = prove.disagreements(revised, base, sorted(region))
        attempts.append(f"attempt {attempt}: {len(region)} points proved, {len(found)} differ")
        print(attempts[-1], flush=True)
        if not found:
            break
        unsettled = [point for point, example in found.items() if example is None]
        if unsettled:
            raise ValueError(f"the solver settled no answer at {unsettled[:3]}")
        if set(found) == previous:
            overlaps = sorted(((len(reached & set(found)), old_net) for old_net, reached in patch.mends
                               if reached & set(found) and old_net not in BLOCKED), reverse=True)
            if BLOCK_MENDS and overlaps:
                BLOCKED.add(overlaps[0][1])
                print(f"blocked mend {overlaps[0][1]}", flush=True)
            else:
                STUBBORN.update(found)
        previous = set(found)
        EXAMPLES.extend(list(found.values())[:EXAMPLES_PER_ATTEMPT])
        left = sorted(found)
    else:
        attempts.append(f"no proof after {ATTEMPTS} attempts")

    with open(options.report, "w") as report:
        for line in patch.log + attempts:
            report.write(line + "\n")
        if LOCAL_MENDS:
            report.write(f"local mends {patch.local}\n")
        if BLOCK_MENDS:
            report.write(f"blocked mends {len(BLOCKED)}: {' '.join(sorted(BLOCKED))}\n")
        report.write(f"cells added {len(added)}\n")
        for master, count in sorted(Counter(base.design.instances[name].master for name in added).items()):
            report.write(f"  {master} {count}\n")
        report.write(f"cells removed {len(removed)}\n")
        for name in removed:
            report.write(f"  {name}\n")
        report.write(f"points differing after the patch {len(left)}\n")
        for point in left:
            report.write(f"  {point}\n")
    if left:
        print(f"the patched base still differs at {len(left)} points, such as {left[:3]}", file=sys.stderr)
        return 1
    with open(options.patch, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    if options.changed:
        with open(options.changed, "w") as handle:
            for point in first_failing:
                kind, name = point.split(" ", 1)
                handle.write(f"{kind}\t{patch.odb(name) if kind == 'register' else name}\n")
    print(f"{len(added)} cells added, {len(removed)} removed")
    return 0


# Hash seed of the run
# Some steps walk sets of names, whose order follows Python's string hash, and that order changes
# which mend is found first and which counterexamples the proof returns: with the hash drawn anew
# each run, the same netlists gave patches of 371 and 373 cells on the 900 MHz base, and of 119 and
# 177 cells on the 1 GHz one (run S23). The script therefore runs under one fixed seed, so that a
# patch repeats.
HASH_SEED = "1"

if __name__ == "__main__":
    if os.environ.get("PYTHONHASHSEED") != HASH_SEED:
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED=HASH_SEED))
    sys.exit(main())
