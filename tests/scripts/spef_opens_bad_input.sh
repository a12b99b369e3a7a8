#!/usr/bin/env bash
# ============================================================================
# spef_opens_bad_input.sh  spef_opens must find a split network
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/spef_opens
out=${1:-build/checks/spef_opens}
mkdir -p "$out"

fail() {
    echo "spef_opens_bad_input: FAIL $1"
    exit 1
}

python3 flow/spef_opens.py $cases/joined.spef --out "$out/joined.txt" > /dev/null \
    || fail "spef_opens failed on a joined network"
[ ! -s "$out/joined.txt" ] || fail "spef_opens listed a joined network: $(cat "$out/joined.txt")"

python3 flow/spef_opens.py $cases/split.spef --out "$out/split.txt" > /dev/null \
    || fail "spef_opens failed on a split network"
[ "$(cat "$out/split.txt")" = 'u_core.fanout\[3\]' ] \
    || fail "spef_opens did not list the split net as the database names it: $(cat "$out/split.txt")"

: > "$out/empty.spef"
if python3 flow/spef_opens.py "$out/empty.spef" --out "$out/empty.txt" > /dev/null 2>&1; then
    fail "spef_opens passed a file with no net"
fi
echo "spef_opens_bad_input: pass, the split network was listed and the empty file refused"
