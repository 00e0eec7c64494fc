# =============================================================================
# tree_groups.tcl : clock gates, their registers and hold cells
# =============================================================================

# Runs from the root of the checkout whose layout it reads, so that the
# flow's set-up, constraints and build/pnr are that checkout's own.
if {![file readable flow/load.tcl]} { error "tree_groups: run from a checkout's root, flow/load.tcl is missing" }
source flow/load.tcl

set stage   [expr {[info exists ::env(TREE_GROUPS_STAGE)] ? $::env(TREE_GROUPS_STAGE) : "10_final"}]
set out_dir $::env(TREE_GROUPS_OUT)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Layout and timing
# -----------------------------------------------------------------------------

load_design $stage

# The typical views are read beside the slow and fast ones of the flow
set typ_libraries {}
foreach library [list $cell_lib $bank_lib] {
  set typ_library [string map {slow_1p08V_125C typ_1p20V_25C} $library]
  if {$typ_library eq $library || ![file readable $typ_library]} { error "tree_groups: no typical view beside $library" }
  read_liberty $typ_library
  lappend typ_libraries $typ_library
}

# Extraction of the stage at each corner
foreach corner {slow typ fast} {
  set spef $pnr_dir/${stage}_$corner.spef
  if {![file readable $spef]} { error "tree_groups: $spef is missing" }
  read_spef -name $corner $spef
}

# The session sets up its own modes and scenes, so that it does not follow
# the stages' set-up. Port delays count from the clock here, which moves no
# clock arrival and no port list, and the clocks are propagated by hand.
set ::clock_tree_built 0
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach {scene mode libraries corner} [list \
    func_slow  func  [list $cell_lib $bank_lib]           slow \
    func_typ   func  $typ_libraries                       typ \
    func_fast  func  [list $cell_lib_fast $bank_lib_fast] fast \
    shift_fast shift [list $cell_lib_fast $bank_lib_fast] fast] {
  define_scene $scene -mode $mode -liberty $libraries -spef $corner
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

set latency_scenes {func_slow func_typ func_fast shift_fast}

# Database queries
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc liberty_cell {inst} {
  sta::find_liberty_cell [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set cell [liberty_cell $inst]
  expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] in $::clock_gate_cells}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [format %.2f [expr {$x / double($::dbu)}]] [format %.2f [expr {$y / double($::dbu)}]]
}

# Rising arrival midway between early and late, as the port constraints take
# a register's clock, in each scene; "-" where no clock reaches the pin
proc pin_latencies {pin_name} {
  set pin [sta::find_pin $pin_name]
  set values {}
  foreach scene $::latency_scenes {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend values [format %.6f [expr {($early + $late) / 2.0}]]
    } else {
      lappend values -
    }
  }
  return $values
}

# -----------------------------------------------------------------------------
# Clock network from each clock's port
# -----------------------------------------------------------------------------

# A node is a clock port or a cell of the network that is not a repeater: the
# clock gates and the test clock mux. Every sink, tree buffer and node below
# a node's output, up to the next node, belongs to it.
array set node_kind {}
array set node_parents {}
array set node_depth {}
array set node_buffers {}
array set node_direct {}
array set sink_node {}
array set sink_levels {}
set sink_order {}
set other_loads {}

proc walk_clock {net node levels} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [string map {\\ {}} [$iterm getName]]
    set direct [expr {$levels == 0}]

    if {[$inst isBlock]} {
      add_sink $pin_name $node macro $levels
    } elseif {[is_clock_gate $inst] || (![is_repeater $inst] && ![is_register_clock $pin_name])} {
      set child [plain_name $inst]
      lappend ::node_parents($child) "$node/[[$iterm getMTerm] getName]"
      if {$direct} { dict incr ::node_direct($node) gates }
      if {[info exists ::node_kind($child)]} {
        set ::node_depth($child) [expr {min($::node_depth($child), $::node_depth($node) + 1)}]
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK")} {
        lappend ::other_loads [list $node $pin_name]
        continue
      }
      set ::node_kind($child) [expr {[is_clock_gate $inst] ? "gate" : "cell"}]
      set ::node_depth($child) [expr {$::node_depth($node) + 1}]
      set ::node_buffers($child) 0
      set ::node_direct($child) {}
      walk_clock [$output getNet] $child 0
    } elseif {[is_repeater $inst]} {
      incr ::node_buffers($node)
      if {$direct} { dict incr ::node_direct($node) buffers }
      walk_clock [[output_iterm $inst] getNet] $node [expr {$levels + 1}]
    } else {
      add_sink $pin_name $node register $levels
    }
  }
}

