source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/4_1_gpl.odb
read_timing_views
set_thread_count $threads
setup_timing

# The cells that global placement left under the blockages are moved out
# first, so that repair sees them where they will stay.
legalize

if {$level eq "ldpc_engine"} {
  source flow/face_buffers.tcl
  insert_face_buffers BUFx4_ASAP7_75t_R
}

# INPUT BUFFERS
# Every input port drives one buffer beside its pin. In E9 repair had given
# most inputs a buffer for fanout, but disp_first and disp_valid reached logic
# directly. Left to choose, the resizer took the slow hold buffer HB3xp67 for
# all of them (E10).
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 30

# DETAILED PLACEMENT
legalize
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report $out_dir/reports/4_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_wns
report_tns
report_wns >> $report
report_tns >> $report
report_design_area
write_verilog $out_dir/4_place.v
write_def $out_dir/4_2_place.def

write_db $out_dir/4_2_place.odb
