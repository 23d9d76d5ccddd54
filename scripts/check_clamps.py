#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
CLAMP_GATE = re.compile(r"(AND2|OR2)x\w+_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+")
INVERTER = re.compile(r"INV\w+_ASAP7_75t_\w+")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


class Unreadable(Exception):
    pass


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def module_body(tokens, top):
    for index, token in enumerate(tokens):
        if token == "module" and tokens[index + 1] == top:
            if "endmodule" not in tokens[index:]:
                raise Unreadable(f"module {top} has no endmodule")
            end = tokens.index("endmodule", index)
            start = tokens.index(";", index) + 1
            return tokens[start:end]
    raise Unreadable(f"module {top} not found")


def statements(body):
    current = []
    for token in body:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Unreadable(f"statement without ';': {' '.join(current[:8])}")


def bits_of(tokens, widths):
    """Net bits of one connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise Unreadable("unclosed concatenation: " + " ".join(tokens[:8]))
        bits, part, depth = [], [], 0
        for token in tokens[1:-1]:
            depth += {"{": 1, "}": -1}.get(token, 0)
            if token == "," and depth == 0:
                bits += bits_of(part, widths)
                part = []
            else:
                part.append(token)
        return bits + bits_of(part, widths)
    constant = re.fullmatch(r"(\d+)'[sS]?[bBoOdDhH].*", tokens[0])
    if constant and len(tokens) == 1:
        return ["<constant>"] * int(constant.group(1))
    name = tokens[0]
    if len(tokens) == 1:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise Unreadable("connection not understood: " + " ".join(tokens))


def read_netlist(path, top):
    """Instances as (cell, name, {pin: [bits]}), and the top's output port bits."""
    widths, outputs, inputs, instances, assigns = {}, [], [], [], []
    for statement in statements(module_body(tokens_of(path), top)):
        if statement[0] in DECLARATIONS:
            words = statement[1:]
            span = None
            if words and words[0] == "[":
                if len(words) < 5 or words[2] != ":" or words[4] != "]":
                    raise Unreadable("declaration not understood: " + " ".join(statement))
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words:
                if name == ",":
                    continue
                if span:
                    widths[name] = span
                if statement[0] == "output":
                    outputs += bits_of([name], widths)
                if statement[0] == "input":
                    inputs += bits_of([name], widths)
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            assigns.append((bits_of(statement[1:equal], widths), bits_of(statement[equal + 1:], widths)))
            continue
        cell, name, rest = statement[0], statement[1], statement[2:]
        if len(statement) == 2:
            rest = ["(", ")"]
        if name == "#" or rest[0] != "(" or rest[-1] != ")":
            raise Unreadable("instance not understood: " + " ".join(statement[:8]))
        pins = {}
        rest = rest[1:-1]
        index = 0
        while index < len(rest):
            if rest[index] == ",":
                index += 1
                continue
            if rest[index] != "." or rest[index + 2] != "(":
                raise Unreadable(f"connection by position in {name}")
            pin = rest[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(rest[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = bits_of(rest[index + 3:end], widths)
            index = end + 1
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, outputs, inputs, assigns


def slice_outputs(path):
    """Output port names of the slice, from its RTL or a netlist of it."""
    names = []
    for line in open(path):
        match = re.match(r"\s*output\b(.*)", line)
        if not match:
            continue
        rest = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg|signed)\b|;", " ", match.group(1))
        names += [name for name in re.findall(r"[A-Za-z_]\w*", rest)]
    if not names:
        raise Unreadable(f"no output ports in {path}")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Every output bit of each slice instance must drive exactly one load, a clamp gate of its own slice")
    parser.add_argument("netlist", nargs="?", default="build/sf_top/synth/synth.v")
    parser.add_argument("--top", default="sf_top")
    parser.add_argument("--slice-ports", default="rtl/sf_slice.sv",
                        help="RTL or netlist that gives the slice's port directions")
    parser.add_argument("--slices", type=int, default=8)
    args = parser.parse_args()

    try:
        outputs = slice_outputs(args.slice_ports)
        instances, top_outputs, top_inputs, assigns = read_netlist(args.netlist, args.top)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_clamps: cannot read the design: {error}")
        return 2

    # loads of every net bit
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads[bit].append((cell, name, pin))
    for bit in top_outputs:
        loads[bit].append(("port", bit, ""))
    for _, right in assigns:
        for bit in right:
            loads[bit].append(("assign", bit, ""))

    # drivers of every net bit, to trace a clamp's enable back through buffers
    drivers = {}
    pins_of = {}
    for cell, name, pins in instances:
        pins_of[name] = pins
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = (cell, name, pin)
    for left, right in assigns:
        for target, source in zip(left, right):
            drivers[target] = ("assign", source, "")

    def enable_root(bit):
        inverted = False
        for _ in range(64):
            if bit in top_inputs:
                return f"port {bit}", inverted
            if bit not in drivers:
                return f"undriven {bit}", inverted
            cell, name, pin = drivers[bit]
            if cell == "assign":
                bit = name
                continue
            if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                inverted ^= bool(INVERTER.fullmatch(cell))
                bit = pins_of[name]["A"][0]
                continue
            return f"{name}/{pin}", inverted
        return f"a chain of over 64 buffers at {bit}", inverted

    slices = {name: pins for cell, name, pins in instances if cell == "sf_slice"}
    expected = {f"u_slice{index}" for index in range(args.slices)}
    violations = []
    if set(slices) != expected:
        violations.append(f"slice instances {sorted(slices)} are not {sorted(expected)}")

    checked = 0
    for name in sorted(slices):
        index = name[len("u_slice"):]
        pins = slices[name]
        for port in sorted(outputs):
            if port not in pins or not pins[port]:
                violations.append(f"{name}/{port} is unconnected")
                continue
            for position, bit in enumerate(pins[port]):
                checked += 1
                pin = f"{name}/{port}[{len(pins[port]) - 1 - position}]"
                if bit == "<constant>":
                    violations.append(f"{pin} is tied to a constant")
                    continue
                others = list(loads[bit])
                others.remove(("sf_slice", name, port))
                if len(others) != 1:
                    shown = ", ".join(f"{load[1]}/{load[2]} ({load[0]})" for load in others[:4]) or "nothing"
                    violations.append(f"{pin} drives {bit} with {len(others)} loads: {shown}")
                    continue
                cell, load, load_pin = others[0]
                if not (CLAMP_GATE.fullmatch(cell) and load.startswith(f"u_clamp{index}.")):
                    violations.append(f"{pin} drives {load}/{load_pin} ({cell}), not a clamp gate of u_clamp{index}")
                    continue

                # the gate's other input must be the clamp's enable, or test_mode for a scan output
                enable_pins = [other for other in pins_of[load] if other not in OUTPUT_PINS and other != load_pin]
                if len(enable_pins) != 1 or len(pins_of[load][enable_pins[0]]) != 1:
                    violations.append(f"{pin}: clamp gate {load} has no single enable input")
                    continue
                root, inverted = enable_root(pins_of[load][enable_pins[0]][0])
                allowed = {f"u_clamp{index}.u_open/Y"}
                if port == "scan_out":
                    allowed.add("port test_mode")
                if root not in allowed or inverted:
                    violations.append(f"{pin}: clamp gate {load} is enabled by {root}{' inverted' if inverted else ''}, "
                                      f"not by {' or '.join(sorted(allowed))}")

    print(f"check_clamps: {args.netlist}: {len(slices)} slices, {checked} output bits checked, "
          f"{len(violations)} violations")
    for violation in violations:
        print("VIOLATION:", violation)
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
