source flow/settings.tcl
source flow/open.tcl
source flow/engine_lef.tcl
source flow/top_backend.tcl

set package $::env(HANDOFF)
set view $::env(VIEW)
read_db $out_dir/6_final.odb

# LEF
# The engine keeps its bus band open on M6. The top blocks every layer that
# it uses, over the whole die.
if {$view eq "lef"} {
  if {$level eq "ldpc_engine"} {
    set work $package/work/$level
    file mkdir $work
    write_engine_lef $work
    file copy -force $work/ldpc_engine.lef $package/lef/ldpc_engine.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $package/lef/$level.lef
  }
  exit
}

# LIBRARIES
# The top links the engine by the package's own view of the same corner.
set corner [string toupper $view]
set corner_libs [lmap lib $libs(SS) {string map [list _SS_ _${corner}_] $lib}]
if {$level eq "ldpc_top"} {
  set macro_libs [list $package/lib/ldpc_engine_$view.lib]
}
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }

# TIMING MODEL
# One corner a session, so the model carries that corner's clock-to-output,
# and no driving cell, which write_timing_model would add to every arc.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${level}_$view -cell_name $level $package/lib/${level}_$view.lib

# CLOCK ARRIVAL
# Midway between early and late arrival at each clock pin, as the port
# budgets count it. Flops and macros are kept apart, since the macros hang
# from an early branch of the engine's tree.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "count %d mean_ps %.1f min_ps %.1f max_ps %.1f" [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set report [open $package/reports/clock_arrival_${level}_$view.txt w]
puts $report "corner $corner"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      lappend macros [arrival $pin]
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend flops [arrival $pin]
    }
  }
  if {![llength $flops]} { error "clock $name reaches no flop" }
  puts $report "clock $name flops [summary $flops]"
  if {[llength $macros]} { puts $report "clock $name macro_pins [summary $macros]" }
}

# The mode SDCs count the port budgets from one register's clock pin.
foreach mode {func shift} {
  set text [read [open $package/sdc/${level}_$mode.sdc]]
  foreach {line clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set references($clock) $pin
  }
}
foreach clock [lsort [array names references]] {
  puts $report [format "reference %s %s arrival_ps %.1f" $clock $references($clock) [arrival [get_pins $references($clock)]]]
}

# Each engine's registers lag its clk pin by the insertion delay of its view.
if {$level eq "ldpc_top"} {
  set insertion [engine_insertion_delay $package/lib/ldpc_engine_$view.lib]
  puts $report [format "engine_view_insertion_ps %.1f" $insertion]
  foreach inst [find_insts ldpc_engine] {
    puts $report [format "engine %s clk_pin_ps %.1f" [$inst getName] [arrival [get_pins [$inst getName]/clk]]]
  }
}
close $report
