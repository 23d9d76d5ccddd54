#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes the shift bench's tables."""

import argparse
import re
import sys
import threading
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
NUMBER = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1")
CASE_ANALYSIS = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]")

# cell kinds by master name
KINDS = [
    (re.compile(r"SDF[HL]"), "scan_flop"),
    (re.compile(r"DFF"), "flop"),
    (re.compile(r"DHL|DLL"), "latch"),
    (re.compile(r"ICG"), "clock_gate"),
    (re.compile(r"BUF|HB\d|CKBUF"), "buffer"),
    (re.compile(r"INV|CKINV"), "inverter"),
    (re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR)\d"), "gate"),
    (re.compile(r"TIEHI"), "tie_high"),
    (re.compile(r"TIELO"), "tie_low"),
]


KIND_PLURAL = {"latch": "latches"}


def counted(count, kind):
    return f"{count} {kind if count == 1 else KIND_PLURAL.get(kind, kind + 's')}"


class NetlistError(Exception):
    pass


def kind_of(master):
    for pattern, kind in KINDS:
        if pattern.match(master):
            return kind
    return "opaque"


def read_tokens(path, attributes=True):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if attributes:
        text = re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    match = NUMBER.fullmatch(token)
    if not match:
        return None
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = list(digits)
    elif base.lower() in "oh" and not re.search(r"[xz?]", digits):
        bits = list(bin(int(digits, 8 if base.lower() == "o" else 16))[2:])
    elif base.lower() == "d" and digits.isdigit():
        bits = list(bin(int(digits))[2:])
    else:
        raise NetlistError(f"constant {token} not understood")
    bits = ["x" if bit in "?" else "z" if bit == "z" else bit for bit in bits]
    width = int(width) if width else max(len(bits), 32)
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return [f"'{bit}" for bit in bits[-width:]]


def split_statements(tokens, start, end, strict):
    statement = []
    for token in tokens[start:end]:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and strict:
        raise NetlistError("statement without ';': " + " ".join(statement[:10]))


def split_top_level(tokens, separator=","):
    parts, part, depth = [], [], 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == separator and depth == 0:
            parts.append(part)
            part = []
        else:
            part.append(token)
    parts.append(part)
    return parts


def parse_range(tokens, where):
    """[high:low] at the head of tokens: (range or None, rest)."""
    if tokens and tokens[0] == "[":
        if len(tokens) < 5 or tokens[2] != ":" or tokens[4] != "]":
            raise NetlistError(f"range not understood in {where}: " + " ".join(tokens[:6]))
        return (int(tokens[1]), int(tokens[3])), tokens[5:]
    return None, tokens


