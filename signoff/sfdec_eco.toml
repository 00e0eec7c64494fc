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
  "u_regs.u_ring_side.g_revision[0].u_revision.u_high",  # tie-high cell of revision bit 0: now drives the bit's net
  "u_regs.u_ring_side.g_revision[0].u_revision.u_low",   # tie-low cell of revision bit 0: its output is left open
]
reason = "the two revision cells of ID bit 0, whose output pins swap the bit's net in metal revision 1"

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
