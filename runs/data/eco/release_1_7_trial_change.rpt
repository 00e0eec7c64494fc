# Copied from build/eco/pnr/reports/11_metal_change.rpt of the metal trial metal_trial_1 (commit 3e2f86c) on release_1_7b's database
# Written by flow/metal_eco.tcl from build/pnr/10_final.odb
bit  value  net                          from_cell                                to_cell                                 
0    1      u_regs.u_ring_side.revision\[0\] u_regs.u_ring_side.g_revision\[0\].u_revision.u_low u_regs.u_ring_side.g_revision\[0\].u_revision.u_high

cell                                     master               x_um       y_um
u_regs.u_ring_side.g_revision\[0\].u_revision.u_low sg13g2_tielo     1018.080    260.820
u_regs.u_ring_side.g_revision\[0\].u_revision.u_high sg13g2_tiehi     1011.360    264.600

nets rerouted
  u_regs.u_ring_side.revision\[0\]
