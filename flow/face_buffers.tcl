# FACE BUFFERS
# Inside the top's bus band no horizontal layer crosses an upper SRAM pair:
# the SRAMs block M1 to M4 and the band blocks M6. A net with SRAM pins in the
# band in two logic columns therefore has to leave the band to cross, and the
# global router's patterns never find that detour. Each column's pins get a
# buffer of their own just below the band, so that the crossing is made there.
# The buffers are kept from later repair, which would merge them again.
proc insert_face_buffers {master} {
  set block [ord::get_db_block]
  set halo [dbu $::macro_halo]
  set band_bottom {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} { set band_bottom [$box yMin] }
  }
  if {$band_bottom eq ""} { error "no M6 band obstruction in the database" }

  # Upper SRAMs, sorted west to east
  set uppers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMax] > $band_bottom} { lappend uppers [list [$box xMin] [$box xMax] $inst] }
  }
  set uppers [lsort -integer -index 0 $uppers]
  set buffer_master [[ord::get_db] findMaster $master]
  set row [dbu $::row_height]

  set buffers {}
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }

    # Pins in the band by logic column
    set columns [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found || $y <= $band_bottom} { continue }
      set box [$inst getBBox]
      set west_face [expr {$x < ([$box xMin] + [$box xMax]) / 2}]
      set face_x [expr {$west_face ? [$box xMin] : [$box xMax]}]
      set column 0
      foreach upper $uppers { if {[lindex $upper 1] <= $face_x} { incr column } }
      set buffer_x [expr {$west_face ? $face_x - $halo - 2 * [$buffer_master getWidth] : $face_x + $halo}]
      dict set columns $column x $buffer_x
      dict lappend columns $column iterms $iterm
    }
    if {[dict size $columns] < 2} { continue }

    # One buffer a column
    incr split_nets
    set net_name [$net getName]
    dict for {column entry} $columns {
      set name "face_buffer_[llength $buffers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach iterm [dict get $entry iterms] {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [dict get $entry x] [expr {$band_bottom - 4 * $row}]
      $buffer setPlacementStatus PLACED
      lappend buffers $name
    }
  }
  global_connect
  if {[llength $buffers]} { set_dont_touch [get_cells $buffers] }
  puts [format "face buffers: %d on %d nets" [llength $buffers] $split_nets]
  return [llength $buffers]
}
