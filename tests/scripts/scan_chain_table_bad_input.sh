#!/usr/bin/env bash
# ============================================================================
# scan_chain_table_bad_input.sh  scan_chain_table must fail on bad inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

chains=${1:-build/flow/scan_chains.txt}
out=${2:-build/checks/scan_chain_table_bad}
arrivals=${3:-}

fail() {
    echo "scan_chain_table_bad_input: FAIL $1"
    exit 1
}

[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$out"
rm -f "$out"/*.rst "$out"/*.txt "$out"/*.log

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Without a final database, as in CI, a stand-in is written from the chain
# list. Its figures need only be well formed, since no case below reads them.
if [ -z "$arrivals" ]; then
    arrivals=$out/arrivals_stand_in.txt
    awk '
        $1 == "#" || NF != 5 { next }
        $3 == "latch"  { cell[++cells] = $4 " sg13g2_dllrq_1"; next }
        $3 == "retime" { cell[++cells] = $4 " sg13g2_dfrbp_1"; next }
        { flops[$2 " " $5]++; cell[++cells] = $4 " sg13g2_sdfrbpq_1" }
        END {
            print "design      stand_in.odb"
            print "parasitics  fast stand_in_fast.spef"
            print "parasitics  slow stand_in_slow.spef"
            for (key in flops) {
                split(key, part, " ")
                print "arrival", part[1], "fast", part[2], flops[key], 1.5 + 2.5 * part[1], 1.9 + 2.5 * part[1]
                print "arrival", part[1], "slow", part[2], flops[key], 3.5 + 6.5 * part[1], 4.5 + 6.5 * part[1]
            }
            for (g = 0; g < 4; g++) {
                print "tap", g, "fast", "gen_step[" g "].tap", 10 * g, 0.5 + 2.5 * g
                print "tap", g, "slow", "gen_step[" g "].tap", 10 * g, 1.0 + 6.5 * g
            }
            for (i = 1; i <= cells; i++) {
                print "cell", cell[i]
            }
        }' "$chains" > "$arrivals"
fi
[ -f "$arrivals" ] || fail "no arrivals $arrivals"

# ----------------------------------------------------------------------------
# Inputs as built
# ----------------------------------------------------------------------------
scripts/scan_chain_table --chains "$chains" --arrivals "$arrivals" --out "$out/good.rst" \
    --order "$out/good_order.txt" > "$out/good.log" 2>&1 \
    || fail "scan_chain_table failed on $chains and $arrivals, see $out/good.log"
python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2})" \
    "$out/good.rst" > "$out/docutils.log" 2>&1 \
    || fail "the document written from $chains does not parse, see $out/docutils.log"
listed=$(awk '$1 != "#" && NF == 5' "$chains" | wc -l)
ordered=$(awk '$1 != "#" && NF == 6' "$out/good_order.txt" | wc -l)
[ "$listed" -eq "$ordered" ] || fail "the shift order holds $ordered entries, the chain list $listed"

# Each case must stop with its own message and write neither file
expect_failure() {
    local name=$1 chain_list=$2 arrival_list=$3 message=$4
    if scripts/scan_chain_table --chains "$chain_list" --arrivals "$arrival_list" --out "$out/$name.rst" \
        --order "$out/${name}_order.txt" > "$out/$name.log" 2>&1; then
        fail "scan_chain_table passed $name"
    fi
    grep -qF "$message" "$out/$name.log" \
        || fail "scan_chain_table stopped on $name without '$message', see $out/$name.log"
    [ ! -e "$out/$name.rst" ] || fail "scan_chain_table wrote a document for $name"
    [ ! -e "$out/${name}_order.txt" ] || fail "scan_chain_table wrote a shift order for $name"
}

# ----------------------------------------------------------------------------
# Retiming flop of chain 3 left out
# ----------------------------------------------------------------------------
awk '!($1 == "3" && $3 == "retime")' "$chains" > "$out/no_retime.txt"
expect_failure no_retime "$out/no_retime.txt" "$arrivals" "chain 3 has no retiming flop"

# ----------------------------------------------------------------------------
# Lockup latch of chain 2 left out
# ----------------------------------------------------------------------------
awk '!($1 == "2" && $3 == "latch")' "$chains" > "$out/no_latch.txt"
expect_failure no_latch "$out/no_latch.txt" "$arrivals" "chain 2 has no lockup latch"

# ----------------------------------------------------------------------------
# Chain 5 two flops short
# ----------------------------------------------------------------------------
# The last two scan flops go, and the count table follows, so that only the
# balance is wrong
last=$(awk '$1 == "5" && $3 ~ /^[0-9]+$/ { order = $3 } END { print order }' "$chains")
[ -n "$last" ] || fail "found no scan flops of chain 5 in $chains"
awk -v last="$last" '
    $1 == "#" && $2 == "5" && NF == 5 { printf "# %-5d %6d %6d %6d\n", 5, $3 - 2, $4 - 2, $5 - 2; next }
    $1 == "5" && $3 ~ /^[0-9]+$/ && $3 >= last - 1 { next }
    { print }' "$chains" > "$out/unbalanced.txt"
expect_failure unbalanced "$out/unbalanced.txt" "$arrivals" "the chains are unbalanced"

# ----------------------------------------------------------------------------
# A line cut short
# ----------------------------------------------------------------------------
awk '!cut && $1 == "1" && $3 == "7" { print $1, $2, $3; cut = 1; next } { print }' "$chains" > "$out/unreadable.txt"
expect_failure unreadable "$out/unreadable.txt" "$arrivals" "cannot be read: 1 0 7"

# ----------------------------------------------------------------------------
# Arrivals of group 2 at the fast corner left out
# ----------------------------------------------------------------------------
grep -q "^arrival  *2  *fast " "$arrivals" || fail "found no fast arrival of group 2 in $arrivals"
awk '!($1 == "arrival" && $2 == "2" && $3 == "fast")' "$arrivals" > "$out/no_group_arrivals.txt"
expect_failure no_group "$chains" "$out/no_group_arrivals.txt" "no fast arrival for group 2"

# ----------------------------------------------------------------------------
# Slow corner left out
# ----------------------------------------------------------------------------
awk '!($1 == "arrival" || $1 == "tap") || $3 != "slow"' "$arrivals" > "$out/no_corner_arrivals.txt"
expect_failure no_corner "$chains" "$out/no_corner_arrivals.txt" "no slow arrival for group 0"

# ----------------------------------------------------------------------------
# An arrival cut short
# ----------------------------------------------------------------------------
awk '!cut && $1 == "arrival" && $2 == "1" { print $1, $2, $3, $4, $5, $6; cut = 1; next } { print }' \
    "$arrivals" > "$out/cut_arrivals.txt"
expect_failure cut_arrivals "$chains" "$out/cut_arrivals.txt" "of the arrivals cannot be read: arrival 1"

# ----------------------------------------------------------------------------
# Arrivals file missing
# ----------------------------------------------------------------------------
expect_failure no_arrivals "$chains" "$out/no_such_arrivals.txt" "cannot read the arrivals"

cases="no_retime no_latch unbalanced unreadable no_group no_corner cut_arrivals no_arrivals"
for name in $cases; do
    grep -h "scan_chain_table: " "$out/$name.log" | grep -v ": FAIL [0-9]* fault"
done
echo "scan_chain_table_bad_input: pass, all eight bad inputs were caught"
