#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def describe(level, name):
    if name == f"{level}.gds":
        return "layout (GDS)"
    if name == f"{level}.lef":
        return "abstract (LEF)"
    if name == f"{level}.v":
        return "routed netlist (Verilog)"
    if name == f"{level}_synth.v":
        return "synthesized netlist (Verilog)"
    if name == f"{level}.spef":
        return "parasitics of the routed netlist (SPEF)"
    if name == f"{level}.upf":
        return "power intent (UPF)"
    match = re.fullmatch(rf"{level}_(ss|tt|ff)\.lib", name)
    if match:
        return f"timing model at the {CORNERS[match.group(1)]} corner (Liberty)"
    match = re.fullmatch(rf"{level}_(\w+)\.sdc", name)
    if match:
        return f"constraints of the {match.group(1)} mode (SDC)"
    return None


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        sys.exit(f"handoff_manifest: git cannot name the checkout: {head.stderr.strip()} {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


parser = argparse.ArgumentParser(description="List the hand-off views with their checksums and the run that made them.")
parser.add_argument("folder")
parser.add_argument("--run", required=True, help="run name, such as the sign-off run that the views belong to")
args = parser.parse_args()

# every file below a level's folder, and nothing else
rows = []
unknown = []
for level in sorted(os.listdir(args.folder)):
    folder = os.path.join(args.folder, level)
    if not os.path.isdir(folder):
        if level not in ("MANIFEST.tsv", "MD5SUMS"):
            unknown.append(level)
        continue
    for name in sorted(os.listdir(folder)):
        view = describe(level, name)
        if view is None:
            unknown.append(f"{level}/{name}")
            continue
        path = os.path.join(folder, name)
        rows.append((f"{level}/{name}", level, view, os.path.getsize(path), md5(path)))
if unknown:
    sys.exit(f"handoff_manifest: files that no view describes: {' '.join(unknown)}")
if not rows:
    sys.exit(f"handoff_manifest: no views in {args.folder}")

# Both lists are written beside each other and then moved into place, so that a folder of links
# to another hand-off never has its own lists written through the links.
source = commit()
manifest = os.path.join(args.folder, "MANIFEST.tsv")
with open(manifest + ".new", "w") as out:
    out.write("file\tlevel\tview\tbytes\tmd5\tcommit\trun\n")
    for row in rows:
        out.write("\t".join(str(field) for field in row) + f"\t{source}\t{args.run}\n")
os.replace(manifest + ".new", manifest)

sums = os.path.join(args.folder, "MD5SUMS")
with open(sums + ".new", "w") as out:
    for file, _, _, _, checksum in sorted(rows + [("MANIFEST.tsv", "", "", 0, md5(manifest))]):
        out.write(f"{checksum}  ./{file}\n")
os.replace(sums + ".new", sums)

print(f"handoff: {len(rows)} views listed in {manifest}, commit {source}, run {args.run}")
