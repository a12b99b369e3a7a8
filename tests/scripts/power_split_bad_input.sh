#!/usr/bin/env bash
# ============================================================================
# power_split_bad_input.sh  power_split must fail on missing inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/place.odb}
out=build/checks/power_split_bad
mkdir -p "$out"

fail() {
    echo "power_split_bad_input: FAIL $1"
    exit 1
}

[ -f "$design" ] || fail "no database $design"

# Each case must stop with a non-zero exit and this message
expect() {
    local name=$1 message=$2
    shift 2
    if scripts/power_split "$@" --out "$out/$name" > "$out/$name.log" 2>&1; then
        fail "power_split passed the case $name"
    fi
    grep -q "power_split: FAIL .*$message" "$out/$name.log" || fail "case $name stopped without '$message', see $out/$name.log"
    grep "power_split: FAIL" "$out/$name.log"
}

expect missing_design "no file" --design "$out/missing.odb"
expect missing_spef "no file" --design "$design" --spef "$out/missing.spef"
printf 'module cottonwood;\nendmodule\n' > "$out/netlist.v"
expect netlist_design "is not a database" --design "$out/netlist.v"
expect missing_rtl "no RTL directory" --design "$design" --rtl "$out/missing_rtl"

echo "power_split_bad_input: pass, a missing database, SPEF and RTL and a netlist in place of a database were refused"
