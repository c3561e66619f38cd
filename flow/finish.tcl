source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl

read_db $out_dir/5_4_route.odb
set_thread_count $threads
set block [ord::get_db_block]

# FILL
# Plain fillers close every row after routing, and the taps stay where the
# floorplan put them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# BUS BAND
# The top routes its buses on M6 over the band, so no engine signal wire may
# lie there on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} { set band $box }
}
set shape [odb::dbShape]
set wires_in_band 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m6} { continue }
    if {[$shape yMax] > [$band yMin] && [$shape yMin] < [$band yMax]} { incr wires_in_band }
  }
}
puts "M6 signal wires in the bus band: $wires_in_band"
if {$wires_in_band} { error "$wires_in_band M6 signal wires in the top's bus band" }

# FINAL FILES
# They are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# PARASITICS
# One extraction serves both corners, read into each so that hold at FF is
# timed on it too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

read_backend_views
read_spef -corner ss $out_dir/6_final.spef
read_spef -corner ff $out_dir/6_final.spef
report_stage 6_final
