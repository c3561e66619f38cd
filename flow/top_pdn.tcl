source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CHANNEL AND MESH
# Rails and M5 straps feed the top's own cells in the channels. M8 and M9 form
# the mesh that the bumps feed. The via cut pitches keep V6 and V8 arrays at
# the deck's spacing, which pdngen's default arrays break.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with m5_strap { add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset }
dict with m8_strap { add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset }
dict with m9_strap { add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset }
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES
# Via stacks drop from the M9 straps onto the engines' M6 straps. One cut
# pitch serves the whole stack, so it takes the 0.114 um that V8 needs, which
# also keeps V6 and V7 above their spacing.
define_pdn_grid -name engines -macro -cells ldpc_engine -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid engines -layers {M6 M9} -cut_pitch {0.114 0.114}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

write_db $out_dir/3_pdn.odb
