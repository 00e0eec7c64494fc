# =============================================================================
# floorplan.tcl : outline, banks, keep-out and pins
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/revision.tcl
load_design

# The revision cells and their nets stay as synthesis wired them
puts "floorplan: [keep_revision_cells] revision bits kept"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set site_width  0.48
set row_height  3.78

# -----------------------------------------------------------------------------
# Area to place
# -----------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them
# before placement.
array set twin $scan_twins
set banks {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
    continue
  }
  if {[info exists twin([$master getName])]} {
    set master [[ord::get_db] findMaster $twin([$master getName])]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $banks] != 8} {
  error "expected 8 banks of $bank_master, found [llength $banks]"
}
set bank_master_obj [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master_obj getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master_obj getHeight] / double($dbu)}]
set bank_area   [expr {8 * $bank_width * $bank_height}]
set usable_area [expr {($cell_area + $bank_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, usable core %.0f um2" \
  $cell_area $bank_area $usable_area]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core is the die less the margins; the keep-out is cut from the die's
# north-east corner and counts against the core where they overlap.
proc snap {value step} { expr {round($value / $step) * $step} }

proc outline_for {die_height} {
  global aspect_ratio core_space_x core_space_y keepout_width keepout_height site_width row_height
  set rows  [expr {int(round(($die_height - 2 * $core_space_y) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $core_space_y}]
  set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $core_space_x) / $site_width))}]
  set die_width [expr {$sites * $site_width + 2 * $core_space_x}]
  set keepout_x [expr {$core_space_x + [snap [expr {(1.0 - $keepout_width) * $die_width - $core_space_x}] $site_width]}]
  set keepout_y [expr {$core_space_y + [snap [expr {(1.0 - $keepout_height) * $die_height - $core_space_y}] $row_height]}]
  set core_area [expr {$rows * $row_height * $sites * $site_width}]
  set cut_area  [expr {($die_width - $core_space_x - $keepout_x) * ($die_height - $core_space_y - $keepout_y)}]
  return [list $rows $sites $die_width $die_height $keepout_x $keepout_y [expr {$core_area - $cut_area}]]
}

# Smallest outline that holds the netlist at the target utilization, unless
# the outline was fixed at RTL freeze
set low 100.0
set high 10000.0
while {$high - $low > 0.5 * $row_height} {
  set middle [expr {($low + $high) / 2}]
  if {[lindex [outline_for $middle] end] < $usable_area} { set low $middle } else { set high $middle }
}
if {$frozen_height > 0} {
  set high $frozen_height
}
lassign [outline_for $high] rows sites die_width die_height keepout_x keepout_y usable
puts [format "floorplan: die %.2f x %.2f um, %d rows of %d sites, keep-out from (%.2f, %.2f), utilization %.2f%%" \
  $die_width $die_height $rows $sites $keepout_x $keepout_y [expr {100.0 * ($cell_area + $bank_area) / $usable}]]

initialize_floorplan -site $place_site -rows $rows -sites $sites \
  -core_space [list $core_space_y $core_space_y $core_space_x $core_space_x]
source $flow_dir/tech/tracks.tcl
set_routing_layers -signal $signal_layers

