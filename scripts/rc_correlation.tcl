# =============================================================================
# rc_correlation.tcl : wire lengths, extraction and wire delays per load
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl

set pass     $::env(RC_PASS)
set def_file $::env(RC_DEF)
set out_file $::env(RC_OUT)
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 2}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $cell_lib
read_liberty $bank_lib
read_def $def_file
source $flow_dir/tech/rc.tcl

# -----------------------------------------------------------------------------
# Routed length per layer and via count of every net
# -----------------------------------------------------------------------------

if {$pass eq "lengths"} {
  report_wire_length -net * -detailed_route -verbose -file $out_file
  puts "rc_correlation: lengths written"
}

# -----------------------------------------------------------------------------
# Extraction as sign-off makes it
# -----------------------------------------------------------------------------

if {$pass eq "extract"} {
  extract_signoff $out_file
  puts "rc_correlation: extraction written"
}

# -----------------------------------------------------------------------------
# Wire delay from the driver to each load at the slow corner
# -----------------------------------------------------------------------------

if {$pass eq "delays"} {
  # No constraints are read, so that no case analysis holds a net constant
  # and leaves its arcs without a delay.
  foreach spef_file $::env(RC_SPEF) {
    read_spef $spef_file
  }
  sta::find_delays
  report_parasitic_annotation -report_unannotated > $out_file.annotation

  set handle [open $::env(RC_NETS)]
  set wanted [dict create]
  foreach name [split [read -nonewline $handle] \n] { dict set wanted $name 1 }
  close $handle

  # Mean of the rise and fall arcs in ps. Ports drive and load nets as pins do.
  set handle [open $out_file w]
  puts $handle [join {net driver load delay_ps} \t]
  set count 0
  foreach net [get_nets *] {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $wanted $name]} continue
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    set loads   [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach driver $drivers {
      foreach load $loads {
        set delays {}
        foreach edge [get_timing_edges -from $driver -to $load] {
          foreach arc [$edge timing_arcs] {
            lappend delays [lindex [$edge arc_delays $arc] 0]
          }
        }
        set delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] * 1e12 : "none"}]
        puts $handle [join [list $name [get_full_name $driver] [get_full_name $load] $delay] \t]
        incr count
      }
    }
  }
  close $handle
  puts "rc_correlation: $count loads timed"
}
