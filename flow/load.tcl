# =============================================================================
# load.tcl : libraries, design and timing set-up for every stage
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/tech/cells.tcl
source $flow_dir/settings.tcl
source $flow_dir/endpoint_slacks.tcl

# Options that only the team's router takes come from a hook kept with the
# tools, so that these scripts hold OpenROAD's commands alone.
array set tool_args {design_repair {} cts {} cts_leaves {} cts_skip {} route {} estimate {} stage_setup {}
                     stage_hold {} eco_hold {} signoff_timing {} metal_route {}}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

set pnr_dir build/pnr
file mkdir $pnr_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $bank_lib
read_liberty $cell_lib_fast
read_liberty $bank_lib_fast

# Start from the netlist, or from the database of an earlier stage
proc load_design {{stage ""}} {
  global tech_lef cell_lef bank_lef pnr_dir
  if {$stage eq ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $bank_lef
    read_verilog build/synth/sfdec.v
    link_design sfdec
  } else {
    read_db $pnr_dir/$stage.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_trunk_layers
  }
}

# -----------------------------------------------------------------------------
# Modes and corners
# -----------------------------------------------------------------------------

# Every stage times both modes at both corners, so that hold is repaired in
# shift as well as in func. Each scene has a constraint mode of its own,
# read from its mode's file, since behind the tree the port delays depend on
# the corner. Parasitics given by name (read_spef -name) time the scenes of
# that corner.
set timing_scenes {func_slow func_fast shift_slow shift_fast}
set scene_files   {func_slow func func_fast func shift_slow shift shift_fast shift}

# Behind the tree the port budgets count from the clock arrival at the
# register nearest the registers' mean, which the constraints choose from
# the scenes in view. Sign-off reads one mode at one corner a session, so
# each scene reads its file with itself alone in view: with every scene in
# view, the test clock mux let a ring register that clk reaches only in
# shift become clk's reference in func, where clk does not reach it, and
# the port delays lost the whole tree latency (run pins_a).
#
# Sign-off counts a port delay from its reference's late arrival for -max
# and its early arrival for -min, with no reconvergence credit; the layout
# tool counts an output's from the capture side's arrival with that credit,
# which read the output paths 0.17 ns apart at the slow corner. So each
# delay is set as a number, the budget with that arrival added at an input
# and taken off at an output, as sign-off times it at this corner.
proc read_constraints {tree} {
  set ::clock_tree_built $tree
  set ::port_references {}
  rename ::sta::scenes ::sta::every_scene
  rename ::set_input_delay ::flow_set_input_delay
  rename ::set_output_delay ::flow_set_output_delay
  proc ::set_input_delay {args} { port_delay input $args }
  proc ::set_output_delay {args} { port_delay output $args }
  try {
    foreach {scene file} $::scene_files {
      set ::constraint_scene $scene
      proc ::sta::scenes {} [list scene_in_view $scene]
      read_sdc -mode $scene constraints/$file.sdc
    }
  } finally {
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::flow_set_input_delay ::set_input_delay
    rename ::flow_set_output_delay ::set_output_delay
  }
  set_mode func_slow

  # The constraints asked for arrivals before they set the port loads, and
  # the nets keep the reduced models of that moment, so sign-off's
  # parasitics are read again, as sign-off reads them after its constraints
  dict for {corner file} $::signoff_parasitics { read_spef -name $corner $file }
}
set signoff_parasitics {}
set given_references {}

# The port delays are numbers from the clock arrivals of the parasitics in
# hand, so behind the tree a stage reads the constraints again once it has
# estimated its wires, and estimates again for the port loads that they set
proc estimate_with_port_delays {args} {
  estimate_parasitics {*}$args
  read_constraints 1
  estimate_parasitics {*}$args
}

# The scene whose constraints are read, once it exists; before the scenes
# are defined, the session's default
proc scene_in_view {name} {
  set scenes [sta::every_scene]
  set named [lmap scene $scenes { if {[$scene name] ne $name} continue; set scene }]
  expr {[llength $named] ? $named : $scenes}
}

