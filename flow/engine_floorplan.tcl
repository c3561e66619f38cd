source flow/settings.tcl
source flow/open.tcl

read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $level

# OUTLINE
# The die is fixed at RTL freeze, and the estimate below only reports the
# utilization that it gives. Scan swaps each DFFHQNxN for SDFHxN, so its area
# is counted too.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
lassign $engine_die die_width die_height
set core_width [expr {$die_width - 2 * $die_margin_x}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
set placed_area [expr {($cell_area + $scan_area) * $engine_cell_growth + $macro_area}]
puts [format "cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.3f x %.3f um, expected utilization %.1f%%" \
        $cell_area $scan_area $macro_area $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# A thin margin keeps the outer rails' vias inside the die.
set core_right [expr {$die_margin_x + $core_width}]
set core_top [expr {$die_margin_y + $core_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$die_margin_x $die_margin_y $core_right $core_top" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Six SRAM columns of two. Each pair stands back to back with its pins facing
# outward, so every pin edge faces a logic column: check messages, posteriors,
# check messages from west to east.
set sram_width [um [[$db findMaster fakeram_256x128] getWidth]]
set sram_height [um [[$db findMaster fakeram_256x128] getHeight]]
set regfile_width [um [[$db findMaster fakeregfile_64x64] getWidth]]
set logic_width [expr {$core_width - 6 * $sram_width}]
set outer_width [snap [expr {0.15 * $logic_width}] $x_grid]   ;# bank interfaces
set inner_width [snap [expr {0.35 * $logic_width}] $x_grid]   ;# rotators and row units

set column_x {}
set x [snap [expr {$die_margin_x + $outer_width}] $x_grid]
foreach pair {0 1 2} {
  lappend column_x $x [snap [expr {$x + $sram_width + $x_grid}] $x_grid]
  set x [snap [expr {[lindex $column_x end] + $sram_width + $inner_width + $x_grid}] $x_grid]
}
set bottom_y [expr {[snap $die_margin_y $m4_pitch] + $m4_pitch}]
set top_y [snap [expr {$core_top - $sram_height}] $m4_pitch]

set columns [list [lrange [find_insts fakeram_256x128 *g_msg*] 0 3] \
                  [find_insts fakeram_256x128 *g_post*] \
                  [lrange [find_insts fakeram_256x128 *g_msg*] 4 7]]
foreach pair {0 1 2} {
  set banks [lindex $columns $pair]
  if {[llength $banks] != 4} { error "SRAM pair $pair has [llength $banks] banks, not 4" }
  foreach bank $banks slot {0 1 2 3} {
    set column [expr {2 * $pair + $slot / 2}]
    set orient [expr {$slot / 2 ? "MY" : "R0"}]
    set y [expr {$slot % 2 ? $top_y : $bottom_y}]
    place_macro -macro_name [$bank getName] -location [list [lindex $column_x $column] $y] -orientation $orient -exact
  }
}

# The two-port files stand one above the other in the middle of each inner
# column, beside the row units, with their pins facing the posterior pair.
set regfiles [concat [find_insts fakeregfile_64x64 *g_v2c*] [find_insts fakeregfile_64x64 *g_fwd*]]
if {[llength $regfiles] != 4} { error "found [llength $regfiles] two-port files, not 4" }
set regfile_height [um [[$db findMaster fakeregfile_64x64] getHeight]]
foreach lower {0 1} upper {2 3} side {0 1} orient {MY R0} {
  set column_left [expr {[lindex $column_x [expr {2 * $side + 1}]] + $sram_width}]
  set column_right [lindex $column_x [expr {2 * $side + 2}]]
  set x [snap [expr {($column_left + $column_right - $regfile_width) / 2}] $x_grid]
  set upper_y [snap [expr {$bottom_y + $regfile_height + 2 * $macro_halo + $m4_pitch}] $m4_pitch]
  place_macro -macro_name [[lindex $regfiles $lower] getName] -location [list $x $bottom_y] -orientation $orient -exact
  place_macro -macro_name [[lindex $regfiles $upper] getName] -location [list $x $upper_y] -orientation $orient -exact
}

# PIN TRACKS
# The macros' pins are 24 nm squares on M4, reached from M5. An R0 copy has
# its pin centres on M5 tracks, but a mirrored copy's pins sit where its
# width puts them: 8 nm off the track for an SRAM, 32 nm for a register file.
# Each macro moves east by the least step that puts its pin centres on a
# track, so that mirrored copies are reached as the R0 ones are. E10, E11 and
# E12e ended with the same three router violations at the pin edge of
# g_post[3], a mirrored SRAM.
set m5_grid [[ord::get_db_block] findTrackGrid [[$db getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set moved 0
foreach macro [find_insts fake*] {
  set centre ""
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    break
  }
  if {$centre eq ""} { error "[$macro getName] has no signal pin" }
  set shift [expr {($track_origin - $centre) % $track_step}]
  if {$shift < 0} { incr shift $track_step }
  if {$shift} {
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
puts "macros moved onto the M5 pin tracks: $moved"
foreach inst [find_insts fake*] { $inst setPlacementStatus FIRM }

# GAPS BETWEEN BACK-TO-BACK SRAMS
# A pair leaves one 0.432 um grid step between its two SRAMs, too narrow for a
# wire beside their supply pins: E9 routed scan_en through one on M4 and
# shorted it to VSS. The gaps are blocked on M1 to M4, where the SRAMs have
# their pins, so that no wire or via lands in them.
set block [ord::get_db_block]
set gap_count 0
foreach west_x [lmap x [lrange $column_x 0 end] {dbu $x}] {
  foreach west [find_insts fakeram_256x128 *] {
    set wbox [$west getBBox]
    if {[$wbox xMin] != $west_x} { continue }
    foreach east [find_insts fakeram_256x128 *] {
      set ebox [$east getBBox]
      if {[$ebox yMin] != [$wbox yMin]} { continue }
      set gap [expr {[$ebox xMin] - [$wbox xMax]}]
      if {$gap <= 0 || $gap > [dbu $x_grid] + $track_step} { continue }
      foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
          [$wbox xMax] [$wbox yMin] [$ebox xMin] [$wbox yMax]
      }
      incr gap_count
    }
  }
}
puts "routing obstructions in gaps between back-to-back SRAMs: $gap_count"
if {$gap_count != 6} { error "found $gap_count gaps between back-to-back SRAMs, not 6" }

# PIN EDGES
# The macros' pins are 24 nm squares on M4 at their pin edge. In E10 the last
# three router violations sat at that edge of g_post[3], where M2 wires ran
# along the macro and the M4 wires that reach its pins jogged inside it. A
# strip beside every pin edge is blocked on M1 to M3, so that pins are reached
# on M4 or from M5 and other wires keep clear of the edge.
set pin_strip 0.504
set strip_count 0
foreach macro [find_insts fake*] {
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    lappend pin_x [[$iterm getBBox] xMin]
  }
  set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
  set x0 [expr {$west ? [$box xMin] - [dbu $pin_strip] : [$box xMax]}]
  set x1 [expr {$west ? [$box xMin] : [$box xMax] + [dbu $pin_strip]}]
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
  incr strip_count
}
puts "routing obstructions beside macro pin edges: $strip_count"

# TOP BUS BAND
# The top runs its buses on M6 along the engine edge that faces the central
# channel. The band is grown from that edge until the M6 tracks that the power
# straps leave free in it make up a third of the engine's M6 tracks.
set m6_track_pitch 0.064
set m6_track_offset 0.016
set m6_spacing 0.032
set m6_wire 0.032
dict with m6_strap {
  set strap_centres [list [expr {$die_margin_y + $offset + $width / 2}] [expr {$die_margin_y + $offset + 1.5 * $width + $spacing}]]
  set keep_off [expr {$width / 2 + $m6_spacing + $m6_wire / 2}]
  set strap_pitch $pitch
}
proc track_is_free {y} {
  global strap_centres keep_off strap_pitch
  foreach centre $strap_centres {
    set phase [expr {fmod($y - $centre, $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    if {$phase < $keep_off || $strap_pitch - $phase < $keep_off} { return 0 }
  }
  return 1
}
set track_count [expr {int(floor(($die_height - $m6_track_offset) / $m6_track_pitch)) + 1}]
set needed [expr {int(ceil($track_count * $band_share))}]
set free 0
set track [expr {$track_count - 1}]
while {$free < $needed} {
  incr free [track_is_free [expr {$m6_track_offset + $track * $m6_track_pitch}]]
  incr track -1
}
set band_bottom [snap [expr {$m6_track_offset + ($track + 1) * $m6_track_pitch}] $y_grid]
set band_height [expr {$die_height - $band_bottom}]
set block [ord::get_db_block]
set band [odb::dbObstruction_create $block [[$db getTech] findLayer M6] 0 [dbu $band_bottom] [dbu $die_width] [dbu $die_height]]
puts [format "M6 tracks %d, free in band %d, band %.3f um from y = %.3f" $track_count $free $band_height $band_bottom]

# INNER COLUMNS IN THE BAND
# The upper SRAMs block M1 to M4 and the band blocks M6, so no horizontal layer
# crosses an SRAM pair there, and logic in an inner column inside the band
# overflows M2 and M4 over the pairs. Those parts of the inner columns get
# hard placement blockages. The outer columns stay open for the disp_ and
# ret_ pins and the bank interfaces.
set band_box [$band getBBox]
set upper_edges {}
foreach inst [find_insts fakeram_256x128 *] {
  set box [$inst getBBox]
  if {[$box yMax] > [$band_box yMin]} { lappend upper_edges [list [$box xMin] [$box xMax]] }
}
set upper_edges [lsort -integer -index 0 $upper_edges]
foreach west [lrange $upper_edges 0 end-1] east [lrange $upper_edges 1 end] {
  set gap_left [lindex $west 1]
  set gap_right [lindex $east 0]
  if {$gap_right - $gap_left < [dbu $sram_width]} { continue }   ;# back to back
  odb::dbBlockage_create $block $gap_left [$band_box yMin] $gap_right [dbu $core_top]
  puts [format "placement blockage %.3f to %.3f um, y from %.3f um" [um $gap_left] [um $gap_right] [um [$band_box yMin]]]
}

# TIE CELLS
# Synthesis leaves one tie cell for the spare write-data bits of all eight
# message banks, so every load gets a tie cell of its own.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# The new tie cells stand at their loads and are left to global placement,
# since the grid check counts placed cells off the rows as unconnected.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
}

# ROWS AND TAPS
# tapcell ignores placement blockages, so the row segments under them are
# removed first. Taps and endcaps left there fail the placement check.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Dispatch enters on the west edge and return leaves on the east edge, both
# inside the band. Everything else is on the edge that faces the central channel.
set pins_west {}
set pins_east {}
set pins_north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    disp_* { lappend pins_west $name }
    ret_*  { lappend pins_east $name }
    default { lappend pins_north $name }
  }
}
set band_range "[expr {$band_bottom + 1}]-[expr {$die_height - 1}]"
set_io_pin_constraint -pin_names $pins_west -region left:$band_range
set_io_pin_constraint -pin_names $pins_east -region right:$band_range
set_io_pin_constraint -pin_names $pins_north -region top:*
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 0.096

write_db $out_dir/2_floorplan.odb
