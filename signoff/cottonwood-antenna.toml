# ============================================================================
# cottonwood-antenna.toml  Sign-off of the antenna diode ECO
# ============================================================================

include = ["signoff/cottonwood.limits.toml", "signoff/cottonwood.common.toml"]

[files]
synth = "build/flow/synth.v"
odb   = "build/antenna/antenna.odb"
gds   = "build/antenna/antenna.gds"

# The ECO adds diodes in the place of fill cells and routes their nets again.
# Fill cells are not logic, so their removal is the only change of placement.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "every diode stands where fill cells stood, which are removed under it; no other cell moves"
