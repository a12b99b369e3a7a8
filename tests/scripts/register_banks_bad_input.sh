#!/usr/bin/env bash
# ============================================================================
# register_banks_bad_input.sh  register_banks must fail on bad inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/synth.v}
placed=${2:-build/flow/place.odb}
rtl=${3:-rtl}
out=build/checks/register_banks_bad
mkdir -p "$out"

fail() {
    echo "register_banks_bad_input: FAIL $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$placed" ] || fail "no placed database $placed"

# Each case must stop with a non-zero exit and this message
expect() {
    local name=$1 message=$2
    shift 2
    if scripts/register_banks "$@" --out "$out/$name" > "$out/$name.log" 2>&1; then
        fail "register_banks passed the case $name"
    fi
    grep -q "register_banks: FAIL .*$message" "$out/$name.log" || fail "case $name stopped without '$message', see $out/$name.log"
    grep "register_banks: FAIL" "$out/$name.log"
}

# No kit
(
    unset PDK_ROOT
    expect no_kit "PDK_ROOT is not set" --rtl "$rtl" --netlist "$netlist"
)

# Missing netlist and database
expect missing_netlist "no file" --rtl "$rtl" --netlist "$out/missing.v"
expect missing_database "no file" --rtl "$rtl" --database "$out/missing.odb"

# A database placed but without its clock tree
expect no_clock_tree "has no clock tree" --rtl "$rtl" --database "$placed"

# No RTL in the folder
mkdir -p "$out/empty_rtl"
expect empty_rtl "no RTL" --rtl "$out/empty_rtl" --netlist "$netlist"

# Every flip-flop instance taken out of a copy of the netlist
python3 - "$netlist" "$out/no_flops.v" << 'SCRIPT'
import re
import sys

with open(sys.argv[1]) as text:
    netlist = text.read()
pattern = re.compile(r"^\s*sg13g2_s?dfr\w*\s+(?:\\\S+|\w+)\s*\(.*?\);\n", re.M | re.S)
netlist, count = pattern.subn("", netlist)
if count == 0:
    sys.exit("found no flip-flop to take out")
with open(sys.argv[2], "w") as out:
    out.write(netlist)
print(f"took out {count} flip-flops")
SCRIPT
expect no_flops "holds no flip-flop" --rtl "$rtl" --netlist "$(pwd)/$out/no_flops.v"

echo "register_banks_bad_input: pass, an unset PDK_ROOT, a missing netlist and database, a database without" \
     "its clock tree, an empty RTL folder and a netlist without flip-flops were refused"
