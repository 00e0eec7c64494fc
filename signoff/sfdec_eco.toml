# =============================================================================
# sfdec_eco.toml : sign-off configuration of the metal-only change
# =============================================================================

include = ["signoff/sfdec.limits.toml", "signoff/sfdec_power.toml", "signoff/sfdec_common.toml"]
name    = "sfdec-eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/sfdec.v"
def   = "build/eco/pnr/10_final.def"
gds   = "build/eco/pnr/10_final.gds"

# -----------------------------------------------------------------------------
# Frozen: the release layout that the change starts from
# -----------------------------------------------------------------------------

[frozen]
start  = "build/pnr/10_final.def"
keep   = ["netlist", "base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = [
  "_25601_",  # read-path cell of revision bit 0 (6_place_revision.rpt): its A2 input now comes from the tie-high cell
]
reason = "metal revision 1 moves the net of ID bit 0 from its tie-low to its tie-high cell, and the open net the other way; the comparison counts a cell by the drivers of its inputs, so the change shows at the read-path cell alone"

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
