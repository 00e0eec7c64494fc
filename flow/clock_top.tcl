# =============================================================================
# clock_top.tcl : designed top of the core clock tree and unit balance
# =============================================================================

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# The unit clock gates of the RTL, found by their instance name
proc unit_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::clock_gate_cells [[$inst getMaster] getName]] < 0} continue
    if {[string match $::unit_gate_pattern [string map {\\ {}} [$inst getName]]]} { lappend gates $inst }
  }
  if {![llength $gates]} { error "no unit clock gate matches $::unit_gate_pattern" }
  return $gates
}

proc is_clock_gate {inst} {
  expr {[lsearch -exact $::clock_gate_cells [[$inst getMaster] getName]] >= 0}
}

# Register and bank clock pins behind a net, through gates and buffers
proc clock_cone_pins {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![is_clock_gate $inst])} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_cone_pins [$output getNet]]
      }
    }
  }
  return $found
}

# Centre of a pin's shapes, in microns
proc pin_location {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Median point of a list of pins, in microns
proc median_point {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [median $xs] [median $ys]
}

proc place_at {inst point} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $point x y
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Unit gates beside their registers
# -----------------------------------------------------------------------------

# A unit gate goes to the median point of every register and bank clock pin
# behind it, through its leaf gates. Returns {gate pins distance} for each.
proc move_unit_gates {} {
  set moves {}
  foreach gate [unit_clock_gates] {
    set pins [clock_cone_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} { error "unit gate [$gate getName] clocks nothing" }
    set point [median_point $pins]
    lassign [pin_location [$gate findITerm CLK]] x0 y0
    lassign $point x y
    place_at $gate $point
    lappend moves [list [string map {\\ {}} [$gate getName]] [llength $pins] [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  return $moves
}

# -----------------------------------------------------------------------------
# Top of the tree
# -----------------------------------------------------------------------------

# A new clock cell and the clock net named after it, not yet connected
proc new_clock_buffer {master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $net setSigType CLOCK
  list $inst $net
}

# Instance and net names of a padding buffer are made from another name
proc pad_name {name} {
  string map {\\ {} [ _ ] _ . _} $name
}

# A clock cell on its own new net, placed at the given point
proc top_buffer {master name point} {
  lassign [new_clock_buffer $master $name] inst net
  [$inst findITerm X] connect $net
  place_at $inst $point
  return $inst
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Groups of at most the given size from a list of {x y item}, by distance:
# seeds spread from the point farthest from the mean, then ten rounds of
# nearest centre, the farthest members of a full group moving to the next
proc cluster_points {points count size} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set centres {}
  set reference [list $mean_x $mean_y]
  while {[llength $centres] < $count} {
    set best ""
    set best_distance -1
    foreach point $points {
      lassign $point x y
      set distance 1e12
      foreach centre [expr {[llength $centres] ? $centres : [list $reference]}] {
        lassign $centre cx cy
        set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$distance > $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lappend centres $best
  }

  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    set ranked {}
    foreach point $points {
      lassign $point x y
      set choices {}
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend choices [list [expr {abs($x - $cx) + abs($y - $cy)}] $index]
        incr index
      }
      lappend ranked [list [lsort -real -index 0 $choices] $point]
    }

    # Points with the strongest preference choose first
    set ranked [lsort -real -decreasing -command {apply {{a b} {
      set ga [expr {[lindex $a 0 1 0] - [lindex $a 0 0 0]}]
      set gb [expr {[lindex $b 0 1 0] - [lindex $b 0 0 0]}]
      expr {$ga < $gb ? -1 : ($ga > $gb ? 1 : 0)}
    }}} $ranked]
    foreach entry $ranked {
      lassign $entry choices point
      foreach choice $choices {
        set index [lindex $choice 1]
        if {[llength [lindex $groups $index]] < $size} {
          lset groups $index [concat [lindex $groups $index] [list $point]]
          break
        }
      }
    }
    set centres [lmap group $groups {
      if {![llength $group]} { continue }
      list [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 0 }]] / double([llength $group])}] \
           [expr {[tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / double([llength $group])}]
    }]
    set count [llength $centres]
  }
  return [lmap group $groups { if {![llength $group]} continue; set group }]
}

# The tree from the clock port to the unit gates, the free registers and
# the other loads of the port. A root buffer stands by the pin, a centre
# buffer at the mean of the branch buffers, and each branch buffer at the
# mean of its group of loads. The free registers and trunk-level gates get a
# buffer of their own at their median point, below which the tree builder
# builds. Returns the nets that the builder leaves as they are.
proc build_clock_top {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock top: $port is no port of the block" }
  set port_net [$bterm getNet]
  set gates [lmap gate [unit_clock_gates] { $gate getName }]

  set unit_pins {}
  set free_pins {}
  set other_pins {}
  foreach iterm [net_loads $port_net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[lsearch -exact $gates [$inst getName]] >= 0} {
      lappend unit_pins $iterm
    } elseif {[is_clock_gate $inst] || [$master isSequential] || [$master getType] eq "BLOCK"} {
      lappend free_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
  if {[llength $unit_pins] != [llength $gates]} {
    error "clock top: [llength $unit_pins] of [llength $gates] unit gates hang on $port"
  }

  # Free registers and trunk-level gates
  set sinks [concat $unit_pins $other_pins]
  if {[llength $free_pins]} {
    set free [top_buffer $::clock_top_free_buffer clkbuf_top_free [median_point $free_pins]]
    move_pins $free_pins [[$free findITerm X] getNet]
    [$free findITerm A] connect $port_net
    lappend sinks [$free findITerm A]
  }

  # Branch groups by place, each within the fanout and span limits
  set points [lmap iterm $sinks { concat [pin_location $iterm] [list $iterm] }]
  set count [expr {int(ceil([llength $points] / double($::clock_top_branch_loads)))}]
  while {1} {
    set groups [cluster_points $points $count $::clock_top_branch_loads]
    set widest 0.0
    foreach group $groups {
      set xs [lmap p $group { lindex $p 0 }]
      set ys [lmap p $group { lindex $p 1 }]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set widest [expr {max($widest, $span)}]
    }
    if {$widest <= $::clock_top_branch_span || $count >= $::clock_fanout_limit} break
    incr count
  }

  set branches {}
  set index 0
  foreach group $groups {
    set xs [lmap p $group { lindex $p 0 }]
    set ys [lmap p $group { lindex $p 1 }]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    set branch [top_buffer $::clock_top_branch_buffer clkbuf_top_branch_$index $point]
    move_pins [lmap p $group { lindex $p 2 }] [[$branch findITerm X] getNet]
    lappend branches $branch
    incr index
  }

  # Centre and root
  set xs [lmap b $branches { lindex [pin_location [$b findITerm A]] 0 }]
  set ys [lmap b $branches { lindex [pin_location [$b findITerm A]] 1 }]
  set centre_point [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                         [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  set centre [top_buffer $::clock_top_centre_buffer clkbuf_top_centre $centre_point]
  foreach branch $branches { [$branch findITerm A] connect [[$centre findITerm X] getNet] }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set root_point [list [expr {max([$box xMin], [$core xMin]) / double($dbu)}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set root [top_buffer $::clock_root_buffer clkbuf_top_root $root_point]
  [$root findITerm A] connect $port_net
  [$centre findITerm A] connect [[$root findITerm X] getNet]

  set top_cells [concat [list $root $centre] $branches]
  foreach inst $top_cells { set_dont_touch [get_cells [$inst getName]] }
  if {[info exists free]} { set_dont_touch [get_cells [$free getName]] }

  set ::clock_top_report {}
  foreach branch $branches {
    set net [[$branch findITerm X] getNet]
    lappend ::clock_top_report [list [$branch getName] [pin_location [$branch findITerm A]] \
      [lmap iterm [net_loads $net] { string map {\\ {}} [[$iterm getInst] getName] }]]
  }
  return [lmap inst $top_cells { [[$inst findITerm X] getNet] getName }]
}

# The top's cells are sized by the tree stage's slew rounds, like the others
proc release_clock_top {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_top_* [$inst getName]]} { unset_dont_touch [get_cells [$inst getName]] }
  }
}

# Padding buffers that drive only another padding buffer reach no register,
# so their nets take the trunk's routing rule before they are estimated
proc rule_trunk_nets {} {
  set rule [[ord::get_db_block] findNonDefaultRule $::clock_rule]
  foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $rule }
  }
}

# -----------------------------------------------------------------------------
# Balance of the units
# -----------------------------------------------------------------------------

# Mean clock arrival of the registers behind a cell's output, or of the
# banks where it clocks no register, in ns, in the functional mode at the
# slow corner
proc cone_arrival {inst} {
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set registers {}
  set banks {}
  foreach iterm [clock_cone_pins [$output getNet]] {
    set latency [sink_latency [get_pins [string map {\\ {}} [$iterm getName]]]]
    if {$latency eq ""} continue
    if {[[$iterm getInst] isBlock]} { lappend banks $latency } else { lappend registers $latency }
  }
  if {[llength $registers]} { return [mean $registers] }
  if {[llength $banks]} { return [mean $banks] }
  error "clock top: no clock arrival behind [$inst getName]"

}

# One padding buffer between a cell's output and all of its loads. The
# first drives the loads that the cell drove, and the later ones each go
# in at the cell's output, ahead of the last.
proc pad_clock_output {inst cell count} {
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set net [$output getNet]
  if {$count == 1} { set cell $::clock_pad_driver }
  lassign [new_clock_buffer $cell clkbuf_pad_${count}_[pad_name [$inst getName]]] pad pad_net
  move_pins [net_loads $net] $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# Padding buffers that stand behind a cell so far
proc clock_pads {name} {
  set block [ord::get_db_block]
  set base [pad_name $name]
  set count 0
  while {[$block findInst clkbuf_pad_[expr {$count + 1}]_$base] ne "NULL"} { incr count }
  return $count
}

# The last padding buffer behind a cell goes again
proc unpad_clock_output {inst count} {
  set pad [[ord::get_db_block] findInst clkbuf_pad_${count}_[pad_name [$inst getName]]]
  unpad_clock_loads [net_loads [[$pad findITerm X] getNet]]
}

# Clock arrival at a pin, mean of early and late, func at the slow corner
proc pin_arrival {name} {
  set latency [sink_latency [get_pins $name]]
  if {$latency eq ""} { error "clock top: no clock arrival at $name" }
  return $latency
}

# Each unit's registers, and the free registers, come to the latest unit's
# mean arrival within half a padding stage: padding buffers go behind the
# unit's gate, where they run only while the unit is clocked. The first
# round pads an early unit once, or twice where it lies far behind. The
# second padding buffer drives only the first, as every further one will,
# so its own delay is the stage that the later rounds fill up with;
# a unit that passes the target by over half a stage loses its last
# padding buffer again. Returns {name before after pads} for each cell.
proc balance_clock_units {cell rounds {stage 0.0}} {
  set cells [unit_clock_gates]
  set free [[ord::get_db_block] findInst clkbuf_top_free]
  if {$free ne "NULL"} { lappend cells $free }
  set names [lmap inst $cells { $inst getName }]
  set block [ord::get_db_block]

  estimate_parasitics -placement
  foreach name $names {
    dict set before $name [cone_arrival [$block findInst $name]]
    dict set pads $name [clock_pads $name]
    dict set first $name [dict get $pads $name]
  }
  set current $before
  set target [tcl::mathfunc::max {*}[dict values $before]]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach name $names {
      set inst [$block findInst $name]
      set deficit [expr {$target - [dict get $current $name]}]
      if {$name eq "clkbuf_top_free"} { set deficit [expr {$deficit - $::clock_port_lead}] }
      if {$round == 0 && $stage > 0.0} {
        set add [expr {int(floor($deficit / $stage + 0.5))}]
      } elseif {$round == 0} {
        set add [expr {$deficit > 2 * $::clock_balance_first ? 2 : ($deficit > $::clock_balance_first ? 1 : 0)}]
      } else {
        set add [expr {int(floor($deficit / $stage + 0.5))}]
      }
      for {set step 0} {$step < $add} {incr step} {
        dict incr pads $name
        pad_clock_output $inst $cell [dict get $pads $name]
        incr changed
      }
      if {$add < 0 && [dict get $pads $name] > 0} {
        unpad_clock_output $inst [dict get $pads $name]
        dict incr pads $name -1
        incr changed
      }
    }
    if {!$changed} break
    rule_trunk_nets
    estimate_parasitics -placement
    foreach name $names { dict set current $name [cone_arrival [$block findInst $name]] }

    # The stage from the second padding buffer, which drives the first
    if {$round == 0 && $stage == 0.0} {
      set delays {}
      foreach name $names {
        if {[dict get $pads $name] < 2} continue
        set base clkbuf_pad_2_[pad_name $name]
        lappend delays [expr {[pin_arrival $base/X] - [pin_arrival $base/A]}]
      }
      if {![llength $delays]} break
      set stage [mean $delays]
      set ::clock_pad_stage $stage
      puts [format "cts: a padding %s adds %.4f ns at the slow corner" $cell $stage]
      if {$stage <= 0.0} { error "clock top: padding adds no delay" }
    }
  }
  set result {}
  foreach name $names {
    lappend result [list [string map {\\ {}} $name] [dict get $before $name] [dict get $current $name] \
                      [expr {[dict get $pads $name] - [dict get $first $name]}]]
  }
  return $result
}

# -----------------------------------------------------------------------------
# Balance of the leaves
# -----------------------------------------------------------------------------

# Register clock pins of clk's tree, with the net that clocks each: banks,
# clock gates and the ring domain behind the test clock mux left out
proc clk_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    set inst [$iterm getInst]
    if {[$inst isBlock] || [is_clock_gate $inst]} continue
    set up $iterm
    set ring 0
    while {1} {
      set driver [[$up getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[string match $::clock_mux_pattern [string map {\\ {}} [$cell getName]]]} {
        set ring 1
        break
      }
      set up [$cell findITerm A]
      if {$up eq "NULL"} { set up [$cell findITerm CLK] }
      if {$up eq "NULL"} break
    }
    if {!$ring} { lappend found $iterm }
  }
  return $found
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# Padding buffers between a net's driver and the given loads of the net,
# named after the net; returns the net of the loads
proc pad_clock_loads {net_name iterms cell first count} {
  set name [pad_name $net_name]
  set target [[lindex $iterms 0] getNet]
  for {set step $first} {$step < $first + $count} {incr step} {
    lassign [new_clock_buffer $cell clkbuf_leafpad_${step}_$name] pad pad_net
    move_pins $iterms $pad_net
    [$pad findITerm A] connect $target
    [$pad findITerm X] connect $pad_net
    place_at $pad [median_point $iterms]
    set target $pad_net
  }
  return $target
}

# The last padding buffer before the given loads goes again
proc unpad_clock_loads {iterms} {
  set net [[lindex $iterms 0] getNet]
  set pad [[$net getFirstOutput] getInst]
  set input [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad
  move_pins $iterms $input
  odb::dbNet_destroy $net
  return $input
}

# A register whose data input an input port drives through buffers alone
proc captures_input_port {iterm} {
  set data [[$iterm getInst] findITerm D]
  if {$data eq "NULL"} { return 0 }
  set net [$data getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# The tree builder counts a clock gate's own delay short: behind one unit
# gate of trial t1 the registers on the gate's net came 0.41 ns before
# those behind a leaf gate at the slow corner, with the builder's delay
# buffers on the shorter branch. Each leaf net whose registers' mean
# arrival lies more than half a padding stage under the given percentile of
# all of clk's register arrivals gets padding buffers before its registers.
# The later rounds take each leaf's own measured step, add a buffer where
# the leaf still lies more than half a step early and take one away where
# it lies more than half a step late. Returns {nets pads target}.
proc balance_clock_leaves {cell share rounds stage} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set leaves {}
  set all {}
  foreach iterm [clk_register_pins] {
    set latency [sink_latency [get_pins [string map {\\ {}} [$iterm getName]]]]
    if {$latency eq ""} continue
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $latency]
    lappend all $latency
  }
  set target [percentile $all $share]

  # Each leaf: its registers, the net that names its pads, the padding
  # buffers, its mean arrival without them and now, and its own target
  set state {}
  set aims {}
  dict for {name entries} $leaves {
    set mean [mean [lmap entry $entries { lindex $entry 1 }]]
    set iterms [lmap entry $entries { lindex $entry 0 }]
    dict set state $name [list $iterms 0 $mean $mean]
    set aim $target
    foreach iterm $iterms {
      if {[captures_input_port $iterm]} { set aim [expr {$target - $::clock_port_lead}] }
    }
    dict set aims $name $aim
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    dict for {name leaf} $state {
      lassign $leaf iterms pads before now
      set step $stage
      if {$pads} { set step [expr {max(0.5 * $stage, ($now - $before) / $pads)}] }
      set deficit [expr {[dict get $aims $name] - $now}]
      if {$round == 0} {
        set add [expr {max(0, int(floor($deficit / $step + 0.5)))}]
      } elseif {$deficit > 0.5 * $step} {
        set add 1
      } elseif {$pads && -$deficit > 0.5 * $step} {
        set add -1
      } else {
        set add 0
      }
      if {$add > 0} {
        pad_clock_loads $name $iterms $cell [expr {$pads + 1}] $add
        dict set state $name [list $iterms [expr {$pads + $add}] $before $now]
        incr changed
      } elseif {$add < 0} {
        unpad_clock_loads $iterms
        dict set state $name [list $iterms [expr {$pads - 1}] $before $now]
        incr changed
      }
    }
    puts [format "cts: leaf balance round %d: %d leaf nets changed, target %.3f ns" $round $changed $target]
    if {!$changed} break
    rule_trunk_nets
    estimate_parasitics -placement
    dict for {name leaf} $state {
      lassign $leaf iterms pads before now
      if {!$pads} continue
      set now [mean [lmap iterm $iterms { sink_latency [get_pins [string map {\\ {}} [$iterm getName]]] }]]
      dict set state $name [list $iterms $pads $before $now]
    }
  }

  set nets 0
  set total 0
  dict for {name leaf} $state {
    set pads [lindex $leaf 1]
    if {$pads} { incr nets; incr total $pads }
  }
  return [list $nets $total $target]
}
