# =============================================================================
# eco.tcl : timing repair on the sign-off extraction, then fill
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 9_route

set report_dir build/pnr/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Timing on the sign-off extraction
# -----------------------------------------------------------------------------

load_timing 1 [read_signoff_parasitics $pnr_dir/9_route.def $pnr_dir/rc/9_route]
report_scenes $report_dir/9_eco_before.rpt

set worst_setup 1e9
set worst_hold  1e9
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max] * 1e9)}]
  set worst_hold  [expr {min($worst_hold,  [sta::worst_slack_scene $scene min] * 1e9)}]
}
set needed [expr {$worst_setup < $eco_setup_margin || $worst_hold < $hold_margin}]

# -----------------------------------------------------------------------------
# Repair, placement of the new cells and routing of the touched nets
# -----------------------------------------------------------------------------

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set changes [open $report_dir/9_eco_changes.rpt w]
puts $changes [format "worst setup %.3f ns, worst hold %.3f ns over the scenes; margins %.3f and %.3f ns" \
                 $worst_setup $worst_hold $eco_setup_margin $hold_margin]

if {$needed} {
  set before [cell_masters]

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $report_dir/9_eco_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route)

  set after [cell_masters]
  set added 0
  set removed 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      puts $changes "added   $name $master"
      incr added
    } elseif {[dict get $before $name] ne $master} {
      puts $changes "resized $name [dict get $before $name] -> $master"
      incr resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      puts $changes "removed $name $master"
      incr removed
    }
  }
  puts $changes "ECO: $added added, $resized resized, $removed removed"
} else {
  puts $changes "ECO: nothing to fix, cells and wires left as routed"
}
close $changes

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------

# Plain fill only, because decap cells break rule M1.b next to the routed
# Metal1.
filler_placement $fill_cells
global_connect
check_placement

check_antennas -report_file $report_dir/9_eco_antenna.rpt
drt::check_drc -output_file $report_dir/9_eco_drc.rpt

save_stage 9_eco
