#!/usr/bin/env python3
"""Compares a routed DEF with a new synthesis netlist and writes the ECO patch."""

import argparse
import json
import random
import re
import sys
import time

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as netlists  # noqa: E402

SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")
SCAN_PINS = ("SI", "SE")
# bits of each chunk of the patterns, 256 unless --chunk sets it (set_chunk)
CHUNK = 256
# bias of each chunk of the patterns: k ANDs k words, -k ORs them
BIASES = (1, 1, 1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 6, -6, 8, -8)
BITS = CHUNK * len(BIASES)
MASK = (1 << BITS) - 1


def set_chunk(bits):
    """More patterns make a false pairing of two nets rarer: nets are paired by their values
    on the patterns alone, and two nets that differ only where a dozen inputs take one set
    of values can agree on every one of 4,096 patterns."""
    global CHUNK, BITS, MASK
    CHUNK = bits
    BITS = CHUNK * len(BIASES)
    MASK = (1 << BITS) - 1
TIE_MASTERS = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
PORT_BUFFER = ("BUFx2_ASAP7_75t_R", "A", "Y")


class DiffError(Exception):
    pass


def register_key(name):
    return SUFFIX.sub("", name)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\[" not in name else name


def is_scan_flop(master):
    return master.startswith("SDF")


def scan_out_port(port):
    return port == "scan_out" or port.startswith("scan_out[")


class Library:
    def __init__(self, liberty, lefs):
        self.cells = netlists.read_liberty(liberty)
        self.liberty_names = set(self.cells)
        macros = netlists.read_lef_macros(lefs)
        for name, macro in macros.items():
            if name in self.cells:
                self.cells[name].macro = True
                self.cells[name].sequential = True
            else:
                self.cells[name] = macro
        self.compiled = {}

    def cell(self, master):
        return self.cells.get(master)

    def functions(self, master):
        if master not in self.compiled:
            cell = self.cells[master]
            inputs = cell.inputs()
            self.compiled[master] = (inputs, [(pin, netlists.compile_function(cell.functions[pin], inputs))
                                              for pin in cell.outputs() if pin in cell.functions])
        return self.compiled[master]


def sequential(library, master):
    cell = library.cell(master)
    return cell is not None and (cell.sequential or cell.macro)


def patterns(keys, seed):
    generator = random.Random(seed)
    values = {}
    for key in sorted(keys, key=repr):
        value = 0
        for bias in BIASES:
            word = generator.getrandbits(CHUNK)
            for _ in range(abs(bias) - 1):
                other = generator.getrandbits(CHUNK)
                word = word & other if bias > 0 else word | other
            value = (value << CHUNK) | word
        # first bit all inputs low, second all high
        values[key] = (value & ~3 & MASK) | 2
    return values


class Simulation:
    """net values, logic levels and drivers of one netlist"""

    def __init__(self, netlist, library, variables, forced):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.levels = {"1'b0": 0, "1'b1": 0}
        self.drivers = {}
        self.undriven = set()
        self.problems = []
        values = self.values
        levels = self.levels

        for port, direction in netlist.ports.items():
            net = netlist.port_nets.get(port)
            if direction == "input" and net is not None:
                self.record_driver(net, ("port", port))
                values[net] = forced.get(port, variables.get(("port", port), 0))
                levels[net] = 0

        combinational = []
        for instance in netlist.instances.values():
            cell = library.cell(instance.master)
            if cell is None:
                if instance.pins:
                    self.problems.append(f"instance {instance.name}: master {instance.master} is in no library")
                continue
            if cell.sequential or cell.macro:
                key = register_key(instance.name)
                for pin in cell.outputs():
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.record_driver(net, (instance.name, pin))
                        values[net] = variables.get((key, pin), 0)
                        levels[net] = 0
            else:
                outputs = [pin for pin in cell.outputs() if pin in instance.pins]
                for pin in outputs:
                    self.record_driver(instance.pins[pin], (instance.name, pin))
                if outputs:
                    combinational.append(instance)

        readers = {}
        waiting = {}
        for instance in combinational:
            inputs, _ = library.functions(instance.master)
            count = 0
            for pin in inputs:
                net = instance.pins.get(pin)
                if net is not None and net not in values:
                    if net in self.drivers:
                        readers.setdefault(net, []).append(instance)
                        count += 1
                    else:
                        self.undriven.add(net)
            waiting[instance.name] = count

        ready = [instance for instance in combinational if waiting[instance.name] == 0]
        evaluated = 0
        while ready:
            instance = ready.pop()
            evaluated += 1
            inputs, functions = library.functions(instance.master)
            arguments = []
            level = 0
            for pin in inputs:
                net = instance.pins.get(pin)
                if net is None:
                    arguments.append(0)
                else:
                    arguments.append(values.get(net, 0))
                    level = max(level, levels.get(net, 0))
            for pin, function in functions:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                values[net] = function(MASK, *arguments)
                levels[net] = level + 1
                for reader in readers.get(net, ()):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
        if evaluated != len(combinational):
            stuck = sorted(instance.name for instance in combinational if waiting[instance.name] > 0)
            self.problems.append(f"combinational loop through {len(stuck)} instances, e.g. {stuck[:5]}")
        for net in self.undriven:
            values.setdefault(net, 0)
            levels.setdefault(net, 0)

    def record_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            self.problems.append(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def value(self, net):
        return self.values.get(net, 0)


def registers(netlist, library):
    found = {}
    for instance in netlist.instances.values():
        if sequential(library, instance.master):
            key = register_key(instance.name)
            if key in found:
                raise DiffError(f"{netlist.name}: registers {found[key]} and {instance.name} share one name")
            found[key] = instance.name
    return found


def endpoints(netlist, library):
    """endpoint key -> net (None when the pin is open)"""
    found = {}
    for instance in netlist.instances.values():
        cell = library.cell(instance.master)
        if cell is None or not (cell.sequential or cell.macro):
            continue
        key = register_key(instance.name)
        for pin in cell.inputs():
            if is_scan_flop(instance.master) and pin in SCAN_PINS:
                continue
            found[(key, pin)] = instance.pins.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "output" and not scan_out_port(port):
            found[("port", port)] = netlist.port_nets.get(port)
    return found


def cut_points(old, new, library):
    keys = set()
    for netlist in (old, new):
        for port, direction in netlist.ports.items():
            if direction == "input":
                keys.add(("port", port))
        for instance in netlist.instances.values():
            cell = library.cell(instance.master)
            if cell is not None and (cell.sequential or cell.macro):
                for pin in cell.outputs():
                    keys.add((register_key(instance.name), pin))
    return keys


def forced_inputs(netlist):
    return {port: 0 for port in netlist.ports if port == "scan_en"}


class Editor:
    """release 1.0's netlist under edit, and the patch that it amounts to"""

    def __init__(self, old, new, library, old_sim, new_sim):
        self.old = old
        self.new = new
        self.library = library
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.pins = {name: dict(instance.pins) for name, instance in old.instances.items()}
        self.masters = {name: instance.master for name, instance in old.instances.items()}
        self.added = {}
        self.registers_added = set()
        self.memo = {}
        self.created_nets = set()
        self.net_names = set(old.nets)
        self.ties = {}
        self.notes = []
        self.port_nets = set(old.port_nets.values())

        # old nets by function, constants only from tie cells
        self.by_value = {}
        self.tie_nets = {}
        for net, driver in old_sim.drivers.items():
            value = old_sim.values.get(net)
            if value is None:
                continue
            if driver[0] != "port":
                cell = library.cell(old.instances[driver[0]].master)
                if not cell.inputs() and not cell.sequential and value in (0, MASK):
                    bit = 1 if value else 0
                    self.tie_nets.setdefault(bit, set()).add(net)
            if value in (0, MASK):
                continue
            self.by_value.setdefault(value, []).append(net)

        # clock pins of registers, for the choice among clock nets
        self.clock_loads = {}
        for name, instance in old.instances.items():
            if sequential(library, instance.master) and not library.cell(instance.master).macro:
                net = instance.pins.get("CLK")
                if net is not None:
                    self.clock_loads.setdefault(net, []).append(name)

    def new_net(self, name):
        if name in self.net_names:
            raise DiffError(f"net {name} exists already")
        self.net_names.add(name)
        self.created_nets.add(name)
        return name

    def add_instance(self, name, master, pins, register=False):
        if name in self.masters or name in self.added:
            raise DiffError(f"instance {name} exists already")
        self.added[name] = {"master": master, "register": register}
        self.masters[name] = master
        self.pins[name] = dict(pins)

    def tie(self, bit):
        nets = self.tie_nets.get(bit)
        if nets:
            return min(nets)
        if bit not in self.ties:
            master, pin = TIE_MASTERS[bit]
            name = "eco_tie_" + ("high" if bit else "low")
            net = self.new_net(name)
            self.add_instance(name, master, {pin: net})
            self.ties[bit] = net
        return self.ties[bit]

    def choose(self, candidates, clock_of=None):
        candidates = [net for net in candidates if net not in self.retired]
        if not candidates:
            return None
        if clock_of is not None:
            leaves = [net for net in candidates if net in self.clock_loads]
            if leaves:
                scope = clock_of.rsplit(".", 1)[0] if "." in clock_of else ""

                def nearness(net):
                    shared = sum(1 for load in self.clock_loads[net] if load.startswith(scope + "."))
                    return (-shared, -len(self.clock_loads[net]), net)
                return min(leaves, key=nearness)
        # a port's own net is taken only where no buffered copy exists, so that new logic
        # stays behind the release's port buffers
        inside = [net for net in candidates if net not in self.port_nets]
        if inside:
            candidates = inside
        levels = self.old_sim.levels
        return min(candidates, key=lambda net: (levels.get(net, 0), net))

    def realize(self, net, clock_of=None):
        """an edited net that carries the function of the new net"""
        if net in self.memo:
            return self.memo[net]
        value = self.new_sim.value(net)
        if value in (0, MASK):
            result = self.tie(1 if value else 0)
            self.memo[net] = result
            return result
        candidates = self.by_value.get(value)
        if candidates:
            result = self.choose(candidates, clock_of)
            if result is not None:
                if clock_of is None:
                    self.memo[net] = result
                return result
        driver = self.new_sim.drivers.get(net)
        if driver is None:
            raise DiffError(f"new net {net} has no driver")
        if driver[0] == "port":
            raise DiffError(f"input {driver[1]} of the new netlist matches no old net")
        instance = self.new.instances[driver[0]]
        if sequential(self.library, instance.master):
            raise DiffError(f"new register output {net} was not prepared")
        cell = self.library.cell(instance.master)
        name = "eco_" + instance.name
        pins = {}
        for pin in cell.outputs():
            if pin in instance.pins:
                output = instance.pins[pin]
                pins[pin] = self.new_net("eco_" + output)
                self.memo[output] = pins[pin]
        for pin in cell.inputs():
            if pin in instance.pins:
                pins[pin] = self.realize(instance.pins[pin])
        self.add_instance(name, instance.master, pins)
        return self.memo[net]


def compare(old, new, library, seed):
    variables = patterns(cut_points(old, new, library), seed)
    old_sim = Simulation(old, library, variables, forced_inputs(old))
    new_sim = Simulation(new, library, variables, forced_inputs(new))
    return old_sim, new_sim


def build_patch(level, old, new, library, seed):
    old_sim, new_sim = compare(old, new, library, seed)
    for label, simulation in (("old", old_sim), ("new", new_sim)):
        if simulation.problems:
            raise DiffError(f"{label} netlist: " + "; ".join(simulation.problems[:5]))

    old_registers = registers(old, library)
    new_registers = registers(new, library)
    kept = sorted(set(old_registers) & set(new_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    for key in removed + added:
        name = old_registers.get(key) or new_registers.get(key)
        master = (old.instances.get(name) or new.instances.get(name)).master
        if library.cell(master).macro:
            raise DiffError(f"macro {name} is in one netlist only")

    editor = Editor(old, new, library, old_sim, new_sim)
    editor.retired = set()
    old_endpoints = endpoints(old, library)
    new_endpoints = endpoints(new, library)

    # output ports whose function changed: the old driver and loads move aside
    changed_ports = []
    for key in sorted(new_endpoints):
        if key[0] != "port":
            continue
        port = key[1]
        new_net = new_endpoints[key]
        old_net = old_endpoints.get(key)
        if old_net is None:
            raise DiffError(f"output {port} is not in the old netlist")
        if new_sim.value(new_net) != old_sim.value(old_net):
            changed_ports.append((port, old_net, new_net))
    for port, old_net, new_net in changed_ports:
        aside = editor.new_net("eco_" + escape(old_net) + "_old")
        for name, pins in editor.pins.items():
            for pin, net in pins.items():
                if net == old_net:
                    pins[pin] = aside
        editor.retired.add(old_net)
        old_sim.levels[aside] = old_sim.levels.get(old_net, 0)
        value = old_sim.value(old_net)
        if value in editor.by_value:
            editor.by_value[value].append(aside)

    # added registers first, so that loops through them close
    for key in added:
        instance = new.instances[new_registers[key]]
        cell = library.cell(instance.master)
        pins = {}
        for pin in cell.outputs():
            if pin in instance.pins:
                output = instance.pins[pin]
                pins[pin] = editor.new_net("eco_" + output)
                editor.memo[output] = pins[pin]
        editor.add_instance(instance.name, instance.master, pins,
                            register=instance.master.startswith("DFFHQN"))

    # outputs of kept registers left open in release 1.0
    for key in kept:
        instance = new.instances[new_registers[key]]
        old_name = old_registers[key]
        for pin in library.cell(instance.master).outputs():
            if pin in instance.pins and pin not in old.instances[old_name].pins:
                net = editor.new_net("eco_" + instance.pins[pin])
                editor.pins[old_name][pin] = net
                editor.memo[instance.pins[pin]] = net

    # changed endpoints of kept registers and macros
    changed = []
    for key in kept:
        new_instance = new.instances[new_registers[key]]
        old_name = old_registers[key]
        for pin in library.cell(new_instance.master).inputs():
            new_net = new_instance.pins.get(pin)
            if new_net is None:
                continue
            old_net = old.instances[old_name].pins.get(pin)
            if old_net is not None and new_sim.value(new_net) == old_sim.value(old_net):
                continue
            clock_of = new_instance.name if pin == "CLK" else None
            editor.pins[old_name][pin] = editor.realize(new_net, clock_of)
            changed.append((key, pin))

    # inputs of added registers
    for key in added:
        instance = new.instances[new_registers[key]]
        for pin in library.cell(instance.master).inputs():
            if pin in instance.pins:
                clock_of = instance.name if pin == "CLK" else None
                editor.pins[instance.name][pin] = editor.realize(instance.pins[pin], clock_of)

    # changed outputs take the new driver, through a buffer of their own as in the release
    for port, old_net, new_net in changed_ports:
        source = editor.realize(new_net)
        master, input_pin, output_pin = PORT_BUFFER
        editor.add_instance("eco_buffer_" + escape(port), master, {input_pin: source, output_pin: old_net})
        changed.append(("port", port))

    # removed registers, with the scan chain closed over them
    removed_names = {old_registers[key] for key in removed}
    net_loads = loads_of(editor)
    bypass = {}
    for name in sorted(removed_names):
        if is_scan_flop(old.instances[name].master):
            bypass[old.instances[name].pins.get("QN")] = old.instances[name].pins.get("SI")
    for name in sorted(removed_names):
        del editor.pins[name]
        del editor.masters[name]

    def chain_source(net):
        seen = set()
        while net in bypass and net not in seen:
            seen.add(net)
            net = bypass[net]
        return net

    scan_only = {}

    def scan_path(net):
        if net in scan_only:
            return scan_only[net]
        scan_only[net] = False
        result = True
        for name, pin in net_loads.get(net, ()):
            if name == "port":
                result = result and scan_out_port(pin)
                continue
            if name not in editor.pins:
                continue
            master = editor.masters[name]
            if is_scan_flop(master) and pin == "SI":
                continue
            cell = library.cell(master)
            if cell.sequential or len(cell.inputs()) != 1:
                result = False
                continue
            result = result and all(scan_path(editor.pins[name][output]) for output in cell.outputs()
                                    if output in editor.pins[name])
        scan_only[net] = result
        return result

    for output in sorted(net for net in bypass if net is not None):
        source = chain_source(output)
        for name, pin in net_loads.get(output, ()):
            if name == "port" or name not in editor.pins:
                continue
            master = editor.masters[name]
            cell = library.cell(master)
            if (is_scan_flop(master) and pin == "SI") or (
                    not cell.sequential and len(cell.inputs()) == 1
                    and all(scan_path(editor.pins[name][out]) for out in cell.outputs() if out in editor.pins[name])):
                editor.pins[name][pin] = source

    # cells left without loads go, repeatedly
    old_loads = loads_of_netlist(old, library)
    net_loads = loads_of(editor)
    drivers = {}
    for name, pins in editor.pins.items():
        cell = library.cell(editor.masters[name])
        if cell is None:
            continue
        for pin in cell.outputs():
            if pin in pins:
                drivers.setdefault(pins[pin], []).append(name)
    swept = set()

    def removable(name):
        if name in editor.added or name not in editor.pins:
            return False
        cell = library.cell(editor.masters[name])
        if cell is None or cell.sequential or cell.macro:
            return False
        outputs = [editor.pins[name][pin] for pin in cell.outputs() if pin in editor.pins[name]]
        if not outputs:
            return False
        original = [old.instances[name].pins[pin] for pin in cell.outputs() if pin in old.instances[name].pins]
        if not any(old_loads.get(net) for net in original):
            return False
        return not any(net_loads.get(net) for net in outputs)

    work = sorted(name for name in editor.pins if removable(name))
    while work:
        name = work.pop()
        if not removable(name):
            continue
        swept.add(name)
        pins = editor.pins.pop(name)
        del editor.masters[name]
        for pin, net in pins.items():
            loads = net_loads.get(net)
            if loads and (name, pin) in loads:
                loads.discard((name, pin))
                for driver in drivers.get(net, ()):
                    if removable(driver):
                        work.append(driver)

    # the patch
    renames = []
    for key in kept:
        if old_registers[key] != new_registers[key]:
            renames.append({"from": old_registers[key], "to": new_registers[key]})
    remove_instances = sorted(name for name in old.instances if name not in editor.pins)
    reconnect = []
    for name in sorted(old.instances):
        if name not in editor.pins:
            continue
        before = old.instances[name].pins
        after = editor.pins[name]
        for pin in sorted(set(before) | set(after)):
            if pin not in after:
                raise DiffError(f"pin {name}/{pin} would be left open")
            if before.get(pin) != after[pin]:
                reconnect.append({"instance": name, "pin": pin, "net": after[pin]})
    used = set()
    for pins in editor.pins.values():
        used.update(pins.values())
    used.update(old.port_nets.values())
    add_nets = sorted(net for net in used if net not in old.nets)
    original_used = set(old_loads) | set(old_sim.drivers)
    remove_nets = sorted(net for net in old.nets if net not in used and net in original_used)
    add_instances = []
    for name in sorted(editor.added):
        if name not in editor.pins:
            continue
        add_instances.append({"name": name, "master": editor.masters[name],
                              "register": editor.added[name]["register"],
                              "connections": dict(sorted(editor.pins[name].items()))})
    patch = {
        "level": level,
        "remove_instances": remove_instances,
        "rename_instances": renames,
        "add_nets": add_nets,
        "add_instances": add_instances,
        "reconnect": reconnect,
        "remove_nets": remove_nets,
    }
    summary = {
        "registers_added": len(added),
        "registers_removed": len(removed),
        "registers_renamed": len(renames),
        "endpoints_changed": len(changed),
        "endpoints_changed_registers": sum(1 for key, _ in changed if key != "port"),
        "endpoints_changed_ports": sum(1 for key, _ in changed if key == "port"),
        "instances_added": len(add_instances),
        "instances_removed": len(remove_instances),
        "instances_swept": len(swept),
        "nets_added": len(add_nets),
        "nets_removed": len(remove_nets),
        "reconnections": len(reconnect),
    }
    by_master = {}
    for instance in add_instances:
        by_master[instance["master"]] = by_master.get(instance["master"], 0) + 1
    summary["added_by_master"] = dict(sorted(by_master.items(), key=lambda item: (-item[1], item[0])))
    summary["changed_endpoints"] = [f"{key}/{pin}" if key != "port" else f"port {pin}" for key, pin in changed]
    return patch, summary


def loads_of(editor):
    loads = {}
    for name, pins in editor.pins.items():
        cell = editor.library.cell(editor.masters[name])
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell.pins.get(pin) == "input":
                loads.setdefault(net, set()).add((name, pin))
    for port, direction in editor.old.ports.items():
        if direction == "output":
            loads.setdefault(editor.old.port_nets[port], set()).add(("port", port))
    return loads


def loads_of_netlist(netlist, library):
    loads = {}
    for instance in netlist.instances.values():
        cell = library.cell(instance.master)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if cell.pins.get(pin) == "input":
                loads[net] = True
    for port, direction in netlist.ports.items():
        if direction == "output":
            loads[netlist.port_nets[port]] = True
    return loads


# check

def apply_patch(old, patch, library):
    netlist = netlists.Netlist(old.name)
    netlist.ports = dict(old.ports)
    netlist.port_nets = dict(old.port_nets)
    netlist.nets = set(old.nets)
    for name, instance in old.instances.items():
        copy = netlists.Instance(name, instance.master)
        copy.pins = dict(instance.pins)
        netlist.instances[name] = copy
    instances = netlist.instances

    def valid_pin(name, master, pin):
        cell = library.cell(master)
        if cell is None or pin not in cell.pins:
            raise DiffError(f"{name}: {master} has no pin {pin}")

    for net in patch["add_nets"]:
        if net in netlist.nets:
            raise DiffError(f"added net {net} exists already")
        netlist.nets.add(net)
    for change in patch["reconnect"]:
        instance = instances.get(change["instance"])
        if instance is None:
            raise DiffError(f"reconnect names unknown instance {change['instance']}")
        valid_pin(instance.name, instance.master, change["pin"])
        if change["net"] not in netlist.nets:
            raise DiffError(f"reconnect names unknown net {change['net']}")
        instance.pins[change["pin"]] = change["net"]
    for name in patch["remove_instances"]:
        if name not in instances:
            raise DiffError(f"removed instance {name} does not exist")
        del instances[name]
    for rename in patch["rename_instances"]:
        if rename["from"] not in instances or rename["to"] in instances:
            raise DiffError(f"cannot rename {rename['from']} to {rename['to']}")
        instance = instances.pop(rename["from"])
        instance.name = rename["to"]
        instances[rename["to"]] = instance
    for added in patch["add_instances"]:
        if added["name"] in instances:
            raise DiffError(f"added instance {added['name']} exists already")
        if added["master"] not in library.liberty_names:
            raise DiffError(f"master {added['master']} of {added['name']} is in no Liberty file")
        if added["register"] and not added["master"].startswith("DFFHQN"):
            raise DiffError(f"added register {added['name']} is a {added['master']}")
        instance = netlists.Instance(added["name"], added["master"])
        for pin, net in added["connections"].items():
            valid_pin(added["name"], added["master"], pin)
            if net not in netlist.nets:
                raise DiffError(f"{added['name']}/{pin} names unknown net {net}")
            instance.pins[pin] = net
        instances[added["name"]] = instance
    in_use = set(netlist.port_nets.values())
    for instance in instances.values():
        in_use.update(instance.pins.values())
    for net in patch["remove_nets"]:
        if net not in netlist.nets:
            raise DiffError(f"removed net {net} does not exist")
        if net in in_use:
            raise DiffError(f"removed net {net} still has pins")
        netlist.nets.discard(net)
    return netlist


def check_patch(old, new, patch, library, seed):
    failures = []
    try:
        patched = apply_patch(old, patch, library)
    except DiffError as error:
        return [str(error)]

    # masters, drivers and loads
    drivers = {}
    loads = {}
    for instance in patched.instances.values():
        cell = library.cell(instance.master)
        if instance.pins and instance.master not in library.liberty_names:
            failures.append(f"{instance.name}: master {instance.master} is in no Liberty file")
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction == "output":
                drivers.setdefault(net, []).append(f"{instance.name}/{pin}")
            elif direction == "input":
                loads.setdefault(net, []).append(f"{instance.name}/{pin}")
    for port, direction in patched.ports.items():
        net = patched.port_nets[port]
        if direction == "input":
            drivers.setdefault(net, []).append(f"port {port}")
        elif direction == "output":
            loads.setdefault(net, []).append(f"port {port}")
    for net in sorted(set(drivers) | set(loads)):
        if len(drivers.get(net, ())) > 1:
            failures.append(f"net {net} has {len(drivers[net])} drivers: {sorted(drivers[net])[:4]}")
        elif net in loads and not drivers.get(net):
            failures.append(f"net {net} has no driver and is read by {sorted(loads[net])[:4]}")

    # functions at every endpoint
    patched_sim, new_sim = compare(patched, new, library, seed)
    for problem in patched_sim.problems:
        failures.append("patched netlist: " + problem)
    patched_registers = registers(patched, library)
    new_registers = registers(new, library)
    for key in sorted(set(patched_registers) ^ set(new_registers)):
        failures.append(f"register {key} is in one netlist only")
    for key in sorted(set(patched_registers) & set(new_registers)):
        if patched_registers[key] != new_registers[key]:
            failures.append(f"register {patched_registers[key]} should be named {new_registers[key]}")
    patched_endpoints = endpoints(patched, library)
    new_endpoints = endpoints(new, library)
    differing = []
    for key, net in sorted(new_endpoints.items(), key=repr):
        if net is None:
            continue
        other = patched_endpoints.get(key)
        if other is None or patched_sim.value(other) != new_sim.value(net):
            differing.append(f"{key[0]}/{key[1]}")
    if differing:
        failures.append(f"{len(differing)} endpoints differ from the new netlist, e.g. {differing[:5]}")
    return failures


def write_report(path, level, summary, seconds, check):
    lines = [f"level {level}", ""]
    for label, key in (("registers added", "registers_added"), ("registers removed", "registers_removed"),
                       ("registers renamed", "registers_renamed"), ("endpoints changed", "endpoints_changed"),
                       ("  at registers and macros", "endpoints_changed_registers"),
                       ("  at outputs", "endpoints_changed_ports"),
                       ("instances added", "instances_added"), ("instances removed", "instances_removed"),
                       ("  left without loads", "instances_swept"),
                       ("nets added", "nets_added"), ("nets removed", "nets_removed"),
                       ("reconnections", "reconnections")):
        lines.append(f"{label:28s} {summary[key]}")
    lines += ["", "instances added by master"]
    for master, count in summary["added_by_master"].items():
        lines.append(f"  {master:28s} {count}")
    lines += ["", f"check: {check}", f"run time: {seconds:.0f} s", "", "changed endpoints"]
    lines += ["  " + endpoint for endpoint in summary["changed_endpoints"]]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--old", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--new", required=True, help="synthesis netlist of the ECO")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros")
    parser.add_argument("--patch", help="patch to write")
    parser.add_argument("--report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chunk", type=int, default=256, help="bits of each of the 16 chunks of patterns")
    parser.add_argument("--check", action="store_true", help="apply the patch and simulate again")
    parser.add_argument("--check-patch", help="check this patch instead of writing one")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    set_chunk(arguments.chunk)
    start = time.time()

    library = Library(arguments.liberty, arguments.lef)
    pin_names = {name: set(cell.pins) for name, cell in library.cells.items()}
    old = netlists.read_def(arguments.old)
    new = netlists.read_verilog(arguments.new, pin_names, top=arguments.level)

    if arguments.check_patch:
        with open(arguments.check_patch) as stream:
            patch = json.load(stream)
        failures = check_patch(old, new, patch, library, arguments.seed + 1)
        for failure in failures:
            print(f"check failed: {failure}", file=sys.stderr)
        print(f"{arguments.check_patch}: {'FAIL' if failures else 'pass'} ({time.time() - start:.0f} s)")
        return 1 if failures else 0

    try:
        patch, summary = build_patch(arguments.level, old, new, library, arguments.seed)
    except DiffError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    with open(arguments.patch, "w") as stream:
        json.dump(patch, stream, indent=1)
        stream.write("\n")

    check = "not run"
    status = 0
    if arguments.check:
        failures = check_patch(old, new, patch, library, arguments.seed + 1)
        for failure in failures:
            print(f"check failed: {failure}", file=sys.stderr)
        check = "fail" if failures else "pass"
        status = 1 if failures else 0
    seconds = time.time() - start
    if arguments.report:
        write_report(arguments.report, arguments.level, summary, seconds, check)
    print(f"{arguments.level}: {summary['registers_added']} registers added, {summary['registers_removed']} removed, "
          f"{summary['registers_renamed']} renamed; {summary['endpoints_changed']} endpoints changed; "
          f"{summary['instances_added']} instances added, {summary['instances_removed']} removed; "
          f"{summary['nets_added']} nets added, {summary['nets_removed']} removed; check {check}; {seconds:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
