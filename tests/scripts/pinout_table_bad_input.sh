#!/usr/bin/env bash
# ============================================================================
# pinout_table_bad_input.sh  pinout_table must fail on a wrong pad order
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/final.def}
bondpad=${2:-build/flow/bondpad_70x70.gds}
out=${3:-build/checks/pinout_table_bad}
mkdir -p "$out"
rm -f "$out"/*.rst

fail() {
    echo "pinout_table_bad_input: FAIL $1"
    exit 1
}

[ -f "$design" ] || fail "no DEF $design"
[ -f "$bondpad" ] || fail "no bond pad $bondpad"

# ----------------------------------------------------------------------------
# Layout as built
# ----------------------------------------------------------------------------
scripts/pinout_table --def "$design" --bondpad "$bondpad" --out "$out/good.rst" > "$out/good.log" 2>&1 \
    || fail "pinout_table failed on $design itself, see $out/good.log"

# ----------------------------------------------------------------------------
# Two pixel pads swapped
# ----------------------------------------------------------------------------
place_of() {
    grep -m1 -E "^ *- $1 sg13g2_IOPad" "$design" | sed -E 's/.*(\( [0-9-]+ [0-9-]+ \) [A-Z]+) ;.*/\1/'
}
first=$(place_of u_pad_pix_data_0)
second=$(place_of u_pad_pix_data_1)
[ -n "$first" ] && [ -n "$second" ] || fail "found no places of the pix_data[0] and pix_data[1] pads"
sed -E -e "s/^( *- u_pad_pix_data_0 sg13g2_IOPad\w+ \+ FIXED ).*/\1$second ;/" \
       -e "s/^( *- u_pad_pix_data_1 sg13g2_IOPad\w+ \+ FIXED ).*/\1$first ;/" \
       "$design" > "$out/swapped.def"

if scripts/pinout_table --def "$out/swapped.def" --bondpad "$bondpad" --out "$out/swapped.rst" \
        > "$out/swapped.log" 2>&1; then
    fail "pinout_table passed a layout with pix_data[0] and pix_data[1] swapped"
fi
grep -q "west 6: the plan has pix_data\[0\], the layout pix_data\[1\]" "$out/swapped.log" \
    || fail "pinout_table stopped without naming the swapped pads, see $out/swapped.log"
[ ! -e "$out/swapped.rst" ] || fail "pinout_table wrote a table for the swapped layout"

# ----------------------------------------------------------------------------
# Core supply pad of the wrong kind
# ----------------------------------------------------------------------------
sed -E "s/^( *- u_pad_w2_vss )sg13g2_IOPadVss /\1sg13g2_IOPadVdd /" "$design" > "$out/supply.def"
if scripts/pinout_table --def "$out/supply.def" --bondpad "$bondpad" --out "$out/supply.rst" \
        > "$out/supply.log" 2>&1; then
    fail "pinout_table passed a layout with a vdd pad in place of the west vss pad"
fi
grep -q "west 2: the plan has vss, the layout vdd" "$out/supply.log" \
    || fail "pinout_table stopped without naming the supply pad, see $out/supply.log"

grep -h "pinout_table:" "$out/swapped.log" "$out/supply.log"
echo "pinout_table_bad_input: pass, both wrong pad orders were caught"
