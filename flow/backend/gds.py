import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the kit's cell layouts under a routed DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--empty", default="$^", help="cells that may have no layout (black boxes)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology file names its LEF relative to the DEF's folder, which drops the
# vias of a DEF read from elsewhere, so every LEF is given by its full path here
technology = db.Technology()
technology.load(args.layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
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
for gds in args.gds:
    layout.read(gds)

empty = re.compile(args.empty)
missing = [cell.name for cell in placed if cell.is_empty() and not empty.fullmatch(cell.name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(design.cell_index())
layout.write(args.out, save)
print(f"{args.out}: {design.name}, {len(placed)} cells from {len(args.gds)} files")