set core_x0 $core_space_x
set core_y0 $core_space_y
set core_x1 [expr {$die_width - $core_space_x}]
set core_y1 [expr {$die_height - $core_space_y}]

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# Each bank has its pins on its south edge in R0. The south row is mirrored
# (MX) and the north row and bank 7 are not, so every pin edge faces the band
# of logic between the rows.
foreach inst $banks {
  if {![regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "bank [$inst getName] has no index in its name"
  }
  set bank($index) $inst
}

set south_gap [expr {($core_x1 - $core_x0 - 4 * $bank_width - $bank_gap_ring) / 2.0}]
if {$south_gap < 0} {
  error [format "south row does not fit: %.1f um between banks" $south_gap]
}
set north_gap [expr {($keepout_x - $bank_halo - $core_x0 - 3 * $bank_width) / 2.0}]
if {$north_gap < 0} {
  error [format "north row does not fit west of the keep-out: %.1f um between banks" $north_gap]
}

set south_x [list $core_x0 \
  [expr {$core_x0 + $bank_width + $south_gap}] \
  [expr {$core_x0 + 2 * $bank_width + $south_gap + $bank_gap_ring}] \
  [expr {$core_x1 - $bank_width}]]
set north_y [expr {$core_y1 - $bank_height}]

foreach index {0 1 2 3} {
  set placement($index) [list [lindex $south_x $index] $core_y0 MX]
}
foreach index {4 5 6} {
  set x [expr {$core_x0 + ($index - 4) * ($bank_width + $north_gap)}]
  set placement($index) [list $x $north_y R0]
}
set placement(7) [list [expr {$core_x1 - $bank_width}] [expr {$keepout_y - $bank_height}] R0]

foreach index {0 1 2 3 4 5 6 7} {
  lassign $placement($index) x y orientation
  set x [snap $x $site_width]
  set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
  if {$index == 7} {
    set y [expr {$core_y0 + floor(($keepout_y - $bank_height - $core_y0) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$bank($index) getName] -location [list $x $y] -orientation $orientation -exact
  $bank($index) setPlacementStatus FIRM
  set bounds [$bank($index) getBBox]
  set bank_box($index) [list [expr {[$bounds xMin] / double($dbu)}] [expr {[$bounds yMin] / double($dbu)}] \
    [expr {[$bounds xMax] / double($dbu)}] [expr {[$bounds yMax] / double($dbu)}]]
  puts "floorplan: bank $index at $bank_box($index) $orientation"
}

cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# Reserved for the SoC's process monitor: no rows, a placement blockage and a
# routing blockage on every layer of the block. The row just below it is cut
# too, because the grid trims that row's upper rail at the blockage. Rows end
# one site short of it, because a fill cell's n-well and p+ implant reach
# 0.24 um past the cell's edge.
proc dbu {value} { global dbu; expr {int(round($value * $dbu))} }

set keepout [list [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]]
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] < [lindex $keepout 1] || [$bounds xMax] <= [lindex $keepout 0]} continue
  set site  [$row getSite]
  set name  [$row getName]
  set orient [$row getOrient]
  set x0 [$bounds xMin]
  set y0 [$bounds yMin]
  odb::dbRow_destroy $row
  # One site short of the keep-out, because a cell's wells reach past its edge
  set kept [expr {([lindex $keepout 0] - $x0) / [$site getWidth] - 1}]
  if {$kept > 0} {
    odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $kept [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}$keepout
foreach layer $block_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# West: core clock, reset and the Viterbi link, in the band between the rows
set band_y0 [expr {[lindex $bank_box(0) 3] + $pin_edge_margin}]
set band_y1 [expr {[lindex $bank_box(4) 1] - $pin_edge_margin}]
set_io_pin_constraint -region left:$band_y0-$band_y1 \
  -pin_names [concat clk rst_n [get_ports vit_*]]

# East: the stream, between the south row and bank 7
set east_y1 [expr {[lindex $bank_box(7) 1] - $pin_edge_margin}]
set_io_pin_constraint -region right:$band_y0-$east_y1 -pin_names [get_ports m_axis_*]

# South: ring and test pins in the gap between banks 1 and 2
set gap_x0 [expr {[lindex $bank_box(1) 2] + $pin_edge_margin}]
set gap_x1 [expr {[lindex $bank_box(2) 0] - $pin_edge_margin}]
set_io_pin_constraint -region bottom:$gap_x0-$gap_x1 \
  -pin_names [concat [get_ports ring_*] test_mode scan_en [get_ports scan_in*] [get_ports scan_out*]]

# The pins stay where the SoC has them: with a pin table (tech/pins.csv, of
# an earlier release's layout) every signal pin goes to its place there, and
# a port without a row, or a row without a port, stops the stage.
set pin_table $flow_dir/tech/pins.csv
if {[file exists $pin_table]} {
  set handle [open $pin_table]
  set placed {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match name,* $line]} continue
    lassign [split $line ,] name direction layer edge x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "pin table: $name is no port of the design" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pin table: port [$bterm getName] has no row" }
  }
  puts "floorplan: [llength $placed] pins from the pin table"
} else {
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

save_stage 1_floorplan