proc is_register_clock {pin_name} {
  set pin [sta::find_pin $pin_name]
  expr {$pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]}
}

proc add_sink {pin_name node kind levels} {
  if {[info exists ::sink_node($pin_name)]} {
    error "tree_groups: $pin_name is reached from $::sink_node($pin_name) and from $node"
  }
  set ::sink_node($pin_name) [list $node $kind]
  set ::sink_levels($pin_name) $levels
  lappend ::sink_order $pin_name
  if {$levels == 0} { dict incr ::node_direct($node) [expr {$kind eq "macro" ? "macros" : "registers"}] }
}

# Walk from each clock port of either mode
foreach mode {func shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[info exists node_kind($port)]} continue
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { error "tree_groups: clock $port is no port of the block" }
      set node_kind($port) port
      set node_parents($port) {}
      set node_depth($port) 0
      set node_buffers($port) 0
      set node_direct($port) {}
      walk_clock [$bterm getNet] $port 0
    }
  }
}
set_mode func
if {![llength $sink_order]} { error "tree_groups: no clock sink found" }

# -----------------------------------------------------------------------------
# Enables of the clock gates
# -----------------------------------------------------------------------------

# The enable is followed back through repeaters to the cell that makes it, so
# that two gates on buffered copies of one signal show the same source. An
# odd count of inverters on the way makes the source's complement.
proc enable_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set step 0} {$step < 50} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      set name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [plain_name $net]}]
      return [list $name port $inverted {}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [plain_name [$input getNet]] }
      }
      return [list [plain_name $net] [plain_name $inst] $inverted $inputs]
    }
    if {[[liberty_cell $inst] is_inverter]} { set inverted [expr {!$inverted}] }
    set input {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { set input $candidate }
    }
    set net [$input getNet]
  }
  error "tree_groups: enable of [plain_name [$iterm getInst]] runs through 50 repeaters"
}

# Nodes with place, enable, counts and clock pin arrival
set handle [open $out_dir/nodes.tsv w]
puts $handle "# Generated by scripts/tree_groups.tcl from $pnr_dir/$stage.odb"
puts $handle [join {node kind master parents depth x_um y_um enable_net enable_source enable_driver enable_inverted
  enable_inputs buffers direct_registers direct_macros direct_buffers direct_gates
  clock_pin_slow clock_pin_typ clock_pin_fast clock_pin_shift_fast} \t]
set node_count 0
foreach node [lsort [array names node_kind]] {
  set master -
  set x -
  set y -
  set enable {- - - -}
  set enable_net -
  set clock_pin {- - - -}
  if {$node_kind($node) ne "port"} {
    set inst [$block findInst $node]
    set master [[$inst getMaster] getName]
    lassign [location $inst] x y
    set gate_pin [$inst findITerm GATE]
    if {$gate_pin ne "NULL"} {
      set enable_net [plain_name [$gate_pin getNet]]
      lassign [enable_source $gate_pin] source driver inverted inputs
      set enable [list $source $driver $inverted [expr {[llength $inputs] ? [join $inputs " "] : "-"}]]
    }
    if {[is_clock_gate $inst]} { set clock_pin [pin_latencies "$node/CLK"] }
  }
  set direct $node_direct($node)
  set counts {}
  foreach key {registers macros buffers gates} {
    lappend counts [expr {[dict exists $direct $key] ? [dict get $direct $key] : 0}]
  }
  set parents [expr {[llength $node_parents($node)] ? [join $node_parents($node) " "] : "-"}]
  puts $handle [join [list $node $node_kind($node) $master $parents $node_depth($node) $x $y $enable_net \
                        {*}$enable $node_buffers($node) {*}$counts {*}$clock_pin] \t]
  incr node_count
}
puts $handle "# end $node_count"
close $handle

# -----------------------------------------------------------------------------
# Sinks with place and latency
# -----------------------------------------------------------------------------

set handle [open $out_dir/sinks.tsv w]
puts $handle "# Generated by scripts/tree_groups.tcl from $pnr_dir/$stage.odb"
puts $handle [join {pin node kind levels x_um y_um clocks latency_slow latency_typ latency_fast latency_shift_fast} \t]
foreach pin_name $sink_order {
  lassign $sink_node($pin_name) node kind
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  lassign [location $inst] x y
  set clocks [lmap clock [get_property [sta::find_pin $pin_name] clocks] { get_name $clock }]
  puts $handle [join [list $pin_name $node $kind $sink_levels($pin_name) $x $y \
                        [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}] \
                        {*}[pin_latencies $pin_name]] \t]
}
foreach load $other_loads {
  puts $handle [join [list [lindex $load 1] [lindex $load 0] other - - - - - - - -] \t]
}
puts $handle "# end [expr {[llength $sink_order] + [llength $other_loads]}]"
close $handle

# -----------------------------------------------------------------------------
# Hold cells with the timing starts before them and the ends behind them
# -----------------------------------------------------------------------------

# Starts are register and bank clock pins and input ports. Ends are register
# data and reset pins, clock gate enables, bank inputs and output ports,
# whatever combinational logic lies between. Arcs that only the
# shift mode times count too, or a hold cell before a scan input has no end.
set handle [open $out_dir/holds.tsv w]
puts $handle "# Generated by scripts/tree_groups.tcl from $pnr_dir/$stage.odb"
puts $handle [join {cell master x_um y_um starts ends} \t]
set hold_count 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match hold* $name]} continue
  set output [output_iterm $inst]
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  if {$output eq "NULL" || $input eq "NULL"} { error "tree_groups: hold cell $name is no buffer" }
  set starts [lmap pin [get_fanin -to [sta::find_pin [string map {\\ {}} [$input getName]]] -startpoints_only -trace_arcs all] {
    get_full_name $pin
  }]
  set ends [lmap pin [get_fanout -from [sta::find_pin [string map {\\ {}} [$output getName]]] -endpoints_only -trace_arcs all] {
    get_full_name $pin
  }]
  lassign [location $inst] x y
  puts $handle [join [list $name [[$inst getMaster] getName] $x $y [expr {[llength $starts] ? [join $starts " "] : "-"}] \
                        [expr {[llength $ends] ? [join $ends " "] : "-"}]] \t]
  incr hold_count
}
puts $handle "# end $hold_count"
close $handle

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------

# The ports of each mode with an input or output delay, read back from the
# constraints as the timer holds them, and the registers that time against them
set handle [open $out_dir/ports.tsv w]
puts $handle "# Generated by scripts/tree_groups.tcl from $pnr_dir/$stage.odb"
puts $handle [join {mode clock direction port register_pin} \t]
set port_count 0
foreach mode {func shift} {
  set_mode $mode
  set written $out_dir/${mode}_written.sdc
  write_sdc -digits 6 $written
  set sdc [open $written]
  set text [read $sdc]
  close $sdc
  file delete $written
  set delays [regexp -all -inline -line \
    {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $text]
  if {![llength $delays]} { error "tree_groups: no port delay read back from the $mode constraints" }
  set port_objects {}
  foreach port_object [concat [all_inputs] [all_outputs]] {
    dict set port_objects [get_full_name $port_object] $port_object
  }
  set seen {}
  foreach {line direction clock ports} $delays {
    foreach port $ports {
      if {[dict exists $seen "$direction $clock $port"]} continue
      dict set seen "$direction $clock $port" 1
      if {![dict exists $port_objects $port]} { error "tree_groups: $mode constraints name no port $port" }
      set port_object [dict get $port_objects $port]
      if {$direction eq "input"} {
        set pins [get_fanout -from $port_object -endpoints_only]
      } else {
        set pins [get_fanin -to $port_object -startpoints_only]
      }
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        set split [string last / $pin_name]
        if {$split < 0} continue
        set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [$inst isBlock]} continue
        foreach iterm [$inst getITerms] {
          set clock_pin [string map {\\ {}} [$iterm getName]]
          if {![$iterm isInputSignal] || ![is_register_clock $clock_pin]} continue
          puts $handle [join [list $mode $clock $direction $port $clock_pin] \t]
          incr port_count
        }
      }
    }
  }
}
set_mode func
puts $handle "# end $port_count"
close $handle

puts "tree_groups: $node_count nodes, [llength $sink_order] sinks, [llength $other_loads] other loads,\
  $hold_count hold cells, $port_count port register rows in $out_dir"
