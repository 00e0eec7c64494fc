# Copied from build/eco/gds_compare/report.txt of the metal trial metal_trial_1 (make gds-compare, commit 3e2f86c) on release_1_7b's GDS
gds_compare: build/pnr/10_final.gds against build/eco/pnr/10_final.gds, top cell sfdec
  before     208 cells   41 layers    728092 shapes and   461769 instances in sfdec
  after      208 cells   41 layers    728093 shapes and   461769 instances in sfdec
Layers of sfdec that changed, its own shapes and the shapes of its vias:
  layer    name                      added  removed  result
  8/0      Metal1.drawing                1        1  allowed
  10/0     Metal2.drawing                5        5  allowed
  10/22    Metal2.filler                16       15  allowed
  19/0     Via1.drawing                  1        1  allowed
  29/0     Via2.drawing                  2        2  allowed
  30/0     Metal3.drawing                3        3  allowed
Via instances of sfdec: 314908 before, 314908 after, 3 added and 3 removed
Placements of sfdec (cells other than vias): 146861 before, 146861 after
  none added, removed, moved or changed
Library cells: 141 compared, 0 differ
Via cells: 66 compared, 0 differ or are on one side only (their instances in sfdec are compared as shapes)
Compared in 22.6 s
gds_compare: PASS, changes only on Metal1.drawing, Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing
