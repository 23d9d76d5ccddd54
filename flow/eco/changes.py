"""Compare the ECO's final layout with release 1.0's and list what changed.

Cells added, removed, resized and moved, and nets whose wires changed, go into the report.
The check fails when a port's pin, the outline or a fixed instance (macro, slice, tap) changed,
or when a release cell moved or changed size other than in the post-route repair.
"""

import argparse
import hashlib
import json
import re
import sys


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"cells": {}, "pins": {}, "nets": {}, "outline": None, "units": None}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                elif words[0] == "DIEAREA":
                    layout["outline"] = " ".join(words)
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                store(layout, section, body)
                section = None
                continue
            body.append(line)
    for key in ("outline", "units"):
        if layout[key] is None:
            sys.exit(f"changes: {path} has no {key}")
    return layout


def store(layout, section, lines):
    for text in statements(lines):
        words = text.split()
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "-")
            layout["cells"][name] = (words[2], status, int(x), int(y), orient)
        elif section == "PINS":
            layout["pins"][name] = re.sub(r"\+ NET \S+", "", text)
        else:
            routed = text.find("+ ROUTED")
            wires = text[routed:] if routed >= 0 else ""
            layout["nets"][name] = hashlib.md5(wires.encode()).hexdigest()


def read_lef_macro(path, name):
    with open(path) as source:
        text = source.read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"changes: {path} has no macro {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE .*;", body, re.M)
    pins = dict(re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S))
    return size.group(0).strip() if size else None, pins


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--release", required=True, help="release 1.0's final DEF")
parser.add_argument("--eco", required=True, help="the ECO's final DEF")
parser.add_argument("--patch", required=True, help="the netlist patch that the ECO applied")
parser.add_argument("--repair", required=True, help="list of the cells that the post-route repair changed")
parser.add_argument("--lef", nargs=3, metavar=("MACRO", "RELEASE_LEF", "ECO_LEF"),
                    help="a block's abstract, which must keep its size and pins")
parser.add_argument("--report", required=True)
args = parser.parse_args()

with open(args.patch) as source:
    patch = json.load(source)

# The repair legalizes the cells that it resized, which can push their neighbours aside; it
# lists both kinds.
repaired = set()
with open(args.repair) as source:
    for line in source:
        words = line.split()
        if len(words) >= 2 and words[0] in ("resized", "moved"):
            repaired.add(words[1])
release = read_def(args.release)
eco = read_def(args.eco)
faults = []
lines = []

# outline and ports
if release["outline"] != eco["outline"] or release["units"] != eco["units"]:
    faults.append(f"outline changed: {release['outline']} to {eco['outline']}")
for name in sorted(set(release["pins"]) | set(eco["pins"])):
    if name not in eco["pins"]:
        faults.append(f"pin {name} removed")
    elif name not in release["pins"]:
        faults.append(f"pin {name} added")
    elif release["pins"][name] != eco["pins"][name]:
        faults.append(f"pin {name} moved or changed")

if args.lef:
    macro, release_lef, eco_lef = args.lef
    release_size, release_pins = read_lef_macro(release_lef, macro)
    eco_size, eco_pins = read_lef_macro(eco_lef, macro)
    if release_size != eco_size:
        faults.append(f"abstract of {macro}: size {release_size} became {eco_size}")
    for name in sorted(set(release_pins) | set(eco_pins)):
        if release_pins.get(name) != eco_pins.get(name):
            faults.append(f"abstract of {macro}: pin {name} changed")

# cells, with renamed registers under their new names and fill left out
renamed = {entry["from"]: entry["to"] for entry in patch.get("rename_instances", [])}
removed = set(patch.get("remove_instances", []))
filler = re.compile(r"^FILLER")
release_cells = {}
for name, cell in release["cells"].items():
    if not filler.match(cell[0]) and name not in removed:
        release_cells[renamed.get(name, name)] = cell
eco_cells = {name: cell for name, cell in eco["cells"].items() if not filler.match(cell[0])}

count = dict.fromkeys(("added", "removed", "resized", "moved", "rerouted"), 0)
for name in sorted(removed):
    if name not in release["cells"]:
        faults.append(f"cell {name} of the patch is not in the release")
        continue
    count["removed"] += 1
    lines.append(f"removed {name} {release['cells'][name][0]} by the patch")
for name in sorted(set(release_cells) - set(eco_cells)):
    count["removed"] += 1
    lines.append(f"removed {name} {release_cells[name][0]} by repair")
for name in sorted(set(eco_cells) - set(release_cells)):
    count["added"] += 1
    lines.append(f"added {name} {eco_cells[name][0]}")
for name in sorted(set(eco_cells) & set(release_cells)):
    old = release_cells[name]
    new = eco_cells[name]
    resized = old[0] != new[0]
    moved = old[2:] != new[2:]
    fixed = old[1] == "FIXED" or new[1] == "FIXED"
    if resized:
        count["resized"] += 1
        lines.append(f"resized {name} {old[0]} {new[0]}")
    if moved:
        count["moved"] += 1
        lines.append(f"moved {name} ({old[2]} {old[3]} {old[4]}) to ({new[2]} {new[3]} {new[4]})")
    if fixed and (resized or moved or old[1] != new[1]):
        faults.append(f"fixed instance {name} changed")
    elif (moved or resized) and name not in repaired:
        faults.append(f"release cell {name} {'moved' if moved else 'resized'} outside the repair")

# nets whose wires changed
for name in sorted(set(eco["nets"]) | set(release["nets"])):
    if release["nets"].get(name) != eco["nets"].get(name) and name in eco["nets"]:
        count["rerouted"] += 1
        lines.append(f"rerouted {name}")

summary = (f"changes: {count['added']} cells added, {count['removed']} removed, {count['resized']} resized, "
           f"{count['moved']} moved, {count['rerouted']} nets rerouted, {len(faults)} faults")
with open(args.report, "w") as report:
    report.write(summary + "\n")
    for fault in faults:
        report.write(f"fault {fault}\n")
    report.write("\n".join(lines) + "\n")
print(summary)
for fault in faults[:20]:
    print(f"changes: {fault}")
sys.exit(1 if faults else 0)
