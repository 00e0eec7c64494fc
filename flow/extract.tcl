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
# Cut resistance from the technology LEF
# -----------------------------------------------------------------------------

set handle [open $tech_lef]
set layer ""
set cuts {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type "" }
  if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type_name]} { set type $type_name }
  if {$layer ne "" && [info exists type] && $type eq "CUT" &&
      [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $handle
if {![dict size $cuts]} { error "no cut resistance found in $tech_lef" }
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "cut $layer $ohms ohm"
}

# -----------------------------------------------------------------------------
# Nominal extraction and the corners
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/typ.spef

proc scaled_copy {source target scale} {
  set input [open $source]
  set output [open $target w]
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT $scale PF"
      set replaced 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$replaced} { error "$source has no *C_UNIT 1 PF line" }
}

scaled_copy $out_dir/typ.spef $out_dir/slow.spef $rc_scale_slow
scaled_copy $out_dir/typ.spef $out_dir/fast.spef $rc_scale_fast
puts "extract: wrote typ, slow and fast parasitics of $def_file"
