# ----------------------------------------------------------------------------
# netlist.py    Flat gate netlist and Liberty readers
# ----------------------------------------------------------------------------
import re

# ============================================================================
# Gate netlist
# ============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins, text):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.text = text


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    # Bits of a declared name, most significant first
    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"unreadable constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return [f"1'b{digits[-1].lower()}"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value, match.start()
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    stream = list(tokens(text))
    index = 0

    def peek(offset=0):
        return stream[index + offset] if index + offset < len(stream) else (None, None, len(text))

    def take(expected=None):
        nonlocal index
        kind, value, start = peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' at offset {start}")
        index += 1
        return value

    def take_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    # One net expression as a list of bits
    def expression():
        kind, value, _ = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if kind == "number":
            take()
            return constant_bits(value)
        name = take()
        if peek()[1] == "[":
            take("[")
            high = int(take())
            if peek()[1] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    while peek()[0] is not None:
        keyword = take()
        if keyword == "module":
            if netlist.module is not None:
                raise NetlistError("more than one module; the netlist must be flat")
            netlist.module = take()
            take("(")
            while take() != ")":
                pass
            take(";")
        elif keyword == "endmodule":
            continue
        elif keyword in DECLARATIONS:
            span = take_range() if peek()[1] == "[" else None
            while True:
                name = take()
                if span is not None:
                    netlist.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                    netlist.port_order.append(name)
                if take() == ";":
                    break
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
        else:
            cell = keyword
            start = peek()[2]
            if peek()[1] == "#":
                raise NetlistError(f"parameterized instance of {cell}; the netlist must be a gate netlist")
            name = take()
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek()[1] == ")" else expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            end = peek()[2]
            take(";")
            if name in netlist.instances:
                raise NetlistError(f"instance {name} appears twice")
            text_start = text.rfind("\n", 0, start) + 1
            netlist.instances[name] = Instance(name, cell, pins, text[text_start:end + 1])
    if netlist.module is None:
        raise NetlistError(f"{path} holds no module")
    return netlist


# Drivers and loads of every net bit, with assigns folded into one net
class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            if self.find(left) != self.find(right):
                self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.add_driver(self.find(bit), ("port", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    raise NetlistError(f"no Liberty cell {instance.cell} for {instance.name}")
                continue
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                output = cell.pins[pin].direction == "output"
                for bit in bits:
                    net = self.find(bit)
                    if output:
                        self.add_driver(net, ("pin", instance.name, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def add_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def net_of(self, instance_name, pin):
        bits = self.netlist.instances[instance_name].pins.get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<symbol>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.clock = False
        self.gate_clock = False
        self.gate_enable = False
        self.gate_out = False


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.area = 0.0
        self.flop_clock = None
        self.latch_enable = None
        self.clock_gate = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def sequential(self):
        return self.flop_clock is not None or self.latch_enable is not None


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    with open(path) as handle:
        text = handle.read()
    stack = []
    words = []
    current_cell = None
    current_pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if value == "{":
            group = words[0] if words else ""
            argument = words[2].strip('"') if len(words) > 2 and words[1] == "(" else ""
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                current_cell = Cell(argument)
                cells[argument] = current_cell
            elif group in ("pin", "bus") and current_cell is not None and len(stack) == 3:
                current_pin = Pin(argument)
                current_cell.pins[argument] = current_pin
            words = []
        elif value == "}":
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                current_cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                current_pin = None
            words = []
        elif value == ";":
            if len(words) >= 3 and words[1] == ":" and current_cell is not None:
                attribute, setting = words[0], " ".join(words[2:]).strip('"')
                depth = len(stack)
                if depth == 2 and attribute == "area":
                    current_cell.area = float(setting)
                elif depth == 2 and attribute == "clock_gating_integrated_cell":
                    current_cell.clock_gate = True
                elif depth == 3 and stack[-1] == "ff" and attribute == "clocked_on":
                    current_cell.flop_clock = setting
                elif depth == 3 and stack[-1] == "latch" and attribute == "enable":
                    current_cell.latch_enable = setting
                elif depth == 3 and current_pin is not None:
                    if attribute == "direction":
                        current_pin.direction = setting
                    elif attribute == "function":
                        current_pin.function = setting
                    elif attribute == "clock":
                        current_pin.clock = setting == "true"
                    elif attribute == "clock_gate_clock_pin":
                        current_pin.gate_clock = setting == "true"
                    elif attribute == "clock_gate_enable_pin":
                        current_pin.gate_enable = setting == "true"
                    elif attribute == "clock_gate_out_pin":
                        current_pin.gate_out = setting == "true"
            words = []
        else:
            words.append(value)
    if stack:
        raise NetlistError(f"{path}: unbalanced braces")
    return cells


# ============================================================================
# Boolean functions
# ============================================================================
# Liberty writes NOT as ! or a trailing quote, AND as &, * or a blank,
# OR as | or +, and XOR as ^
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'&*|+^()]))")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"unreadable function {text!r}")
        position = match.end()
        items.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return items[index][1] if index < len(items) else None

    def primary():
        nonlocal index
        kind, value = items[index]
        index += 1
        if value == "!":
            node = ("not", primary())
        elif value == "(":
            node = disjunction()
            if peek() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            index += 1
        elif kind == "name":
            node = ("pin", value)
        elif kind == "constant":
            node = ("constant", value == "1")
        else:
            raise NetlistError(f"unreadable function {text!r}")
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            nonlocal index
            index += 1
            node = ("xor", node, primary())
        return node

    def conjunction():
        nonlocal index
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                index += 1
            node = ("and", node, exclusive())
        return node

    def disjunction():
        nonlocal index
        node = conjunction()
        while peek() in ("|", "+"):
            index += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(items):
        raise NetlistError(f"unreadable function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "constant":
        for branch in tree[1:]:
            function_pins(branch, found)
    return found


# Output value when the known inputs fix it, else None
def settled(tree, known):
    free = sorted(function_pins(tree) - set(known))
    seen = set()
    for code in range(1 << len(free)):
        values = dict(known)
        for position, pin in enumerate(free):
            values[pin] = bool(code >> position & 1)
        seen.add(evaluate(tree, values))
        if len(seen) > 1:
            return None
    return seen.pop() if seen else None


# The one input that a combinational output follows, as (pin, inverted), or
# None when several inputs are live or the output is not a plain copy
def follower(tree, known):
    free = sorted(function_pins(tree) - set(known))
    live = []
    for pin in free:
        others = [other for other in free if other != pin]
        for code in range(1 << len(others)):
            values = dict(known)
            for position, other in enumerate(others):
                values[other] = bool(code >> position & 1)
            values[pin] = False
            low = evaluate(tree, values)
            values[pin] = True
            if evaluate(tree, values) != low:
                live.append(pin)
                break
    if len(live) != 1:
        return None
    pin = live[0]
    others = [other for other in free if other != pin]
    senses = set()
    for code in range(1 << len(others)):
        values = dict(known)
        for position, other in enumerate(others):
            values[other] = bool(code >> position & 1)
        values[pin] = True
        senses.add(evaluate(tree, values))
    if len(senses) != 1:
        return None
    return pin, not senses.pop()
