"""Logic view of Liberty cells: pin directions, output functions, flip-flops and clock gates."""

import gzip
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.buses = {}

    @property
    def is_flop(self):
        return self.state is not None

    @property
    def is_combinational(self):
        return not self.is_flop and not self.clock_gate and bool(self.functions) \
            and len(self.functions) == len(self.outputs)


# Expressions
# Liberty precedence, highest first: ! and postfix ', then ^, then & (also * or a blank), then | (+).
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parenthesis in '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            variables(child, found)
    return found


# Reader
# Groups are matched by braces; only the attributes above are kept.
KEPT = re.compile(r"[{}]|direction|function|next_state|clock|state")
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);|(\})')


def read(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    # Tables are most of a file and carry nothing needed here.
    text = "\n".join(line for line in text.split("\n") if KEPT.search(line))
    stack = []
    cell = None
    pin = None
    for group, argument, key, value, close in GROUP.findall(text):
        if close:
            kind = stack.pop() if stack else None
            if kind == "cell":
                cells[cell.name] = cell
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            continue
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = Cell(argument)
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"name": argument, "bus": group == "bus"}
            elif group in ("ff", "latch") and cell is not None:
                cell.state = [name.strip() for name in argument.split(",")]
            continue
        value = value.strip().strip('"')
        if cell is None:
            continue
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif key == "next_state" and stack and stack[-1] == "ff":
            cell.next_state = parse_expression(value)
        elif pin is not None and stack[-1] in ("pin", "bus"):
            name = pin["name"]
            if key == "direction":
                if value == "input":
                    cell.inputs.append(name)
                elif value == "output":
                    cell.outputs.append(name)
                if pin["bus"]:
                    cell.buses[name] = value
            elif key == "function":
                cell.functions[name] = parse_expression(value)
            elif key == "clock" and value == "true":
                cell.clock_pins.add(name)
            elif key in ("clock_gate_clock_pin",) and value == "true":
                cell.clock_pins.add(name)
    return cells


def read_all(paths):
    cells = {}
    for path in paths:
        read(path, cells)
    return cells
