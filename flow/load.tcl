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
array set tool_args {design_repair {} cts {} route {} estimate {} stage_setup {} eco_hold {}}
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
    set_routing_layers -signal $::signal_layers
  }
}

# -----------------------------------------------------------------------------
# Modes and corners
# -----------------------------------------------------------------------------

# Every stage times both modes at both corners, so that hold is repaired in
# shift as well as in func. Behind the tree the port budgets count from the
# registers' mean clock arrival, which the constraints find only when
# clock_tree_built is set. Parasitics given by name (read_spef -name) time
# the scenes of that corner.
set timing_scenes {func_slow func_fast shift_slow shift_fast}

proc read_constraints {tree} {
  set ::clock_tree_built $tree
  read_sdc -mode func  constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
}

proc load_timing {{tree 0} {parasitics {}}} {
  global flow_dir layout_dont_use cell_lib bank_lib cell_lib_fast bank_lib_fast
  read_constraints $tree

  set slow [list $cell_lib $bank_lib]
  set fast [list $cell_lib_fast $bank_lib_fast]
  foreach {scene mode libraries corner} [list \
      func_slow  func  $slow slow \
      func_fast  func  $fast fast \
      shift_slow shift $slow slow \
      shift_fast shift $fast fast] {
    set spef {}
    if {[dict exists $parasitics $corner]} { set spef [list -spef [dict get $parasitics $corner]] }
    define_scene $scene -mode $mode -liberty $libraries {*}$spef
  }

  # The port delays count from the mean arrival of a register that the
  # constraints choose per corner, which only the scenes give: read again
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
  foreach mode {func shift} {
    set handle [open constraints/$mode.sdc]
    set found [regexp -all -inline -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} [read $handle]]
    close $handle
    if {[llength $found] != 2} { error "constraints/$mode.sdc: no single hold uncertainty of all clocks" }
    set_mode $mode
    set_clock_uncertainty -hold [expr {[lindex $found 1] + $extra}] $bank_clock_pins
  }
  set_mode func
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
  foreach corner {slow fast} {
    read_spef -name $corner $out_dir/$corner.spef
  }
  return {slow slow fast fast}
}

proc save_stage {stage} {
  global pnr_dir
  write_db      $pnr_dir/$stage.odb
  write_def     $pnr_dir/$stage.def
  write_verilog $pnr_dir/$stage.v
}
