#!/usr/bin/env python3
"""Holds a placed slice DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ESD_SIZE = 12.0
SRAM_DEPTH = 86.0
UTILIZATION = (0.43, 0.58)
CHAIN_COUNT = 4
TOP_SIGNAL_LAYER = 6
SUPPLY_PIN_LAYER = "M7"
INTERFACES = {
    "control": r"clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]",
    "request": r"req_\w+(\[\d+\])?",
    "birsp": r"birsp_\w+(\[\d+\])?",
    "config": r"alloc_enable|ld_enable\[\d+\]|quota\[\d+\]|sweep_start|clear_start|bist_start|occupancy_select\[\d+\]",
    "status": r"sweep_done|clear_done|bist_done|bist_fail\[\d+\]|idle|occupancy_count\[\d+\]|occupancy_nonzero",
    "bisnp": r"bisnp_\w+(\[\d+\])?",
    "result": r"res_\w+(\[\d+\])?",
}


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in ("VDD", "VSS"):
                pins.setdefault(macro, []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    for entry in section("PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        special = "+ SPECIAL" in entry
        pins[name] = (layers, placed.groups() if placed else None, special)
    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    blockages = section("BLOCKAGES")
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+)", text, re.M)
    special_nets = section("SPECIALNETS")
    return units, die, components, pins, nets, blockages, rows, special_nets


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="folder of the level's flow settings")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not yet legal, so only rows and blockages keep the esd corner")
    parser.add_argument("--pending", help="known misses: a row each, a pattern of the failure text, then the reason")
    args = parser.parse_args()

    sizes, macro_pins = read_lef_sizes(args.lef)
    units, die, components, pins, nets, blockages, rows, special_nets = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    failures = []
    results = []

    # utilization
    cell_area = macro_area = 0.0
    for master, *_ in components.values():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    results.append(f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, srams {macro_area:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        failures.append(f"utilization {utilization:.3f} outside {UTILIZATION}")

    # esd corner: blockages, no rows, no cells, no pins, no rails on M1 to M4
    corner = (0.0, 0.0, ESD_SIZE, ESD_SIZE)
    covered = set()
    for blockage in blockages:
        rect = [float(v) / units for v in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockage).groups()]
        if rect[0] <= 0 and rect[1] <= 0 and rect[2] >= ESD_SIZE and rect[3] >= ESD_SIZE:
            layer = re.search(r"- LAYER (\S+)", blockage)
            covered.add(layer.group(1) if layer else "placement")
    for need in ("placement", "M1", "M2", "M3", "M4"):
        if need not in covered:
            failures.append(f"esd corner has no {need} blockage")
    for x, y, count, _, step in rows:
        x, y = float(x) / units, float(y) / units
        row = (x, y, x + int(count) * float(step) / units, y + 0.27)
        if overlaps(row, corner):
            failures.append(f"a row at y={y:.2f} enters the esd corner")
    for name, (master, x, y, orient) in components.items():
        if master in sizes and not args.global_placement:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            if overlaps((x, y, x + w, y + h), corner):
                failures.append(f"{name} lies in the esd corner")
    for net in special_nets:
        for layer, coords in re.findall(r"(?:ROUTED|NEW) (M[1-4]) \S+(?: \+ SHAPE \S+)?((?: \( [^)]* \))+)", net):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords)
            xs = [float(p[0]) / units for p in points if p[0] != "*"]
            ys = [float(p[1]) / units for p in points if p[1] != "*"]
            if xs and ys and overlaps((min(xs), min(ys), max(xs) + 1e-3, max(ys) + 1e-3), corner):
                failures.append(f"supply wiring on {layer} enters the esd corner")
                break

    # pins: signals on the south edge outside the corner, grouped by interface; supplies as M7 straps
    spans = defaultdict(list)
    for name, (layers, placed, special) in pins.items():
        if special or name in ("VDD", "VSS"):
            if not layers or any(layer != SUPPLY_PIN_LAYER for layer, *_ in layers):
                failures.append(f"supply pin {name} is not on {SUPPLY_PIN_LAYER}")
            continue
        if not placed:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = float(placed[0]) / units, float(placed[1]) / units
        if y > 0.5 or x < ESD_SIZE:
            failures.append(f"pin {name} at ({x:.2f}, {y:.2f}) is off the spine edge")
        for layer, *_ in layers:
            if int(layer[1:]) > TOP_SIGNAL_LAYER:
                failures.append(f"pin {name} is on {layer}")
        interface = next((key for key, pattern in INTERFACES.items() if re.fullmatch(pattern, name)), None)
        if interface is None:
            failures.append(f"pin {name} belongs to no interface")
        else:
            spans[interface].append(x)
    ordered = sorted((min(xs), max(xs), key) for key, xs in spans.items())
    for (_, end, key), (start, _, other) in zip(ordered, ordered[1:]):
        if start < end:
            failures.append(f"pins of {key} and {other} interleave")
    results.append("pin groups west to east: " + ", ".join(key for _, _, key in ordered))

    # srams: two banks of 2 x 2 in the far 86 um, pins facing each bank's channel
    srams = sorted((name for name, c in components.items() if c[0].startswith("fakeram")),
                   key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    if len(srams) != 8:
        failures.append(f"{len(srams)} srams placed, 8 expected")
    for bank in range(len(srams) // 4):
        members = [components[name] for name in srams[4 * bank:4 * bank + 4]]
        xs = sorted({round(c[1], 3) for c in members})
        if len(xs) != 2:
            failures.append(f"bank {bank} is not two columns")
            continue
        for name, (master, x, y, orient) in zip(srams[4 * bank:4 * bank + 4], members):
            left = round(x, 3) == xs[0]
            pin_west = min(r[0] for r in macro_pins[master]) < sizes[master][0] / 2
            faces_east = pin_west == (orient in ("FN", "S"))
            if orient not in ("N", "FN"):
                failures.append(f"{name} is {orient}, not N or FN")
            if faces_east != left:
                failures.append(f"{name} ({orient}) does not face its bank's channel")
            if y < height - SRAM_DEPTH - 1e-6:
                failures.append(f"{name} lies {height - y:.1f} um from the spine edge, beyond {SRAM_DEPTH}")
    results.append("srams: " + ", ".join(f"{components[n][3]}" for n in srams))

    # scan chains from scan_in[i] to scan_out[i] through scan flops, buffers and inverters
    drivers, loads = {}, defaultdict(list)
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    net_of = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = name
    scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    def follow(net):
        """The next scan flop or scan output behind a net, through buffers and inverters."""
        frontier, seen = [net], set()
        for _ in range(16):
            following = []
            for current in frontier:
                if current is None or current in seen:
                    continue
                seen.add(current)
                if ("PIN", f"scan_out[{chain}]") in nets.get(current, []):
                    return ("PIN", None)
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        return (inst, net_of.get((inst, "QN")))
                    if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", components.get(inst, ("",))[0]):
                        following.append(net_of.get((inst, "Y")))
            frontier = following
        return None

    chained = set()
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ends = False
        while net and len(members) <= len(scan_flops):
            found = follow(net)
            if found is None:
                break
            if found[0] == "PIN":
                ends = True
                break
            members.append(found[0])
            net = found[1]
        results.append(f"chain {chain}: {len(members)} flops" + ("" if ends else ", not closed"))
        if not ends:
            failures.append(f"chain {chain} does not reach scan_out[{chain}]")
        # the specified length: the slice's flops over four balanced chains
        balanced = -(-len(scan_flops) // CHAIN_COUNT)
        if len(members) > balanced:
            failures.append(f"chain {chain} holds {len(members)} flops, over the balanced {balanced}")
        if members and re.search(r"sync.*stage1", members[-1]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        chained.update(members)
    if scan_flops - chained:
        failures.append(f"{len(scan_flops - chained)} scan flops are on no chain")
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c[0])]
    if plain:
        failures.append(f"{len(plain)} flops or latches were not swapped, such as {plain[0]}")

    # scan enable reaches every scan flop, through a buffer tree
    reached, frontier = set(), [net_of.get(("PIN", "scan_en"))]
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            if pin == "SE":
                reached.add(inst)
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", components.get(inst, ("",))[0]):
                frontier.append(net_of.get((inst, "Y")))
    if scan_flops - reached:
        failures.append(f"scan_en misses {len(scan_flops - reached)} scan flops")

    # routing layers of the flow's settings
    settings = " ".join(p.read_text() for p in Path(args.settings).glob("*.tcl"))
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    if not layers:
        failures.append("the settings give no signal routing layers")
    for low, high in layers:
        results.append(f"signal routing M{low}-M{high}")
        if int(high) > TOP_SIGNAL_LAYER:
            failures.append(f"signal routing reaches M{high}")
    for net in special_nets:
        for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", net):
            if int(layer) > 7:
                failures.append(f"supply wiring on M{layer}")
                break

    for line in results:
        print(line)
    # a known miss still prints, and counts as open rather than failed
    pending = []
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pattern, _, reason = line.partition("  ")
                pending.append((re.compile(pattern.strip()), reason.strip()))
    open_items = []
    for failure in list(failures):
        for pattern, reason in pending:
            if pattern.search(failure):
                open_items.append(f"{failure} ({reason})")
                failures.remove(failure)
                break
    unused = [p.pattern for p, _ in pending if not any(p.search(o) for o in open_items)]
    for pattern in unused:
        failures.append(f"pending row '{pattern}' matches no failure: remove it")
    for item in open_items:
        print("OPEN:", item)
    for failure in failures[:50]:
        print("FAIL:", failure)
    print(f"target checks: {len(failures)} failures, {len(open_items)} open" if failures or open_items else "target checks: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
