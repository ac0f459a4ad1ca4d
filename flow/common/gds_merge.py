# ------------------------------------------------------------------
# gds_merge.py  Routed DEF merged with the cells' GDS
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ==================================================================
# Reader set-up
# ==================================================================
# The technology's layer map and LEF/DEF options. Relative paths would
# count from the DEF's folder, so every path is made absolute. Every
# macro is taken from the GDS files, never from its LEF view.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
if config.map_file:
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# ==================================================================
# Every cell drawn
# ==================================================================
# A cell placed in the DEF that draws nothing was found in none of the
# GDS files.
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().empty():
        empty.add(cell.name)
if empty:
    for name in sorted(empty):
        print(f"gds_merge: no layout for {name}")
    sys.exit(f"gds_merge: {len(empty)} cells without layout")

# The GDS is written without dates, so a rebuild from the same database
# gives the same bytes and still matches the digest that sign-off took.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds_merge: {args.out}, {top.child_instances()} instances in {args.top}")
