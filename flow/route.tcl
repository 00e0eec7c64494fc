# =============================================================================
# route.tcl : detailed routing on the global routes
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 8_groute
load_timing 1

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The limits stop a route that does not converge, with its violations left
# in the report for the next attempt to be judged on.
detailed_route -output_drc $report_dir/9_route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route)
check_antennas -report_file $report_dir/9_route_antenna.rpt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/9_route.spef
read_spef $pnr_dir/9_route.spef
report_worst_slack -max -digits 3 >  $report_dir/9_route_timing.rpt
report_tns -digits 3              >> $report_dir/9_route_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/9_route_timing.rpt
report_tns -min -digits 3         >> $report_dir/9_route_timing.rpt

save_stage 9_route
