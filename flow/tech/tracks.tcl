# =============================================================================
# tracks.tcl : routing tracks on the cells' pin grid
# =============================================================================

# The technology LEF gives each layer one pitch, which would leave the
# cross-direction tracks off the cells' pins. The kit's track table puts every
# signal layer on the site width (0.48 um) across and the row step (0.42 um)
# along.
set track_table {}
set handle [open $kit_tracks]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4} continue
  lassign $line layer direction offset pitch
  dict set track_table $layer $direction [list $offset $pitch]
}
close $handle

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $track_table $layer X] || ![dict exists $track_table $layer Y]} {
    error "no tracks of $layer in $kit_tracks"
  }
  lassign [dict get $track_table $layer X] x_offset x_pitch
  lassign [dict get $track_table $layer Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# TopMetal1 keeps the technology LEF's pitch, because the table's 2.28 um is
# less than the layer's width plus spacing (1.64 + 1.64 um).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
