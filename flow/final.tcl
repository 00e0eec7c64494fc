# =============================================================================
# final.tcl : sign-off parasitics, checks and reports of the final database
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 9_eco

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Timing on the sign-off extraction
# -----------------------------------------------------------------------------

set rc_dir $pnr_dir/rc/10_final
load_timing 1 [read_signoff_parasitics $pnr_dir/9_eco.def $rc_dir]
foreach corner {slow typ fast} {
  file copy -force $rc_dir/$corner.spef $pnr_dir/10_final_$corner.spef
}

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

check_antennas -report_file $report_dir/10_final_antenna.rpt
drt::check_drc -output_file $report_dir/10_final_drc.rpt

report_scenes $report_dir/10_final_scenes.rpt
report_worst_slack -max -digits 3 >  $report_dir/10_final_timing.rpt
report_tns -digits 3              >> $report_dir/10_final_timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/10_final_timing.rpt
report_tns -min -digits 3         >> $report_dir/10_final_timing.rpt
report_clock_latency -digits 3    >> $report_dir/10_final_timing.rpt
foreach scene $timing_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $report_dir/10_final_timing.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 >> $report_dir/10_final_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_final_drv.rpt
report_design_area                >  $report_dir/10_final_area.rpt

save_stage 10_final
