#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim_bad_input.sh  scan_shift_sim must fail on broken chains
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/scan.odb}
chains=${2:-build/flow/scan_chains.txt}
out=${3:-build/dft/scan_shift_sim_bad}

for file in "$database" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift_sim_bad_input: FAIL no $file"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Swapped links
# ----------------------------------------------------------------------------
# Links 100 and 300 of chain 0 change places, which cuts 200 flops out of the
# chain into a ring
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
if ! grep -q "chain 0: .* [1-9][0-9]* mismatches" "$out/run.log"; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim stopped without a chain 0 mismatch, see $out/run.log"
    exit 1
fi
grep "shift   chain 0\|unload  chain 0" "$out/run.log" | head -2
echo "scan_shift_sim_bad_input: the swapped links were caught"

# ----------------------------------------------------------------------------
# Wrong shift count
# ----------------------------------------------------------------------------
# The chain that holds a rising-edge flop followed by a falling-edge one is
# listed with every flop on the rising edge and no shift counts, so that the
# model shifts one cycle more than the netlist
chain=$(awk '!/^#/ && NF == 5 {
                 if ($1 == chain && previous == "rising" && $5 == "falling") { print $1; exit }
                 chain = $1; previous = $5
             }' "$chains")
if [ -z "$chain" ]; then
    echo "scan_shift_sim_bad_input: FAIL $chains has no rising-edge flop followed by a falling-edge one"
    exit 1
fi
awk '/^#[ \t]*[0-9]+[ \t]+[0-9]+[ \t]+[0-9]+[ \t]*$/ { next }
     { sub(/ falling$/, " rising"); print }' "$chains" > "$out/one_edge_chains.txt"

if scripts/scan_shift_sim --netlist "$out/good.v" --chains "$out/one_edge_chains.txt" \
        --out "$out/edge_run" --corners fast > "$out/edge_run.log" 2>&1; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim passed chain $chain with one shift too many"
    exit 1
fi
if ! grep -q "shift   chain $chain: .* [1-9][0-9]* mismatches" "$out/edge_run.log"; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim stopped without a chain $chain mismatch, see $out/edge_run.log"
    exit 1
fi
grep "shift   chain $chain" "$out/edge_run.log"
echo "scan_shift_sim_bad_input: the wrong shift count of chain $chain was caught"

# ----------------------------------------------------------------------------
# Stated count against the edges
# ----------------------------------------------------------------------------
awk -v chain="$chain" '$1 == "#" && $2 == chain && NF == 4 { $4 = $3 } { print }' \
    "$chains" > "$out/stated_chains.txt"
if scripts/scan_shift_sim --netlist "$out/good.v" --chains "$out/stated_chains.txt" \
        --out "$out/stated_run" --corners fast > "$out/stated_run.log" 2>&1; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim took a stated shift count that the edges contradict"
    exit 1
fi
if ! grep -q "chain $chain is stated as" "$out/stated_run.log"; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim stopped for another reason, see $out/stated_run.log"
    exit 1
fi
grep "FAIL" "$out/stated_run.log" | head -1
echo "scan_shift_sim_bad_input: pass, every broken chain was caught"
