source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl

read_db $out_dir/5_5_eco.odb
set_thread_count $threads
set block [ord::get_db_block]

fill_and_write

# BUS BAND
# The top routes its buses on M6 over the band, so no engine signal wire may
# lie there on M6.
puts [exec $::env(PYTHON) flow/band_wires.py $out_dir/6_final.def]

# PARASITICS
# One extraction serves both corners, read into each so that hold at FF is
# timed on it too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# With REFERENCE_ON_WIRES the SS extraction is read before the SDC (flow/backend.tcl).
set reference_spef [expr {$::env(REFERENCE_ON_WIRES) ? "$out_dir/6_final.spef" : ""}]
read_backend_views $reference_spef
if {$reference_spef eq ""} { read_spef -corner ss $out_dir/6_final.spef }
read_spef -corner ff $out_dir/6_final.spef
report_stage 6_final
