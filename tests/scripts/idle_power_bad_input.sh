#!/usr/bin/env bash
# ============================================================================
# idle_power_bad_input.sh  idle_power must fail with root gates on
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/synth.v}
out=build/checks/idle_power_bad
mkdir -p "$out"

fail() {
    echo "idle_power_bad_input: FAIL $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"

# The root clock gates' enables are tied high in a copy of the netlist
python3 - "$netlist" "$out/gates_on.v" << 'EOF'
import re
import sys

with open(sys.argv[1]) as text:
    netlist = text.read()
pattern = re.compile(r"(sg13g2_slgcp_1\s+\\u_core\.g_gate\[\d+\]\.u_clock_gate\.u_cell\s*\((?:[^;]*?))"
                     r"\.GATE\([^)]*\)")
netlist, count = pattern.subn(r"\1.GATE(1'b1)", netlist)
if count == 0:
    sys.exit("found no root clock gate")
with open(sys.argv[2], "w") as out:
    out.write(netlist)
print(f"tied the enables of {count} root clock gates high")
EOF

if scripts/idle_power --design "$out/gates_on.v" --out "$out/run" > "$out/run.log" 2>&1; then
    fail "idle_power passed a netlist whose root clock gates never close"
fi
grep -q "FAIL idle standard-cell power is" "$out/run.log" || fail "idle_power stopped without a figure, see $out/run.log"
grep "standard cells\|ratio\|FAIL" "$out/run.log"
echo "idle_power_bad_input: pass, the always-on root clock gates were caught"
