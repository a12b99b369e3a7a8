#!/usr/bin/env bash
# ============================================================================
# check_shift_enable_bad_input.sh  The shift enable proof must fail on a bad SCE
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source_db=${1:-build/flow/scan.odb}
out=build/checks/shift_enable_bad
mkdir -p "$out"
if [ ! -f "$source_db" ]; then
    echo "check_shift_enable_bad_input: FAIL $source_db is missing"
    exit 1
fi

# The good database must pass first
if ! NETLIST="$source_db" openroad -no_init -exit scripts/check_shift_enable.tcl > "$out/good.log" 2>&1; then
    echo "check_shift_enable_bad_input: FAIL the proof fails on $source_db, see $out/good.log"
    exit 1
fi

# A scan flop's SCE tied low, a root gate's SCE tied low, and an SRAM gate's
# SCE joined to shift_mode
for victim in flop gate sram; do
    VICTIM=$victim SOURCE_DB="$source_db" BAD_DB="$out/bad_$victim.odb" \
        openroad -no_init -exit tests/scripts/tie_one_enable_low.tcl > "$out/make_bad_$victim.log" 2>&1 || {
        echo "check_shift_enable_bad_input: FAIL no bad $victim database, see $out/make_bad_$victim.log"
        exit 1
    }
    set +e
    NETLIST="$out/bad_$victim.odb" openroad -no_init -exit scripts/check_shift_enable.tcl > "$out/bad_$victim.log" 2>&1
    status=$?
    set -e
    if [ "$status" -ne 1 ]; then
        echo "check_shift_enable_bad_input: FAIL the proof gave exit $status on a bad $victim enable, see $out/bad_$victim.log"
        exit 1
    fi
    grep "held wrong\|with SCE not held" "$out/bad_$victim.log" | grep -v " 0 \(with\|held\)" || true
    grep "^  " "$out/bad_$victim.log"
done
echo "check_shift_enable_bad_input: pass, each bad enable was caught"
