"""Readers for gate-level Verilog, routed DEF connectivity, Liberty and LEF.

Every instance, net and pin name is returned in the form that ODB and DEF use.
"""

import gzip
import re


CONSTANTS = ("1'b0", "1'b1")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_nets = {}
        self.instances = {}
        self.nets = set()

    def net_pins(self):
        pins = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                pins.setdefault(net, []).append((instance.name, pin))
        return pins


class Cell:
    __slots__ = ("name", "pins", "functions", "sequential", "macro")

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.macro = False

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")


def odb_name(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].replace("[", "\\[").replace("]", "\\]")
    return identifier


def open_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


# verilog

VERILOG_TOKEN = re.compile(r"""
    (\\\S+)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+)
  | (\S)
""", re.X)


class VerilogError(Exception):
    pass


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastindex
        tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        if "x" in digits or "z" in digits:
            value_bits = ["x"] * width
        else:
            value = int(digits)
            value_bits = [str((value >> i) & 1) for i in range(width)][::-1]
        return ["1'b1" if bit == "1" else "1'b0" for bit in value_bits]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * bits_per_digit)
        else:
            bits.extend(format(int(digit, 16), "0{}b".format(bits_per_digit)))
    if len(bits) < width:
        fill = "x" if bits and bits[0] == "x" else "0"
        bits = [fill] * (width - len(bits)) + bits
    bits = bits[-width:]
    # unknown bits take the value 0, as a tie low would give them
    return ["1'b1" if bit == "1" else "1'b0" for bit in bits]


def read_verilog(path, pin_names=None, top=None):
    tokens = verilog_tokens(open_text(path))
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position][1] == "module":
            module, position = parse_module(tokens, position, pin_names or {})
            modules.append(module)
        else:
            position += 1
    if not modules:
        raise VerilogError(f"{path}: no module")
    if top:
        for module in modules:
            if module.name == top:
                return module
        raise VerilogError(f"{path}: no module {top}")
    instantiated = {instance.master for module in modules for instance in module.instances.values()}
    roots = [module for module in modules if module.name not in instantiated]
    if len(roots) != 1:
        raise VerilogError(f"{path}: cannot tell the top module among {[m.name for m in roots]}")
    return roots[0]


