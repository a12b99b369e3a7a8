#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim_bad_input.sh  scan_shift_sim must fail on swapped links
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/scan.odb}
chains=${2:-build/flow/scan_chains.txt}
out=build/dft/scan_shift_sim_bad

# Netlist of the good database, then a copy with links 100 and 300 of chain 0
# swapped, which cuts 200 flops out of the chain into a ring
mkdir -p "$out"
printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$out/good.v" > "$out/write_netlist.tcl"
openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
python3 tests/scripts/swap_chain_links.py "$out/good.v" "$chains" 0 100 300 > "$out/swapped.v"
if cmp -s "$out/good.v" "$out/swapped.v"; then
    echo "scan_shift_sim_bad_input: FAIL the swapped netlist equals the good one"
    exit 1
fi

if scripts/scan_shift_sim --netlist "$out/swapped.v" --chains "$chains" \
        --out "$out/run" --corners fast > "$out/run.log" 2>&1; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim passed a netlist with swapped links"
    exit 1
fi
if ! grep -q "mismatches\|FAIL" "$out/run.log" || ! grep -q "chain 0" "$out/run.log"; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim stopped without a chain mismatch, see $out/run.log"
    exit 1
fi
grep "shift   chain 0\|unload  chain 0\|FAIL" "$out/run.log" | head -5
echo "scan_shift_sim_bad_input: pass, the swapped links were caught"
