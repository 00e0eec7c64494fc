# =============================================================================
# revision.tcl : revision cells of the ID register
# =============================================================================

# Tie cells of the eight revision bits, as {bit high_cell low_cell}
proc revision_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {g_revision\\?\[(\d+)\\?\]\.u_revision\.u_(high|low)$} $name -> bit side]} continue
    dict set cells $bit $side $inst
  }
  set found {}
  foreach bit [lsort -integer [dict keys $cells]] {
    foreach side {high low} {
      if {![dict exists $cells $bit $side]} { error "revision bit $bit has no $side cell" }
    }
    lappend found [list $bit [dict get $cells $bit high] [dict get $cells $bit low]]
  }
  if {[llength $found] != $::revision_bits} {
    error "[llength $found] revision bits in the netlist, $::revision_bits expected"
  }
  return $found
}

# The net that carries a bit to the read path, and the cell that drives it
proc revision_source {high low} {
  foreach inst [list $high $low] {
    set net [[revision_output $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return [list $inst $net] }
  }
  error "neither [$high getName] nor [$low getName] drives a load"
}

proc revision_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Kept from every repair, resizing and removal, with the nets they drive
proc keep_revision_cells {} {
  set names {}
  foreach entry [revision_cells] {
    lassign $entry bit high low
    lappend names [$high getName] [$low getName]
    lassign [revision_source $high $low] source net
    lappend names [$net getName]
  }
  set_dont_touch $names
  return [expr {[llength $names] / 3}]
}

# Each bit's two cells beside the read-path cell that its net drives, so
# that a metal change rewires the bit over a few microns
proc place_revision_cells {} {
  set moves {}
  foreach entry [revision_cells] {
    lassign $entry bit high low
    lassign [revision_source $high $low] source net
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { set load $iterm ; break }
    }
    lassign [[$load getInst] getLocation] x y
    foreach inst [list $high $low] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend moves [list $bit [[$load getInst] getName] [[$load getMTerm] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $moves
}
