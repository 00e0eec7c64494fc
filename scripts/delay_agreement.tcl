# =============================================================================
# delay_agreement.tcl : cell arcs and endpoint paths of one timing session
# =============================================================================

# Runs from the root of a checkout. AGREEMENT_SESSION signoff times one mode
# at one corner as sign-off reads a layout; layout times every scene as the
# final stage times the sign-off extraction, with the flow's set-up.
set session $::env(AGREEMENT_SESSION)
set out_dir $::env(AGREEMENT_OUT)
set layout  [file normalize $::env(AGREEMENT_LAYOUT)]
file mkdir $out_dir

proc all_of {iterator} {
  set found {}
  while {[$iterator has_next]} { lappend found [$iterator next] }
  $iterator finish
  return $found
}

proc require_file {file} {
  if {![file readable $file]} { error "delay_agreement: $file is missing" }
  return $file
}

# -----------------------------------------------------------------------------
# Sign-off's order
# -----------------------------------------------------------------------------

if {$session eq "signoff"} {
  set flow_dir [file normalize flow]
  source $flow_dir/tech/kit.tcl
  set mode   $::env(AGREEMENT_MODE)
  set corner $::env(AGREEMENT_CORNER)
  set spef   [require_file $::env(AGREEMENT_SPEF)]
  if {$corner eq "slow"} {
    read_liberty $cell_lib
    read_liberty $bank_lib
  } else {
    read_liberty $cell_lib_fast
    read_liberty $bank_lib_fast
  }
  read_db [require_file $layout]
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef

  set scene_name [lindex [sta::scenes] 0]
  if {[info commands $scene_name] ne ""} { set scene_name [$scene_name name] }
  set views [list ${mode}_$corner $scene_name]
}

# -----------------------------------------------------------------------------
# The final stage's session
# -----------------------------------------------------------------------------

if {$session eq "layout"} {
  source flow/load.tcl
  set report_dir [require_file $::env(AGREEMENT_REPORTS)]
  read_db [require_file $layout]
  set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers

  foreach corner {slow fast} {
    set spef [require_file $::env(AGREEMENT_SPEF_[string toupper $corner])]
    read_spef -name $corner $spef
    dict set ::signoff_parasitics $corner $spef
  }
  {*}$::tool_args(signoff_timing)
  use_fresh_references 10_final_fresh
  load_timing 1 {slow slow fast fast}

  set views {}
  foreach scene $timing_scenes { lappend views $scene $scene }
}

# -----------------------------------------------------------------------------
# Cell arcs
# -----------------------------------------------------------------------------

# Every delay arc into a driver pin outside the clock network, with the
# input pin's slew, the driven net's load, the arc's delay and the driver
# pin's slew, all late values in ns and pF
proc slew_of {vertex transition scene} {
  global slews
  set key "$vertex $transition"
  if {![info exists slews($key)]} {
    set slews($key) [string trim [sta::Vertex_slew_scenes_string $vertex $transition [list $scene] max 0 6]]
  }
  return $slews($key)
}

proc write_arcs {file label scene_name} {
  global slews
  array unset slews
  set scene [sta::find_scene $scene_name]
  set handle [open $file w]
  puts $handle "# delay_agreement.tcl, $::session session, scene $label, layout $::layout"
  puts $handle "from\tto\tcell\tfrom_edge\tto_edge\tinput_slew\tload\tdelay\toutput_slew"
  set count 0
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance cell]
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [all_of [$instance pin_iterator]] {
      if {[sta::pin_direction $pin] ni {output tristate bidirect}} continue
      if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
      set net [$pin net]
      if {$net eq "NULL"} continue
      set load [format %.6f [expr {[$net capacitance $scene max] * 1e12}]]
      set to [get_full_name $pin]
      foreach vertex [$pin vertices] {
        foreach edge [all_of [$vertex in_edge_iterator]] {
          if {[$edge role] eq "wire" || [$edge is_disabled_constant]} continue
          set source [$edge from]
          set from [get_full_name [$edge from_pin]]
          foreach arc [$edge timing_arcs] {
            set rise_fall_in  [$arc from_edge_name]
            set rise_fall_out [$arc to_edge_name]
            set delay [format %.6f [expr {[$edge arc_delay $arc $scene max] * 1e9}]]
            puts $handle [join [list $from $to [$cell name] $rise_fall_in $rise_fall_out \
                                  [slew_of $source $rise_fall_in $scene] $load $delay \
                                  [slew_of $vertex $rise_fall_out $scene]] \t]
            incr count
          }
        }
      }
    }
  }
  close $handle
  puts "delay_agreement: $count arcs of $label in $file"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

# Each endpoint's worst slack, and the largest data slew on that path, the
# launching clock pin left out
proc write_endpoints {file label scene_name} {
  global slews
  array unset slews
  set scene [sta::find_scene $scene_name]
  set handle [open $file w]
  puts $handle "# delay_agreement.tcl, $::session session, scene $label, layout $::layout"
  puts $handle "side\tendpoint\tslack\tlargest_slew\tslew_pin\tgates"
  foreach path_delay {max min} {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene_name \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [format %.6f [get_property $path_end slack]]
      if {[info exists worst($path_delay,$endpoint)] && [lindex $worst($path_delay,$endpoint) 0] <= $slack} continue
      set largest 0.0
      set largest_pin -
      set gates 0
      foreach point [get_property $path_end points] {
        set pin [$point pin]
        if {[sta::is_clock $pin]} continue
        if {[sta::pin_direction $pin] eq "output"} { incr gates }
        set transition [dict get {^ rise v fall} [$point edge]]
        set slew [slew_of [lindex [$pin vertices] end] $transition $scene]
        if {$slew > $largest} {
          set largest $slew
          set largest_pin [get_full_name $pin]
        }
      }
      set worst($path_delay,$endpoint) [list $slack $largest $largest_pin $gates]
    }
  }
  foreach key [lsort [array names worst]] {
    lassign [split $key ,] path_delay endpoint
    puts $handle [join [list $path_delay $endpoint {*}$worst($key)] \t]
  }
  close $handle
  puts "delay_agreement: [array size worst] endpoints of $label in $file"
}

foreach {label scene_name} $views {
  if {[string match *_fast $label] && [info exists ::env(AGREEMENT_SLOW_ONLY)]} continue
  if {[string match func_* $label]} { write_arcs $out_dir/${session}_${label}_arcs.tsv $label $scene_name }
  write_endpoints $out_dir/${session}_${label}_endpoints.tsv $label $scene_name
}
puts "delay_agreement: done"
