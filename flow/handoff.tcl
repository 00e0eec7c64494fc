# =============================================================================
# handoff.tcl : abstract, netlists, parasitics, constraints and timing views
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/tech/cells.tcl
source $flow_dir/handoff_common.tcl

set source_dir $::env(HANDOFF_SOURCE)
set view_dir   $::env(HANDOFF_DIR)
set work_dir   $::env(HANDOFF_WORK)
set step       $::env(HANDOFF_STEP)
file mkdir $view_dir $work_dir

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

# The abstract written here keeps the pins and their antenna figures. Its
# obstructions are replaced afterwards by the block's outline less the
# keep-out, which the layout tool cannot describe.
if {$step eq "views"} {
  foreach lib [corner_libs slow] { read_liberty $lib }
  read_db $source_dir/10_final.odb

  write_abstract_lef -bloat_occupied_layers $work_dir/sfdec_pins.lef

  write_verilog -include_pwr_gnd $view_dir/sfdec_lvs.v
  write_verilog -remove_cells [lsort -unique [concat $decap_fill_cells $fill_cells]] $view_dir/sfdec.v
}

# -----------------------------------------------------------------------------
# Constraints of one mode at one corner
# -----------------------------------------------------------------------------

# Worst slack of the paths through a port, INF where none. A port held by
# set_case_analysis starts no path, but the timer still reports a slack from
# its input delay.
proc port_slack {port side} {
  if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} { return INF }
  sta::worst_slack_cmd $side
  get_property $port slack_$side
}

# The project's constraints refer the port delays to a register's clock pin.
# Each delay is written instead as a number, the budget with that pin's clock
# arrival at this corner (late for -max, early for -min) added at the inputs
# and taken off at the outputs, so the file stands alone and holds for this
# corner only.
if {$step eq "sdc"} {
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  read_netlist $view_dir $corner
  read_spef $view_dir/sfdec_$corner.spef

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # Worst slacks of the project's constraints, for the check
  set handle [open $work_dir/slack_${mode}_$corner.txt w]
  puts $handle "setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $handle "hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $handle [list [get_full_name $port] [port_slack $port max] [port_slack $port min]]
  }
  close $handle

  write_sdc -digits 4 $work_dir/sfdec_${mode}_${corner}_referenced.sdc

  set input [open $work_dir/sfdec_${mode}_${corner}_referenced.sdc]
  set output [open $view_dir/sfdec_${mode}_$corner.sdc w]
  puts $output "# Written by flow/handoff.tcl from constraints/$mode.sdc on the routed block"
  puts $output "# ($source_dir/10_final), port delays at the $corner corner"
  set pattern {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\]) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  while {[gets $input line] >= 0} {
    if {[regexp $pattern $line -> command delay clock side options reference ports]} {
      set arrival [get_property [get_pins $reference] arrival_${side}_rise]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set line [format "%s %.4f %s -%s %s%s" $command [expr {$delay + $sign * $arrival}] $clock $side $options $ports]
    }
    puts $output $line
  }
  close $input
  close $output
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output. The constraints come without set_driving_cell, which
# would otherwise add the driver's delay to every arc.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_db $source_dir/10_final.odb
  read_spef $view_dir/sfdec_$corner.spef

  set input [open $view_dir/sfdec_func_$corner.sdc]
  set output [open $work_dir/sfdec_func_${corner}_undriven.sdc w]
  while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} { puts $output $line }
  }
  close $input
  close $output
  read_sdc $work_dir/sfdec_func_${corner}_undriven.sdc

  # Sign-off times each input of a gate on its own, while the layout tool
  # lets two inputs that carry one signal (a mux select and its complement)
  # switch together, which shortens early arcs. The view would then ask more
  # hold at the inputs than sign-off finds, so the tool's hook turns it off.
  source $flow_dir/settings.tcl
  array set tool_args {timing_model {}}
  if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
  {*}$tool_args(timing_model)

  write_timing_model -library_name sfdec_$corner -cell_name sfdec $view_dir/sfdec_$corner.lib
}
