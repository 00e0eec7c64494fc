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
  "_25601_",                                             # read-path cell of revision bit 0: its A2 input now comes from u_high
  "u_regs.u_ring_side.g_revision[0].u_revision.u_low",   # tie-low cell of revision bit 0: its output is left open
]
reason = "metal revision 1 moves the net of ID bit 0 from its tie-low to its tie-high cell; the comparison counts the change at the cell whose input it reaches and at the cell left open"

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
