# =============================================================================
# clock_split.tcl : repeaters, second drivers and larger cells for clock nets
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

# Cell inputs on a net
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Worst slew at a net's loads in the timing at hand, in ns
proc load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [get_pins [string map {\\ {}} [$iterm getName]]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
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

    # The copy is one more load on the driver's input net
    set input_net [[$inst findITerm A] getNet]
    if {[llength [net_loads $input_net]] >= $::clock_fanout_limit} continue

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

# Nets from a clock port to the first branch point of its tree: the port's
# net and each net after it that drives one tree buffer alone
proc clock_root_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "clock source $port is no port of the block" }
  set net [$bterm getNet]
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} break
    set net [[$inst findITerm X] getNet]
  }
  return $nets
}

# Place of a net's driver, the port or the driving cell, in microns
proc net_driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A root net longer than the segment, driver to load, gets repeaters of the
# given cell, evenly spaced on the line between them. They go in from the
# load back, each before the pin that it will drive. Returns
# {net length repeaters} for each net changed.
proc insert_root_repeaters {port segment cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set changes {}
  foreach net [clock_root_nets $port] {
    set loads [net_loads $net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    lassign [net_driver_location $net] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $segment)) - 1}]
    if {$count < 1} continue

    set net_name [$net getName]
    set repeaters {}
    for {set index $count} {$index >= 1} {incr index -1} {
      set share [expr {$index / double($count + 1)}]
      set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set load_pin [get_pins [string map {\\ {}} [$load getName]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
                    -buffer_name clkbuf_root_$port -net_name clknet_root_$port]

      # The tool adds a count of its own to new names, so each repeater
      # and its net are renamed by their place on the root
      set inst [$block findInst [get_full_name $buffer]]
      $inst rename clkbuf_root_${index}_$port
      [[$inst findITerm X] getNet] rename clknet_root_${index}_$port
      set load [$inst findITerm A]
      set repeaters [linsert $repeaters 0 $inst]
    }
    lappend changes [list $net_name $length $repeaters]
  }
  return $changes
}

# A cell of the tree that has no larger size (a clock gate, the test clock
# mux) and whose loads read over the given slew has its tree buffer loads
# taken one size down, where their own loads read under the given room.
# Returns {driver worst_ns buffer smaller} for each buffer.
proc lighten_clock_loads {limit room nets} {
  set found {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[lsearch -exact $::clock_buffers [[[$driver getInst] getMaster] getName]] >= 0} continue
    set worst [load_slew $net]
    if {$worst <= $limit} continue
    set buffers {}
    foreach iterm [net_loads $net] {
      set index [lsearch -exact $::clock_buffers [[[$iterm getInst] getMaster] getName]]
      if {$index >= 0 && $index < [llength $::clock_buffers] - 1} { lappend buffers [list [$iterm getInst] $index] }
    }
    foreach entry $buffers {
      lassign $entry inst index
      set output [[$inst findITerm X] getNet]
      if {[lindex [slow_clock_drivers $room [list $output]] 0] ne ""} continue
      lappend found [list [[$driver getInst] getName] $worst [$inst getName] [lindex $::clock_buffers [expr {$index + 1}]]]
    }
  }
  return $found
}

# A clock gate of one size that drives its registers itself, as a leaf of
# the tree, and whose loads read over the given slew gets the smallest tree
# buffer between it and them, beside it. The gate's own net then reaches no
# register and takes the trunk's rule. The buffer's name starts as the
# builder's do, so that the latency table counts its registers to the gate.
# Returns {gate worst_ns buffer} for each.
proc buffer_slow_leaf_gates {limit rule} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [lindex $::clock_buffers end]]
  set buffered {}
  foreach net [clock_leaf_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[lsearch -exact $::clock_gate_cells [[$gate getMaster] getName]] < 0} continue
    set worst [load_slew $net]
    if {$worst <= $limit} continue
    set loads [net_loads $net]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_[$gate getName]]
    set buffer_net [odb::dbNet_create $block [$net getName]_buffer]
    $buffer_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered [list [$gate getName] $worst [$buffer getName]]
  }
  return $buffered
}

