source flow/settings.tcl
source flow/open.tcl
source flow/engine_lef.tcl

# The views come from the final database, or, for a top that starts while the
# engine is still in detailed routing, from the engine after its global route
# (VIEW_SOURCE=5_3_grt), timed on a fresh global route of the same settings.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set abstract_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$out_dir/abstract"}]
read_db $out_dir/$source.odb
set view $::env(VIEW)

# LEF
if {$view eq "lef"} {
  write_engine_lef $abstract_dir
  exit
}

# TIMING MODEL
# One corner a session, so the view carries that corner's clock-to-output,
# and no driving cell, which write_timing_model would add to every arc.
set corner [string toupper $view]
set corner_libs [lmap lib $libs(SS) {string map [list _SS_ _${corner}_] $lib}]
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$source eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$engine_top_layer -clock M4-$engine_top_layer
  set_global_routing_layer_adjustment M2-$engine_top_layer 0.15
  global_route
  estimate_parasitics -global_routing
}
report_checks -path_delay min_max -format end -group_path_count 3

# INSERTION DELAY
# The mean late clock arrival at the engine's flops after its clk pin, at this
# corner, which the top reports beside its balance point. The view's clock tree
# paths do not give it: on E11 their mean was 287.7 ps at SS and the flops'
# mean 394.3 ps.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master] || [string match DFF* $master]} { lappend arrivals [get_property $pin arrival_max_rise] }
}
if {![llength $arrivals]} { error "no flop clock pins in the engine" }
set file [open $abstract_dir/ldpc_engine_$view.insertion w]
puts $file [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $file
# VIEW_NOMINAL=1 (a trial, run V2) writes the model with the SDC's derates at
# 1.0. Flat timing read R1's return words 30.6 ps worse in hold than the top's
# sign-off did through this view, whose clock-to-output arcs are slower than
# the flat path; V2's arcs equal the derated ones, so the derates are not the
# cause.
if {[info exists ::env(VIEW_NOMINAL)] && $::env(VIEW_NOMINAL)} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
write_timing_model -library_name ldpc_engine_$view -cell_name ldpc_engine $abstract_dir/ldpc_engine_$view.lib
