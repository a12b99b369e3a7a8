#!/usr/bin/env bash
# ============================================================================
# shift_edge_spread_bad_input.sh  shift_edge_spread must fail unstaggered
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/cts.odb}
out=build/dft/shift_edge_spread_bad
mkdir -p "$out"

GOOD_DATABASE=$database BAD_DATABASE=$out/unstaggered.odb \
    openroad -no_init -exit tests/scripts/unstagger.tcl > "$out/unstagger.log" 2>&1
if scripts/shift_edge_spread --design "$out/unstaggered.odb" --out "$out/run" > "$out/run.log" 2>&1; then
    echo "shift_edge_spread_bad_input: FAIL shift_edge_spread passed a design without stagger"
    exit 1
fi
if ! grep -q "largest share" "$out/run.log"; then
    echo "shift_edge_spread_bad_input: FAIL shift_edge_spread stopped without a figure, see $out/run.log"
    exit 1
fi
grep "largest share\|FAIL" "$out/run.log"
echo "shift_edge_spread_bad_input: pass, the unstaggered design was caught"
