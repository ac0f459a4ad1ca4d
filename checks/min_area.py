#!/usr/bin/env python3
# ------------------------------------------------------------------
# min_area.py  Minimum metal area on a merged GDS
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Layer, datatype and least area in um2 of the kit's rules M1.d to M5.d.
METALS = {
    "Metal1": (8, 0, 0.09),
    "Metal2": (10, 0, 0.144),
    "Metal3": (30, 0, 0.144),
    "Metal4": (50, 0, 0.144),
    "Metal5": (67, 0, 0.144),
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", nargs="+", default=list(METALS))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL: cannot run: no cell {args.top} in {args.gds}")

store = db.DeepShapeStore()
store.threads = args.threads
failed = 0
for name in args.layers:
    layer, datatype, least = METALS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"FAIL: cannot run: no {name} ({layer}/{datatype}) in {args.gds}")
    region = db.Region(top.begin_shapes_rec(index), store)
    small = region.merged().with_area(0, int(least / layout.dbu ** 2), False)
    count = small.count()
    print(f"{name}: {count} polygons under {least} um2")
    for polygon in list(small.each())[:5]:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  {box} {polygon.area() * layout.dbu ** 2:.4f} um2")
    failed += count > 0
if failed:
    print(f"FAIL: {failed} layers with polygons under their least area")
    sys.exit(1)
print("min_area: PASS")
