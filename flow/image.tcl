# =============================================================================
# image.tcl : picture of a stage from its DEF
# =============================================================================

source [file join [file dirname [info script]] tech/kit.tcl]

# DEF to draw and picture to write from the environment
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_def $def_file

# A region around the cells of a change report, or the whole die
if {[info exists ::env(IMAGE_AROUND)]} {
  set block [ord::get_db_block]
  set handle [open $::env(IMAGE_AROUND)]
  set boxes {}
  set changed {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+[-0-9.]+\s+[-0-9.]+$} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend boxes [$inst getBBox]; lappend changed $inst }
  }
  close $handle
  if {![llength $boxes]} { error "image: $::env(IMAGE_AROUND) names no cell of the layout" }
  # The nets on the change's pins reach the cells that the box takes in
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] { lappend boxes [[$other getInst] getBBox] }
    }
  }
  set dbu [$block getDefUnits]
  set margin 15.0
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + $margin}]
  # The change's cells and the nets on their pins stand out over the rest
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach inst $changed {
    select -type Inst -name [$inst getName] -highlight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { select -type Net -name [$net getName] -highlight 1 }
    }
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width 800 $png_file
} elseif {[info exists ::env(IMAGE_CLOCK)]} {
  # The clock trees alone: the flow's top of clk's tree, from the pin to the
  # unit gates, over the other nets under the trunk's routing rule
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {$name eq "clk" || [string match clknet_top_* $name] || [string match clknet_root_* $name]} {
      select -type Net -name $name -highlight 1
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
      select -type Net -name $name -highlight 3
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
    -width 800 $png_file
} else {
  save_image -width 800 $png_file
}
