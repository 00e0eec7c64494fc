# =============================================================================
# sfdec_eco.toml : sign-off configuration of the metal-only change
# =============================================================================

include = ["signoff/sfdec.limits.toml", "signoff/sfdec_power.toml", "signoff/sfdec_common.toml",
           "signoff/sfdec_eco_except.toml"]
name    = "sfdec-eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/sfdec.v"
def   = "build/eco/pnr/10_final.def"
gds   = "build/eco/pnr/10_final.gds"

# -----------------------------------------------------------------------------
# Frozen: the release layout that the change starts from
# -----------------------------------------------------------------------------

# The excepted read-path cells and their reason come from make eco-except,
# since synthesis names those cells anew in every build
[frozen]
start  = "build/pnr/10_final.def"
keep   = ["netlist", "base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
