# =============================================================================
# rc.tcl : wire resistance and capacitance for estimates
# =============================================================================

# Values and their sources are in rc.csv next to this file
set rc_table [file join [file dirname [info script]] rc.csv]
set handle [open $rc_table]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] layer resistance capacitance
  switch -glob -- $layer {
    signal  { set_wire_rc -signal -resistance $resistance -capacitance $capacitance }
    clock   { set_wire_rc -clock  -resistance $resistance -capacitance $capacitance }
    *Via*   { set_layer_rc -via $layer -resistance $resistance }
    default { set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance }
  }
}
close $handle
