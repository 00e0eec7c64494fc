# =============================================================================
# load.tcl : libraries, design and timing set-up for every stage
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/tech/cells.tcl
source $flow_dir/settings.tcl

# Options that only the team's router takes come from a hook kept with the
# tools, so that these scripts hold OpenROAD's commands alone.
array set tool_args {design_repair {} cts {} route {}}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

set pnr_dir build/pnr
file mkdir $pnr_dir
set_thread_count $threads

# Setup is timed at the slow corner and hold at both, so every stage loads
# the slow and the fast views of the cells and the banks.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner slow $bank_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $bank_lib_fast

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

# Timing with the functional constraints. Behind the tree the port budgets
# count from the registers' mean clock arrival, which the constraints find
# only when clock_tree_built is set.
proc load_timing {{tree 0}} {
  global flow_dir layout_dont_use
  set ::clock_tree_built $tree
  read_sdc constraints/func.sdc
  source $flow_dir/tech/rc.tcl
  set_dont_use $layout_dont_use
}

proc save_stage {stage} {
  global pnr_dir
  write_db      $pnr_dir/$stage.odb
  write_def     $pnr_dir/$stage.def
  write_verilog $pnr_dir/$stage.v
}
