# ============================================================================
# cottonwood.toml  Sign-off configuration of the chip level
# ============================================================================

include = ["signoff/cottonwood.limits.toml", "signoff/cottonwood.common.toml"]

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"
