# Written by flow/metal_eco.tcl from build/pnr/10_final.odb
bit  value  net                          from_cell                                to_cell                                 
0    1      u_regs.u_ring_side.revision\[0\] u_regs.u_ring_side.g_revision\[0\].u_revision.u_low u_regs.u_ring_side.g_revision\[0\].u_revision.u_high

cell                                     master               x_um       y_um
u_regs.u_ring_side.g_revision\[0\].u_revision.u_low sg13g2_tielo      877.920    257.040
u_regs.u_ring_side.g_revision\[0\].u_revision.u_high sg13g2_tiehi      879.360    253.260

nets rerouted
  u_regs.u_ring_side.revision\[0\]
