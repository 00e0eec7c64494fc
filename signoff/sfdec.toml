# =============================================================================
# sfdec.toml : sign-off configuration of the flat block
# =============================================================================

include = ["signoff/sfdec.limits.toml", "signoff/sfdec_power.toml", "signoff/sfdec_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/sfdec.v"
def   = "build/pnr/10_final.def"
gds   = "build/pnr/10_final.gds"
