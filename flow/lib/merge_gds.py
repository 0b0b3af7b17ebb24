# ============================================================================
# merge_gds.py    Routed DEF and cell layouts into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


# ============================================================================
# Arguments
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# ============================================================================
# Routed layout
# ============================================================================

# The technology file names its LEF relative to the DEF's folder, and a DEF
# read elsewhere then loses every via with a warning only, so the LEF files
# are named here by full path.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if not vias:
    sys.exit(f"merge_gds: {args.def_file} gave no via cells")


# ============================================================================
# Cell layouts
# ============================================================================

# Cells with a layout in the GDS files are emptied and filled from there.
# A memory that ships none stays an empty cell of its LEF name, which only
# the allowed names may, so that sign-off takes it as a black box.
provided = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    provided.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in provided:
        cell.clear()

for path in args.gds:
    layout.read(path)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
empty = []
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)

for name in sorted(used):
    if name.startswith("VIA") or name in provided:
        continue
    if allowed is not None and allowed.fullmatch(name):
        empty.append(name)
    else:
        print(f"ERROR: cell {name} has no layout in the GDS files")
        errors += 1

for name in empty:
    print(f"merge_gds: {name} has no layout and stays an empty cell")


# ============================================================================
# Output
# ============================================================================

# Only the design's own tree goes out, so library cells that the design does
# not use stay behind.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

orphans = [cell.name for cell in result.each_cell()
           if cell.name != args.top and cell.parent_cells() == 0]
for name in orphans:
    print(f"ERROR: cell {name} is placed nowhere")
errors += len(orphans)

if errors:
    sys.exit(f"merge_gds: {errors} errors, nothing written")

result.write(args.out)
print(f"merge_gds: {args.out}, {len(used)} cells, {vias} via cells")
