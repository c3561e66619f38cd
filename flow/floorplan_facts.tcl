source flow/settings.tcl
source flow/open.tcl

# JSON
proc jstr {text} { return "\"[string map {\" \\\" \\ \\\\} $text]\"" }
proc jlist {items} { return "\[[join $items {, }]\]" }
proc jobj {args} { return "{[join [lmap {key value} $args {string cat [jstr $key] ": " $value}] {, }]}" }
proc jbox {box} { return [jlist [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]] }

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# AREA AND MACROS
set cell_area 0.0
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [$iterm getBBox]
      lappend pin_x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
    }
    lappend macros [jobj name [jstr [$inst getName]] master [jstr [$master getName]] orient [jstr [$inst getOrient]] \
      box [jbox $box] pin_x_min [tcl::mathfunc::min {*}$pin_x] pin_x_max [tcl::mathfunc::max {*}$pin_x]]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif {![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# KEEP-OUTS
# The gap between each macro and the closest row, where they face each other.
set closest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    set dx [expr {max($x0 - [um [$box xMax]], [um [$box xMin]] - $x1, 0)}]
    set dy [expr {max($y0 - [um [$box yMax]], [um [$box yMin]] - $y1, 0)}]
    set closest [expr {min($closest, max($dx, $dy))}]
  }
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  set layer ""
  foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] } }
  lappend pins [jobj name [jstr [$bterm getName]] box [jbox $box] layer [jstr $layer]]
}

# M6 BAND AND STRAPS
set m6 [$tech findLayer M6]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} { lappend band [jbox $box] }
}
set straps {}
set supply_levels {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      lappend supply_levels [[$box getTechLayer] getRoutingLevel]
      if {[$box getTechLayer] eq $m6} { lappend straps [jbox $box] }
    }
  }
}
set tracks [lmap y [[$block findTrackGrid $m6] getGridY] {um $y}]

# SETTINGS
set signal_top [expr {$level eq "ldpc_top" ? $top_top_layer : $engine_top_layer}]
set facts [jobj \
  level [jstr $level] odb [jstr $::env(CHECK_ODB)] \
  die [jbox [$block getDieArea]] core [jbox [$block getCoreArea]] \
  cell_area $cell_area macros [jlist $macros] row_to_macro $closest pins [jlist $pins] \
  band [jlist $band] m6_straps [jlist [lsort -unique $straps]] m6_tracks [jlist $tracks] \
  m6_spacing [um [$m6 getSpacing]] m6_width [um [$m6 getWidth]] \
  supply_top_level [tcl::mathfunc::max 0 {*}$supply_levels] \
  signal_top_layer [jstr $signal_top] engine_top_layer [jstr $engine_top_layer] top_top_layer [jstr $top_top_layer] \
  settings [jobj util $engine_util outline [jlist [expr {$level eq "ldpc_top" ? $top_die : $engine_die}]] band_share $band_share halo $macro_halo max_channel $max_channel]]

set file [open $out_dir/reports/floorplan_facts.json w]
puts $file $facts
close $file
