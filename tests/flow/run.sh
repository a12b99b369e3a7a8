#!/usr/bin/env bash
# ============================================================================
# run.sh  Floorplan check against good and deliberately bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

flow=${FLOW_DIR:-build/flow}
work=$flow/tests
check="${PYTHON:-python3} scripts/check_floorplan.py --floorplan $flow/floorplan.def"
mkdir -p "$work"
failures=0

# expect NAME STATUS PATTERN COMMAND...: the check must exit with STATUS and
# print PATTERN
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    local output
    output=$("$@" 2>&1)
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" <<< "$output"; then
        echo "ok    $name"
    else
        echo "FAIL  $name: exit $actual, expected $status with '$pattern'"
        echo "$output" | tail -n 5 | sed 's/^/      /'
        failures=$((failures + 1))
    fi
}

for input in "$flow/place.def" "$flow/floorplan.def"; do
    if [ ! -f "$input" ]; then
        echo "run.sh: $input is missing; run make place first"
        exit 1
    fi
done

# Good design
expect placed_design 0 "PASS" \
    $check --placed "$flow/place.def" --settings flow/settings.tcl

# A core other than the frozen outline
sed 's/^set frozen_outline .*/set frozen_outline     {1700.00 1534.68 2487.0}/' flow/settings.tcl > "$work/settings_outline.tcl"
expect outline 1 "frozen outline" \
    $check --placed "$flow/place.def" --settings "$work/settings_outline.tcl"

# A signal layer above Metal5 in the settings
sed 's/^set signal_layer_max .*/set signal_layer_max TopMetal1/' flow/settings.tcl > "$work/settings_top_layer.tcl"
expect top_layer 1 "leave Metal1 to Metal5" \
    $check --placed "$flow/place.def" --settings "$work/settings_top_layer.tcl"

# Two west pads swapped in the pinout
sed 's/u_pad_w2_vss u_pad_w3_iovss/u_pad_w3_iovss u_pad_w2_vss/' flow/settings.tcl > "$work/settings_pad_order.tcl"
expect pad_order 1 "west pads are in the order" \
    $check --placed "$flow/place.def" --settings "$work/settings_pad_order.tcl"

# Mask main A turned to face its pins south
awk '/u_mask_a_main/ && / RM_IHPSG13_/ { sub(/ FS ;/, " N ;") } { print }' "$flow/place.def" > "$work/rotated_macro.def"
expect rotated_macro 1 "u_mask_a_main is placed N, so its pins face south" \
    $check --placed "$work/rotated_macro.def" --settings flow/settings.tcl

# Halo blockages left out
awk '/^BLOCKAGES/ { skip = 1 } !skip { print } /^END BLOCKAGES/ { skip = 0 }' "$flow/place.def" > "$work/no_halo.def"
expect missing_halo 1 "has no placement blockage" \
    $check --placed "$work/no_halo.def" --settings flow/settings.tcl

# A cell moved into the first macro keep-out, just inside its corner
read -r corner_x corner_y < <(grep -m1 -- '- PLACEMENT RECT' "$flow/place.def" | awk '{ print $5 + 1000, $6 + 1000 }')
awk -v x="$corner_x" -v y="$corner_y" \
    '!done && / sg13g2_inv_1 .*PLACED/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); done = 1 } { print }' \
    "$flow/place.def" > "$work/cell_in_halo.def"
expect cell_in_halo 1 "lies in the keep-out" \
    $check --placed "$work/cell_in_halo.def" --settings flow/settings.tcl

# One flip-flop without scan
awk '!done && / sg13g2_sdfrbpq_1 / { sub(/ sg13g2_sdfrbpq_1 /, " sg13g2_dfrbpq_1 "); done = 1 } { print }' \
    "$flow/place.def" > "$work/plain_flop.def"
expect plain_flop 1 "flip-flops have no scan" \
    $check --placed "$work/plain_flop.def" --settings flow/settings.tcl

# A plain flop outside the retiming places at the chain ends
sed -E '0,/gen_chain\\\[0\\\]\.u_retime sg13g2_dfrbp_1/s//gen_chain\\[0\\].u_latch sg13g2_dfrbp_1/' \
    "$flow/place.def" > "$work/stray_flop.def"
expect stray_flop 1 "flip-flops have no scan" \
    $check --placed "$work/stray_flop.def" --settings flow/settings.tcl

# A chain end without its retiming flop
sed -E '0,/(gen_chain\\\[0\\\]\.u_retime) sg13g2_dfrbp_1/s//\1 sg13g2_sdfrbpq_1/' \
    "$flow/place.def" > "$work/no_retime.def"
expect no_retime 1 "retiming flip-flops at the chain ends, not 8" \
    $check --placed "$work/no_retime.def" --settings flow/settings.tcl

# A file that is not there
expect missing_file 2 "cannot read" \
    $check --placed "$work/none.def" --settings flow/settings.tcl

if [ "$failures" -ne 0 ]; then
    echo "run.sh: $failures tests failed"
    exit 1
fi
echo "run.sh: all tests passed"
