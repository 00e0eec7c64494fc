# =============================================================================
# clock_slew.tcl : slew at every clock tree pin against the SDC
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/tech/kit.tcl

set mode      $::env(SLEW_MODE)
set corner    $::env(SLEW_CORNER)
set sdc_file  $::env(SLEW_SDC)
set out_file  $::env(SLEW_OUT)
set spef_file [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : ""}]
set_thread_count 2

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_name bank_name

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $kit_ref/sg13g2_stdcell/lib/$cell_name.lib
read_liberty $kit_ref/sg13g2_sram/lib/$bank_name.lib
read_def $::env(SLEW_DEF)

# -----------------------------------------------------------------------------
# Limits as the SDC sets them
# -----------------------------------------------------------------------------

# Every set_max_transition of the SDC and the files it sources is seen here,
# whatever variables or loops build its arguments.
set limit_calls {}
rename set_max_transition set_max_transition_timer
proc set_max_transition {args} {
  lappend ::limit_calls $args
  set_max_transition_timer {*}$args
}

set ::clock_tree_built 0
read_sdc $sdc_file

set limits {}
foreach call $limit_calls {
  if {"-clock_path" ni $call} continue
  set value [lindex [lsearch -inline -all -not -glob [lrange $call 0 end-1] -*] 0]
  foreach clock [get_clocks -quiet [lindex $call end]] {
    set name [get_name $clock]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
  }
}
set handle [open $out_file w]
puts $handle "# mode $mode corner $corner calls [llength $limit_calls] clock_path_limits $limits"
if {![dict size $limits]} {
  close $handle
  puts "clock_slew: $mode sets no clock-path slew limit ([llength $limit_calls] set_max_transition calls)"
  exit 0
}

# -----------------------------------------------------------------------------
# Slew at every pin of the clock networks
# -----------------------------------------------------------------------------

if {$spef_file eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef_file [file rootname $out_file].spef
  write_spef $spef_file
}
read_spef $spef_file
set_propagated_clock [all_clocks]

puts $handle "pin\tclocks\tslew_ns\tlimit_ns"
set count 0
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set bound ""
  foreach name $names {
    if {[dict exists $limits $name] && ($bound eq "" || [dict get $limits $name] < $bound)} {
      set bound [dict get $limits $name]
    }
  }
  if {$bound eq ""} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $bound} { incr over }
  puts $handle [join [list [get_full_name $pin] [join $names ,] $slew $bound] \t]
}
close $handle
puts "clock_slew: $mode $corner $count clock pins limited, $over over"
