source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl
source flow/top_backend.tcl

read_db $out_dir/5_5_eco.odb
set_thread_count $threads

fill_and_write

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# With REFERENCE_ON_WIRES the SS extraction is read before the SDC (flow/backend.tcl).
set reference_spef [expr {$::env(REFERENCE_ON_WIRES) ? "$out_dir/6_final.spef" : ""}]
read_top_views $reference_spef
if {$reference_spef eq ""} { read_spef -corner ss $out_dir/6_final.spef }
read_spef -corner ff $out_dir/6_final.spef
report_stage 6_final
lassign [report_engine_clocks $out_dir/reports/6_engine_clock.txt [engine_insertion_delay [engine_view ss]]] mean worst
puts [format "top registers' mean clock arrival %.1f ps, engines' registers within %.1f ps of it" $mean $worst]
