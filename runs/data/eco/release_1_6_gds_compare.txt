# Written by scripts/gds_compare.py in release run release_1_6b (make gds-compare)
gds_compare: build/pnr/10_final.gds against build/eco/pnr/10_final.gds, top cell sfdec
  before     210 cells   41 layers    730551 shapes and   458104 instances in sfdec
  after      210 cells   41 layers    730568 shapes and   458135 instances in sfdec
Layers of sfdec that changed, its own shapes and the shapes of its vias:
  layer    name                      added  removed  result
  8/0      Metal1.drawing               10       10  allowed
  10/0     Metal2.drawing               39       21  allowed
  10/22    Metal2.filler                 7       16  allowed
  19/0     Via1.drawing                  5        2  allowed
  29/0     Via2.drawing                 13        3  allowed
  30/0     Metal3.drawing               42        7  allowed
  30/22    Metal3.filler                28       34  allowed
  49/0     Via3.drawing                 12        0  allowed
  50/0     Metal4.drawing               27        0  allowed
  50/22    Metal4.filler                42       38  allowed
  66/0     Via4.drawing                  6        0  allowed
  67/0     Metal5.drawing               10        0  allowed
  67/22    Metal5.filler                 2        2  allowed
Via instances of sfdec: 311399 before, 311430 after, 39 added and 8 removed
Placements of sfdec (cells other than vias): 146705 before, 146705 after
  none added, removed, moved or changed
Library cells: 143 compared, 0 differ
Via cells: 66 compared, 0 differ or are on one side only (their instances in sfdec are compared as shapes)
Compared in 20.4 s
gds_compare: PASS, changes only on Metal1.drawing, Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler
