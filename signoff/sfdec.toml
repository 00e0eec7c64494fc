# =============================================================================
# sfdec.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/sfdec.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sfdec.v"
def   = "build/pnr/10_final.def"
gds   = "build/pnr/10_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan, inserted by the layout flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into six chains after the floorplan"

# -----------------------------------------------------------------------------
# Views: the kit's technology LEF carries the grid's via rules
# -----------------------------------------------------------------------------

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
