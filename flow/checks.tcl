source flow/settings.tcl
source flow/open.tcl

read_db $::env(CHECK_ODB)
read_timing_views
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A constraint that matches nothing is an error here, like a missing clock or
# an endpoint that no constraint reaches.
foreach warning [read_constraints] { lappend failures "sdc: $warning" }
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[string match "Warning:*" $line]} { lappend failures "check_setup: $line" }
}

# MACROS
proc track_positions {layer horizontal} {
  global track_cache
  if {![info exists track_cache($layer)]} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set track_cache($layer) [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  }
  return $track_cache($layer)
}

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set centre [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
      if {[lsearch -sorted -integer [track_positions $layer $horizontal] $centre] < 0} {
        lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} { continue }
    set over [$other getBBox]
    if {[$box xMin] < [$over xMax] && [$over xMin] < [$box xMax] && [$box yMin] < [$over yMax] && [$over yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
# After global placement the cells are not yet on rows, so only the macros
# are held to legal places there, and the grid is checked without the cells.
set legal_cells [expr {$::env(CHECK_LEGAL) eq "1"}]
if {$legal_cells && [catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set cells_off [expr {$legal_cells ? "" : "-floorplanning"}]
  if {[catch {check_power_grid -net $net {*}$cells_off} message]} { lappend failures "check_power_grid $net: $message" }
}

# VERDICT
set report [open $out_dir/reports/checks.txt w]
foreach failure [lrange $failures 0 199] { puts $report "FAIL $failure" }
puts $report [format "%d failures in %s" [llength $failures] $::env(CHECK_ODB)]
close $report
if {[llength $failures]} { exit 1 }