def range_bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.spans = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}

    def bits(self, tokens):
        """Net bits of a connection expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"{self.name}: unclosed concatenation " + " ".join(tokens[:8]))
            inner = tokens[1:-1]
            if len(inner) > 1 and inner[0].isdigit() and inner[1] == "{":
                raise NetlistError(f"{self.name}: replication not understood " + " ".join(tokens[:8]))
            bits = []
            for part in split_top_level(inner):
                bits += self.bits(part)
            return bits
        if len(tokens) == 1:
            constant = constant_bits(tokens[0])
            if constant:
                return constant
            if tokens[0][0].isdigit():
                raise NetlistError(f"{self.name}: unsized number {tokens[0]} in a connection")
            return range_bits(tokens[0], self.spans.get(tokens[0]))
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return [f"{name}[{tokens[2]}]"]
        if (len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]"
                and tokens[2].isdigit() and tokens[4].isdigit()):
            return range_bits(name, (int(tokens[2]), int(tokens[4])))
        raise NetlistError(f"{self.name}: connection not understood: " + " ".join(tokens))

    def port_bits(self, port):
        return range_bits(port, self.spans.get(port))


def parse_declaration(module, statement, ansi=False):
    keyword = statement[0]
    rest = statement[1:]
    while rest and rest[0] in ("wire", "logic", "reg", "signed", "tri"):
        rest = rest[1:]
    span, rest = parse_range(rest, module.name)
    names = [part for part in split_top_level(rest)]
    for part in names:
        if len(part) != 1 or not re.match(r"[A-Za-z_\\]", part[0]):
            raise NetlistError(f"{module.name}: declaration not understood: " + " ".join(statement[:10]))
        name = part[0]
        if span is not None:
            module.spans[name] = span
        if keyword in DIRECTIONS:
            module.directions[name] = keyword
            if ansi:
                module.ports.append(name)
        elif keyword in ("supply0", "supply1"):
            module.supplies[name] = "'0" if keyword == "supply0" else "'1"


def parse_instance(module, statement):
    master, rest = statement[0], statement[1:]
    if rest and rest[0] == "#":
        depth, index = 0, 1
        while index < len(rest):
            depth += {"(": 1, ")": -1}.get(rest[index], 0)
            index += 1
            if depth == 0:
                break
        rest = rest[index:]
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError(f"{module.name}: statement not understood: " + " ".join(statement[:10]))
    name = rest[0]
    connections = {}
    body = rest[2:-1]
    if body:
        for part in split_top_level(body):
            if len(part) < 4 or part[0] != "." or part[2] != "(" or part[-1] != ")":
                raise NetlistError(f"{module.name}: connection of {name} not understood: " + " ".join(part[:8]))
            if part[1] in connections:
                raise NetlistError(f"{module.name}: pin {part[1]} of {name} connected twice")
            connections[part[1]] = module.bits(part[3:-1])
    module.instances.append((master, name, connections))


def parse_modules(path, library=False):
    """Modules of one file. A library file gives only port directions and widths."""
    tokens = read_tokens(path, attributes=not library)
    modules = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "primitive":
            index = tokens.index("endprimitive", index) + 1
            continue
        if token != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        end = tokens.index("endmodule", index)
        header_end = tokens.index(";", index)
        header = tokens[index + 2:header_end]
        if header and header[0] == "#":
            raise NetlistError(f"{path}: parameters of module {module.name} not understood")
        if header:
            if header[0] != "(" or header[-1] != ")":
                raise NetlistError(f"{path}: header of module {module.name} not understood")
            items = [item for item in split_top_level(header[1:-1]) if item]
            if any(item[0] in DIRECTIONS for item in items):
                direction = None
                for item in items:
                    if item[0] in DIRECTIONS:
                        direction = item[0]
                        item = item[1:]
                    parse_declaration(module, [direction] + item, ansi=True)
            else:
                module.ports = [item[0] for item in items]
        for statement in split_statements(tokens, header_end + 1, end, strict=not library):
            if not statement:
                continue
            keyword = statement[0]
            if keyword in DIRECTIONS or keyword in NET_KINDS:
                parse_declaration(module, statement)
            elif library:
                continue
            elif keyword == "assign":
                sides = split_top_level(statement[1:], "=")
                if len(sides) != 2:
                    raise NetlistError(f"{module.name}: assign not understood: " + " ".join(statement[:10]))
                target, source = module.bits(sides[0]), module.bits(sides[1])
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of unequal widths: " + " ".join(statement[:10]))
                module.assigns.append((target, source))
            elif keyword in ("reg", "logic", "always", "initial", "parameter", "localparam",
                             "generate", "function", "task", "specify", "defparam"):
                raise NetlistError(f"{module.name}: '{keyword}' is not a gate-level construct")
            else:
                parse_instance(module, statement)
        missing = [port for port in module.ports if port not in module.directions]
        if missing and not library:
            raise NetlistError(f"{module.name}: ports without direction: {', '.join(missing[:5])}")
        modules[module.name] = module
        index = end + 1
    return modules


class Design:
    """The netlist flattened into leaf cells and net bits joined by union-find."""

    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"module {top} not found in the netlist")
        self.top = modules[top]
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                self.find(bit)
        self.flatten(self.top, "", [top])
        self.index_drivers()

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent == name:
            return name
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        constants = [node for node in (first, second) if node.startswith("'")]
        if len(constants) == 2:
            raise NetlistError(f"constants {first} and {second} are joined")
        # keep constants and top-level names as roots, for the messages
        if constants or ("/" in first and "/" not in second):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, module, prefix, path):
        def local(bit):
            return bit if bit.startswith("'") else prefix + bit

        for name, value in module.supplies.items():
            self.join(local(name), value)
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(local(left), local(right))
        for master, name, connections in module.instances:
            if master in self.modules:
                if master in path:
                    raise NetlistError(f"module {master} instantiates itself")
                child = self.modules[master]
                child_prefix = f"{prefix}{name}/"
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{module.name}/{name}: {master} has no pin {pin}")
                    pin_bits = child.port_bits(pin)
                    if len(bits) != len(pin_bits):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits, "
                                           f"{len(bits)} connected")
                    for inner, outer in zip(pin_bits, bits):
                        self.join(child_prefix + inner, local(outer))
                self.flatten(child, child_prefix, path + [master])
            elif master in self.library:
                cell = self.library[master]
                if not cell.ports:
                    continue
                pins = {}
                for pin, bits in connections.items():
                    if pin not in cell.directions:
                        raise NetlistError(f"{module.name}/{name}: cell {master} has no pin {pin}")
                    pin_bits = cell.port_bits(pin)
                    if len(bits) != len(pin_bits):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(pin_bits)} bits, "
                                           f"{len(bits)} connected")
                    for inner, outer in zip(pin_bits, bits):
                        pins[inner] = local(outer)
                self.cells.append((prefix + name, master, pins))
            else:
                raise NetlistError(f"{module.name}/{name}: no model or module for {master}")

    def index_drivers(self):
        self.driver = {}

        def drive(net, source):
            root = self.find(net)
            if root.startswith("'"):
                raise NetlistError(f"net {net} is driven by {source} and tied to a constant")
            if root in self.driver:
                raise NetlistError(f"net {root} has two drivers: {self.driver[root]} and {source}")
            self.driver[root] = source

        for port in self.top.ports:
            if self.top.directions[port] == "input":
                for bit in self.top.port_bits(port):
                    drive(bit, ("port", bit))
        for index, (name, master, pins) in enumerate(self.cells):
            directions = self.library[master].directions
            for pin, net in pins.items():
                if directions[pin.split("[")[0]] == "output":
                    drive(net, ("cell", index, pin))

    def pin(self, cell, name):
        pins = self.cells[cell][2]
        if name not in pins:
            raise NetlistError(f"{self.cells[cell][0]}: pin {name} unconnected")
        return pins[name]

    def inputs(self, cell):
        name, master, pins = self.cells[cell]
        directions = self.library[master].directions
        return sorted(pin for pin in pins if directions[pin.split("[")[0]] == "input")


class Tracer:
    def __init__(self, design, constants):
        self.design = design
        self.constants = constants
        self.values = {}
        self.clocks = {}

    def value(self, net):
        """0, 1 or x of a net in shift, from the held ports through simple gates."""
        root = self.design.find(net)
        if root.startswith("'"):
            return root[1] if root[1] in "01" else "x"
        if root in self.values:
            return self.values[root]
        self.values[root] = "x"
        source = self.design.driver.get(root)
        result = "x"
        if source is None:
            result = "x"
        elif source[0] == "port":
            result = self.constants.get(source[1], "x")
        else:
            cell = source[1]
            kind = kind_of(self.design.cells[cell][1])
            if kind == "tie_high":
                result = "1"
            elif kind == "tie_low":
                result = "0"
            elif kind in ("buffer", "inverter", "gate"):
                inputs = [self.value(self.design.pin(cell, pin)) for pin in self.design.inputs(cell)]
                result = evaluate(self.design.cells[cell][1], kind, inputs)
        self.values[root] = result
        return result

    def clock(self, net):
        """(root port or last net, inversions, clock gates) behind a clock pin."""
        root = self.design.find(net)
        if root in self.clocks:
            return self.clocks[root]
        seen = []
        inverted = 0
        gates = []
        current = root
        result = None
        while result is None:
            if current in self.clocks:
                base, more, beyond = self.clocks[current]
                result = (base, inverted ^ more, gates + beyond)
                break
            seen.append((current, inverted, list(gates)))
            source = self.design.driver.get(current)
            if source is None or source[0] == "port":
                result = (current, inverted, gates)
                break
            cell = source[1]
            name, master, pins = self.design.cells[cell]
            kind = kind_of(master)
            if kind == "buffer":
                current = self.design.find(self.design.pin(cell, "A"))
            elif kind == "inverter":
                inverted ^= 1
                current = self.design.find(self.design.pin(cell, "A"))
            elif kind == "clock_gate":
                enables = [self.value(pins[pin]) for pin in ("ENA", "SE") if pin in pins]
                if "1" not in enables:
                    raise NetlistError(f"clock gate {name} is not held on in shift")
                gates = gates + [name]
                current = self.design.find(self.design.pin(cell, "CLK"))
            else:
                result = (current, inverted, gates)
        for net, before, gates_before in seen:
            self.clocks[net] = (result[0], result[1] ^ before, result[2][len(gates_before):])
        return self.clocks[root]


def evaluate(master, kind, inputs):
    if kind == "buffer":
        return inputs[0]
    if kind == "inverter":
        return {"0": "1", "1": "0"}.get(inputs[0], "x")
    function = re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)", master).group(1)
    if function in ("AND", "NAND"):
        result = "0" if "0" in inputs else "x" if "x" in inputs else "1"
    elif function in ("OR", "NOR"):
        result = "1" if "1" in inputs else "x" if "x" in inputs else "0"
    else:
        result = "x" if "x" in inputs else str(inputs.count("1") % 2)
    if function in ("NAND", "NOR", "XNOR"):
        result = {"0": "1", "1": "0"}.get(result, "x")
    return result


def through_gate(tracer, cell):
    """The one input of a gate that carries the chain, and whether the gate inverts."""
    design = tracer.design
    name, master, pins = design.cells[cell]
    function = re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)", master).group(1)
    open_inputs, inverted = [], function in ("NAND", "NOR", "XNOR")
    for pin in design.inputs(cell):
        value = tracer.value(pins[pin])
        if value == "x":
            open_inputs.append(pin)
        elif function in ("AND", "NAND") and value == "0":
            raise NetlistError(f"gate {name} ({master}) is held at its output by {pin} in shift")
        elif function in ("OR", "NOR") and value == "1":
            raise NetlistError(f"gate {name} ({master}) is held at its output by {pin} in shift")
        elif function in ("XOR", "XNOR") and value == "1":
            inverted = not inverted
    if len(open_inputs) != 1:
        raise NetlistError(f"gate {name} ({master}) has {len(open_inputs)} inputs that are not held in shift")
    return open_inputs[0], inverted


def trace_chain(tracer, index, scan_in, scan_out, owner):
    """Flops of one chain in shift order, with its parity and the other cells on it."""
    design = tracer.design
    target = f"{scan_in}[{index}]"
    current = design.find(f"{scan_out}[{index}]")
    flops, others, visited = [], [], set()
    inverted = False
    while True:
        if current in visited:
            raise NetlistError(f"chain {index} runs in a loop at net {current}")
        visited.add(current)
        if current.startswith("'"):
            raise NetlistError(f"chain {index} is tied to a constant ({current}) before reaching {target}")
        source = design.driver.get(current)
        if source is None:
            raise NetlistError(f"chain {index} stops at undriven net {current} before reaching {target}")
        if source[0] == "port":
            if source[1] != target:
                raise NetlistError(f"chain {index} reaches {source[1]} instead of {target}")
            break
        cell, pin = source[1], source[2]
        name, master, pins = design.cells[cell]
        kind = kind_of(master)
        if kind == "scan_flop":
            if pin not in ("Q", "QN"):
                raise NetlistError(f"chain {index} leaves flop {name} from pin {pin}")
            if cell in owner:
                raise NetlistError(f"flop {name} is on chains {owner[cell]} and {index}")
            if tracer.value(design.pin(cell, "SE")) != "1":
                raise NetlistError(f"flop {name} on chain {index} has its SE not held at 1 in shift")
            owner[cell] = index
            inverted ^= pin == "QN"
            flops.append(cell)
            current = design.find(design.pin(cell, "SI"))
        elif kind == "buffer":
            current = design.find(design.pin(cell, "A"))
        elif kind == "inverter":
            inverted = not inverted
            others.append(cell)
            current = design.find(design.pin(cell, "A"))
        elif kind == "latch":
            others.append(cell)
            current = design.find(design.pin(cell, "D"))
        elif kind == "gate":
            pin, inverts = through_gate(tracer, cell)
            inverted ^= inverts
            others.append(cell)
            current = design.find(pins[pin])
        elif kind in ("tie_high", "tie_low"):
            raise NetlistError(f"chain {index} is tied to a constant by {name} ({master})")
        else:
            raise NetlistError(f"chain {index} stops at {name} ({master}), which the trace does not pass")
    flops.reverse()
    others.reverse()
    return flops, inverted, others


def write_bench(out, top, chains, clocks, constants, scan_in, scan_out):
    width = len(chains)
    lines = [
        f"// generated by scripts/scan_chains.py from the netlist of {top.name}; do not edit",
        f"localparam int CHAIN_COUNT = {width};",
        f"localparam int CLOCK_COUNT = {len(clocks)};",
        "localparam string CLOCK_NAME [CLOCK_COUNT] = '{" + ", ".join(f'"{c}"' for c in clocks) + "};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
        + ", ".join("1'b1" if c["inverted"] else "1'b0" for c in chains) + "};",
        "localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{"
        + ", ".join(str(clocks.index(c["clock"])) for c in chains) + "};",
        "",
    ]
    (out / "scan_chains.svh").write_text("\n".join(lines))

    connections = []
    for port in top.ports:
        if port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif top.directions[port] != "input":
            connections.append(f".{port}()")
        elif top.spans.get(port) is None and port in constants:
            connections.append(f".{port}(1'b{constants[port]})")
        else:
            bits = top.port_bits(port)
            values = "".join(constants.get(bit, "0") for bit in bits)
            connections.append(f".{port}({len(bits)}'b{values})" if "1" in values else f".{port}('0)")
    text = (f"// generated by scripts/scan_chains.py; do not edit\n"
            f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    (out / "scan_dut.svh").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, the top and any sub-module netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models (ports only are read)")
    parser.add_argument("--sdc", action="append", default=[], help="mode constraints whose case analysis holds ports")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1", help="another port held in shift")
    parser.add_argument("--unscanned", default=None, metavar="REGEX",
                        help="masters of flops that are left off the chains by design")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    constants = {}
    for sdc in args.sdc:
        for value, port in CASE_ANALYSIS.findall(Path(sdc).read_text()):
            constants[port] = value
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise NetlistError(f"--hold {item}: value must be 0 or 1")
        constants[port] = value
    if not constants:
        raise NetlistError("no port is held in shift: give the mode's constraints")

    library = {}
    for path in args.cells:
        library.update(parse_modules(path, library=True))
    modules = {}
    for path in args.netlists:
        for name, module in parse_modules(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    design = Design(modules, library, args.top)
    top = design.top
    for port in list(constants):
        if top.directions.get(port.split("[")[0]) != "input":
            raise NetlistError(f"held port {port} is not an input of {args.top}")
    for port in (args.scan_in, args.scan_out):
        if port not in top.directions:
            raise NetlistError(f"{args.top} has no port {port}")
    width = len(top.port_bits(args.scan_out))
    if len(top.port_bits(args.scan_in)) != width:
        raise NetlistError(f"{args.scan_in} and {args.scan_out} differ in width")

    tracer = Tracer(design, constants)
    owner = {}
    chains = []
    failures = []
    for index in range(width):
        try:
            flops, inverted, others = trace_chain(tracer, index, args.scan_in, args.scan_out, owner)
        except NetlistError as error:
            message = str(error)
            failures.append(message if message.startswith("chain") else f"chain {index}: {message}")
            continue
        edges = Counter()
        clock_of = {}
        for cell in flops:
            name, master, pins = design.cells[cell]
            clock_net = design.pin(cell, "CLK")
            base, clock_inverted, gates = tracer.clock(clock_net)
            falling = (re.match(r"SDF([HL])", master).group(1) == "L") ^ bool(clock_inverted)
            clock_of[cell] = (clock_net, base, falling, gates)
            edges[(base, falling)] += 1
        if not flops:
            failures.append(f"chain {index} holds no flop")
            continue
        if len(edges) != 1:
            listed = ", ".join(f"{count} on {'falling' if fall else 'rising'} {base}"
                               for (base, fall), count in edges.items())
            failures.append(f"chain {index} mixes clocks or edges: {listed}")
            continue
        (base, falling), = edges
        if falling:
            failures.append(f"chain {index} shifts on the falling edge of {base}, which the bench does not drive")
            continue
        driver = design.driver.get(base)
        if driver is None or driver[0] != "port":
            failures.append(f"chain {index} is clocked from net {base}, which is not traced to a port")
            continue
        chains.append({"index": index, "flops": flops, "inverted": inverted, "others": others,
                       "clock": base, "clock_of": clock_of})

    chained = set(owner)
    left = [cell for cell, (name, master, pins) in enumerate(design.cells)
            if kind_of(master) == "scan_flop" and cell not in chained]
    if left:
        names = ", ".join(design.cells[cell][0] for cell in left[:5])
        failures.append(f"{counted(len(left), 'scan flop')} on no chain: {names}{' ...' if len(left) > 5 else ''}")
    excused = Counter()
    plain = []
    for name, master, pins in design.cells:
        if kind_of(master) == "flop":
            if args.unscanned and re.fullmatch(args.unscanned, master):
                excused[master] += 1
            else:
                plain.append(f"{name} ({master})")
    if plain:
        failures.append(f"{counted(len(plain), 'flop')} without scan: {', '.join(plain[:5])}{' ...' if len(plain) > 5 else ''}")

    args.out.mkdir(parents=True, exist_ok=True)
    report = [f"top {args.top}, {len(design.cells)} cells, held in shift: "
              + ", ".join(f"{port}={value}" for port, value in sorted(constants.items()))]
    for chain in chains:
        others = Counter(kind_of(design.cells[cell][1]) for cell in chain["others"])
        gates = Counter(gate for _, _, _, gated in chain["clock_of"].values() for gate in gated)
        report.append(
            f"chain {chain['index']}: {counted(len(chain['flops']), 'flop')} on {chain['clock']}, "
            f"{'inverting' if chain['inverted'] else 'non-inverting'}"
            + "".join(f", {counted(count, kind)}" for kind, count in sorted(others.items()))
            + f", {counted(len(gates), 'clock gate')} from the clock port")
        rows = ["position\tflop\tmaster\tclock_net\tclock\tclock_gates"]
        for position, cell in enumerate(chain["flops"]):
            name, master, pins = design.cells[cell]
            clock_net, base, _, gated = chain["clock_of"][cell]
            rows.append(f"{position}\t{name}\t{master}\t{clock_net}\t{base}\t{' '.join(gated) or '-'}")
        for cell in chain["others"]:
            rows.append(f"-\t{design.cells[cell][0]}\t{design.cells[cell][1]}\t-\t-\t-")
        (args.out / f"chain_{chain['index']}.tsv").write_text("\n".join(rows) + "\n")
    for master, count in sorted(excused.items()):
        report.append(f"left off by design: {count} {master}")
    report += [f"FAIL: {failure}" for failure in failures]
    flop_total = sum(len(chain["flops"]) for chain in chains)
    report.append(f"scan chains: {len(chains)} of {width} traced, {flop_total} flops, {len(failures)} failures")
    (args.out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        return 1

    clocks = sorted({chain["clock"] for chain in chains})
    write_bench(args.out, top, chains, clocks, constants, args.scan_in, args.scan_out)
    return 0


def run():
    try:
        return main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    # deep clock and enable cones are followed recursively
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(run()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
