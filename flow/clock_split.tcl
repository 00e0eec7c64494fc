# =============================================================================
# clock_split.tcl : second drivers and larger cells for clock nets
# =============================================================================

# Half perimeter of a net's pins, in microns
proc net_span {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}
}

# A buffer of the tree whose net spans more than the given half perimeter
# gets a copy of itself beside it, on the same input. The loads are shared
# out from the farthest down, each to the driver with the shorter sum of
# distances so far, and the copy takes the farthest. Both drivers then see
# one input and drive about half the wire, so their branches keep the
# balance that the builder gave them; the farther half on the copy put the
# four branches of trial t3 48 ps apart at the typical corner. Returns
# {net span loads moved} for each net split.
proc split_wide_clock_nets {span_limit} {
  set block [ord::get_db_block]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[lsearch -exact $::clock_buffers [$master getName]] < 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set span [net_span $net]
    if {$span <= $span_limit || [llength $loads] < 2} continue

    # Loads from the farthest down, each to the lighter driver
    lassign [$inst getLocation] x0 y0
    set ranked {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
    }
    set far {}
    set far_sum 0
    set near_sum 0
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
      if {$far_sum <= $near_sum} {
        lappend far $entry
        incr far_sum [lindex $entry 0]
      } else {
        incr near_sum [lindex $entry 0]
      }
    }

    set clone [odb::dbInst_create $block $master [$inst getName]_split]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $split_net setNonDefaultRule $rule }
    [$clone findITerm X] connect $split_net
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $split_net
    }
    $clone setLocation $x0 $y0
    $clone setPlacementStatus PLACED
    lappend splits [list [$net getName] $span [llength $loads] [llength $far]]
  }
  return $splits
}

# Clock-path slew limit of a mode's constraints, in ns
proc clock_slew_limit {mode} {
  set handle [open constraints/$mode.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> limit]} {
    error "constraints/$mode.sdc: no clock-path slew limit"
  }
  return $limit
}

# Tree buffers whose loads read over the limit in the timing at hand, each
# with the next larger buffer of the tree, or none where it is the largest.
# Returns {instance worst_ns master} for each.
proc slow_clock_drivers {limit {nets {}}} {
  set found {}
  if {![llength $nets]} { set nets [[ord::get_db_block] getNets] }
  foreach net $nets {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set index [lsearch -exact $::clock_buffers [[$inst getMaster] getName]]
    if {$index < 0} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [string map {\\ {}} [$iterm getName]]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $limit} continue
    set larger [expr {$index > 0 ? [lindex $::clock_buffers [expr {$index - 1}]] : ""}]
    lappend found [list [$inst getName] $worst $larger]
  }
  return $found
}

# Nets of the clock trees that reach no register or bank clock pin: the
# root, the trunk and the nets into clock gates and the test clock mux
proc clock_trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[lsearch -exact $::clock_gate_cells [$master getName]] >= 0} continue
      if {[$master isSequential] || [$master getType] eq "BLOCK"} {
        set leaf 1
        break
      }
    }
    if {!$leaf} { lappend found $net }
  }
  return $found
}

# Clock nets that reach a register or bank clock pin
proc clock_leaf_nets {} {
  set trunk {}
  foreach net [clock_trunk_nets] { dict set trunk $net 1 }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $trunk $net]} { lappend found $net }
  }
  return $found
}

# Slew at every pin of the clock trees, the worst of the scenes in view,
# against its level's aim and the limit; a pin over the limit stops the stage
proc report_clock_pin_slews {file trunk_aim leaf_aim limit} {
  set pins {}
  foreach {level nets aim} [list trunk [clock_trunk_nets] $trunk_aim leaf [clock_leaf_nets] $leaf_aim] {
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [get_pins [string map {\\ {}} [$iterm getName]]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend pins [list [$iterm getName] [$net getName] $level $slew $aim]
      }
    }
  }
  set pins [lsort -real -decreasing -index 3 $pins]
  set over_aim 0
  set over_limit 0
  foreach entry $pins {
    lassign $entry pin net level slew aim
    if {$slew > $aim} { incr over_aim }
    if {$slew > $limit} { incr over_limit }
  }
  set handle [open $file w]
  lassign [lindex $pins 0] worst_pin worst_net worst_level worst
  puts $handle [format "pins %d worst %.4f ns at %s (%s net %s) aims %.3f trunk %.3f leaf limit %.3f over_aim %d over_limit %d" \
                  [llength $pins] $worst $worst_pin $worst_level $worst_net $trunk_aim $leaf_aim $limit $over_aim $over_limit]
  puts $handle "pin\tnet\tlevel\tslew_ns\taim_ns"
  foreach entry $pins { puts $handle [join $entry \t] }
  close $handle
  puts [format "cts: worst clock pin slew %.4f ns at %s, %d pins over their aim" $worst $worst_pin $over_aim]
  if {$over_limit} { error "$over_limit clock tree pins over the slew limit of $limit ns, see $file" }
}
