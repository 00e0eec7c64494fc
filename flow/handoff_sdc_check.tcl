# =============================================================================
# handoff_sdc_check.tcl : hand-off constraints and parasitics read back
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/handoff_common.tcl
set view_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set sdc      [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$view_dir/sfdec_${mode}_$corner.sdc"}]
set label    "[file tail $sdc] ($mode, $corner)"
set failures 0

read_netlist $view_dir $corner

# -----------------------------------------------------------------------------
# Parasitics of this corner, checked in the functional session only
# -----------------------------------------------------------------------------

if {[catch {read_spef $view_dir/sfdec_$corner.spef} message]} {
  puts "FAIL  sfdec_$corner.spef does not read: $message"
  exit 1
}

# A driver without parasitics passes only where its net has no load, as at
# the bank outputs that the design leaves unused.
if {$mode eq "func"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> open_drivers]} {
    verdict 0 "sfdec_$corner.spef: no annotation report"
  } else {
    verdict [expr {![llength $loaded]}] \
      "sfdec_$corner.spef on the netlist: every loaded driver annotated, $open_drivers drivers of unloaded nets without, loaded without: [lrange $loaded 0 9]"
  }
}

# -----------------------------------------------------------------------------
# Constraints: standalone, read without a message, same worst slack
# -----------------------------------------------------------------------------

set handle [open $sdc]
set text [read $handle]
close $handle
set paths [regexp -all -inline -line {^.*(?:/opt/|\$env|::env|\$::|\msource\M|/var/|/work/|\$PDK|\$FLOW).*$} $text]
verdict [expr {![llength $paths]}] "$label names no path, variable or sourced file: [lrange $paths 0 2]"

sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$status} {
  verdict 0 "$label does not read in sta: $error"
} else {
  verdict [expr {$messages eq ""}] "$label reads in sta without a message: [lrange [split $messages \n] 0 2]"
}

set expected {}
# Worst slack of the paths through a port, INF where none. A port held by
# set_case_analysis starts no path, but the timer still reports a slack from
# its input delay.
proc port_slack {port side} {
  if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} { return INF }
  sta::worst_slack_cmd $side
  get_property $port slack_$side
}

set handle [open $work_dir/slack_${mode}_$corner.txt]
while {[gets $handle line] >= 0} { dict set expected [lindex $line 0] [lrange $line 1 end] }
close $handle

set gap 0.0
set where ""
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  set name [get_full_name $port]
  foreach index {0 1} property {slack_max slack_min} side {max min} {
    set mine [port_slack $port $side]
    set theirs [lindex [dict get $expected $name] $index]
    if {$mine eq $theirs} continue
    set difference [expr {$mine eq "INF" || $theirs eq "INF" ? 1e9 : abs($mine - $theirs)}]
    if {$difference > $gap} {
      set gap $difference
      set where "$name $property $mine, with the project's constraints $theirs"
    }
  }
}
verdict [expr {$gap <= 0.0005}] [format "%s slack at each of %d ports as with the project's constraints, largest difference %.4f ns %s" \
  $label [llength $ports] $gap $where]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set project_setup [lindex [dict get $expected setup] 0]
set project_hold  [lindex [dict get $expected hold] 0]
set gap [expr {max(abs($setup - $project_setup), abs($hold - $project_hold))}]
verdict [expr {$gap <= 0.0005}] [format "%s worst setup %.4f ns, hold %.4f ns, with the project's constraints %.4f and %.4f ns" \
  $label $setup $hold $project_setup $project_hold]

if {$failures} { puts "handoff_sdc_check: $failures failed"; exit 1 }
