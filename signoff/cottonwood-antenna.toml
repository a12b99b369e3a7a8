# ============================================================================
# cottonwood-antenna.toml  Sign-off of the antenna diode ECO
# ============================================================================

include = ["signoff/cottonwood.limits.toml", "signoff/cottonwood.common.toml"]

# The chip's own name, so that the record check holds the ECO's main figures
# to those recorded for the released layout
name = "cottonwood"

[files]
synth = "build/flow/synth.v"
odb   = "build/antenna/antenna.odb"
gds   = "build/antenna/antenna.gds"

# The ECO adds diodes where fill cells stood and routes their nets again, so
# every view but the wires and the fill holds
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "antenna diodes in the place of fill cells, and their nets routed again"
