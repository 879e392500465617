#!/usr/bin/env python3
"""Merge the routed DEF with the cells' and macros' layouts into one GDS"""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF, taking every cell's layout from the GDS files rather than its LEF abstract
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2
layout = db.Layout()
print(f"gds_merge: reading {args.def_file}")
layout.read(args.def_file, options)

# Stop on a cell whose layout was not found
top = layout.top_cell()
top.name = args.top
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and layout.cell(index).name in used]
empty = [name for name in empty if not name.startswith(("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd"))]
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {empty[:5]}")

# Draw the port shapes on the metal as well, since the DEF reader puts them on the pin purpose only
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
        continue
    source = layout.layer(info)
    target = layout.layer(db.LayerInfo(info.layer, 20))
    region = db.Region(top.shapes(source))
    top.shapes(target).insert(region)
    copied += region.count()
print(f"gds_merge: {len(used)} cell types, {copied} port shapes drawn on metal")

layout.write(args.out)
print(f"gds_merge: wrote {args.out}")
