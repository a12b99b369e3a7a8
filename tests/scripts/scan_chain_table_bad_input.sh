#!/usr/bin/env bash
# ============================================================================
# scan_chain_table_bad_input.sh  scan_chain_table must fail on bad chain lists
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

chains=${1:-build/flow/scan_chains.txt}
out=${2:-build/checks/scan_chain_table_bad}

fail() {
    echo "scan_chain_table_bad_input: FAIL $1"
    exit 1
}

[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$out"
rm -f "$out"/*.rst "$out"/*.txt "$out"/*.log

# ----------------------------------------------------------------------------
# Chain list as built
# ----------------------------------------------------------------------------
scripts/scan_chain_table --chains "$chains" --out "$out/good.rst" > "$out/good.log" 2>&1 \
    || fail "scan_chain_table failed on $chains itself, see $out/good.log"
python3 -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2})" \
    "$out/good.rst" > "$out/docutils.log" 2>&1 \
    || fail "the document written from $chains does not parse, see $out/docutils.log"

# Each case must stop with its own message and write no document
expect_failure() {
    local name=$1 message=$2
    if scripts/scan_chain_table --chains "$out/$name.txt" --out "$out/$name.rst" > "$out/$name.log" 2>&1; then
        fail "scan_chain_table passed the chain list $out/$name.txt"
    fi
    grep -qF "$message" "$out/$name.log" \
        || fail "scan_chain_table stopped on $name without '$message', see $out/$name.log"
    [ ! -e "$out/$name.rst" ] || fail "scan_chain_table wrote a document for $name"
}

# ----------------------------------------------------------------------------
# Retiming flop of chain 3 left out
# ----------------------------------------------------------------------------
awk '!($1 == "3" && $3 == "retime")' "$chains" > "$out/no_retime.txt"
expect_failure no_retime "chain 3 has no retiming flop"

# ----------------------------------------------------------------------------
# Lockup latch of chain 2 left out
# ----------------------------------------------------------------------------
awk '!($1 == "2" && $3 == "latch")' "$chains" > "$out/no_latch.txt"
expect_failure no_latch "chain 2 has no lockup latch"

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
expect_failure unbalanced "the chains are unbalanced"

# ----------------------------------------------------------------------------
# A line cut short
# ----------------------------------------------------------------------------
awk '!cut && $1 == "1" && $3 == "7" { print $1, $2, $3; cut = 1; next } { print }' "$chains" > "$out/unreadable.txt"
expect_failure unreadable "cannot be read: 1 0 7"

grep -h "scan_chain_table: " "$out"/no_retime.log "$out"/no_latch.log "$out"/unbalanced.log "$out"/unreadable.log \
    | grep -v ": FAIL [0-9]* fault"
echo "scan_chain_table_bad_input: pass, all four bad chain lists were caught"
