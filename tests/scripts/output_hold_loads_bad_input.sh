#!/usr/bin/env bash
# ============================================================================
# output_hold_loads_bad_input.sh  output_hold_loads must fail on fast data
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/cts.odb}
out=build/checks/output_hold_loads_bad
mkdir -p "$out"

fail() {
    echo "output_hold_loads_bad_input: FAIL $1"
    exit 1
}

# Each out_data and out_valid pad is wired straight to its launching flop,
# past any delay cell, buffer and scan output mux
cat > "$out/fast_data.tcl" << 'EOF'
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set rewired 0
foreach pad [$block getInsts] {
    if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
        continue
    }
    if {![string match u_pad_out_data_* [$pad getName]] && [$pad getName] ne "u_pad_out_valid"} {
        continue
    }
    set input [$pad findITerm c2p]
    set net [$input getNet]
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver on [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            break
        } elseif {[string match sg13g2_mux2* $master]} {
            set net [[$driver findITerm A0] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "cannot pass $master [$driver getName]"
        }
    }
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
        incr rewired
    }
}
puts "rewired $rewired output pads"
write_db $::env(BAD_DATABASE)
EOF

[ -f "$database" ] || fail "no database $database"
GOOD_DATABASE=$database BAD_DATABASE=$out/fast_data.odb \
    openroad -no_init -exit "$out/fast_data.tcl" > "$out/fast_data.log" 2>&1 || fail "cannot write the variant, see $out/fast_data.log"
grep -q "^rewired [1-9]" "$out/fast_data.log" || fail "no output pad was rewired, see $out/fast_data.log"
grep "^rewired" "$out/fast_data.log"

if scripts/output_hold_loads --design "$out/fast_data.odb" --out "$out/run" > "$out/run.log" 2>&1; then
    fail "output_hold_loads passed a design whose output data path was made faster"
fi
grep -q "need .* more delay against out_clk" "$out/run.log" || fail "output_hold_loads stopped without a hold figure, see $out/run.log"
grep "worst\|FAIL" "$out/run.log"
echo "output_hold_loads_bad_input: pass, the faster output data path was caught"
