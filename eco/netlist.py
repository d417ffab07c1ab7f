"""Flat gate-level Verilog as written by synthesis and by the layout tool."""

import re

CONSTANTS = {"1'b0": "const:0", "1'b1": "const:1", "1'h0": "const:0", "1'h1": "const:1"}
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


def odb_name(name, escaped):
    """Name as the layout database keeps it: an escaped name has its brackets escaped."""
    if not escaped:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Instance:
    __slots__ = ("name", "master", "pins", "escaped")

    def __init__(self, name, master, escaped):
        self.name = name
        self.master = master
        self.pins = {}
        self.escaped = escaped


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def net_key(self, text):
        text = text.strip()
        if text in CONSTANTS:
            return CONSTANTS[text]
        if text.startswith("\\"):
            return text[1:].strip()
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", text)
        if match:
            return f"{match.group(1)}[{match.group(2)}]"
        if text in self.buses:
            msb, lsb = self.buses[text]
            if msb != lsb:
                raise ValueError(f"{self.path}: whole bus {text} on a one-bit pin")
        return text

    def bits(self, text):
        """Net keys of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            return [self.net_key(part) for part in text[1:-1].split(",")]
        if text in self.buses and self.buses[text][0] != self.buses[text][1]:
            msb, lsb = self.buses[text]
            step = -1 if msb > lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        return [self.net_key(text)]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DECLARATION.match(statement)
            if match:
                self.declare(*match.groups())
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns.append((self.net_key(match.group(1)), self.net_key(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            escaped = name.startswith("\\")
            instance = Instance(name[1:] if escaped else name, master, escaped)
            for pin, net in CONNECTION.findall(connections):
                bits = self.bits(net)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if instance.name in self.instances:
                raise ValueError(f"{path}: instance {instance.name} twice")
            self.instances[instance.name] = instance

    def declare(self, kind, msb, lsb, names):
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:].strip()
            if not name:
                continue
            if msb is not None:
                self.buses[name] = (int(msb), int(lsb))
            if kind == "wire":
                continue
            if msb is None:
                bits = [name]
            else:
                step = -1 if int(msb) > int(lsb) else 1
                bits = [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
            for bit in bits:
                self.ports[bit] = kind
                self.port_order.append(bit)
