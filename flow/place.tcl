# =============================================================================
# place.tcl : placement with design and timing repair
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_latency.tcl
source $flow_dir/clock_split.tcl
source $flow_dir/clock_top.tcl
source $flow_dir/spares.tcl
source $flow_dir/revision.tcl
load_design 5_stitch
load_timing

# -----------------------------------------------------------------------------
# Clock tree latency
# -----------------------------------------------------------------------------

# The clocks stay ideal, with the latency that an earlier layout's tree gave
# at each clock gate, bank and register domain, so that the repair sees the
# gates' early clock. The sign-off constraints are unchanged.
set report_dir build/pnr/reports
file mkdir $report_dir
set latency_pins [apply_clock_latency_table $flow_dir/tech/clock_latency.csv]
report_port_references $report_dir/6_place_port_references.rpt

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Sign-off asks for a buffer between every switching port and the logic
buffer_ports -inputs -outputs

# scan_en is held by case analysis in this mode, yet it reaches every flop:
# repair buffers the nets of such ports only when asked.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}$tool_args(design_repair)

# -----------------------------------------------------------------------------
# Timing-driven placement and timing repair
# -----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# Each revision bit's two tie cells go beside the read-path cell that the bit
# drives, so that a metal change rewires it over a few microns
set revision_moves [place_revision_cells]

# Spare cells go in after the scan chains are stitched, and are fixed before
# legalization makes room for them
insert_spare_cells $report_dir/6_place_spares.rpt
detailed_placement

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

# The placer puts a clock gate by its enable logic, and the tree below it then
# starts far from the registers that it clocks. A gate whose registers' median
# point lies farther than gate_move_distance goes there.
set gate_moves [move_clock_gates $gate_move_distance]

# A unit gate goes to the median point of all the registers behind it,
# through its leaf gates, where the tree below it starts
set unit_moves [move_unit_gates]
detailed_placement

# Electrical repair again after the last move, so that the data transition
# limit holds where the stage's margin is judged
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}$tool_args(design_repair)
repair_timing -setup -setup_margin [stage_margin placement]
detailed_placement
check_placement

# Supply pins of the new buffers
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The database and DEF come first, so that the endpoint files can name the
# layout they were written from
save_stage 6_place

# The estimate that the stage timed with is kept for the wire correlation
estimate_parasitics -placement -spef_file $pnr_dir/6_place.spef
report_scenes $report_dir/6_place_scenes.rpt [stage_margin placement]
write_endpoint_slacks $report_dir/6_place_endpoints.tsv func_slow max 6_place $pnr_dir/6_place.def
report_worst_slack -max         >  $report_dir/6_place_timing.rpt
report_tns                      >> $report_dir/6_place_timing.rpt
report_worst_slack -min         >> $report_dir/6_place_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report_dir/6_place_timing.rpt
report_checks -path_delay min -digits 3 >> $report_dir/6_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_drv.rpt
report_design_area              >  $report_dir/6_place_area.rpt
set handle [open $report_dir/6_place_clock_gates.rpt w]
puts $handle "clock latency table: $latency_pins clock pins set"
puts $handle [format "%-44s %8s %8s %10s" gate registers distance moved]
foreach move $gate_moves { puts $handle [format "%-44s %8d %8.1f %10s" {*}$move] }
puts $handle ""
puts $handle [format "%-44s %8s %8s" unit_gate registers moved_um]
foreach move $unit_moves { puts $handle [format "%-44s %8d %8.1f" {*}$move] }
close $handle
set handle [open $report_dir/6_place_revision.rpt w]
puts $handle [format "%-4s %-40s %-5s %9s %9s" bit read_path_cell pin x_um y_um]
foreach move $revision_moves { puts $handle [format "%-4s %-40s %-5s %9.2f %9.2f" {*}$move] }
close $handle
