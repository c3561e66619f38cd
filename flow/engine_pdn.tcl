source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the engine's supply pins, and they keep their pitch through
# the top's bus band, where the top lands its via stacks on them.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict with m5_strap { add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset }
dict with m6_strap { add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset }
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# SRAM and register-file supplies are M4 stripes under the core M5 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

# pdngen leaves no strap under a routing obstruction, so the band's M6
# obstruction is lifted while the grid is built and then put back.
set block [ord::get_db_block]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend band [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

pdngen

foreach box $band { odb::dbObstruction_create $block {*}$box }

foreach net {VDD VSS} { check_power_grid -net $net }

write_db $out_dir/3_pdn.odb
