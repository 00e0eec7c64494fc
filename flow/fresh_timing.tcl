# =============================================================================
# fresh_timing.tcl : a routed layout timed as sign-off reads it
# =============================================================================

# One mode at one corner in a session of its own, in sign-off's order:
# libraries, layout, parasitics, constraints with the tree built, and the
# parasitics again once the constraints have set the port loads.
set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/endpoint_slacks.tcl

set def_file $::env(FRESH_DEF)
set spef     $::env(FRESH_SPEF)
set mode     $::env(FRESH_MODE)
set corner   $::env(FRESH_CORNER)
set prefix   $::env(FRESH_OUT)
set stage    $::env(FRESH_STAGE)

if {$corner eq "slow"} {
  read_liberty $cell_lib
  read_liberty $bank_lib
} else {
  read_liberty $cell_lib_fast
  read_liberty $bank_lib_fast
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $def_file
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# -----------------------------------------------------------------------------
# Port references and endpoints
# -----------------------------------------------------------------------------

# The register that each clock's port delays count from, as the constraints
# chose it in this session
write_sdc -digits 6 ${prefix}_constraints.sdc
set references {}
foreach {all clock pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
    [read [set handle [open ${prefix}_constraints.sdc]]]] {
  dict set references $clock $pin
}
close $handle
set handle [open ${prefix}_references.txt w]
dict for {clock pin} $references { puts $handle "$clock $pin" }
close $handle

set scene [lindex [sta::scenes] 0]
if {[info commands $scene] ne ""} { set scene [$scene name] }
foreach path_delay {max min} {
  write_endpoint_file ${prefix}_$path_delay.tsv [endpoint_slacks $scene $path_delay] ${mode}_$corner $path_delay \
    $stage $def_file
}
puts "fresh_timing: $mode at the $corner corner of $def_file"

# Paths into named pins, such as the registers of a change
if {[info exists ::env(FRESH_TO)]} {
  foreach path_delay {max min} {
    report_checks -path_delay $path_delay -to [get_pins $::env(FRESH_TO)] -group_path_count 4 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_to_$path_delay.rpt
  }
}
