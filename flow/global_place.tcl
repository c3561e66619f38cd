source flow/settings.tcl
source flow/open.tcl
source flow/scan.tcl

read_db $out_dir/3_pdn.odb
read_timing_views
set_thread_count $threads

# SCAN FLOPS
# The swap comes before the constraints are read, so the SDC sees the final
# netlist, and before placement, since an SDFH is wider than its DFF.
puts "scan flops: [swap_scan_flops]"
global_connect

setup_timing

# GLOBAL PLACEMENT
# The macro columns and the M6 band leave little horizontal capacity, and the
# routability loop creeps from 1.30 to about 1.23 over some 25 rounds. It stops
# at 1.25 instead, which halves its run time.
global_placement -timing_driven -routability_driven -density 0.60 -routability_target_rc_metric 1.25

# The chains are stitched on the global placement, which the detailed placer
# changes only locally.
stitch_scan_chains 10.0 $out_dir/reports/scan_chains.txt
global_connect

write_db $out_dir/4_1_gpl.odb
