source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl
source flow/top_backend.tcl

set step $::env(ROUTE_STEP)
set hold_margin 6.0
set setup_gate -20.0                ;# worst SS setup at global route that detailed routing starts from
if {[info exists ::env(ROUTE_SETUP_GATE_PS)]} { set setup_gate $::env(ROUTE_SETUP_GATE_PS) }

# GLOBAL ROUTE
# Signals use M2 to M7. The engines block M1 to M5 and M6 outside their bus
# bands by their abstract's obstructions, so the buses cross them on M6 in the
# bands and on M7 anywhere.
if {$step eq "global"} {
  read_db $out_dir/5_2_cts.odb
  set_thread_count $threads
  read_top_views

  set_global_routing_layer_adjustment M2-$top_top_layer 0.25
  global_route -congestion_report_file $out_dir/reports/5_grt_congestion.rpt -verbose

  # REPAIR
  # The incremental router stops with GRT-0229 (an edge usage of 65535) on
  # this die, so the repairs work from the last route's parasitics, and the
  # whole design is routed again after them, which takes under a minute. In
  # T4 that second route undid the repair of the long scan-out and dispatch
  # wires, so the repair is made again on each new route, up to three times.
  estimate_top_parasitics
  report_stage 5_grt_before_repair
  # Slew is repaired with a 35% margin: T4's global route left 35 pins over
  # the limit, and the detailed route 227, up to 50% over, most on the long
  # channel wires of the dispatch stages, which the global route reads short.
  set_hold_margins 1 1
  foreach round {1 2 3} {
    repair_design_every_mode -slew_margin 35
    repair_timing -setup -repair_tns 100 -setup_margin 10
    repair_timing -hold -hold_margin $hold_margin
    legalize
    check_placement -verbose
    global_connect
    global_route -congestion_report_file $out_dir/reports/5_grt_congestion_repair.rpt
    estimate_top_parasitics
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "repair round %d: setup %.1f ps, hold %.1f ps after the new route" $round $setup_wns $hold_wns]
    if {$setup_wns > -5.0 && $hold_wns > -2.0} { break }
  }
  set_hold_margins 0 1

  # REPORTS
  estimate_top_parasitics
  report_stage 5_grt
  write_db $out_dir/5_3_grt.odb
  exit
}

# DETAILED ROUTE
read_db $out_dir/5_3_grt.odb
set_thread_count $threads
check_setup_gate $setup_gate
set markers [route_in_detail $top_top_layer 5_route]
set file [open $out_dir/reports/5_route_drc.txt w]
puts $file "router_violations $markers"
close $file
write_db $out_dir/5_4_route.odb
