# ==============================================================================
# gds.py: stream a routed DEF and the cells' GDS into one GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LEF paths are given whole, since the reader takes a relative one from the
# DEF's folder and passes by a LEF that it does not find there: the tile's
# abstract then had no size, and the mirrored tiles landed a tile's width
# west of their places.
for lef in arguments.lef:
    if not os.path.exists(lef):
        sys.exit("gds: no LEF " + lef)
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# Cell abstracts from the LEF give way to the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no GDS of its own and stays an outline")
        else:
            print(f"gds: {cell.name} has no GDS", file=sys.stderr)
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}", file=sys.stderr)
        errors += 1

if errors:
    sys.exit(1)
# No time stamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(arguments.out, save_options)
print(f"gds: wrote {arguments.out}")
