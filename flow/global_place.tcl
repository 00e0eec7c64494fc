# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 3_scan
load_timing

global_placement -timing_driven -density $place_density -random_seed $place_seed
detailed_placement

save_stage 4_global
