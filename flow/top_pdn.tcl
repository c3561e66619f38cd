source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CHANNEL AND MESH
# M8 carries the engines' current across to their centre lines, so M8 and M9
# take the widest strap the technology allows (2 um) at its least spacing.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with m5_strap { add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset }
dict with m8_strap { add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset }
dict with m9_strap { add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset }
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches keep the via arrays at the deck's cut spacing, which pdngen's
# default arrays break. A stack from M5 to M8 leaves M6 and M7 pads as tall as
# its array, and four rows keep them at 0.288 um, under the 0.64 um limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES
# The static analysis draws an engine's current at the middle of each of its
# M6 straps, so one M7 pair stands astride that line and the others follow at
# the M7 pitch. pdngen counts the offset from the engine's west edge to the
# middle of the first strap.
set m7_strap {width 0.544 spacing 0.072 pitch 4.32}
set engine [[ord::get_db] findMaster ldpc_engine]
set pin_box {}
foreach mpin [[$engine findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} { set pin_box $box }
  }
}
if {$pin_box eq ""} { error "ldpc_engine has no VDD strap on M6" }
set strap_middle [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

define_pdn_grid -name engines -macro -cells ldpc_engine -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
dict with m7_strap {
  set m7_offset [expr {fmod($strap_middle - ($width + $spacing) / 2, $pitch)}]
  add_pdn_stripe -grid engines -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $m7_offset -starts_with POWER
}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engines -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

write_db $out_dir/3_pdn.odb
