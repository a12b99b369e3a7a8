#!/usr/bin/env bash
# ============================================================================
# macro_abutment_bad_input.sh  macro_abutment must fail on abutted wells
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

case=tests/cases/abutted_nwell
out=${1:-build/checks/macro_abutment_bad}
mkdir -p "$out"

fail() {
    echo "macro_abutment_bad_input: FAIL $1"
    exit 1
}

# The lower cell's top well and the upper cell's well each end 0.5 um short
# of the common edge, so they are 1.0 um apart across it. The lower cell also
# holds one violation of its own, which its run alone shows as well.
python3 - "$out" << 'PYTHON'
import sys

import klayout.db as db

out = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
nwell = layout.layer(31, 0)

lower = layout.create_cell("WELL_LOWER")
for box in [(2, 6, 18, 9.5), (2, 1, 8, 4), (9, 1, 18, 4)]:
    lower.shapes(nwell).insert(db.DBox(*box))
upper = layout.create_cell("WELL_UPPER")
upper.shapes(nwell).insert(db.DBox(2, 6, 18, 9.5))

for cell in (lower, upper):
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    layout.write(f"{out}/{cell.name}.gds", options)

# Placement as in abutted.def: lower N at (10, 10), upper FS at (10, 20)
top = layout.create_cell("abutted")
top.insert(db.DCellInstArray(lower.cell_index(), db.DTrans(db.DTrans.R0, 10, 10)))
top.insert(db.DCellInstArray(upper.cell_index(), db.DTrans(db.DTrans.M0, 10, 30)))
layout.write(f"{out}/abutted.gds")
PYTHON

if scripts/macro_abutment --gds "$out/abutted.gds" --def $case/abutted.def --top abutted \
    --macros 'WELL_*' --lef $case/cells.lef --macro-gds "$out" --out "$out/run" > "$out/run.log" 2>&1; then
    fail "macro_abutment passed two cells whose wells violate NW.b1 across their common edge"
fi
grep -q "FAIL 1 NW.b1 markers lie across the boundary of facing macros" "$out/run.log" ||
    fail "macro_abutment stopped without the marker across the edge, see $out/run.log"
grep -q "1 inside one macro (1 also in the macro alone)" "$out/run.log" ||
    fail "macro_abutment missed the violation inside the lower cell, see $out/run.log"
grep "u_lower\|u_upper\|macro_abutment:" "$out/run.log"
echo "macro_abutment_bad_input: pass, the wells across the abutted edge were caught"
