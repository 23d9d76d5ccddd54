#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

from handoff_views import LEVELS, Report, Unreadable, master_dump, netlist_ports


def layer_map(path):
    """Layer names of the kit's technology file, such as M3.LABEL, to layer and datatype."""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(path).read())}
    metals = sorted(name[:-6] for name in layers if name.endswith(".LABEL") and name[:-6] + ".PIN" in layers)
    if not metals or "DIEAREA" not in layers:
        raise Unreadable(f"{path}: no pin, label or die area layers in its layer map")
    return layers, metals


def labels(layout, cell, layers, metals):
    """Labels of the cell itself, each with its metal and whether a pin shape of that metal lies under it."""
    found = []
    for metal in metals:
        label_layer = layout.find_layer(*layers[metal + ".LABEL"])
        if label_layer is None:
            continue
        pin_layer = layout.find_layer(*layers[metal + ".PIN"])
        pins = db.Region(cell.shapes(pin_layer)) if pin_layer is not None else db.Region()
        for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
            text = shape.text
            probe = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            found.append((text.string, metal, text.x, text.y, not pins.interacting(probe).is_empty()))
    return found


def set_result(report, what, expected, found, expected_name, found_name):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    faults = []
    if missing:
        faults.append(f"{len(missing)} {expected_name} without a {found_name} ({' '.join(missing[:8])})")
    if extra:
        faults.append(f"{len(extra)} {found_name}s of no {expected_name[:-1]} ({' '.join(extra[:8])})")
    report.result(what, "; ".join(faults), f"{len(found)} equal")


def check_level(report, level, handoff, dumps, layers, metals):
    layout = db.Layout()
    layout.read(os.path.join(handoff, level, f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    report.result(f"{level}: GDS top cells", tops != [level] and f"{tops}, not [{level}]", f"one, {level}")
    cell = layout.cell(level)
    if cell is None:
        raise Unreadable(f"{level}.gds has no cell {level}")

    ports = set(netlist_ports(os.path.join(handoff, level, f"{level}.v"), level))
    units, size, pins, _ = master_dump(os.path.join(dumps, level, "lef.tsv"))
    supplies = {name for name, pin in pins.items() if pin["use"] in ("power", "ground")}
    found = labels(layout, cell, layers, metals)
    names = {name for name, *_ in found}
    set_result(report, f"{level}: GDS pin labels against the netlist's ports and the LEF's supply pins",
               ports | supplies, names, "ports", "label")

    off_pin = sorted({name for name, _, _, _, on_pin in found if not on_pin})
    report.result(f"{level}: GDS labels on a pin shape of their metal",
                  off_pin and f"{len(off_pin)} labels off their pin ({' '.join(off_pin[:8])})",
                  f"{len(found)} labels, {len(names)} names")

    # each signal label on one of its LEF pin's shapes, in the same metal
    apart = set()
    scale = layout.dbu * units
    for name, metal, x, y, _ in found:
        if name in supplies or name not in pins:
            continue
        if not any(layer == metal and left - 1 <= x * scale <= right + 1 and bottom - 1 <= y * scale <= top + 1
                   for layer, (left, bottom, right, top) in pins[name]["shapes"]):
            apart.add(name)
    report.result(f"{level}: GDS signal labels on their LEF pin shapes",
                  apart and f"{len(apart)} labels away from their LEF pin ({' '.join(sorted(apart)[:8])})",
                  f"{len(ports) - len(apart)} of {len(ports)}")

    die_layer = layout.find_layer(*layers["DIEAREA"])
    die = db.Region(cell.shapes(die_layer)).bbox() if die_layer is not None else db.Box()
    outline = db.Box(0, 0, round(size[0] / scale), round(size[1] / scale))
    report.result(f"{level}: GDS die area against the LEF's size", die != outline and f"{die} in the GDS, {outline} from the LEF",
                  f"{die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um")
    return layout


def check_slice_in_top(report, top_layout, slice_layout, handoff):
    """The slice cell that the top's GDS places is the shipped slice GDS's own."""
    placed = top_layout.cell("sf_slice")
    shipped = slice_layout.cell("sf_slice")
    if placed is None:
        report.result("sf_top: GDS holds the cell sf_slice", "no cell sf_slice", "")
        return
    netlist = open(os.path.join(handoff, "sf_top", "sf_top.v")).read()
    instances = len(re.findall(r"^\s*sf_slice\s+\\?[\w\[\]$]+\s*\(", netlist, re.M))
    drawn = sum(1 for instance in top_layout.cell("sf_top").each_inst()
                if instance.cell_index == placed.cell_index())
    report.result("sf_top: sf_slice placements in the GDS against instances in the netlist",
                  drawn != instances and f"{drawn} placed, {instances} in the netlist", f"{drawn} and {instances}")

    # The top's merge renames the slice's own vias with a prefix, and the top has layers that the
    # slice leaves empty. Anything else that differs is a fault.
    faults = []
    renamed = []
    unused = []
    diff = db.LayoutDiff()
    diff.on_layer_in_a_only(lambda layer: unused.append(layer)
                            if placed.begin_shapes_rec(top_layout.find_layer(layer)).at_end()
                            else faults.append(f"layer {layer} only in the top"))
    diff.on_layer_in_b_only(lambda layer: faults.append(f"layer {layer} only in the slice"))
    diff.on_cell_in_a_only(lambda cell: faults.append(f"cell {cell.name} only in the top"))
    diff.on_cell_in_b_only(lambda cell: faults.append(f"cell {cell.name} only in the slice"))
    diff.on_cell_name_differs(lambda a, b: renamed.append(b.name) if a.name == f"sf_slice_{b.name}"
                              else faults.append(f"cell {a.name} for {b.name}"))
    diff.on_bbox_differs(lambda a, b: faults.append(f"extent {a} against {b}"))

    # Shapes and instances that differ are taken from the events that open each group of them,
    # since the events of single shapes were not seen to fire.
    place = {}
    diff.on_begin_cell(lambda a, b: place.update(cell=b.name))
    diff.on_begin_layer(lambda layer, a, b: place.update(layer=str(layer)))
    diff.on_begin_inst_differences(lambda *args: faults.append(f"instances differ in {place['cell']}"))
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{kind}_differences")(
            lambda *args, kind=kind: faults.append(f"{kind} shapes differ in {place['cell']} on {place['layer']}"))
    same = diff.compare(placed, shipped, db.LayoutDiff.SmartCellMapping)
    if not same and not faults and not renamed and not unused:
        faults.append("the layouts differ in a way that no event named")
    report.result("sf_top: cell sf_slice in the top's GDS against the shipped slice GDS",
                  faults and f"{len(faults)} groups differ ({'; '.join(sorted(set(faults))[:4])})",
                  f"equal, {len(list(placed.each_child_cell()))} child cells, {len(renamed)} vias renamed, "
                  f"{len(unused)} layers of the top unused in the slice")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS and compare its cells and labels with the other views.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--dumps", required=True, help="folder of the read-back sessions' lists, for the LEF pins")
    parser.add_argument("--layers", required=True, help="KLayout technology file of the kit, for its layer map")
    args = parser.parse_args()

    report = Report()
    try:
        layers, metals = layer_map(args.layers)
        layouts = {level: check_level(report, level, args.handoff, args.dumps, layers, metals) for level in LEVELS}
        check_slice_in_top(report, layouts["sf_top"], layouts["sf_slice"], args.handoff)
    except (Unreadable, OSError, RuntimeError, ValueError) as error:
        print(f"handoff: cannot compare the GDS: {error}")
        return 1
    print(f"handoff: gds: {report.count} comparisons, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
