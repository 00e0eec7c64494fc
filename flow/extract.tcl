# =============================================================================
# extract.tcl : routed parasitics as the sign-off command extracts them
# =============================================================================

# Runs in plain OpenROAD on a routed DEF and writes one SPEF a corner. The
# sign-off command extracts with the kit's rules, takes each cut layer's
# resistance from the technology LEF, and scales the capacitance of the
# nominal extraction at its slow and fast corners, so this does the same.

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl

set def_file $::env(EXTRACT_DEF)
set out_dir  $::env(EXTRACT_DIR)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $def_file

# -----------------------------------------------------------------------------
# Nominal extraction and the corners
# -----------------------------------------------------------------------------

# rc.tcl also sets up the estimates, which need the library's units
read_liberty $cell_lib
source $flow_dir/tech/rc.tcl
extract_signoff $out_dir/typ.spef
write_corner_spef $out_dir/typ.spef $out_dir/slow.spef slow
write_corner_spef $out_dir/typ.spef $out_dir/fast.spef fast
puts "extract: wrote typ, slow and fast parasitics of $def_file"
