# CORNERS
# The SDC counts the macros' Liberty cells and stops when it finds a second
# copy, so it is read while only the SS views are loaded. The FF views come
# after it, and the derates it sets still reach the FF copies of the macros.
proc read_slow_corner {} {
  global libs macro_libs
  suppress_message STA 1212
  # The FF SIMPLE library has XOR arcs that the SS one splits differently.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners ss ff
  foreach lib [concat $libs(SS) $macro_libs] { read_liberty -corner ss $lib }
}

proc read_fast_corner {} {
  global libs macro_libs
  foreach lib [concat $libs(FF) $macro_libs] { read_liberty -corner ff $lib }
}

# Sign-off re-sources the SDC with clock_tree_built set, and the port budgets
# then count from the registers' mean arrival through the built tree.
# The functional mode's file holds scan_en and test_mode at 0, as sign-off
# does in both modes, which keeps the scan enable's 943 ps paths out of
# repair. Shift paths keep their hold checks, since SI has an unconditional
# hold arc besides those conditioned on SE.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(SDC_DRIVER_FILE)
  read_sdc [file rootname $::env(SDC_FILE)]_func.sdc
  set_propagated_clock [all_clocks]
}

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc read_backend_views {} {
  read_slow_corner
  read_constraints_after_tree
  read_fast_corner
  set_wire_parasitics
  set_dont_use [dont_use_cells]
  set_max_fanout 24 [current_design]
}

# CLOCK CELLS
# Clock buffers and clock-net repair may use the clock list alone, so every
# other cell is barred while they run and the approved list is restored after.
proc clock_cells {} {
  global clock_cells_file
  set cells {}
  foreach name [split [string trim [read [open $clock_cells_file]]] "\n"] {
    if {[llength [get_lib_cells -quiet */$name]]} { lappend cells $name }
  }
  return $cells
}

proc bar_all_but_clock_cells {} {
  set_dont_use [get_lib_cells */*]
  unset_dont_use [clock_cells]
}

proc restore_approved_cells {} {
  unset_dont_use [get_lib_cells */*]
  set_dont_use [dont_use_cells]
}

# MACRO PINS
proc macro_input_pins {} {
  set pins {}
  foreach inst [find_insts fake*] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} { lappend pins $pin }
    }
  }
  return $pins
}

proc worst_slack_at {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# REPORTS
# One summary line a figure goes to the stage's report, ahead of the paths.
proc report_stage {stage} {
  global out_dir
  set report $out_dir/reports/${stage}_timing.txt
  set summary {}
  foreach {name side} {setup max hold min} {
    lappend summary [format "%s_wns_ps %.2f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend summary [format "%s_tns_ps %.2f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  lappend summary [format "hold_wns_macro_pins_ff_ps %.2f" [worst_slack_at [macro_input_pins] min]]
  set hold_buffers [llength [find_insts * hold*]]
  lappend summary "hold_buffers $hold_buffers"
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { continue }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lappend summary "cells $cells"
  lappend summary [format "cell_area_um2 %.1f" $area]
  set file [open $report w]
  puts $file [join $summary "\n"]
  close $file
  puts [join $summary "\n"]

  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_checks -path_delay max -scenes ss -group_path_count 30 -format end >> $report
  report_checks -path_delay min -scenes ff -group_path_count 30 -format end >> $report
  report_clock_skew -setup -scenes ss >> $report
  report_clock_skew -hold -scenes ff >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
