# =============================================================================
# tree_estimate.tcl : slew, delay and span of every clock tree net
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/tech/kit.tcl

set def_file  $::env(TREE_DEF)
set spef_file $::env(TREE_SPEF)
set sdc_file  $::env(TREE_SDC)
set out_file  $::env(TREE_OUT)
set_thread_count [expr {[info exists ::env(TREE_THREADS)] ? $::env(TREE_THREADS) : 2}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_ref/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib
read_def $def_file

# Cells that a later step resized go back to the clock tree stage's, so that
# the routed wires are timed behind the same drivers as the estimate
if {[info exists ::env(TREE_SWAPS)]} {
  set handle [open $::env(TREE_SWAPS)]
  foreach line [split [read -nonewline $handle] \n] {
    lassign $line instance cell
    replace_cell [sta::find_instance $instance] [lindex [get_lib_cells */$cell] 0]
    puts "tree_estimate: $instance timed as $cell"
  }
  close $handle
}

# Ideal port budgets, as clock_slew.tcl reads the constraints. The port delays
# do not reach the clock tree.
set ::clock_tree_built 0
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated > $out_file.annotation

# -----------------------------------------------------------------------------
# Nets of the clock trees
# -----------------------------------------------------------------------------

# A net belongs to a tree when the timer finds a clock on one of its pins or
# the layout marks it as a clock net
set block [ord::get_db_block]
set tree_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { dict set tree_nets [get_full_name $net] 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set tree_nets [$net getName] 1 }
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

# -----------------------------------------------------------------------------
# Measures of one net
# -----------------------------------------------------------------------------

proc picoseconds {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Late delay of the slower edge between two pins, from the delay calculator
proc edge_delay {from to} {
  set worst ""
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      set delay [lindex [$edge arc_delays $arc] end]
      if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
  }
  return $worst
}

proc clock_names {pin} {
  if {![sta::is_clock $pin]} { return {} }
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Half perimeter of the pin centres in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[$net getName]: pin [$iterm getName] has no shape" }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.000 }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  format %.3f [expr {double($width + $height) / $dbu}]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set handle [open $out_file w]
puts $handle "# tree_estimate.tcl def $def_file spef $spef_file sdc $sdc_file"
puts $handle [join {net use clocks driver driver_cell loads diodes register_loads span_um worst_load
                    input_slew_ps slew_ps cell_delay_ps wire_delay_ps load_instances} \t]
set count 0
foreach name [lsort [dict keys $tree_nets]] {
  set net [get_nets $name]
  set db_net [$block findNet [string map {\\ ""} $name]]
  if {$db_net eq "NULL"} { set db_net [$block findNet $name] }
  if {$db_net eq "NULL"} { error "$name is not in the database" }

  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
                      [get_ports -quiet -of_objects $net -filter "direction==input"]]
  if {[llength $drivers] != 1} { error "$name has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  set port_driven [expr {[get_ports -quiet -of_objects $net -filter "direction==input"] ne ""}]

  # Loads, with the antenna diodes apart since they time as loads but are no sinks
  set loads {}
  set diodes 0
  set registers 0
  set load_instances {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set instance [$pin instance]
    if {[string match sg13g2_antenna* [get_name [get_property $instance liberty_cell]]]} {
      incr diodes
      continue
    }
    lappend loads $pin
    lappend load_instances [get_full_name $instance]
    if {[dict exists $register_pins [get_full_name $pin]]} { incr registers }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    lappend loads $port
    lappend load_instances port:[get_full_name $port]
  }
  if {![llength $loads]} { error "$name drives no load" }

  # Driver cell, or the SDC's driving cell behind a port
  if {$port_driven} {
    set driver_name port:[get_full_name $driver]
    set driver_cell port
    set driver_clocks {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq [get_full_name $driver]} { lappend driver_clocks [get_name $clock] }
      }
    }
  } else {
    set driver_name [get_full_name $driver]
    set driver_cell [get_name [get_property [$driver instance] liberty_cell]]
    set driver_clocks [clock_names $driver]
  }

  # Worst load by slew, and the driver's clocked inputs
  set worst ""
  set worst_slew ""
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst $pin
      set worst_slew $slew
    }
  }
  set input_slew "-"
  set cell_delay "-"
  if {!$port_driven} {
    foreach input [get_pins -of_objects [$driver instance] -filter "direction==input"] {
      set shared 0
      foreach clock [clock_names $input] { if {$clock in $driver_clocks} { set shared 1 } }
      if {!$shared} continue
      set delay [edge_delay $input $driver]
      if {$delay eq ""} continue
      if {$cell_delay eq "-" || $delay > $cell_delay} { set cell_delay $delay }
      set slew [get_property $input slew_max]
      if {$input_slew eq "-" || $slew > $input_slew} { set input_slew $slew }
    }
    if {$cell_delay ne "-"} {
      set cell_delay [picoseconds $cell_delay]
      set input_slew [format %.2f [expr {$input_slew * 1e3}]]
    }
  }
  set wire_delay [edge_delay $driver $worst]
  set wire_delay [expr {$wire_delay eq "" ? "-" : [picoseconds $wire_delay]}]

  set clocks [expr {[llength $driver_clocks] ? [join $driver_clocks ,] : "-"}]
  set fields [list $name [$db_net getSigType] $clocks $driver_name $driver_cell [llength $loads] $diodes \
                   $registers [net_span $db_net] [get_full_name $worst] $input_slew \
                   [format %.2f [expr {$worst_slew * 1e3}]] $cell_delay $wire_delay [join $load_instances ,]]
  puts $handle [join $fields \t]
  incr count
}
close $handle
puts "tree_estimate: $count clock tree nets written"
