source flow/settings.tcl
source flow/open.tcl

read_physical_views
read_verilog $out_dir/1_synth.v
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]

# DIE
# Four engines a row with plain channels between them, two rows, in the 2:1
# outline fixed at RTL freeze. What the rows leave is the central channel.
set engine [$db findMaster ldpc_engine]
set engine_width [um [$engine getWidth]]
set engine_height [um [$engine getHeight]]
if {abs($engine_width - [lindex $engine_die 0]) > 0.001 || abs($engine_height - [lindex $engine_die 1]) > 0.001} {
  error "engine abstract is $engine_width x $engine_height um, the outline $engine_die"
}
lassign $top_die die_width die_height
if {abs($die_width - (4 * $engine_width + 3 * $engine_channel + 2 * $top_edge)) > 0.001} {
  error "four engines, three channels and two edges do not fill the $die_width um die"
}
set central_channel [expr {$die_height - 2 * ($engine_height + $top_edge)}]
puts [format "engine %.3f x %.3f um, die %.3f x %.3f um, central channel %.3f um" \
        $engine_width $engine_height $die_width $die_height $central_channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$x_grid [expr {4 * $row_height}] [expr {$die_width - $x_grid}] [expr {$die_height - 4 * $row_height}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ENGINES
# E0 to E3 form the north row, mirrored about x so that their bus bands face
# the central channel, and E4 to E7 the south row, west to east. Mirroring
# maps an engine M4 pin at track offset o to the engine height less o, so the
# north row is lifted by 2o less the height, modulo the pitch, to bring its
# pins back onto the M4 tracks.
set m4_offset 0.012
set lift [expr {fmod(2 * $m4_offset - $engine_height, $m4_pitch)}]
if {$lift < 0} { set lift [expr {$lift + $m4_pitch}] }
set engines [find_insts ldpc_engine]
if {[llength $engines] != 8} { error "found [llength $engines] engines, not 8" }
foreach inst $engines index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [snap [expr {$top_edge + $column * ($engine_width + $engine_channel)}] $x_grid]
  if {$index < 4} {
    set y [expr {[snap [expr {$die_height - $top_edge - $engine_height}] $y_grid] + $lift}]
    set orient MX
  } else {
    set y [snap $top_edge $y_grid]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows in the strips along the die edge, outside the channels, would carry no
# cells and leave gaps in the M5 straps that pdngen cannot repair.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set north_edge [expr {$die_height - $top_edge}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $north_edge - 0.001 || [um [$box yMax]] <= $top_edge + 0.001 || [um [$box dx]] < $top_edge} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The detector enters on the west end of the central channel and the buffer
# manager leaves on its east end. The register port and the core clock sit on
# the north edge, over the register bridge, and test on the south edge.
set channel_low [expr {$top_edge + $engine_height + 1}]
set channel_high [expr {$die_height - $top_edge - $engine_height - 1}]
set middle [expr {$die_width / 2}]
set groups {west {} east {} north {} centre {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    llr_*   { dict lappend groups west $name }
    out_*   { dict lappend groups east $name }
    reg_*   { dict lappend groups north $name }
    clk - rst_n { dict lappend groups centre $name }
    default { dict lappend groups south $name }
  }
}
set_io_pin_constraint -pin_names [dict get $groups west] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [dict get $groups east] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [dict get $groups centre] -region top:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:[expr {$middle - 120}]-[expr {$middle + 120}]
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
place_pins -hor_layers M6 -ver_layers M7 -min_distance 0.128

write_db $out_dir/2_floorplan.odb