# A port delay of the constraints, with its reference register's arrival at
# the scene being read taken into the number
proc port_delay {side arguments} {
  set command ::flow_set_${side}_delay
  if {[lsearch -exact $arguments -reference_pin] < 0} { return [$command {*}$arguments] }

  set flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock         { set clock [lindex $arguments [incr index]] }
      -reference_pin { set pin [lindex $arguments [incr index]] }
      default        { if {$word in $flags} { lappend options $word } else { lappend positional $word } }
    }
  }
  if {[llength $positional] != 2 || ![info exists clock]} {
    error "set_${side}_delay $arguments: expected a clock, one delay and the ports"
  }
  lassign $positional delay ports

  set scene $::constraint_scene
  if {[dict exists $::given_references $scene $clock]} {
    set pin [sta::find_pin [dict get $::given_references $scene $clock]]
  }
  set label [get_full_name $pin]
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
    error "$scene: the port delays of $clock count from $label, which $clock does not reach there"
  }
  dict set ::port_references $scene $clock [list $label $early $late]

  set limits [lmap limit {-max -min} { if {$limit ni $options} continue; set limit }]
  if {![llength $limits]} { set limits {-max -min} }
  set others [lmap option $options { if {$option in {-max -min}} continue; set option }]
  set sign [expr {$side eq "input" ? 1 : -1}]
  foreach limit $limits {
    set arrival [expr {$limit eq "-max" ? $late : $early}]
    $command -clock $clock $limit {*}$others [expr {$delay + $sign * $arrival}] $ports
  }
}

# The register that each scene's port delays count from, by clock, with its
# early and late arrival there
proc report_port_references {file} {
  set handle [open $file w]
  puts $handle [format "%-11s %-9s %9s %9s  %s" scene clock early late reference]
  foreach scene $::timing_scenes {
    if {![dict exists $::port_references $scene]} {
      puts $handle [format "%-11s %-9s %9s %9s  %s" $scene - - - "none, the clocks are ideal"]
      continue
    }
    dict for {clock reference} [dict get $::port_references $scene] {
      lassign $reference pin early late
      puts $handle [format "%-11s %-9s %9.4f %9.4f  %s" $scene $clock $early $late $pin]
    }
  }
  close $handle
}

proc load_timing {{tree 0} {parasitics {}}} {
  global flow_dir layout_dont_use cell_lib bank_lib cell_lib_fast bank_lib_fast
  read_constraints 0

  set slow [list $cell_lib $bank_lib]
  set fast [list $cell_lib_fast $bank_lib_fast]
  foreach {scene libraries corner} [list \
      func_slow  $slow slow \
      func_fast  $fast fast \
      shift_slow $slow slow \
      shift_fast $fast fast] {
    set spef {}
    if {[dict exists $parasitics $corner]} { set spef [list -spef [dict get $parasitics $corner]] }
    define_scene $scene -mode $scene -liberty $libraries {*}$spef
  }

  # The scenes give the arrivals that the port delays count from
  read_constraints $tree

  source $flow_dir/tech/rc.tcl
  set_dont_use $layout_dont_use
}

# -----------------------------------------------------------------------------
# Margins and reports
# -----------------------------------------------------------------------------

# Setup or hold slack that a stage keeps in hand for later stages and sign-off
proc stage_margin {stage {check setup}} {
  global flow_dir
  set handle [open $flow_dir/tech/margins.csv]
  set margin ""
  while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line ,] name kind value
    if {$name eq $stage && $kind eq $check} { set margin $value }
  }
  close $handle
  if {![string is double -strict $margin]} { error "margins.csv has no $check margin for $stage" }
  return $margin
}

# The bank macros' inputs lose more hold slack to the extraction than the
# logic does, through the long crossbar nets. A stage repairs them to their
# own margin by a larger hold uncertainty at the banks' clock pins, in its
# own session only; extra 0 puts back the constraints' value. The banks are
# the instances of the bank master, found in the database.
proc bank_instances {} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      lappend instances [sta::find_instance [$inst getName]]
    }
  }
  return $instances
}

proc bank_clock_pins {} {
  set instances [bank_instances]
  set pins [get_pins -quiet -of_objects $instances -filter "is_register_clock == 1"]
  if {![llength $instances] || [llength $pins] != [llength $instances]} {
    error "[llength $instances] instances of $::bank_master with [llength $pins] clock pins"
  }
  return $pins
}

proc set_bank_hold_margin {extra} {
  set bank_clock_pins [bank_clock_pins]
  foreach {scene file} $::scene_files {
    set handle [open constraints/$file.sdc]
    set found [regexp -all -inline -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} [read $handle]]
    close $handle
    if {[llength $found] != 2} { error "constraints/$file.sdc: no single hold uncertainty of all clocks" }
    set_mode $scene
    set_clock_uncertainty -hold [expr {[lindex $found 1] + $extra}] $bank_clock_pins
  }
  set_mode func_slow
}

