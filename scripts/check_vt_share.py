#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL", "SRAM")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
LIMIT = 0.32


class Unreadable(Exception):
    pass


def def_cells(path):
    text = open(path).read()
    match = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no COMPONENTS in {path}")
    cells = Counter()
    for entry in match.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"component not understood: {entry.strip()[:80]}")
        cells[words[2]] += 1
    return cells


def verilog_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#].*?;(.*?)\bendmodule\b", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            if len(words) < 2 or not re.match(r"\\?[\w$]", words[1]) or "(" not in statement:
                raise Unreadable(f"statement not understood in {name}: {' '.join(words[:6])}")
            cells[words[0]] += 1
        modules[name] = cells
    if not modules:
        raise Unreadable(f"no module in {path}")
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"no single top module in {path}: {tops}")

    def flatten(name):
        flat = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for inner, inner_count in flatten(cell).items():
                    flat[inner] += count * inner_count
            else:
                flat[cell] += count
        return flat

    return flatten(tops[0])


def read_cells(path):
    if path.endswith(".def"):
        return def_cells(path)
    return verilog_cells(path)


def classify(cells, block):
    """Instance counts by flavour; other cells (SRAM macros) count as instances of no flavour."""
    counts = Counter()
    for cell, count in cells.items():
        if PHYSICAL.fullmatch(cell) or cell == block:
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(\w+)", cell)
        if match and match.group(1) not in FLAVOURS:
            raise Unreadable(f"unknown flavour of {cell}")
        counts[match.group(1) if match else "macro"] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances at each level and over the whole hierarchy")
    parser.add_argument("--top", default="build/sf_top/synth/synth.v", help="netlist or DEF of sf_top")
    parser.add_argument("--slice", default="build/sf_slice/synth/synth.v", help="netlist or DEF of sf_slice")
    parser.add_argument("--block", default="sf_slice", help="cell name of the slice in the top")
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    try:
        top_cells = read_cells(args.top)
        slice_cells = read_cells(args.slice)
        top = classify(top_cells, args.block)
        block = classify(slice_cells, args.block)
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_vt_share: cannot read the design: {error}")
        return 2
    if top_cells[args.block] != args.copies:
        print(f"check_vt_share: {args.top} holds {top_cells[args.block]} {args.block}, not {args.copies}")
        return 2

    total = Counter()
    for flavour, count in top.items():
        total[flavour] += count
    for flavour, count in block.items():
        total[flavour] += args.copies * count

    columns = FLAVOURS + ("macro",)
    print(f"{'level':<10} {'instances':>9} " + " ".join(f"{name:>7}" for name in columns) + "  SLVT share")
    failed = False
    for level, counts in (("sf_slice", block), ("sf_top", top), ("total", total)):
        instances = sum(counts.values())
        if instances == 0:
            print(f"check_vt_share: {level} has no instances")
            return 2
        share = counts["SL"] / instances
        failed |= share > LIMIT
        print(f"{level:<10} {instances:>9} " + " ".join(f"{counts[name]:>7}" for name in columns)
              + f"  {100 * share:5.1f}%" + ("  over" if share > LIMIT else ""))
    print(f"check_vt_share: SLVT limit {100 * LIMIT:.0f}% at each level and in total "
          f"(total is sf_top and {args.copies} copies of sf_slice): {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
