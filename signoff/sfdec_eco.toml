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
# Frozen: the release 1.5 layout that the change starts from
# -----------------------------------------------------------------------------

[frozen]
start  = "build/pnr/10_final.def"
keep   = ["netlist", "base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = [
  "spare_08_nor2_0",                  # spare NOR gate: ORs the ID select term into bit 0's read value
  "spare_08_inv_0",                   # spare inverter: restores the polarity, drives net eco_id_revision_0
  "u_ring.read_data[0]$_DFFE_PP0P_",  # ring read register of bit 0: its D input moves to eco_id_revision_0
]
reason = "the spare cells that the layout revision 1 change takes into use, and the one register it rewires"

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
