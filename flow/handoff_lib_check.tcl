# =============================================================================
# handoff_lib_check.tcl : reads each timing view and checks its ports
# =============================================================================

set view_dir $::env(HANDOFF_DIR)
set failures 0

set expected {}
set handle [open $view_dir/../check/ports.txt]
while {[gets $handle line] >= 0} {
  lassign $line name direction
  dict set expected $name [string tolower $direction]
}
close $handle

foreach corner {slow typ fast} {
  set file $view_dir/sfdec_$corner.lib
  if {[catch {read_liberty $file} message]} {
    puts "FAIL  $file: $message"
    incr failures
    continue
  }
  set cell [get_lib_cells -quiet sfdec_$corner/sfdec]
  if {$cell eq ""} {
    puts "FAIL  $file: no cell sfdec in library sfdec_$corner"
    incr failures
    continue
  }

  # Bus bits and single pins, supplies left out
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
  if {[llength $missing] || [llength $wrong]} {
    puts "FAIL  $file: missing [lrange $missing 0 9], direction changed [lrange $wrong 0 9]"
    incr failures
  } else {
    puts "PASS  $file: [dict size $expected] signal ports with their directions"
  }
}

if {$failures} { puts "handoff_lib_check: $failures failed"; exit 1 }
puts "handoff_lib_check: every timing view reads and has the ports"
