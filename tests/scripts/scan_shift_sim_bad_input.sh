#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim_bad_input.sh  scan_shift_sim must fail on broken chains
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/scan.odb}
chains=${2:-build/flow/scan_chains.txt}
out=${3:-build/dft/scan_shift_sim_bad}

# The timed mode is tested on a routed database and its slow-corner SPEF
routed=${4:-}
spef_slow=${5:-}

if [ -n "$routed" ] && [ -z "$spef_slow" ]; then
    echo "scan_shift_sim_bad_input: FAIL a routed database without its slow-corner SPEF"
    exit 1
fi
for file in "$database" "$chains" ${routed:+"$routed" "$spef_slow"}; do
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
    check_log "$name" "$pattern"
}

check_log() {
    local name=$1 pattern=$2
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

# ----------------------------------------------------------------------------
# Late clock at one flop (timed mode)
# ----------------------------------------------------------------------------
# The wire into the clock pin of chain 0's flop at order 100 gets 3 Mohm, a
# resistive via in effect. That flop is then clocked a few ns after its
# predecessor has changed and takes the new bit, a hold race that the
# zero-delay run cannot see.
if [ -z "$routed" ]; then
    echo "scan_shift_sim_bad_input: the timed mode was not tested, no routed database and SPEF given"
    echo "scan_shift_sim_bad_input: pass, every broken chain was caught"
    exit 0
fi

python3 - "$chains" "$spef_slow" "$out/late_clock.spef" <<'PYTHON'
import re
import sys

chain_list, spef, bad_spef = sys.argv[1:]
flop = [fields[3] for fields in (line.split() for line in open(chain_list))
        if len(fields) == 5 and fields[0] == "0" and fields[2] == "100"][0]
target = f"{flop}:CLK"

text = open(spef).read()
header = text.split("*D_NET", 1)[0]
names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
value, unit = re.search(r"^\*R_UNIT (\S+) (\w+)", header, re.M).groups()
ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}[unit]


def node_name(node):
    instance, _, pin = node.rpartition(":")
    if instance.startswith("*") and instance[1:] in names:
        instance = names[instance[1:]]
    return re.sub(r"\\(.)", r"\1", instance) + ":" + pin


changed = 0


def edit(match):
    global changed
    head, found, resistors = match.group(0).partition("*RES")
    lines = resistors.split("\n")
    for number, line in enumerate(lines):
        fields = line.split()
        if found and len(fields) == 4 and target in (node_name(fields[1]), node_name(fields[2])):
            lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {3e6 / ohms:g}"
            changed += 1
    return head + found + "\n".join(lines)


text = re.sub(r"^\*D_NET .*?^\*END$", edit, text, flags=re.M | re.S)
if changed != 1:
    sys.exit(f"found {changed} resistors at {target}, not 1")
open(bad_spef, "w").write(text)
print(f"3 Mohm into {target}")
PYTHON

if scripts/scan_shift_sim --database "$routed" --chains "$chains" --out "$out/late_clock" --corners slow \
        --spef-slow "$out/late_clock.spef" > "$out/late_clock.log" 2>&1; then
    echo "scan_shift_sim_bad_input: FAIL scan_shift_sim passed the late_clock input"
    exit 1
fi
check_log late_clock "chain 0 at .*(order 100) holds [01] at its clock edge, expected"
grep "clock arrivals at" "$out/late_clock.log"
echo "scan_shift_sim_bad_input: pass, every broken chain was caught"