# Each bank's clock gate takes its clock up to the given number of tree
# levels above the leaf buffer that the builder hung it on, so that the bank
# is clocked ahead of its command registers, from the highest of those nets
# that stays within the fanout limit with the gate on it and that a tree
# buffer drives: on a unit gate's own net the bank's gate read 0.341 ns of
# slew in trial t1. Returns {gate from_net to_net} for each gate moved.
proc tap_bank_clocks {levels fanout_limit} {
  set moves {}
  set banks [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    set inst
  }]
  foreach inst $banks {
    set gate [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$gate eq "NULL"} { error "[$inst getName] has no driver on its clock pin" }
    set clock_pin [[$gate getInst] findITerm CLK]
    set net [$clock_pin getNet]
    set from [$net getName]
    set target $net
    for {set level 0} {$level < $levels} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[lsearch -exact $::clock_buffers [[$buffer getMaster] getName]] < 0} break
      set net [[$buffer findITerm A] getNet]
      set above [$net getFirstOutput]
      if {$above eq "NULL" || [lsearch -exact $::clock_buffers [[[$above getInst] getMaster] getName]] < 0} break
      if {[llength [net_loads $net]] < $fanout_limit} { set target $net }
    }
    set net $target
    if {[$net getName] eq $from} continue
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    lappend moves [list [[$gate getInst] getName] $from [$net getName]]

    # A leaf buffer that clocked the bank's gate alone is left with no load,
    # and so is each buffer above it that drove only that one
    while {![llength [net_loads $old]]} {
      set driver [$old getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[lsearch -exact $::clock_buffers [[$buffer getMaster] getName]] < 0} break
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $above
    }
  }
  return $moves
}

# Slew limit of a mode's constraints on clock or data paths, in ns
proc sdc_slew_limit {mode path} {
  set handle [open constraints/$mode.sdc]
  set text [read $handle]
  close $handle
  if {![regexp "set_max_transition\\s+(\[0-9.\]+)\\s+-${path}_path" $text -> limit]} {
    error "constraints/$mode.sdc: no $path-path slew limit"
  }
  return $limit
}

proc clock_slew_limit {mode} { sdc_slew_limit $mode clock }
proc data_slew_limit {mode} { sdc_slew_limit $mode data }

# Input pins off the clock network whose slew in the timing at hand reads
# over the given value, as {pin slew_ns}
proc slow_data_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend found [list [get_full_name $pin] $slew] }
  }
  return $found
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
    set worst [load_slew $net]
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

# Tree buffers whose loads read over their level's aim at the slow corner
# take the next larger size, so that routing keeps the tree as built. Each
# aim is the limit less the most that a routed net of that level read over
# the tree stage's estimate at loads from 120 ps up (make
# measure-tree-estimate). A buffer taken a size down for a gate's sake is
# not sized up again.
set clock_lightened {}
proc size_clock_tree {rounds} {
  set slew_rounds 0
  while {$slew_rounds < $rounds} {
    set changed 0
    set slow_drivers [concat [slow_clock_drivers $::cts_slew_aim_trunk [clock_trunk_nets]] \
                        [slow_clock_drivers $::cts_slew_aim_leaf [clock_leaf_nets]]]
    foreach entry $slow_drivers {
      lassign $entry name worst larger
      if {$larger eq "" || [dict exists $::clock_lightened $name]} continue
      replace_cell $name $larger
      puts [format "cts: %s drives loads at %.4f ns, now %s" $name $worst $larger]
      incr changed
    }

    # A gate or the test clock mux over the trunk's aim drives tree buffers
    # that the builder sized for their own loads: in trial v3 the mux drove a
    # buf_16 at 0.178 ns whose two loads read 0.056 ns. Such a buffer takes
    # the next smaller size where its loads read under the aim less 50 ps.
    foreach entry [lighten_clock_loads $::cts_slew_aim_trunk [expr {$::cts_slew_aim_trunk - 0.050}] [clock_trunk_nets]] {
      lassign $entry driver worst name smaller
      replace_cell $name $smaller
      dict set ::clock_lightened $name 1
      puts [format "cts: %s drives loads at %.4f ns, %s now %s" $driver $worst $name $smaller]
      incr changed
    }

    # The kit's clock gate has one size: a leaf gate over the aim drives its
    # registers through a buffer. In trial a3 two such gates read 0.194 and
    # 0.198 ns here, where the leaves' routed excess reaches 12 ps.
    foreach entry [buffer_slow_leaf_gates $::cts_slew_aim_leaf $::clock_rule] {
      lassign $entry gate worst buffer
      puts [format "cts: %s drives loads at %.4f ns, %s takes them" $gate $worst $buffer]
      incr changed
    }
    if {!$changed} break
    detailed_placement
    global_connect
    estimate_with_port_delays -placement
    incr slew_rounds
  }
}
