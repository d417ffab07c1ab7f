#!/usr/bin/env python3
"""Consistency of the hand-off views: ports, pin layers and the corner order of the timing models."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


# Netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")


def bits(name, first, last):
    if first is None:
        return [name]
    low, high = sorted((int(first), int(last)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path, top):
    """Port bits of the top module as name to direction."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(rf"module\s+{re.escape(top)}\b", line.strip()) is not None
                continue
            if words[0] == "endmodule" and inside:
                break
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                direction, first, last, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                        raise CheckError(f"{path}: unparsed port declaration: {line.strip()}")
                    for bit in bits(name, first, last):
                        ports[bit] = direction
            elif words[0] in ("input", "output", "inout"):
                raise CheckError(f"{path}: unparsed port declaration: {line.strip()}")
    if not ports:
        raise CheckError(f"{path}: no ports of module {top}")
    return ports


# LEF

BLOCK_WORDS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA")


def lef_statements(path):
    """Statements of a LEF file as word lists. A block's opening or closing line stands alone, and any
    other statement ends with ';'."""
    pending = []
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            if not pending and words[0] in BLOCK_WORDS and ";" not in words:
                yield words
                continue
            for word in words:
                if word == ";":
                    yield pending
                    pending = []
                else:
                    pending.append(word)
    if pending:
        raise CheckError(f"{path}: unended statement at the end: {' '.join(pending)}")


MACRO_WORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY")
PIN_WORDS = ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
SHAPE_WORDS = ("RECT", "POLYGON", "PATH")


def read_lef(path, top):
    """Pins of the macro as name to {direction, use, layers}, and the obstructed layers."""
    pins = {}
    obstruction = set()
    state = "outside"
    name = layer = None
    for words in lef_statements(path):
        if not words:
            continue
        head = words[0]
        if state == "outside":
            if words == ["MACRO", top]:
                state = "macro"
        elif state == "macro":
            if head == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "layers": set()}
                state = "pin"
            elif words == ["OBS"]:
                state = "obstruction"
                layer = None
            elif words == ["END", top]:
                state = "ended"
                break
            elif head not in MACRO_WORDS:
                raise CheckError(f"{path}: unparsed statement in MACRO {top}: {' '.join(words)}")
        elif state == "pin":
            if head == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif head == "USE":
                pins[name]["use"] = words[1]
            elif words == ["PORT"]:
                state = "port"
                layer = None
            elif words == ["END", name]:
                state = "macro"
            elif head not in PIN_WORDS and not head.startswith("ANTENNA"):
                raise CheckError(f"{path}: unparsed statement in PIN {name}: {' '.join(words)}")
        elif state in ("port", "obstruction"):
            if head == "LAYER":
                layer = words[1]
            elif head in SHAPE_WORDS:
                if layer is None:
                    raise CheckError(f"{path}: a shape before any LAYER in {name if state == 'port' else 'OBS'}")
                if state == "port":
                    pins[name]["layers"].add(layer)
                else:
                    obstruction.add(layer)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            elif head not in ("CLASS", "WIDTH", "VIA"):
                raise CheckError(f"{path}: unparsed statement in {name if state == 'port' else 'OBS'}: "
                                 f"{' '.join(words)}")
    if state == "outside":
        raise CheckError(f"{path}: no MACRO {top}")
    if state != "ended":
        raise CheckError(f"{path}: MACRO {top} is not ended")
    return pins, obstruction


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//")) or token == "\\\n":
            continue
        tokens.append((token, position))
    return text, tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def read_liberty(path):
    """The library group, with its attributes and subgroups."""
    text, tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        at = tokens[min(index, len(tokens) - 1)][1]
        line = text.count("\n", 0, at) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != token:
            fail(f"expected '{token}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index][0] != ")":
            token = tokens[index][0]
            if token != ",":
                values.append(unquote(token))
            index += 1
        expect(")")
        return values

    def group_body(group):
        nonlocal index
        expect("{")
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            index += 1
            if index >= len(tokens):
                fail("file ends inside a group")
            token = tokens[index][0]
            if token == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        fail(f"attribute {name} is not ended")
                    value.append(unquote(tokens[index][0]))
                    index += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif token == "(":
                values = arguments()
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                fail(f"unparsed statement after {name}")
        expect("}")

    if not tokens or tokens[0][0] != "library":
        raise CheckError(f"{path}: no library group")
    index = 1
    library = Group("library", arguments())
    group_body(library)
    if index != len(tokens):
        fail("text after the library group")
    return library


