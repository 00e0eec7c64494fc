# =============================================================================
# handoff_lib_check.tcl : timing views against flat timing of the block
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/handoff_common.tcl
set view_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner   $::env(HANDOFF_CORNER)
set side     $::env(HANDOFF_SIDE)
set library  [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$view_dir/sfdec_$corner.lib"}]
set failures 0

# Largest difference allowed between a view and flat timing: 10 ps, a fifth
# of the hold uncertainty, and 2% of the clock pins' capacitance. The views
# hold their checks and arcs as tables over slew and load, and the residue of
# interpolating them grows with the corner's delays.
set time_tolerance     0.010
set capacitance_share  0.02

foreach lib [corner_libs $corner] { read_liberty $lib }

set expected {}
set handle [open $work_dir/ports.txt]
while {[gets $handle line] >= 0} {
  lassign $line name direction
  dict set expected $name [string tolower $direction]
}
close $handle
set clocks {clk ring_clk}

# The resets are bounded by set_max_delay -ignore_clock_latency, which a view
# cannot carry. The SoC applies those bounds itself.
set bounded {rst_n ring_rst_n}

# Worst slack of the paths through a port, INF where none. A port held by
# set_case_analysis starts no path, but the timer still reports a slack from
# its input delay.
proc port_slack {port side} {
  if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} { return INF }
  sta::worst_slack_cmd $side
  get_property $port slack_$side
}

# Late and early slack of every port but the clocks
proc port_timing {} {
  set found {}
  dict for {name direction} $::expected {
    if {$name in $::clocks} continue
    set port [get_ports $name]
    dict set found $name [list [port_slack $port max] [port_slack $port min]]
  }
  return $found
}

# The same constraints on both sides: the view's own corner, port delays as
# numbers and no driving cell. The derates stay on both, because the views
# fold the block's derate into their checks and the wrapper derates their
# arcs. current_design is left out, because it names the block.
proc constrain {} {
  global work_dir corner
  set input [open $work_dir/sfdec_func_${corner}_undriven.sdc]
  set output [open $work_dir/sfdec_func_${corner}_compared.sdc w]
  while {[gets $input line] >= 0} {
    if {![string match current_design* $line]} { puts $output $line }
  }
  close $input
  close $output
  read_sdc $work_dir/sfdec_func_${corner}_compared.sdc
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# -----------------------------------------------------------------------------
# Flat timing of the routed block
# -----------------------------------------------------------------------------

if {$side eq "flat"} {
  read_verilog $view_dir/sfdec.v
  link_design sfdec
  read_spef $view_dir/sfdec_$corner.spef
  constrain

  set handle [open $work_dir/flat_$corner.txt w]
  dict for {name slacks} [port_timing] { puts $handle [list $name {*}$slacks] }
  foreach clock $clocks {
    with_output_to_variable text [list report_net -digits 6 $clock]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      puts "FAIL  flat timing at $corner: no capacitance of net $clock"
      exit 1
    }
    puts $handle [list $clock capacitance [expr {$high eq "" ? $low : $high}]]
  }
  close $handle

  # Wrapper around the view, one instance with every port
  set buses {}
  foreach name [dict keys $expected] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
  }
  set handle [open $work_dir/sfdec_wrapper_$corner.v w]
  puts $handle "// Written by flow/handoff_lib_check.tcl from the ports of the final DEF"
  puts $handle "module sfdec_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set direction [dict get $expected [expr {[llength $bits] ? "$name\[[lindex $bits 0]\]" : $name}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  sfdec block ([join [lmap name [dict keys $buses] { format {.%s(%s)} $name $name }] {, }]);"
  puts $handle "endmodule"
  close $handle
  puts "flat timing at $corner written"
  exit 0
}

# -----------------------------------------------------------------------------
# The view in the same constraints, compared
# -----------------------------------------------------------------------------

if {[catch {read_liberty $library} message]} {
  puts "FAIL  $library: $message"
  exit 1
}
set cell [get_lib_cells -quiet sfdec_$corner/sfdec]
if {$cell eq ""} {
  puts "FAIL  $library: no cell sfdec in library sfdec_$corner"
  exit 1
}

# Ports and directions
set found {}
foreach pin [get_lib_pins -quiet sfdec_$corner/sfdec/*] {
  set direction [get_property $pin direction]
  if {$direction in {power ground}} continue
  dict set found [get_name $pin] $direction
}
set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
set wrong [lmap name [dict keys $expected] {
  expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
}]
verdict [expr {![llength $missing] && ![llength $wrong]}] \
  "sfdec_$corner.lib: [dict size $expected] signal ports, missing [lrange $missing 0 9], direction changed [lrange $wrong 0 9]"

read_verilog $work_dir/sfdec_wrapper_$corner.v
link_design sfdec_wrapper
constrain
set view [port_timing]

set flat {}
set handle [open $work_dir/flat_$corner.txt]
while {[gets $handle line] >= 0} { dict set flat [lindex $line 0] [lrange $line 1 end] }
close $handle

# Setup and hold at the inputs, clock to output (late and early) at the outputs
set groups {
  input  0 "setup at the inputs"
  input  1 "hold at the inputs"
  output 0 "clock to output, late, at the outputs"
  output 1 "clock to output, early, at the outputs"
}
foreach {direction index title} $groups {
  set worst 0.0
  set where ""
  set count 0
  set timed 0
  dict for {name slacks} $view {
    if {[dict get $expected $name] ne $direction || $name in $bounded} continue
    incr count
    set mine [lindex $slacks $index]
    set theirs [lindex [dict get $flat $name] $index]
    if {$mine eq "INF" && $theirs eq "INF"} continue
    incr timed
    set gap [expr {$mine eq "INF" || $theirs eq "INF" ? 1e9 : abs($mine - $theirs)}]
    if {$gap > $worst} {
      set worst $gap
      set where "$name (view $mine, flat $theirs)"
    }
  }
  verdict [expr {$worst <= $time_tolerance}] \
    [format "sfdec_%s.lib %s: %d of %d ports timed, largest difference %.4f ns %s" $corner $title $timed $count $worst $where]
}

foreach clock $clocks {
  set mine [get_property [get_lib_pins sfdec_$corner/sfdec/$clock] capacitance]
  set theirs [lindex [dict get $flat $clock] 1]
  verdict [expr {abs($mine - $theirs) <= $capacitance_share * $theirs}] \
    [format "sfdec_%s.lib %s capacitance %.5f pF, flat %.5f pF" $corner $clock $mine $theirs]
}

if {$failures} { puts "handoff_lib_check: $failures failed"; exit 1 }
