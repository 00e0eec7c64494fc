# =============================================================================
# final.tcl : fill, supplies and the final database
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 9_route
load_timing 1

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# Plain fill only, because decap cells break rule M1.b next to the routed
# Metal1.
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Checks and reports on extracted wires
# -----------------------------------------------------------------------------

check_antennas -report_file $report_dir/10_final_antenna.rpt
drt::check_drc -output_file $report_dir/10_final_drc.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/10_final.spef
read_spef $pnr_dir/10_final.spef

report_worst_slack -max -digits 3 >  $report_dir/10_final_timing.rpt
report_tns -digits 3              >> $report_dir/10_final_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/10_final_timing.rpt
report_tns -min -digits 3         >> $report_dir/10_final_timing.rpt
report_clock_latency -digits 3    >> $report_dir/10_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/10_final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/10_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_final_drv.rpt
report_design_area                >  $report_dir/10_final_area.rpt

save_stage 10_final