def numbers(values):
    joined = ",".join(values)
    try:
        return [float(value) for value in joined.replace(" ", "").split(",") if value]
    except ValueError as error:
        raise CheckError(f"table value is no number: {error}")


def interpolate(points, values, at):
    """Linear interpolation, extrapolated from the end segments."""
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for number in (1, 2):
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            variable = template.attributes.get(f"variable_{number}") if template else None
            if index is None:
                break
            if variable is None:
                raise CheckError(f"{path}: table {group.kind} has an index_{number} without its variable")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = group.complex.get("values")
        if not rows:
            raise CheckError(f"{path}: table {group.kind} has no values")
        flat = numbers(rows[0])
        if len(self.indices) == 2:
            width = len(self.indices[1])
            if len(flat) != len(self.indices[0]) * width:
                raise CheckError(f"{path}: table {group.kind} has {len(flat)} values for a "
                                 f"{len(self.indices[0])} x {width} index")
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.indices[0]))]
        elif len(self.indices) == 1:
            if len(flat) != len(self.indices[0]):
                raise CheckError(f"{path}: table {group.kind} has {len(flat)} values for {len(self.indices[0])} points")
            self.values = flat
        else:
            self.values = flat[0]

    def at(self, slew, load):
        given = {"input_net_transition": slew, "total_output_net_capacitance": load}
        if not self.indices:
            return self.values
        if any(variable not in given for variable in self.variables):
            raise CheckError(f"clock-to-output table indexed by {', '.join(self.variables)}")
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, given[self.variables[0]])
        first, second = self.indices
        rows = [interpolate(second, row, given[self.variables[1]]) for row in self.values]
        return interpolate(first, rows, given[self.variables[0]])


