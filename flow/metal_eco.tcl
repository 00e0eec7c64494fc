# =============================================================================
# metal_eco.tcl : layout revision 1 of the ID register in metal alone
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set base_dir   $pnr_dir
set pnr_dir    $::env(ECO_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $base_dir/10_final.odb
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# The change
# -----------------------------------------------------------------------------

# Bits 7:0 of the ID read the layout revision. Revision 1 sets bit 0, which
# the netlist reads as 0 from every cell. The ring's read register of bit 0
# gets the ID's own select term ORed into its D input, through a spare NOR
# gate and inverter.
set id_value      0x5FDEC100
set revision_bits {0}
set id_only_bits  {25 26 27 28 29 30 31}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "metal_eco: no net $name" }
  return $net
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $drivers] != 1} { error "metal_eco: [$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal_eco: [$inst getName]/$pin is open" }
  return $net
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Read register of a bit: the flip-flop that drives the bit's net
proc read_register {bit} {
  set inst [[driver_of [net_named "u_ring.read_data\\\[$bit\\\]"]] getInst]
  if {![[$inst getMaster] isSequential]} { error "metal_eco: read_data\[$bit\] is not driven by a register" }
  return $inst
}

# A term as its gate and the gate's inputs, buffers followed back to the net
# that they copy, so that a gate's copies read as one term
proc term_of {net} {
  set gate [[driver_of $net] getInst]
  set master [[$gate getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return [term_of [pin_net $gate A]] }
  set inputs [lmap iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    list [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }]
  return [list $master [lsort $inputs]]
}

# The ID select term. The upper bits of the read value belong to the ID
# alone, so each of their read registers takes D = hold AND Q OR select
# (an a21o with its own Q on A2) where the ID holds a 1, and D = hold AND Q
# where it holds a 0. The select nets of the 1 bits are one term, through
# buffers and copies of its gate at most.
set select_nets {}
set select_term ""
foreach bit $id_only_bits {
  set register [read_register $bit]
  set gate     [[driver_of [pin_net $register D]] getInst]
  set master   [[$gate getMaster] getName]
  set own      [[[$register findITerm Q] getNet] getName]
  if {($id_value >> $bit) & 1} {
    if {![string match sg13g2_a21o_* $master] || [[pin_net $gate A2] getName] ne $own} {
      error "metal_eco: read_data\[$bit\] is loaded through $master, not hold AND Q OR select"
    }
    set select [pin_net $gate B1]
    set term   [term_of $select]
    if {$select_term eq ""} { set select_term $term }
    if {$term ne $select_term} { error "metal_eco: ID bits select from $term and $select_term" }
    lappend select_nets $select
  } else {
    if {![string match sg13g2_and2_* $master] || $own ni [list [[pin_net $gate A] getName] [[pin_net $gate B] getName]]} {
      error "metal_eco: read_data\[$bit\] holds 0 through $master, not hold AND Q"
    }
  }
}
set select_nets [lsort -unique $select_nets]
puts "metal_eco: ID select term [join [lmap net $select_nets { $net getName }] {, }] ($select_term)"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The sets and their cells from the placement stage's spare report
proc spare_cells {report} {
  set cells {}
  set handle [open $report]
  set in_cells 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^cell\s+master} $line]} { set in_cells 1; continue }
    if {!$in_cells || [llength $line] != 5} continue
    lassign $line name master x y
    if {[$::block findInst $name] eq "NULL"} { error "metal_eco: spare $name of the report is not in the layout" }
    dict set cells $name [list $master $x $y]
  }
  close $handle
  if {![dict size $cells]} { error "metal_eco: $report lists no spare cell" }
  return $cells
}
set spares [spare_cells $base_dir/reports/6_place_spares.rpt]

proc spare_of {set_name kind} {
  foreach name [lsort [dict keys $::spares ${set_name}_${kind}_*]] { return [$::block findInst $name] }
  error "metal_eco: set $set_name has no $kind"
}

# The set whose NOR gate gives the least added wire: from the bit's old D
# driver and the nearest copy of the select term into the gate, and from the
# gate's inverter to the register
set changes {}
set added   {}
foreach bit $revision_bits {
  set register [read_register $bit]
  set load_net [pin_net $register D]
  set sink     [location [$register findITerm D]]
  set source   [location [driver_of $load_net]]
  set best {}
  foreach set_name [lsort -unique [lmap name [dict keys $spares] { join [lrange [split $name _] 0 1] _ }]] {
    set gate     [location [[spare_of $set_name nor2] findITerm Y]]
    set inverter [location [[spare_of $set_name inv] findITerm Y]]
    foreach select $select_nets {
      set from_select [distance [location [driver_of $select]] $gate]
      set wires [list [distance $source $gate] $from_select [distance $inverter $sink]]
      set total [expr [join $wires +]]
      if {![llength $best] || $total < [lindex $best 0]} { set best [list $total $set_name $select $wires] }
    }
  }
  lassign $best total set_name select wires
  foreach wire $wires {
    if {$wire > $spare_reach} { error "metal_eco: set $set_name needs a wire of $wire um, beyond the reach" }
  }
  lappend changes $bit $register $load_net $select $set_name
  dict set added $bit $wires
  puts [format "metal_eco: bit %d from set %s, added wires %s um" $bit $set_name \
    [join [lmap wire $wires { format %.1f $wire }] {, }]]
}

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

global_route -start_incremental

set touched {}
set taken   {}
foreach {bit register load_net select set_name} $changes {
  set nor     [spare_of $set_name nor2]
  set inverter [spare_of $set_name inv]
  foreach inst [list $nor $inverter] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
    }
    $inst setDoNotTouch 0
    lappend taken $inst
  }
  foreach net [concat $touched [list $load_net $select]] { $net setDoNotTouch 0 }

  set low  [odb::dbNet_create $block eco_id_revision_${bit}_n]
  set high [odb::dbNet_create $block eco_id_revision_${bit}]
  foreach iterm [list [$nor findITerm A] [$nor findITerm B] [$inverter findITerm A] [$register findITerm D]] {
    $iterm disconnect
  }
  [$nor findITerm A] connect $load_net
  [$nor findITerm B] connect $select
  [$nor findITerm Y] connect $low
  [$inverter findITerm A] connect $low
  [$inverter findITerm Y] connect $high
  [$register findITerm D] connect $high
  lappend touched $load_net $select $low $high
}

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $taken { $inst setDoNotTouch 1 }

global_route -end_incremental

set handle [open $report_dir/11_metal_change.rpt w]
puts $handle "# Written by flow/metal_eco.tcl from $base_dir/10_final.odb"
puts $handle "ID select term [join [lmap net $select_nets { $net getName }] {, }] ($select_term)"
foreach {bit register load_net select set_name} $changes {
  puts $handle "bit $bit register [$register getName] old D net [$load_net getName] select [$select getName] set $set_name"
  puts $handle "added wires [join [lmap wire [dict get $added $bit] { format %.1f $wire }] {, }] um (old D driver to NOR,\
    select to NOR, inverter to register)"
}
puts $handle ""
puts $handle [format "%-22s %-18s %10s %10s" cell master x_um y_um]
foreach inst $taken {
  lassign [$inst getLocation] x y
  puts $handle [format "%-22s %-18s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $handle ""
puts $handle "nets rerouted"
foreach net $touched { puts $handle "  [$net getName]" }
close $handle

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/11_metal_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route) {*}$tool_args(metal_route)
check_antennas -report_file $report_dir/11_metal_antenna.rpt
drt::check_drc -output_file $report_dir/11_metal_check_drc.rpt

save_stage 10_final
