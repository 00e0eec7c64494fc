gds_compare: build/pnr/10_final.gds against build/eco/pnr/10_final.gds, top cell sfdec
  before     221 cells   41 layers    705378 shapes and   476494 instances in sfdec
  after      221 cells   41 layers    705381 shapes and   476494 instances in sfdec
Layers of sfdec that changed, its own shapes and the shapes of its vias:
  layer    name                      added  removed  result
  8/0      Metal1.drawing                1        1  allowed
  10/0     Metal2.drawing                5        3  allowed
  10/22    Metal2.filler                 3        2  allowed
  19/0     Via1.drawing                  1        1  allowed
  29/0     Via2.drawing                  1        1  allowed
  30/0     Metal3.drawing                2        2  allowed
  30/22    Metal3.filler                 2        2  allowed
Via instances of sfdec: 327337 before, 327337 after, 2 added and 2 removed
Placements of sfdec (cells other than vias): 149157 before, 149157 after
  none added, removed, moved or changed
Library cells: 152 compared, 0 differ
Via cells: 68 compared, 0 differ or are on one side only (their instances in sfdec are compared as shapes)
Compared in 21.4 s
gds_compare: PASS, changes only on Metal1.drawing, Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler
