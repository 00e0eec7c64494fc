# =============================================================================
# rc_correlation.tcl : estimated and extracted wire delays per load
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl

set pass      $::env(RC_PASS)
set def_file  $::env(RC_DEF)
set out_dir   $::env(RC_OUT)
set spef_file [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : ""}]
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 2}]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Design at the slow corner
# -----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $cell_lib
read_liberty $bank_lib
read_def $def_file

set ::clock_tree_built 0
read_sdc $flow_dir/../constraints/func.sdc
source [expr {[info exists ::env(RC_SCRIPT)] ? $::env(RC_SCRIPT) : "$flow_dir/tech/rc.tcl"}]

# Ideal clock nets get no estimate, so the trees are timed as built
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Wire delay from the driver to each load
# -----------------------------------------------------------------------------

# Mean of the rise and fall arcs in ps. Nets driven by a port or by several
# pins are skipped, and so are loads on ports.
proc wire_delays {} {
  set found {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
      set delays {}
      foreach edge [get_timing_edges -from $driver -to $load] {
        foreach arc [$edge timing_arcs] {
          lappend delays [lindex [$edge arc_delays $arc] 0]
        }
      }
      if {![llength $delays]} continue
      set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays] * 1e12}]
      dict set found [list [get_full_name $net] [get_full_name $driver] [get_full_name $load]] $mean
    }
  }
  return $found
}

proc write_table {file columns tables} {
  set handle [open $file w]
  puts $handle [join [concat net driver load $columns] \t]
  dict for {key value} [lindex $tables 0] {
    set delays [lmap table $tables { format %.4f [dict get $table $key] }]
    puts $handle [join [concat $key $delays] \t]
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Estimates on the global route stage's database
# -----------------------------------------------------------------------------

if {$pass eq "estimate"} {
  estimate_parasitics -placement
  set placement [wire_delays]

  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  set global_routing [wire_delays]

  write_table $out_dir/estimated.tsv {placement_ps global_route_ps} [list $placement $global_routing]
  puts "rc_correlation: [dict size $placement] loads estimated"
}

# -----------------------------------------------------------------------------
# Extraction on the routed database
# -----------------------------------------------------------------------------

if {$pass eq "extract"} {
  report_wire_length -net * -detailed_route -verbose -file $out_dir/wire_length.csv
  if {$spef_file eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef_file $out_dir/extracted.spef
    write_spef $spef_file
  }
  read_spef $spef_file
  set extracted [wire_delays]

  write_table $out_dir/extracted.tsv {extracted_ps} [list $extracted]
  puts "rc_correlation: [dict size $extracted] loads extracted"
}