# Worst setup and hold slack and setup TNS of each scene, in ns
proc report_scenes {file {margin 0}} {
  set handle [open $file w]
  puts $handle [format "%-12s %10s %10s %10s %10s" scene setup setup_net hold tns]
  foreach name $::timing_scenes {
    set scene [sta::find_scene $name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    puts $handle [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name $setup [expr {$setup - $margin}] $hold $tns]
  }
  puts $handle "setup_net is the setup slack less the stage margin of $margin ns"
  close $handle
}

# Routed parasitics as sign-off extracts them, from a DEF by plain OpenROAD,
# read under the names of their corners for load_timing
proc read_signoff_parasitics {def_file out_dir} {
  global flow_dir
  file mkdir $out_dir
  set log $out_dir/extract.log
  if {[catch {exec env EXTRACT_DEF=$def_file EXTRACT_DIR=$out_dir \
                openroad -exit -no_init -no_splash -threads $::threads $flow_dir/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def_file failed, see $log: $message"
  }
  set ::signoff_parasitics {}
  foreach corner {slow fast} {
    read_spef -name $corner $out_dir/$corner.spef
    dict set ::signoff_parasitics $corner $out_dir/$corner.spef
  }

  # Sign-off takes a gate's inputs one by one
  {*}$::tool_args(signoff_timing)
  return {slow slow fast fast}
}

# Sign-off's view of a routed layout: each mode at each corner timed in a
# session of its own, as sign-off reads it, from the same DEF and parasitics
proc fresh_timing {def_file rc_dir stage} {
  global flow_dir report_dir
  set ::env(FRESH_DEF)   $def_file
  set ::env(FRESH_STAGE) $stage
  set jobs {}
  foreach mode {func shift} {
    foreach corner {slow fast} { lappend jobs "$mode $corner $rc_dir/$corner.spef $report_dir/${stage}_${mode}_$corner" }
  }
  set run {FRESH_MODE=$0 FRESH_CORNER=$1 FRESH_SPEF=$2 FRESH_OUT=$3 openroad -exit -no_init -no_splash -threads 1 \
             "$4" > "$3.log" 2>&1 || { echo "fresh timing of $0 at $1 failed, see $3.log"; exit 255; }}
  if {[catch {exec printf "%s $flow_dir/fresh_timing.tcl\n" {*}$jobs | xargs -P 4 -L 1 sh -c $run} message]} {
    error "fresh timing of $def_file: $message"
  }
}

# The registers that the fresh sessions' constraints chose for the port
# delays: a stage that times the same files counts its port delays from them,
# since two registers equally near the mean can differ by a few picoseconds
# between early and late
proc use_fresh_references {stage} {
  global report_dir
  set ::given_references {}
  foreach {scene file} $::scene_files {
    set path $report_dir/${stage}_${scene}_references.txt
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      lassign $line clock pin
      if {[sta::find_pin $pin] eq "NULL" || [sta::find_pin $pin] eq ""} { error "$path: no pin $pin" }
      dict set ::given_references $scene $clock $pin
    }
    close $handle
    if {![dict exists $::given_references $scene]} { error "$path names no port reference" }
  }
}

# Sign-off's parasitics of a routed DEF, read under their corners' names,
# and the port references that fresh sessions in sign-off's order choose
proc read_signoff_view {def_file rc_dir stage} {
  set parasitics [read_signoff_parasitics $def_file $rc_dir]
  fresh_timing $def_file $rc_dir $stage
  use_fresh_references $stage
  return $parasitics
}

# Endpoint slacks of every scene, late and early, as one session times them
proc write_session_endpoints {session def_file} {
  global report_dir timing_scenes
  set slacks {}
  foreach scene $timing_scenes {
    foreach path_delay {max min} {
      set found [endpoint_slacks $scene $path_delay]
      write_endpoint_file $report_dir/${session}_${scene}_$path_delay.tsv $found $scene $path_delay $session $def_file
      dict set slacks $scene $path_delay $found
    }
  }
  return $slacks
}

# A session's endpoints against another's or sign-off's, within the bound of
# the spread check; the report goes beside the stage's
proc check_session_spread {session against file} {
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  if {[catch {exec $python scripts/session_spread.py $session {*}$against > $file 2>@1} message options]} {
    set code [dict get $options -errorcode]
    return [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
  }
  return 0
}

proc save_stage {stage} {
  global pnr_dir
  write_db      $pnr_dir/$stage.odb
  write_def     $pnr_dir/$stage.def
  write_verilog $pnr_dir/$stage.v
}
