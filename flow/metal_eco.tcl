# =============================================================================
# metal_eco.tcl : a revision bit of the ID set in metal alone
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/revision.tcl

set base_dir   $pnr_dir
set pnr_dir    $::env(ECO_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir

read_db $base_dir/10_final.odb
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# The change
# -----------------------------------------------------------------------------

# Bits 7:4 of the ID are the all-layer revision and bits 3:0 the metal
# revision on it. Each bit that differs between the release's byte and the
# change's moves its net to the read path from one tie cell of its own to
# the other, and keeps its name and loads; the open net without loads moves
# the other way.
foreach name {ECO_RELEASE_REVISION ECO_CHANGE_REVISION} {
  if {![info exists ::env($name)] || ![regexp {^[0-9a-fA-F]{2}$} $::env($name)]} {
    error "metal_eco: $name is not two hex digits"
  }
}
set release_byte [expr {"0x$::env(ECO_RELEASE_REVISION)"}]
set change_byte  [expr {"0x$::env(ECO_CHANGE_REVISION)"}]
set revision_changes {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  if {(($release_byte ^ $change_byte) >> $bit) & 1} { lappend revision_changes $bit [expr {($change_byte >> $bit) & 1}] }
}
if {![llength $revision_changes]} { error "metal_eco: the release's and the change's revision bytes are equal" }

# The release layout's revision cells must give the release's byte
set wired 0
foreach entry [revision_cells] {
  lassign $entry bit high low
  if {[lindex [revision_source $high $low] 0] eq $high} { set wired [expr {$wired | (1 << $bit)}] }
}
if {$wired != $release_byte} {
  error [format "metal_eco: the layout's revision cells give 0x%02x, the release's byte is 0x%02x" $wired $release_byte]
}

set touched {}
set rewired {}
foreach {bit value} $revision_changes {
  lassign [lindex [revision_cells] [lsearch -index 0 -exact [revision_cells] $bit]] found high low
  if {$found ne $bit} { error "metal_eco: no revision bit $bit" }
  lassign [revision_source $high $low] source net
  set target [expr {$value ? $high : $low}]
  if {$source eq $target} { error "metal_eco: revision bit $bit already reads $value" }
  set open_net [[revision_output $target] getNet]
  if {$open_net ne "NULL" && ([llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]])} {
    error "metal_eco: [$target getName] already drives [$open_net getName]"
  }
  lappend rewired [list $bit $value $net $source $target $open_net]
  lappend touched $net
}

global_route -start_incremental
foreach entry $rewired {
  lassign $entry bit value net old new open_net
  foreach inst [list $old $new] { $inst setDoNotTouch 0 }
  $net setDoNotTouch 0

  # Synthesis left the open output on a net of its own, without loads: the
  # two cells swap nets, so that neither is left without a connection, which
  # the sign-off's goals count as a removed cell
  [revision_output $new] disconnect
  [revision_output $old] disconnect
  [revision_output $new] connect $net
  if {$open_net ne "NULL"} { [revision_output $old] connect $open_net }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach inst [list $old $new] { $inst setDoNotTouch 1 }
  $net setDoNotTouch 1
}
global_route -end_incremental

set handle [open $report_dir/11_metal_change.rpt w]
puts $handle "# Written by flow/metal_eco.tcl from $base_dir/10_final.odb"
puts $handle [format "%-4s %-6s %-28s %-40s %-40s" bit value net from_cell to_cell]
foreach entry $rewired {
  lassign $entry bit value net old new
  puts $handle [format "%-4s %-6s %-28s %-40s %-40s" $bit $value [$net getName] [$old getName] [$new getName]]
}
puts $handle ""
puts $handle [format "%-40s %-14s %10s %10s" cell master x_um y_um]
foreach entry $rewired {
  foreach inst [lrange $entry 3 4] {
    lassign [$inst getLocation] x y
    puts $handle [format "%-40s %-14s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts $handle ""
puts $handle "nets rerouted"
foreach net $touched { puts $handle "  [$net getName]" }
close $handle

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/11_metal_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1 {*}$tool_args(route) {*}$tool_args(metal_route)
check_antennas -report_file $report_dir/11_metal_antenna.rpt
drt::check_drc -output_file $report_dir/11_metal_check_drc.rpt

save_stage 10_final
