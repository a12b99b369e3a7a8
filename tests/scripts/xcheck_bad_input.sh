#!/usr/bin/env bash
# ============================================================================
# xcheck_bad_input.sh  xcheck must fail on RTL with a reset removed
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/dft/xcheck_bad
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# pix_ready loses its reset value, so it is unknown until the first pixel
# clock edge after the pixel domain's release
sed -i '0,/^\( *\)pix_ready *<= 1'"'"'b0;$/{/^\( *\)pix_ready *<= 1'"'"'b0;$/d}' "$out/rtl/pixel_input.sv"
if cmp -s rtl/pixel_input.sv "$out/rtl/pixel_input.sv"; then
    echo "xcheck_bad_input: FAIL could not remove the pix_ready reset"
    exit 1
fi
diff rtl/pixel_input.sv "$out/rtl/pixel_input.sv" || true

if scripts/xcheck --rtl "$out/rtl" --out "$out/run" > "$out/run.log" 2>&1; then
    echo "xcheck_bad_input: FAIL xcheck passed RTL without the pix_ready reset"
    exit 1
fi
if ! grep -q "pix_ready is x" "$out/run.log"; then
    echo "xcheck_bad_input: FAIL xcheck stopped without naming pix_ready, see $out/run.log"
    exit 1
fi
grep "pix_ready is x\|FAIL" "$out/run.log" | head -4
echo "xcheck_bad_input: pass, the missing reset was caught"
