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

mkdir -p "$out"
printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$out/good.v" > "$out/write_netlist.tcl"
openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# The run must fail, and its log must show the expected fault
expect_failure() {
    local name=$1 netlist=$2 list=$3 pattern=$4
    if scripts/scan_shift_sim --netlist "$netlist" --chains "$list" \
            --out "$out/$name" --corners fast > "$out/$name.log" 2>&1; then
        echo "scan_shift_sim_bad_input: FAIL scan_shift_sim passed the $name input"
        exit 1
    fi
    if ! grep -q "$pattern" "$out/$name.log"; then
        echo "scan_shift_sim_bad_input: FAIL the $name input stopped for another reason, see $out/$name.log"
        exit 1
    fi
    grep "$pattern" "$out/$name.log" | head -3
    echo "scan_shift_sim_bad_input: the $name input was caught"
}

# ----------------------------------------------------------------------------
# Stated counts against the edges
# ----------------------------------------------------------------------------
awk '$1 == "#" && $2 == 0 && NF == 5 { $5 = $5 + 1 } { print }' "$chains" > "$out/stated_chains.txt"
expect_failure stated "$out/good.v" "$out/stated_chains.txt" "chain 0 is stated as"

# ----------------------------------------------------------------------------
# Swapped flops
# ----------------------------------------------------------------------------
# Orders 100 and 300 of chain 0 change places in the list only
awk 'NR == FNR { if ($1 == 0 && $3 == 100) first = $4; if ($1 == 0 && $3 == 300) second = $4; next }
     $1 == 0 && $3 == 100 { $4 = second }
     $1 == 0 && $3 == 300 { $4 = first }
     { print }' "$chains" "$chains" > "$out/swapped_chains.txt"
expect_failure swapped "$out/good.v" "$out/swapped_chains.txt" \
    "shift   chain 0: .* [1-9][0-9]* flop mismatches"

# ----------------------------------------------------------------------------
# Falling-edge run behind a rising-edge flop
# ----------------------------------------------------------------------------
# The falling-edge head is stitched again behind the rising-edge flop at
# order 100. That flop's captured value is then overwritten before the run
# samples it, and every value ahead of it comes out one cycle early.
python3 - "$out/good.v" "$chains" "$out/behind_rising.v" "$out/behind_rising_chains.txt" <<'EOF'
import re
import sys

netlist, chain_list, bad_netlist, bad_list = sys.argv[1:]
lines = open(chain_list).read().splitlines()
entries = [line.split() for line in lines]
falling = [fields for fields in entries if len(fields) == 5 and fields[4] == "falling"]
if not falling:
    sys.exit("no falling-edge flop in the chain list")
chain = falling[0][0]
flops = [fields for fields in entries if len(fields) == 5 and fields[0] == chain and fields[2].isdigit()]
latch = [fields[3] for fields in entries if len(fields) == 5 and fields[0] == chain and fields[2] == "latch"][0]
rising = [fields for fields in flops if fields[4] == "rising"]
order = rising[:100] + falling + rising[100:]

source = open(netlist).read()
instance = re.compile(r"\\(\S+)\s*\((.*?)\);", re.S)
blocks = {match.group(1): match.group(2) for match in instance.finditer(source)}
names = [latch] + [fields[3] for fields in order]
for name in names:
    if name not in blocks:
        sys.exit(f"no instance {name} in {netlist}")
q_net = {name: re.search(r"\.Q\(([^)]*)\)", blocks[name]).group(1) for name in names}
scan_input = {name: q_net[previous] for previous, name in zip(names, names[1:])}


def restitch(match):
    if match.group(1) not in scan_input:
        return match.group(0)
    body = re.sub(r"\.SCD\([^)]*\)", lambda _: f".SCD({scan_input[match.group(1)]})", match.group(2))
    return f"\\{match.group(1)} ({body});"


open(bad_netlist, "w").write(instance.sub(restitch, source))

with open(bad_list, "w") as out:
    for line, fields in zip(lines, entries):
        if line.startswith("#") and len(fields) == 5 and fields[1].isdigit():
            continue
        if len(fields) == 5 and fields[0] == chain and fields[2].isdigit():
            continue
        if len(fields) == 5 and fields[0] == chain and fields[2] == "retime":
            for number, flop in enumerate(order):
                out.write(f"  {chain} {flop[1]} {number} {flop[3]} {flop[4]}\n")
        out.write(line + "\n")
print(f"chain {chain}: {len(falling)} falling-edge flops behind {rising[99][3]}")
EOF
expect_failure behind_rising "$out/behind_rising.v" "$out/behind_rising_chains.txt" \
    "unload  chain [0-9]: .* [1-9][0-9]* capture mismatches"
grep "follows rising-edge flop" "$out/behind_rising.log" | head -1
echo "scan_shift_sim_bad_input: pass, every broken chain was caught"
