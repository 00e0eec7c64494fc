# Copied from build/eco/pnr/reports/11_metal_change.rpt of release run release_1_6b
# Written by flow/metal_eco.tcl from build/pnr/10_final.odb
ID select term _03297_, net5290 (sg13g2_and2_1 {{A _03219_} {B net2246}})
bit 0 register u_ring.read_data\[0\]$_DFFE_PP0P_ old D net _03167_ select net5290 set spare_08
added wires 165.7, 45.9, 178.4 um (old D driver to NOR, select to NOR, inverter to register)

cell                   master                   x_um       y_um
spare_08_nor2_0        sg13g2_nor2_1         938.880    260.820
spare_08_inv_0         sg13g2_inv_1          949.920    260.820

nets rerouted
  _03167_
  net5290
  spare_08_low_0
  spare_08_low_1
  eco_id_revision_0_n
  eco_id_revision_0
