# =============================================================================
# handoff.tcl : abstract, netlist, parasitics and timing views
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl
set_thread_count $threads

set view_dir  $::env(HANDOFF_DIR)
set step      $::env(HANDOFF_STEP)
set pnr_dir   build/pnr
set corners   {slow typ fast}
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $view_dir

# Liberty of the cells and the banks at one corner
proc corner_libs {corner} {
  global kit_ref bank_master
  set cell_file [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set bank_file [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_file.lib \
       $kit_ref/sg13g2_sram/lib/${bank_master}_$bank_file.lib
}

# -----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints as read
# -----------------------------------------------------------------------------

if {$step eq "views"} {
  foreach lib [corner_libs slow] { read_liberty $lib }
  read_db $pnr_dir/10_final.odb

  write_abstract_lef $view_dir/sfdec.lef
  write_verilog $view_dir/sfdec.v

  # The kit's rules hold one model, so every corner's file carries the same
  # RC. The top applies its own RC corners.
  extract_parasitics -ext_model_file $kit_rules
  foreach corner $corners {
    write_spef $view_dir/sfdec_$corner.spef
  }
  read_spef $view_dir/sfdec_slow.spef

  # The port budgets count from the mean clock arrival of the routed tree
  set ::clock_tree_built 1
  read_sdc constraints/$::env(HANDOFF_MODE).sdc
  write_sdc -digits 4 $view_dir/sfdec_$::env(HANDOFF_MODE).sdc
}

# -----------------------------------------------------------------------------
# Constraints of one more mode
# -----------------------------------------------------------------------------

if {$step eq "sdc"} {
  foreach lib [corner_libs slow] { read_liberty $lib }
  read_db $pnr_dir/10_final.odb
  read_spef $view_dir/sfdec_slow.spef
  set ::clock_tree_built 1
  read_sdc constraints/$::env(HANDOFF_MODE).sdc
  write_sdc -digits 4 $view_dir/sfdec_$::env(HANDOFF_MODE).sdc
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output. The SDC comes without set_driving_cell, which would
# otherwise add the driver's delay to every arc.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_db $pnr_dir/10_final.odb
  read_spef $view_dir/sfdec_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name sfdec_$corner -cell_name sfdec $view_dir/sfdec_$corner.lib
}
