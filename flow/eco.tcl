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

# Fresh sessions time the routed files as sign-off reads them, and this
# session counts its port delays from the registers that they chose
load_timing 1 [read_signoff_view $pnr_dir/9_route.def $pnr_dir/rc/9_route 9_route_fresh]
report_port_references $report_dir/9_eco_before_port_references.rpt
report_scenes $report_dir/9_eco_before.rpt
set before [write_session_endpoints 9_eco_before $pnr_dir/9_route.def]
foreach scene {func_fast shift_fast} {
  set before_slacks($scene) [dict get $before $scene min]
  write_endpoint_file $report_dir/9_eco_before_hold_$scene.tsv $before_slacks($scene) $scene min \
    9_eco_before $pnr_dir/9_route.def
}

# The repair acts on this session's timing only where it agrees with the
# fresh sessions
set spread_report $report_dir/9_eco_spread.rpt
set spread [check_session_spread 9_eco_before \
              [list --reference 9_route_fresh --reach $eco_setup_margin [stage_margin eco hold]] $spread_report]
if {$spread == 1} {
  error "the ECO refuses to repair: its timing of 9_route differs from sign-off's order beyond the bound, see $spread_report"
} elseif {$spread != 0} {
  error "the ECO could not compare its timing with sign-off's order, see $spread_report"
}

set worst_setup 1e9
set worst_hold  1e9
foreach name $timing_scenes {
  set scene [sta::find_scene $name]
  set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max] * 1e9)}]
  set worst_hold  [expr {min($worst_hold,  [sta::worst_slack_scene $scene min] * 1e9)}]
}
# The hold slack kept after routing, derived from the spread between this
# timing and sign-off and from the ECO's own step (margins.csv, stage eco)
set hold_margin [stage_margin eco hold]

# Tree buffers whose loads read over the constraints' clock-path slew limit
# on the sign-off extraction take the next larger size. The builder's own
# estimate does not bind the upper levels: release 1.5's first release run
# put a buf_8 at the top of the tree, whose five buf_16 loads read 206.4 ps
# at the slow corner against 205 ps.
# The aim is 5 ps under the limit, the spread allowed between this session
# and sign-off.
source $flow_dir/clock_split.tcl
set slow_drivers [slow_clock_drivers [expr {min([clock_slew_limit func], [clock_slew_limit shift]) - 0.005}]]

# Data pins within the reserve of the constraints' data transition limit:
# the layout tool reads slews up to 1.5 ps away from sign-off's near the
# limit, so a pin just under it here can be over it at sign-off
set data_slew_aim [expr {min([data_slew_limit func], [data_slew_limit shift]) - $eco_slew_reserve}]
set slow_pins [slow_data_pins $data_slew_aim]
set needed [expr {$worst_setup < $eco_setup_margin || $worst_hold < $hold_margin || [llength $slow_drivers]
                  || [llength $slow_pins]}]

# -----------------------------------------------------------------------------
# Repair, placement of the new cells and routing of the touched nets
# -----------------------------------------------------------------------------

set changes [open $report_dir/9_eco_changes.rpt w]
puts $changes [format "worst setup %.3f ns, worst hold %.3f ns over the scenes; margins %.3f and %.3f ns" \
                 $worst_setup $worst_hold $eco_setup_margin $hold_margin]
puts $changes [format "data slew: %d pins over %.3f ns" [llength $slow_pins] $data_slew_aim]

# Decap and fill cells as the router saw them
proc spacer_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend places $y [list [$inst getName] [$master getName] $x [expr {$x + [$master getWidth]}] [$inst getOrient]]
  }
  return $places
}

# Puts back every decap or fill cell whose sites no new, resized or moved cell
# took, so that the router's view of Metal1 stays as it was routed
proc restore_spacers {places moved_boxes} {
  set block [ord::get_db_block]
  set taken {}
  foreach box $moved_boxes {
    lassign $box x0 y0 x1 y1
    if {![dict exists $places $y0]} continue
    foreach spacer [dict get $places $y0] {
      lassign $spacer name master left right
      if {$left < $x1 && $right > $x0} { dict set taken $name 1 }
    }
  }
  set restored 0
  dict for {y row} $places {
    foreach spacer $row {
      lassign $spacer name master left right orient
      if {[dict exists $taken $name]} continue
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr restored
    }
  }
  return [list $restored [dict size $taken]]
}

# Outline and master of every cell but the decap and fill cells
proc cell_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  }
  return $boxes
}

if {$needed} {
  set boxes_before [cell_boxes]
  set spacers [spacer_places]

  # New cells take the sites of decap and fill cells
  remove_fillers
  global_route -start_incremental
  foreach entry $slow_drivers {
    lassign $entry name worst larger
    if {$larger eq ""} {
      puts $changes [format "clock slew: %s drives loads at %.4f ns and is the largest tree buffer" $name $worst]
      continue
    }
    replace_cell $name $larger
    puts $changes [format "clock slew: %s drives loads at %.4f ns, now %s" $name $worst $larger]
  }
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$tool_args(eco_hold)
  detailed_placement
  global_route -end_incremental

  # The ECO's own view of the endpoints it mended, before their wires are
  # routed, for the step between it and the routed layout
  foreach scene {func_fast shift_fast} {
    set repaired_slacks($scene) [endpoint_slacks $scene min]
  }

  set moved {}
  dict for {name box} [cell_boxes] {
    if {![dict exists $boxes_before $name] || [dict get $boxes_before $name] ne $box} {
      lappend moved [lrange $box 0 3]
    }
  }
  lassign [restore_spacers $spacers $moved] restored taken
  global_connect

  detailed_route -output_drc $report_dir/9_eco_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route)

  set boxes_after [cell_boxes]
  set added 0
  set removed 0
  set resized 0
  dict for {name box} $boxes_after {
    set master [lindex $box 4]
    if {![dict exists $boxes_before $name]} {
      puts $changes "added   $name $master"
      incr added
    } elseif {[set old_master [lindex [dict get $boxes_before $name] 4]] ne $master} {
      puts $changes "resized $name $old_master -> $master"
      incr resized
    }
  }
  dict for {name box} $boxes_before {
    if {![dict exists $boxes_after $name]} {
      puts $changes "removed $name [lindex $box 4]"
      incr removed
    }
  }
  puts $changes "ECO: $added added, $resized resized, $removed removed"
  puts $changes "ECO: [llength $moved] cells new, resized or moved; $taken decap or fill cells gave up their sites, $restored put back"
} else {
  puts $changes "ECO: nothing to fix, cells and wires left as routed"
  array set repaired_slacks [array get before_slacks]
}
close $changes

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------

# Plain fill in the gaps that the ECO left, because decap cells break rule
# M1.b next to routed Metal1
filler_placement $fill_cells
global_connect
check_placement

check_antennas -report_file $report_dir/9_eco_antenna.rpt
drt::check_drc -output_file $report_dir/9_eco_drc.rpt

save_stage 9_eco

# The repaired layout as sign-off will time it, in this session: its
# extraction, and the constraints read again so that the port delays count
# from the registers that the new parasitics give
read_signoff_view $pnr_dir/9_eco.def $pnr_dir/rc/9_eco 9_eco_fresh
read_constraints 1
report_port_references $report_dir/9_eco_after_port_references.rpt
write_session_endpoints 9_eco_after $pnr_dir/9_eco.def
foreach scene {func_fast shift_fast} {
  write_endpoint_file $report_dir/9_eco_repaired_hold_$scene.tsv $repaired_slacks($scene) $scene min \
    9_eco_repaired $pnr_dir/9_eco.def
}
