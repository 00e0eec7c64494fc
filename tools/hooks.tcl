# =============================================================================
# hooks.tcl : layout options that only laypnr takes
# =============================================================================

# scan_en is under case analysis, and its net gets a buffer tree only so
set tool_args(design_repair) {-case_ports}

# The tree builder spends skew on data paths unless a bound is given
set tool_args(cts) [list -max_skew $cts_max_skew]

# Wall-time bound on the detailed route besides the iteration limit
set tool_args(route) [list -droute_time_limit $route_time_limit]

# Estimates forecast the extraction from the kit's rules
set tool_args(estimate) [list set_extraction_rules_file $rcx_rules]
