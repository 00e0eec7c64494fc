# =============================================================================
# handoff_common.tcl : corner libraries and verdict lines of the hand-off
# =============================================================================

# Liberty of the cells and the banks at one corner
proc corner_libs {corner} {
  global kit_ref bank_master
  set cell_file [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set bank_file [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_file.lib \
       $kit_ref/sg13g2_sram/lib/${bank_master}_$bank_file.lib
}

# The hand-off netlist at one corner, with the kit's abstracts read first.
# The constraints' mean clock arrival leaves out the instances of macro
# masters, which it can find only in a session that has read them: without
# the abstracts it counts the banks' clock pins among the registers, and the
# port delays then count from another register than at sign-off (3.5 ps
# earlier in shift at the fast corner of release 1.1).
proc read_netlist {view_dir corner} {
  global tech_lef cell_lef bank_lef
  foreach lef [list $tech_lef $cell_lef $bank_lef] { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_verilog $view_dir/sfdec.v
  link_design sfdec
}

# One PASS or FAIL line a checked item
proc verdict {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