def parse_module(tokens, position, pin_names):
    position += 1
    netlist = Netlist(odb_name(tokens[position][1]))
    position += 1
    ranges = {}
    aliases = {}
    statements = []
    if tokens[position][1] == "#":
        raise VerilogError("module parameters are not supported")
    depth = 0
    while True:
        value = tokens[position][1]
        position += 1
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
        elif value == ";" and depth == 0:
            break

    # statements up to endmodule
    while True:
        if position >= len(tokens):
            raise VerilogError("missing endmodule")
        start = position
        if tokens[position][1] == "endmodule":
            position += 1
            break
        depth = 0
        while True:
            value = tokens[position][1]
            if value in "({":
                depth += 1
            elif value in ")}":
                depth -= 1
            elif value == ";" and depth == 0:
                break
            position += 1
        statements.append(tokens[start:position])
        position += 1

    def parse_range(statement, index):
        if index < len(statement) and statement[index][1] == "[":
            msb = int(statement[index + 1][1])
            if statement[index + 2][1] != ":":
                raise VerilogError("bad range")
            lsb = int(statement[index + 3][1])
            if statement[index + 4][1] != "]":
                raise VerilogError("bad range")
            return (msb, lsb), index + 5
        return None, index

    def bit_names(name, bus):
        if bus is None:
            return [name]
        msb, lsb = bus
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # declarations first, so that whole-bus references expand
    for statement in statements:
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            index = 1
            while index < len(statement) and statement[index][1] in ("wire", "reg", "logic", "signed"):
                index += 1
            bus, index = parse_range(statement, index)
            while index < len(statement):
                kind, value = statement[index]
                if value != ",":
                    name = odb_name(value)
                    if bus is not None or name not in ranges:
                        ranges[name] = bus
                    for bit in bit_names(name, bus):
                        netlist.nets.add(bit)
                        if keyword != "wire":
                            netlist.ports[bit] = keyword
                            netlist.port_nets[bit] = bit
                index += 1

    def expression(statement, index):
        """bit names, most significant first, and the index after the expression"""
        kind, value = statement[index]
        if value == "{":
            bits = []
            index += 1
            while True:
                if statement[index][1] == "}":
                    return bits, index + 1
                if statement[index][1] == ",":
                    index += 1
                    continue
                if statement[index][0] == 4 and statement[index + 1][1] == "{":
                    count = int(statement[index][1])
                    inner, index = expression(statement, index + 1)
                    if statement[index][1] != "}":
                        raise VerilogError("bad replication")
                    bits.extend(inner * count)
                    index += 1
                    continue
                inner, index = expression(statement, index)
                bits.extend(inner)
        if kind == 2:
            return constant_bits(value), index + 1
        if kind in (1, 3):
            name = odb_name(value)
            index += 1
            if index < len(statement) and statement[index][1] == "[":
                first = int(statement[index + 1][1])
                if statement[index + 2][1] == ":":
                    second = int(statement[index + 3][1])
                    index += 5
                    return bit_names(name, (first, second)), index
                index += 3
                return [f"{name}[{first}]"], index
            if name not in ranges:
                raise VerilogError(f"undeclared net {name}")
            return bit_names(name, ranges[name]), index
        raise VerilogError(f"unexpected token {value}")

    def pin_bits(master, pin, width):
        known = pin_names.get(master)
        if known is not None and pin in known and width == 1:
            return [pin]
        if known is not None:
            indices = sorted((int(name[len(pin) + 1:-1]) for name in known
                              if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
            if indices:
                if len(indices) != width:
                    raise VerilogError(f"{master} pin {pin} has {len(indices)} bits, connected to {width}")
                return [f"{pin}[{i}]" for i in indices]
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    for statement in statements:
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            equals = next(i for i, token in enumerate(statement) if token[1] == "=")
            left, _ = expression(statement, 1)
            right, _ = expression(statement, equals + 1)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            right = right[len(right) - len(left):]
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        master = odb_name(statement[0][1])
        index = 1
        if statement[index][1] == "#":
            raise VerilogError(f"parameters on {master} are not supported")
        name = odb_name(statement[index][1])
        index += 1
        if statement[index][1] != "(":
            raise VerilogError(f"instance {name}: expected (")
        instance = Instance(name, master)
        index += 1
        while statement[index][1] != ")":
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != ".":
                raise VerilogError(f"instance {name}: only named connections are supported")
            pin = odb_name(statement[index + 1][1])
            index += 3
            if statement[index][1] == ")":
                index += 1
                continue
            bits, index = expression(statement, index)
            if statement[index][1] != ")":
                raise VerilogError(f"instance {name} pin {pin}: expected )")
            index += 1
            for pin_bit, net in zip(pin_bits(master, pin, len(bits)), bits):
                instance.pins[pin_bit] = net
        if name in netlist.instances:
            raise VerilogError(f"instance {name} twice")
        netlist.instances[name] = instance

    # assign aliases: a port keeps its own name, other nets take their source's
    if aliases:
        parent = {}

        def find(net):
            root = net
            while root in parent:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent[net]
            return root

        for target, source in aliases.items():
            a, b = find(target), find(source)
            if a == b:
                continue
            rank_a = (a in CONSTANTS, a in netlist.ports)
            rank_b = (b in CONSTANTS, b in netlist.ports)
            if a in CONSTANTS and b in CONSTANTS:
                raise VerilogError(f"assign joins two constants at {target}")
            if rank_a >= rank_b:
                parent[b] = a
            else:
                parent[a] = b
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                instance.pins[pin] = find(net)
        for port in netlist.ports:
            netlist.port_nets[port] = find(port)
        netlist.nets = {find(net) for net in netlist.nets}
    return netlist, position


# def

DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    netlist = None
    section = None
    with open(path) as stream:
        statement = []
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    netlist = Netlist(stripped.split()[1])
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                    statement = []
                    connecting = False
                continue
            if stripped == "END " + section:
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    netlist.instances[fields[1]] = Instance(fields[1], fields[2])
            elif section == "PINS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    port = fields[1]
                    net = fields[fields.index("NET") + 1] if "NET" in fields else port
                    direction = fields[fields.index("DIRECTION") + 1].lower() if "DIRECTION" in fields else None
                    if "USE" in fields and fields[fields.index("USE") + 1] in ("POWER", "GROUND"):
                        continue
                    netlist.ports[port] = {"INPUT": "input", "OUTPUT": "output"}.get(
                        (direction or "").upper(), direction or "inout")
                    netlist.port_nets[port] = net
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    netlist.nets.add(name)
                    connecting = True
                    text = stripped[2 + len(name) + 1:]
                elif connecting:
                    text = stripped
                else:
                    continue
                if connecting:
                    cut = len(text)
                    for mark in (" + ", ";"):
                        at = text.find(mark)
                        if at >= 0:
                            cut = min(cut, at)
                    if text.startswith("+"):
                        cut = 0
                    for instance, pin in DEF_CONNECTION.findall(text[:cut]):
                        if instance == "PIN":
                            netlist.port_nets[pin] = name
                        else:
                            if instance not in netlist.instances:
                                raise ValueError(f"{path}: net {name} names unknown instance {instance}")
                            netlist.instances[instance].pins[pin] = name
                    if cut < len(text):
                        connecting = False
    if netlist is None:
        raise ValueError(f"{path}: no DESIGN statement")
    return netlist


# liberty

LIBERTY_ITEM = re.compile(r"""
    (?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{
  | (?P<close>\})
  | \b(?P<attribute>direction|function|bus_type|bit_from|bit_to|clock_gating_integrated_cell)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)\s*;
""", re.X)


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        text = open_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack = []
        types = {}
        buses = {}
        current_type = None
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("close"):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and pin is not None and pin[1] == len(stack):
                    pin = None
                elif kind == "type":
                    current_type = None
                continue
            group = match.group("group")
            if group:
                argument = match.group("argument").strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif group == "type":
                    current_type = types.setdefault(argument, {})
                elif cell is not None and group in ("pin", "bus") and stack[-2] == "cell":
                    pin = (argument, len(stack) - 1)
                    cell.pins[argument] = None
                elif cell is not None and group in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"):
                    cell.sequential = True
                continue
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"').strip()
            if current_type is not None and attribute in ("bit_from", "bit_to"):
                current_type[attribute] = int(value)
            elif cell is not None and attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            elif pin is not None and stack[-1] in ("pin", "bus") and len(stack) - 1 == pin[1]:
                if attribute == "direction":
                    cell.pins[pin[0]] = value
                elif attribute == "function":
                    cell.functions[pin[0]] = value
                elif attribute == "bus_type":
                    buses[(cell.name, pin[0])] = value
        if stack:
            raise ValueError(f"{path}: unbalanced braces")

        # bus pins become one pin a bit
        for (cell_name, name), type_name in buses.items():
            cell = cells[cell_name]
            direction = cell.pins.pop(name)
            bus_type = types.get(type_name)
            if bus_type is None:
                raise ValueError(f"{path}: unknown bus type {type_name}")
            low, high = sorted((bus_type["bit_from"], bus_type["bit_to"]))
            for bit in range(low, high + 1):
                cell.pins[f"{name}[{bit}]"] = direction
    return cells


def read_lef_macros(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        macro = None
        pin = None
        for line in open_text(path).splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                macro = Cell(fields[1])
                macro.macro = True
                macro.sequential = True
                cells[fields[1]] = macro
            elif macro is not None and fields[0] == "PIN":
                pin = fields[1]
                macro.pins[pin] = "inout"
            elif macro is not None and pin is not None and fields[0] == "DIRECTION":
                macro.pins[pin] = fields[1].lower()
            elif macro is not None and pin is not None and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                del macro.pins[pin]
                pin = None
            elif macro is not None and fields[0] == "END":
                if len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif len(fields) > 1 and fields[1] == macro.name:
                    macro = None
    return cells


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text, pins):
    """a Python function of (mask, *pin values) for a Liberty function string"""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def parse_or():
        nonlocal position
        left = parse_xor()
        while peek()[1] in ("+", "|"):
            position += 1
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while peek()[1] == "^":
            position += 1
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_unary()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                position += 1
                left = f"({left} & {parse_unary()})"
            elif kind in ("name", "const") or value in ("(", "!"):
                left = f"({left} & {parse_unary()})"
            else:
                return left

    def parse_unary():
        nonlocal position
        kind, value = peek()
        if value == "!":
            position += 1
            result = f"({parse_unary()} ^ mask)"
        elif value == "(":
            position += 1
            result = parse_or()
            if peek()[1] != ")":
                raise ValueError(f"unbalanced function {text}")
            position += 1
        elif kind == "name":
            if value not in pins:
                raise ValueError(f"function {text} reads unknown pin {value}")
            position += 1
            result = "v_" + re.sub(r"\W", "_", value)
        elif kind == "const":
            position += 1
            result = "mask" if value == "1" else "0"
        else:
            raise ValueError(f"cannot parse function {text}")
        while peek()[1] == "'":
            position += 1
            result = f"({result} ^ mask)"
        return result

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in pins)
    return eval(f"lambda mask{', ' if pins else ''}{arguments}: {body}")