def liberty_model(path, top, slew, load):
    """Pin bits as name to direction, and each output's latest clock-to-output."""
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    bus_types = {group.args[0]: group for group in library.find("type") if group.args}
    cells = [group for group in library.find("cell") if group.args == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    time_unit = library.attributes.get("time_unit", "?")

    pins = {}
    delays = {}

    def add_pin(name, group, direction):
        direction = group.attributes.get("direction", direction)
        if direction is None:
            raise CheckError(f"{path}: pin {name} has no direction")
        pins[name] = direction
        latest = None
        for timing in group.find("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for kind in ("cell_rise", "cell_fall"):
                for table_group in timing.find(kind):
                    value = Table(table_group, templates, path).at(slew, load)
                    latest = value if latest is None else max(latest, value)
        if latest is not None:
            delays[name] = latest

    for group in cell.find("pin"):
        add_pin(group.args[0], group, None)
    for bus in cell.find("bus"):
        name = bus.args[0]
        members = bus.find("pin")
        direction = bus.attributes.get("direction")
        if members:
            for member in members:
                for member_name in member.args:
                    add_pin(member_name if "[" in member_name else f"{name}[{member_name}]", member, direction)
            continue
        bus_type = bus_types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"{path}: bus {name} has no type")
        for bit in bits(name, bus_type.attributes["bit_from"], bus_type.attributes["bit_to"]):
            add_pin(bit, bus, direction)
    if not pins:
        raise CheckError(f"{path}: cell {top} has no pins")
    return pins, delays, time_unit


# Checks

def compare_ports(reference, other, label):
    problems = []
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        problems.append(f"{len(missing)} netlist ports missing in the {label}: {', '.join(missing[:8])}")
    if extra:
        problems.append(f"{len(extra)} {label} pins are no netlist ports: {', '.join(extra[:8])}")
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    if turned:
        problems.append(f"{len(turned)} {label} pins differ in direction from the netlist: "
                        + ", ".join(f"{name} ({other[name]}, not {reference[name]})" for name in turned[:8]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="timing model of one corner, slowest first")
    parser.add_argument("--pin-layers", required=True, help="layers of the signal pins, comma-separated")
    parser.add_argument("--supply-layers", required=True, help="layers of the supply pins, comma-separated")
    parser.add_argument("--obstruction-layers", required=True, help="layers that may be obstructed")
    parser.add_argument("--clock-slew", type=float, required=True, help="clock transition, in the models' unit")
    parser.add_argument("--load", type=float, required=True, help="output load, in the models' unit")
    args = parser.parse_args()
    if len(args.lib) < 2:
        parser.error("the corner order needs two --lib models at least")

    problems = []
    try:
        netlist = read_netlist(args.netlist, args.top)
        print(f"netlist: {len(netlist)} port bits")

        lef_pins, obstruction = read_lef(args.lef, args.top)
        signal = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        problems += compare_ports(netlist, {name: direction or "none" for name, direction in signal.items()}, "LEF")
        pin_layers = set(args.pin_layers.split(","))
        supply_layers = set(args.supply_layers.split(","))
        off_layer = sorted(name for name in signal if not lef_pins[name]["layers"]
                           or not lef_pins[name]["layers"] <= pin_layers)
        if off_layer:
            problems.append(f"{len(off_layer)} LEF signal pins lie off {args.pin_layers}: {', '.join(off_layer[:8])}")
        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in lef_pins.items() if pin["use"] == use]
            if not supplies:
                problems.append(f"the LEF has no {use.lower()} pin")
            for name in supplies:
                if lef_pins[name]["layers"] != supply_layers:
                    layers = ", ".join(sorted(lef_pins[name]["layers"])) or "no layer"
                    problems.append(f"LEF supply pin {name} lies on {layers}, not on {args.supply_layers}")
        blocked = sorted(obstruction - set(args.obstruction_layers.split(",")))
        if blocked:
            problems.append(f"the LEF obstructs {', '.join(blocked)}, beyond {args.obstruction_layers}")
        if not obstruction:
            problems.append("the LEF has no obstruction")
        print(f"LEF: {len(signal)} signal pins, supply pins on {args.supply_layers}, "
              f"obstructions on {', '.join(sorted(obstruction))}")

        models = []
        for entry in args.lib:
            corner, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--lib {entry} is not CORNER=FILE")
            pins, delays, unit = liberty_model(path, args.top, args.clock_slew, args.load)
            problems += [f"{corner}: {problem}" for problem in compare_ports(netlist, pins, f"{corner} Liberty")]
            if not delays:
                problems.append(f"{corner}: the model has no clock-to-output arc")
            models.append((corner, delays, unit))
            print(f"{corner} Liberty: {len(pins)} pin bits, {len(delays)} outputs with clock-to-output arcs")

        # Corner order
        for (slow, slow_delays, unit), (fast, fast_delays, _) in zip(models, models[1:]):
            lost = sorted(set(slow_delays) ^ set(fast_delays))
            if lost:
                problems.append(f"{len(lost)} outputs have a clock-to-output arc at only one of {slow} and {fast}: "
                                + ", ".join(lost[:8]))
            common = sorted(set(slow_delays) & set(fast_delays))
            not_faster = [name for name in common if fast_delays[name] >= slow_delays[name]]
            if not_faster:
                problems.append(f"{len(not_faster)} outputs are not faster at {fast} than at {slow}: " + ", ".join(
                    f"{name} ({fast_delays[name]:.1f} against {slow_delays[name]:.1f})" for name in not_faster[:8]))
            if common:
                ratios = [fast_delays[name] / slow_delays[name] for name in common]
                worst_slow = max(slow_delays[name] for name in common)
                worst_fast = max(fast_delays[name] for name in common)
                print(f"clock-to-output at {args.clock_slew:g} slew and {args.load:g} load ({unit}): "
                      f"{slow} worst {worst_slow:.1f}, {fast} worst {worst_fast:.1f}, "
                      f"{fast}/{slow} per output {min(ratios):.2f} to {max(ratios):.2f}")
    except (CheckError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"views: {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} problems")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
