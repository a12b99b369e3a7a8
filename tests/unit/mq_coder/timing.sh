#!/usr/bin/env bash
# ============================================================================
# timing.sh  Synthesize the MQ coder alone and check its timing
# ============================================================================
# Fails unless every register-to-register path has at least 1 ns of slack at
# the slow corner before placement, and nothing is left unconstrained.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${1:-$repo/build/mq/timing}
margin=1.0

for tool in yosys sta; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL: PDK_ROOT is not set"; exit 1; }
mkdir -p "$out"

# Synthesis
REPO=$repo OUT=$out timeout 1200 yosys -c "$here/synth_mq.tcl" > "$out/synth.log" 2>&1 \
    || { tail -20 "$out/synth.log"; echo "FAIL: synthesis, log in $out/synth.log"; exit 1; }
grep "Chip area" "$out/cells.txt"
awk '/cells$/ {print "cells", $1; exit}' "$out/cells.txt"

# Static timing
OUT=$out timeout 600 sta -no_init -exit "$here/sta_mq.tcl" > "$out/sta.log" 2>&1 \
    || { tail -20 "$out/sta.log"; echo "FAIL: timing, log in $out/sta.log"; exit 1; }
grep -E "^(register_to_register|interval_loop|code_loop|sram_read|sram_inputs|unit_inputs|unit_outputs) " \
    "$out/sta.log" | tee "$out/slack.txt"
[ "$(wc -l < "$out/slack.txt")" -eq 7 ] || { echo "FAIL: slack lines missing in $out/sta.log"; exit 1; }

if grep -q "unconstrained" "$out/check_setup.txt"; then
    cat "$out/check_setup.txt"
    echo "FAIL: unconstrained endpoints"
    exit 1
fi

awk -v margin=$margin '
    $2 !~ /^-?[0-9.]+$/ { print "FAIL: unparsed slack line: " $0; bad = 1; next }
    $2 < 0 { print "FAIL: " $1 " misses timing by " -$2 " ns"; bad = 1 }
    $1 == "register_to_register" && $2 < margin { print "FAIL: register paths keep only " $2 " ns, below " margin " ns"; bad = 1 }
    END { exit bad }' "$out/slack.txt"
echo "PASS: register paths keep at least $margin ns at 8.333 ns"
