#!/usr/bin/env python3
# ============================================================================
# gds_picture.py  Picture of a GDS, all layers, for run records
# ============================================================================
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--window", help="x0,y0,x1,y1 in um; the whole chip if left out")
args = parser.parse_args()

if not os.environ.get("PDK_ROOT"):
    sys.exit("gds_picture: PDK_ROOT is not set, so the kit's layer colors cannot be found")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
colors = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.exists(colors):
    view.load_layer_props(colors)
view.max_hier()
if args.window:
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
if not view.cellview(0).is_valid():
    sys.exit(f"gds_picture: cannot read {args.gds}")
print(f"gds_picture: {args.out} ({args.width} x {height})")
