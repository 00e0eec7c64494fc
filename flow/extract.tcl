# =============================================================================
# extract.tcl : routed parasitics as the sign-off command extracts them
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/tech/kit.tcl
source $flow_dir/settings.tcl

# Routed DEF and SPEF folder from the environment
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

# As the sign-off command extracts: the kit's rules and cut resistances, and
# the nominal capacitance scaled at the slow and fast corners
extract_signoff $out_dir/typ.spef
write_corner_spef $out_dir/typ.spef $out_dir/slow.spef slow
write_corner_spef $out_dir/typ.spef $out_dir/fast.spef fast
puts "extract: wrote typ, slow and fast parasitics of $def_file"
