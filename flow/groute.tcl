# =============================================================================
# groute.tcl : global routing, timing repair and antenna repair
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 7_cts
load_timing 1

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 carries most pin access and the banks block Metal1 to Metal4, so the
# lower layers keep the larger share of their tracks free for detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/8_groute_congestion.rpt -verbose

estimate_with_port_delays -global_routing
report_port_references $report_dir/8_groute_port_references.rpt
report_worst_slack -max -digits 3 >  $report_dir/8_groute_before_repair.rpt
report_tns -digits 3              >> $report_dir/8_groute_before_repair.rpt
report_worst_slack -min -digits 3 >> $report_dir/8_groute_before_repair.rpt

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin [stage_margin global_route] {*}$tool_args(stage_setup)
set_bank_hold_margin [expr {[stage_margin global_route hold_bank] - [stage_margin global_route hold]}]
repair_timing -hold -hold_margin [stage_margin global_route hold] {*}$tool_args(stage_hold)
set_bank_hold_margin 0
detailed_placement
global_route -end_incremental
global_connect

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/8_groute_antenna.rpt
global_connect
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The database and DEF come first, so that the endpoint files can name the
# layout they were written from
save_stage 8_groute

estimate_parasitics -global_routing -spef_file $pnr_dir/8_groute.spef
report_scenes $report_dir/8_groute_scenes.rpt [stage_margin global_route]
write_endpoint_slacks $report_dir/8_groute_endpoints.tsv func_slow max 8_groute $pnr_dir/8_groute.def
foreach scene {func_fast shift_fast} {
  write_endpoint_slacks $report_dir/8_groute_hold_$scene.tsv $scene min 8_groute $pnr_dir/8_groute.def
}
report_worst_slack -max -digits 3 >  $report_dir/8_groute_timing.rpt
report_tns -digits 3              >> $report_dir/8_groute_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/8_groute_timing.rpt
report_tns -min -digits 3         >> $report_dir/8_groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/8_groute_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/8_groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_groute_drv.rpt
report_design_area                >  $report_dir/8_groute_area.rpt
