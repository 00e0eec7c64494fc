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

# One PASS or FAIL line a checked item
proc verdict {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
