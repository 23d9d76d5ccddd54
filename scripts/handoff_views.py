#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

LEVELS = ("sf_slice", "sf_top")
CORNERS = ("ss", "tt", "ff")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}


class Unreadable(Exception):
    pass


def identifier(text):
    return text.strip().lstrip("\\").strip()


def netlist_ports(path, module):
    """Ports of one module of a netlist, bit by bit, with their directions."""
    text = open(path).read()
    header = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{path}: no module {module}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unreadable(f"{path}: module {module} has no end")
    listed = {identifier(name) for name in header.group(1).split(",") if name.strip()}

    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for direction, left, right, names in re.findall(pattern, text[header.end():end], re.M):
        for name in names.split(","):
            name = identifier(name)
            declared.add(name)
            if left:
                low, high = sorted((int(left), int(right)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if declared != listed:
        raise Unreadable(f"{path}: the header of {module} and its declarations differ: "
                         f"{sorted(listed ^ declared)[:10]}")
    return ports


def master_dump(path):
    """Size, pins and obstructions of a master as a router session wrote them, in database units."""
    units = None
    size = None
    pins = {}
    obstructions = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "units" and len(fields) == 2:
            units = int(fields[1])
        elif fields[0] == "size" and len(fields) == 3:
            size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "pin" and len(fields) in (6, 9):
            name, direction, use = fields[1:4]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if len(fields) == 9:
                pin["shapes"].append((fields[4], tuple(int(value) for value in fields[5:9])))
        elif fields[0] == "obs" and len(fields) == 6:
            obstructions.append((fields[1], tuple(int(value) for value in fields[2:6])))
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if units is None or size is None:
        raise Unreadable(f"{path}: no units or size")
    return units, size, pins, obstructions


def liberty_dump(path):
    cells = []
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 2:
            cells.append(fields[1])
        elif fields[0] == "pin" and len(fields) == 4 and fields[2] in DIRECTIONS:
            pins[fields[1]] = (DIRECTIONS[fields[2]], int(fields[3]))
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    return cells, pins


def signal_pins(pins):
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("power", "ground")}


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Report:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def result(self, what, failure, detail):
        self.count += 1
        if failure:
            self.failures += 1
            print(f"handoff: {what}: FAIL, {failure}")
        else:
            print(f"handoff: {what}: {detail}")

    def compare(self, what, first, second, first_name, second_name):
        """Two name-to-direction maps, which must hold the same names in the same directions."""
        missing = sorted(set(first) - set(second))
        extra = sorted(set(second) - set(first))
        turned = sorted(name for name in set(first) & set(second) if first[name] != second[name])
        faults = []
        if missing:
            faults.append(f"{len(missing)} of the {first_name} not in the {second_name} ({' '.join(missing[:8])})")
        if extra:
            faults.append(f"{len(extra)} of the {second_name} not in the {first_name} ({' '.join(extra[:8])})")
        if turned:
            faults.append(f"{len(turned)} in other directions ({' '.join(turned[:8])})")
        inputs = sum(1 for direction in first.values() if direction == "input")
        self.result(what, "; ".join(faults),
                    f"{len(first)} and {len(second)} equal ({inputs} in, {len(first) - inputs} out)")


def check_level(report, level, handoff, dumps):
    folder = os.path.join(handoff, level)
    routed = netlist_ports(os.path.join(folder, f"{level}.v"), level)
    synthesized = netlist_ports(os.path.join(folder, f"{level}_synth.v"), level)
    units, size, pins, obstructions = master_dump(os.path.join(dumps, level, "lef.tsv"))
    signals = signal_pins(pins)

    report.compare(f"{level}: synthesized netlist's ports against the routed netlist's", synthesized, routed,
                   "synthesized ports", "routed ports")
    report.compare(f"{level}: routed netlist's ports against the LEF's signal pins", routed, signals,
                   "netlist ports", "LEF pins")
    bare = sorted(name for name, pin in pins.items() if not pin["shapes"])
    report.result(f"{level}: LEF pins with shapes", bare and f"{len(bare)} pins without a shape ({' '.join(bare[:8])})",
                  f"{len(pins) - len(bare)} of {len(pins)}")

    arcs = {}
    for corner in CORNERS:
        cells, timing = liberty_dump(os.path.join(dumps, level, f"lib_{corner}.tsv"))
        report.result(f"{level}: {corner} Liberty cells", cells != [level] and f"cells {cells}, not [{level}]",
                      f"one cell {level}")
        report.compare(f"{level}: LEF signal pins against the {corner} Liberty's pins", signals,
                       {name: direction for name, (direction, _) in timing.items()}, "LEF pins", "Liberty pins")
        arcs[corner] = {name: count for name, (_, count) in timing.items()}

    # every corner's model must time the same pins with the same arcs
    for corner in CORNERS[1:]:
        differ = sorted(name for name in set(arcs["ss"]) | set(arcs[corner])
                        if arcs["ss"].get(name) != arcs[corner].get(name))
        untimed = sum(1 for count in arcs[corner].values() if count == 0)
        report.result(f"{level}: arc sets at each pin, ss against {corner}",
                      differ and f"{len(differ)} pins differ ({' '.join(differ[:8])})",
                      f"{sum(arcs[corner].values())} pin ends of arc sets equal, {untimed} pins without arcs")
    return units, size, pins, obstructions


def check_routed_with(report, handoff, dumps, built_lef, stamp, shipped_dump):
    """The slice abstract that the top was routed with is the one shipped."""
    shipped = os.path.join(handoff, "sf_slice", "sf_slice.lef")
    shipped_sum = md5(shipped)
    built_sum = md5(built_lef)
    report.result("sf_slice: shipped LEF against the LEF in the build", built_sum != shipped_sum and
                  f"md5 {shipped_sum} shipped, {built_sum} in {built_lef}", f"md5 {shipped_sum} in both")

    recorded = None
    for line in open(stamp):
        fields = line.split()
        if len(fields) == 2 and fields[1] == built_lef:
            recorded = fields[0]
    report.result("sf_slice: shipped LEF against the LEF that the top's floorplan read",
                  (recorded is None and f"{stamp} records no {built_lef}") or
                  (recorded != shipped_sum and f"md5 {recorded} read by the top's floorplan, {shipped_sum} shipped"),
                  f"md5 {recorded} in {stamp}")

    # The routed database marks the clock pin as a clock, where the LEF says signal.
    def shapes(dump):
        units, size, pins, obstructions = dump
        lines = {("units", units), ("size",) + size}
        for name, pin in pins.items():
            use = "signal" if pin["use"] == "clock" else pin["use"]
            lines.add(("pin", name, pin["direction"], use))
            lines.update(("shape", name, layer) + rect for layer, rect in pin["shapes"])
        lines.update(("obs", layer) + rect for layer, rect in obstructions)
        return lines

    routed = shapes(master_dump(os.path.join(dumps, "routed_sf_slice.tsv")))
    lef = shapes(shipped_dump)
    differ = sorted(routed ^ lef)
    report.result("sf_slice: master in the top's routed database against the shipped LEF",
                  differ and f"{len(differ)} pins, shapes or obstructions differ ({differ[:4]})",
                  f"{len(lef)} pins, shapes and obstructions equal")


def check_lists(report, handoff):
    present = set()
    for level in sorted(os.listdir(handoff)):
        if os.path.isdir(os.path.join(handoff, level)):
            present.update(f"{level}/{name}" for name in os.listdir(os.path.join(handoff, level)))

    rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(handoff, "MANIFEST.tsv"))]
    header = ["file", "level", "view", "bytes", "md5", "commit", "run"]
    if len(rows) < 2 or rows[0] != header or any(len(row) != len(header) for row in rows):
        raise Unreadable(f"{handoff}/MANIFEST.tsv: not the columns {header}")
    faults = []
    listed = set()
    for file, level, view, size, checksum, _, _ in rows[1:]:
        listed.add(file)
        path = os.path.join(handoff, file)
        if not os.path.isfile(path):
            faults.append(f"{file} missing")
        elif os.path.getsize(path) != int(size) or md5(path) != checksum or not file.startswith(level + "/"):
            faults.append(f"{file} differs")
    if listed != present:
        faults.append(f"unlisted or missing: {' '.join(sorted(listed ^ present)[:8])}")
    runs = {(row[5], row[6]) for row in rows[1:]}
    if len(runs) != 1 or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", next(iter(runs))[0]):
        faults.append(f"not one commit and run: {sorted(runs)[:3]}")
    commit, run = sorted(runs)[0]
    report.result("manifest", "; ".join(faults), f"{len(listed)} views, commit {commit}, run {run}")

    faults = []
    summed = set()
    for line in open(os.path.join(handoff, "MD5SUMS")):
        match = re.fullmatch(r"([0-9a-f]{32})  \./(\S+)\n", line)
        if not match:
            raise Unreadable(f"{handoff}/MD5SUMS: line not understood: {line.strip()[:80]}")
        summed.add(match.group(2))
        if md5(os.path.join(handoff, match.group(2))) != match.group(1):
            faults.append(f"{match.group(2)} differs")
    if summed != present | {"MANIFEST.tsv"}:
        faults.append(f"unlisted or missing: {' '.join(sorted(summed ^ (present | {'MANIFEST.tsv'}))[:8])}")
    report.result("MD5SUMS", "; ".join(faults), f"{len(summed)} files")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views as the router and timer read them back.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--dumps", required=True, help="folder of the read-back sessions' lists")
    parser.add_argument("--built-lef", required=True, help="the slice LEF that the top's flow reads")
    parser.add_argument("--top-stamp", required=True, help="content stamp of the top's floorplan")
    args = parser.parse_args()

    report = Report()
    try:
        check_lists(report, args.handoff)
        views = {level: check_level(report, level, args.handoff, args.dumps) for level in LEVELS}
        check_routed_with(report, args.handoff, args.dumps, args.built_lef, args.top_stamp, views["sf_slice"])
    except (Unreadable, OSError, ValueError) as error:
        print(f"handoff: cannot compare: {error}")
        return 1
    print(f"handoff: views: {report.count} comparisons, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
