#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py  LEF abstract of the chip with its bond pads
# ============================================================================
import argparse
import os
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import pad_ring  # noqa: E402

parser = argparse.ArgumentParser(description="Writes the LEF abstract of the chip.")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--bondpad", required=True, help="bond pad GDS that the stream-out places")
parser.add_argument("--out", required=True, help="LEF to write")
args = parser.parse_args()

gds_script = os.path.join(ROOT, "flow", "gds.py")
try:
    bond = pad_ring.bond_pad(gds_script, args.bondpad)
    ring = pad_ring.add_bond_pads(pad_ring.read_pads(args.def_file), bond)
    metals = list(pad_ring.stream_out_numbers(gds_script)["METAL"])
except (pad_ring.LayoutError, OSError) as error:
    sys.exit(f"handoff_lef: {error}")


def nm(value):
    return int(round(value * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def rect(box):
    return "RECT " + " ".join(um(nm(value)) for value in box) + " ;"


# The pins are the bond pads on the top metal, which the passivation opens
pin_layer = bond["metals"][-1]
die = ring["side"]
pins = {}
for pad in ring["pads"]:
    pins.setdefault(pad["net"], {"pad": pad, "boxes": []})["boxes"].append(pad["bond_box"])

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {ring['design']}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {ring['design']} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(nm(die))} BY {um(nm(die))} ;",
]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
for name, pin in pins.items():
    pad = pin["pad"]
    direction = "INOUT" if pad["direction"] == "supply" else pad["direction"].upper()
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {pad['use']} ;"]
    for box in pin["boxes"]:
        lines += ["    PORT", f"      LAYER {pin_layer} ;", f"        {rect(box)}", "    END"]
    lines.append(f"  END {name}")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every metal is blocked over the whole die, the top metal up to the bond pads
die_box = db.Box(0, 0, nm(die), nm(die))
open_top = db.Region(die_box)
for pad in ring["pads"]:
    open_top -= db.Region(db.Box(*[nm(value) for value in pad["bond_box"]]))
lines.append("  OBS")
for layer in metals:
    lines.append(f"    LAYER {layer} ;")
    if layer == pin_layer:
        pieces = open_top.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        for piece in sorted(pieces.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            if not piece.is_box():
                sys.exit(f"handoff_lef: {piece} on {layer} is no rectangle")
            box = piece.bbox()
            lines.append(f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    else:
        lines.append(f"      RECT 0.000 0.000 {um(nm(die))} {um(nm(die))} ;")
lines += ["  END", f"END {ring['design']}", "", "END LIBRARY"]

with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"handoff_lef: {len(pins)} pins on {len(ring['pads'])} bond pads of {bond['size']:.1f} um, "
      f"{ring['design']} {die:.1f} um square")
