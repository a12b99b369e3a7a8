#!/usr/bin/env bash
# ============================================================================
# strict_antenna_bad_input.sh  strict_antenna must refuse bad reports
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

released_gds=${1:-}
out=build/checks/strict_antenna_bad
mkdir -p "$out"
clean=tests/cases/strict_antenna/clean.lyrdb

expect_fail() {
    local name=$1 says=$2
    if scripts/strict_antenna --report "$out/$name.lyrdb" > "$out/$name.log" 2>&1; then
        echo "strict_antenna_bad_input: FAIL the check passed $name"
        exit 1
    fi
    if ! grep -q "$says" "$out/$name.log"; then
        echo "strict_antenna_bad_input: FAIL $name failed without '$says', see $out/$name.log"
        exit 1
    fi
    echo "  $name: $(grep 'FAIL' "$out/$name.log")"
}

# A clean report passes
scripts/strict_antenna --report "$clean" > "$out/clean.log" 2>&1 \
    || { echo "strict_antenna_bad_input: FAIL the clean report failed"; cat "$out/clean.log"; exit 1; }

# One gate over the limit at Metal3
marker='  <item>\n   <category>'"'"'Ant.b_Metal3'"'"'</category>\n   <cell>cottonwood</cell>\n   <values>\n    <value>polygon: (10,20;10,20.5;10.13,20.5;10.13,20)</value>\n    <value>[#m1_ratio] float: 0.7</value>\n    <value>[#m3_ratio] float: 200.1</value>\n    <value>[#sum_m1_m3] float: 200.8</value>\n   </values>\n  </item>'
sed "s|^ <items>| <items>\n$marker|" "$clean" > "$out/over_limit.lyrdb"
expect_fail over_limit "worst cumulative metal ratio 200.8"

# A report cut short, a deck that stopped before the last metal, a value
# that the reader does not know
head -n 20 "$clean" > "$out/truncated.lyrdb"
expect_fail truncated "cannot read"
grep -v "Ant.e_TopMetal2" "$clean" > "$out/unfinished.lyrdb"
expect_fail unfinished "lacks the categories"
sed "s|^ <items>| <items>\n${marker//float: 200.1/int: 200}|" "$clean" > "$out/unparsed.lyrdb"
expect_fail unparsed "unparsed marker value"

# The released layout before the ECO, with its gates over the limit
if [ -n "$released_gds" ]; then
    if scripts/strict_antenna --gds "$released_gds" --out "$out/released" > "$out/released.log" 2>&1; then
        echo "strict_antenna_bad_input: FAIL the deck passed $released_gds"
        exit 1
    fi
    grep -q "over a limit, worst" "$out/released.log" \
        || { echo "strict_antenna_bad_input: FAIL no gate figure for $released_gds, see $out/released.log"; exit 1; }
    grep "metal ratio\|FAIL" "$out/released.log"
fi
echo "strict_antenna_bad_input: pass, every bad report was refused"
