# =============================================================================
# handoff_check.tcl : reads the abstract and parasitics back
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
set view_dir $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)
set failures 0

# Signal and supply pins of the final design
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def build/pnr/10_final.def
set design_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  dict set design_pins [$term getName] [list [$term getIoType] [$term getSigType]]
}

# -----------------------------------------------------------------------------
# Abstract, checked in the first session only
# -----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT)} {
  read_lef $view_dir/sfdec.lef
  set master [[ord::get_db] findMaster sfdec]
  if {$master eq "NULL"} {
    puts "FAIL  abstract: no macro sfdec in $view_dir/sfdec.lef"
    exit 1
  }
  set abstract_pins {}
  foreach term [$master getMTerms] {
    dict set abstract_pins [$term getName] [list [$term getIoType] [$term getSigType]]
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set pin_layers [$term getName] [lsort -unique $layers]
  }

  set missing [lmap name [dict keys $design_pins] { expr {[dict exists $abstract_pins $name] ? [continue] : $name} }]
  set extra   [lmap name [dict keys $abstract_pins] { expr {[dict exists $design_pins $name] ? [continue] : $name} }]
  set changed [lmap name [dict keys $design_pins] {
    expr {[dict exists $abstract_pins $name] && [dict get $abstract_pins $name] ne [dict get $design_pins $name] ? $name : [continue]}
  }]
  if {[llength $missing] || [llength $extra] || [llength $changed]} {
    puts "FAIL  abstract pins: missing {$missing}, extra {$extra}, direction or use changed {$changed}"
    incr failures
  } else {
    puts "PASS  abstract pins: [dict size $abstract_pins] pins, names, directions and uses as in the design"
  }
  foreach supply {VDD VSS} {
    if {![dict exists $pin_layers $supply] || [dict get $pin_layers $supply] ne "TopMetal1"} {
      puts "FAIL  abstract $supply is not on TopMetal1 alone"
      incr failures
    }
  }
  puts [format "PASS  abstract size %.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  # Port list for the check of the timing views
  set handle [open $view_dir/../check/ports.txt w]
  foreach name [lsort [dict keys $design_pins]] {
    lassign [dict get $design_pins $name] direction use
    if {$use eq "SIGNAL"} { puts $handle "$name $direction" }
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Parasitics of one corner
# -----------------------------------------------------------------------------

# One file a session, so that nets of a file read before cannot stand in
read_liberty $cell_lib
read_liberty $bank_lib
if {[catch {read_spef $view_dir/sfdec_$corner.spef} message]} {
  puts "FAIL  sfdec_$corner.spef: $message"
  exit 1
}

# A driver without parasitics passes only where its net has no load, as at
# the bank outputs that the design leaves unused.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> open_drivers]} {
  puts "FAIL  sfdec_$corner.spef: no annotation report"
  incr failures
} elseif {[llength $loaded]} {
  puts "FAIL  sfdec_$corner.spef leaves loaded drivers without parasitics: [lrange $loaded 0 9]"
  incr failures
} else {
  puts "PASS  sfdec_$corner.spef read back, every loaded driver annotated ($open_drivers drivers of unloaded nets have none)"
}

if {$failures} { puts "handoff_check: $failures failed"; exit 1 }
puts "handoff_check: $corner passed"
