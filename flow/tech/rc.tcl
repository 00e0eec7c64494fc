# =============================================================================
# rc.tcl : wire estimates and extraction as sign-off makes it
# =============================================================================

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------


# Resistance of each cut layer as the kit's technology LEF gives it
proc kit_cut_resistance {} {
  set handle [open $::tech_lef]
  set cuts {}
  set layer ""
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> name]} {
      set type $name
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+} $line]} {
      set type ""
    }
  }
  close $handle
  return $cuts
}

# A stage database keeps the cut resistance that an earlier estimate set, so
# every session puts the kit's values back. Estimates and extraction price
# vias from them.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [kit_cut_resistance] {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc extract_signoff {spef_file} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef_file
}

# Sign-off scales only the capacitance at its slow and fast corners, through
# the capacitance unit of the nominal file.
proc write_corner_spef {nominal_file corner_file corner} {
  set scale [dict get [list typ 1.0 slow $::rc_scale_slow fast $::rc_scale_fast] $corner]
  set source [open $nominal_file]
  set target [open $corner_file w]
  set unit_found 0
  while {[gets $source line] >= 0} {
    if {!$unit_found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set unit_found 1
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$unit_found} { error "$nominal_file has no *C_UNIT line" }
}

# -----------------------------------------------------------------------------
# Estimates
# -----------------------------------------------------------------------------

set_cut_resistance

# The team's layout tool forecasts the extraction from its rules, through a
# hook. Without it, estimates take the fitted table, which rc_calibrate.py
# writes from a routed layout's extraction and whose first line names it.
if {[info exists ::tool_args(estimate)] && [llength $::tool_args(estimate)]} {
  {*}$::tool_args(estimate)
} else {
  set handle [open [file join [file dirname [info script]] rc.csv]]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match layer,* $line]} continue
    lassign [split $line ,] layer resistance capacitance
    switch -glob -- $layer {
      signal       { set_wire_rc -signal -resistance $resistance -capacitance $capacitance }
      clock        { set_wire_rc -clock  -resistance $resistance -capacitance $capacitance }
      clock_rule_* { }
      default      { set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance }
    }
  }
  close $handle
}
