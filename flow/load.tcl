# =============================================================================
# load.tcl : libraries, design and timing set-up for every stage
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/tech/cells.tcl
source $flow_dir/settings.tcl

set pnr_dir build/pnr
file mkdir $pnr_dir
set_thread_count $threads

read_liberty $cell_lib
read_liberty $bank_lib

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

# Timing at the slow corner with the functional constraints
proc load_timing {} {
  global flow_dir layout_dont_use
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
