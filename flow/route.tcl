# =============================================================================
# route.tcl : detailed routing on the global routes
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 8_groute
load_timing 1

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Decap and fill
# -----------------------------------------------------------------------------

# Decap cells fill the rows ahead of the router, which then keeps its Metal1
# clear of theirs (rule M1.b). They carry more Activ than the fill cells,
# which the Activ density rules need.
filler_placement $decap_fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The limits stop a route that does not converge, with its violations left
# in the report for the next attempt to be judged on. Timing of the routed
# wires is read in the ECO stage, on the sign-off extraction.
detailed_route -output_drc $report_dir/9_route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route)
check_antennas -report_file $report_dir/9_route_antenna.rpt

save_stage 9_route
