# =============================================================================
# scan_stitch.tcl : six scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
load_design 4_global

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops and synchronizers
# -----------------------------------------------------------------------------

set scan_masters {}
foreach {plain scan} $scan_twins { lappend scan_masters $scan }

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
}

# A synchronizer's first stage must shift straight into its second stage,
# so that its output feeds that flop alone and never ends a chain. The pair
# is ordered as one unit at the place of the first stage.
array set second_of {}
array set is_second {}
foreach inst $flops {
  if {![string match $sync_first_stage [$inst getName]]} continue
  set output [[$inst findITerm Q] getNet]
  set next {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && $load in $flops} { lappend next $load }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops, expected one"
  }
  set second_of([$inst getName]) [lindex $next 0]
  set is_second([[lindex $next 0] getName]) 1
}
puts "scan: [llength $flops] flops, [array size second_of] synchronizer pairs"

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Bands of fixed height from south to north, west to east in even bands and
# east to west in odd ones, so that neighbours in a chain are near each other.
set band [expr {int($scan_band * $dbu)}]
proc band_key {x y} {
  global band
  set row [expr {$y / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# The registers behind one clock gate shift one after another. Behind the
# tree, gated clocks reach their registers later than the root's registers
# do, and a link between two clock groups needs hold cells in shift. Groups
# go in the order of their median point, their registers by location.
array set group {}
foreach inst $flops {
  if {[info exists is_second([$inst getName])]} continue
  lappend group([[[$inst findITerm CLK] getNet] getName]) $inst
}
set keyed_groups {}
foreach name [array names group] {
  set xs {}
  set ys {}
  set members {}
  foreach inst $group($name) {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend members [list {*}[band_key $x $y] $inst]
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  lappend keyed_groups [list {*}[band_key $x $y] $name $members]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed_groups]]] {
  foreach member [lindex $entry 3] {
    set inst [lindex $member 2]
    lappend order $inst
    if {[info exists second_of([$inst getName])]} { lappend order $second_of([$inst getName]) }
  }
}
puts "scan: [array size group] clock groups in the chains"

# Chains of equal length; a cut never falls between the two stages of a pair
set count [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  if {$end < $count && [info exists second_of([[lindex $order [expr {$end - 1}]] getName])]} { incr end }
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# Gate placed next to a flop: scan_en AND the given net, on a new net
proc scan_gate {block name net near} {
  global scan_gate_cell scan_enable_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm X] connect $output
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
  return $output
}

# The scan outputs are tied low in the RTL behind their port buffers. The gated
# end of each chain takes the place of the tie at the buffer's input.
proc drive_port {block port_name net} {
  set port_net [port_net $block $port_name]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "$port_name has no driver" }
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    [$block findBTerm $port_name] disconnect
    [$block findBTerm $port_name] connect $net
  }

  # A tie cell left without loads goes
  set iterms [$tie_net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tie_net
    }
  }
}

# Both ends of every chain pass an AND gate with scan_en, so in functional
# mode the chains are cut from the ports and no scan path is left untimed.
set scan_enable_net [port_net $block scan_en]
set index 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set previous [scan_gate $block "scan_in_gate_$index" [port_net $block "scan_in\[$index\]"] $first]
  foreach inst $chain {
    set scan_data [$inst findITerm $scan_data_pin]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }
  drive_port $block "scan_out\[$index\]" [scan_gate $block "scan_out_gate_$index" $previous $last]
  puts [format "scan: chain %d, %d flops, from %s to %s" $index [llength $chain] \
    [$first getName] [$last getName]]
  incr index
}

set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: chain lengths %s, spread %.2f%% of the longest" $lengths \
  [expr {100.0 * ($longest - $shortest) / $longest}]]

# Supply pins of the gates, and room for them in the rows
global_connect
detailed_placement

save_stage 5_stitch
