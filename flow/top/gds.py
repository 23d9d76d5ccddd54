import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the kit's cell layouts and the hardened blocks' GDS under a routed DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
parser.add_argument("--block", nargs="+", default=[], metavar="NAME=GDS", help="hardened blocks and their layouts")
parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# every LEF by its full path, since the technology file counts them from the DEF's folder
technology = db.Technology()
technology.load(args.layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
design = layout.top_cell()

masters = set()
for lef in args.lef:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))

# cells drawn from LEF are emptied and filled from the kit's layouts
placed = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in placed:
    cell.clear()
kit_cells = set()
for gds in args.gds:
    kit = db.Layout()
    kit.read(gds)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(gds)

# A block's own layout replaces its LEF view. Its kit cells are the same as the top's and are
# shared. Any other cell whose name the top already uses, such as a via of the block's DEF, is
# renamed first, so that neither layout changes the other.
for entry in args.block:
    name, path = entry.split("=", 1)
    holder = layout.cell(name)
    if holder is None:
        sys.exit(f"block {name} is not placed in {args.def_file}")
    holder.name = f"{name}__view"

    block = db.Layout()
    block.read(path)
    top = block.cell(name)
    if top is None:
        sys.exit(f"{path} has no cell {name}")
    renamed_names = []
    for cell in block.each_cell():
        if cell.name not in kit_cells and layout.has_cell(cell.name):
            renamed_names.append(cell.name)
            cell.name = f"{name}_{cell.name}"
    renamed = len(renamed_names)

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as folder:
        copy = os.path.join(folder, f"{name}.gds")
        block.write(copy)
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(copy, merge)

    drawn = layout.cell(name)
    if drawn is None or drawn.is_empty():
        sys.exit(f"{path}: cell {name} came in empty")
    for instance in list(design.each_inst()):
        if instance.cell_index == holder.cell_index():
            instance.cell_index = drawn.cell_index()
    layout.delete_cell(holder.cell_index())
    print(f"{name}: {path}, {renamed} cells renamed: {' '.join(sorted(renamed_names))}")

placed = [cell for cell in layout.each_cell() if cell.name in masters]
missing = [cell.name for cell in placed if cell.is_empty()]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(design.cell_index())
layout.write(args.out, save)
print(f"{args.out}: {design.name}, {len(placed)} cells from {len(args.gds)} files and {len(args.block)} blocks")
