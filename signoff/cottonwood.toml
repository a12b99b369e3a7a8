# ============================================================================
# cottonwood.toml  Sign-off configuration of the chip level
# ============================================================================

include = ["signoff/cottonwood.limits.toml", "signoff/cottonwood.common.toml"]

[files]
synth = "build/flow/synth.v"
odb   = "build/antenna/antenna.odb"
gds   = "build/antenna/antenna.gds"
