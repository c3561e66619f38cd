source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl
if {$level eq "ldpc_top"} { source flow/top_backend.tcl }

# POST-ROUTE ECO
# The detailed router sweeps every clip in its first three iterations even
# when only a few hundred nets have lost their wires, so a reroute costs about
# as much as the first route. Here the repair keeps every wire: a cell only
# changes to its twin of another threshold voltage, which has the same
# outline and pins. The routed database's own parasitics therefore stay valid.
# Extraction reorders the wires and drops the router's patches, so it runs
# in a session of its own and the swaps start from the routed database.
read_db $out_dir/5_4_route.odb
set_thread_count $threads
set block [ord::get_db_block]

if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_5_eco_in.spef
  exit
}

if {$level eq "ldpc_top"} { read_top_views } else { read_backend_views }
read_spef -corner ss $out_dir/5_5_eco_in.spef
read_spef -corner ff $out_dir/5_5_eco_in.spef
report_stage 5_eco_before

# TWINS
# Approved cells only, and no SLVT register, clock gate or clock-tree cell.
set approved [dict create]
foreach name [split [string trim [read [open build/cells/approved_cells.txt]]] "\n"] { dict set approved $name 1 }

proc twin {master step} {
  global approved slvt_allowed
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index > 2} { return "" }
  set name $stem[lindex $order $index]
  if {![dict exists $approved $name]} { return "" }
  if {[string match *_SL $name] && ([$master isSequential] || !$slvt_allowed)} { return "" }
  return $name
}

# Cells on a path's data side. A cell that drives a clock net stays as it is.
proc path_cells {path} {
  global block
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend cells $inst }
  }
  return [lsort -unique $cells]
}

# The requirements cap SLVT at 32% of the instances, and swaps stop short of
# 30%.
proc slvt_share {} {
  set masters [logic_masters]
  set slvt [llength [lsearch -all -glob [lmap master $masters {$master getName}] *_SL]]
  return [expr {double($slvt) / [llength $masters]}]
}

proc swap {inst name} {
  replace_cell [$inst getName] [lindex [get_lib_cells */$name] 0]
}

proc worst {side} { return [sta::time_sta_ui [sta::worst_slack_cmd $side]] }

# Worst slack through any pin of the cell, in ps.
proc cell_slack {inst side} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return [sta::time_sta_ui $worst]
}

# Cells on the failing paths of one side.
proc failing_path_cells {side} {
  set scene [expr {$side eq "max" ? "ss" : "ff"}]
  set cells {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend cells {*}[path_cells $path]
  }
  return [lsort -unique $cells]
}

# Drivers of the pins over their slew limit at any corner.
proc slow_slew_drivers {} {
  global block out_dir
  set report $out_dir/reports/5_eco_slew.txt
  report_check_types -max_slew -violators > $report
  set cells {}
  foreach line [split [read [open $report]] "\n"] {
    if {![string match "*VIOLATED*" $line]} { continue }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend cells $inst }
    }
  }
  return [lsort -unique $cells]
}

# One step of every candidate. Candidates are judged on the timing before the
# step, and a swap is undone when the guarded side through its cell ends
# below both zero and its value before.
proc swap_step {cells step guard room} {
  set ::slvt_allowed [expr {[slvt_share] < 0.30}]
  set changed {}
  foreach inst $cells {
    set master [$inst getMaster]
    set name [twin $master $step]
    if {$name eq ""} { continue }
    set before [cell_slack $inst $guard]
    if {$before < $room} { continue }
    dict set changed $inst [list [$master getName] $name $before]
  }
  dict for {inst change} $changed { swap $inst [lindex $change 1] }
  set kept {}
  dict for {inst change} $changed {
    lassign $change old new before
    if {[cell_slack $inst $guard] < min(0.0, $before)} {
      swap $inst $old
    } else {
      lappend kept "[$inst getName] $old $new"
    }
  }
  return $kept
}

# ENGINE CLOCK TRUNK
# The top's tree is balanced on the engine's views from its global route,
# whose insertion delay is longer than the routed engine's, so the engines'
# registers then see the clock early. Buffers that feed engines alone move to
# the slower threshold voltage, those serving the most engines first, until
# the engines' mean offset from the top's registers is within 5 ps. The
# engine counts by its view's insertion delay, which is 80 ps short of its
# flops' mean on E11 (H2).
proc engine_trunk {} {
  set chains {}
  foreach engine [find_insts ldpc_engine] {
    set iterm [$engine findITerm clk]
    while {[set net [$iterm getNet]] ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
      dict lappend chains $driver [$engine getName]
      set iterm [$driver findITerm A]
    }
  }
  set trunk {}
  dict for {driver engines} $chains {
    set own 1
    foreach term [[[$driver findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal] && ![dict exists $chains [$term getInst]] && ![[[$term getInst] getMaster] isBlock]} { set own 0 }
    }
    if {$own} { lappend trunk [list $driver [llength $engines]] }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $trunk] {lindex $entry 0}]
}

# The trunk feeds engines alone, so the top registers' mean stays as it is.
proc engine_offset {insertion mean} {
  set engines [find_insts ldpc_engine]
  set sum 0.0
  foreach engine $engines {
    set sum [expr {$sum + [get_property [get_pins [$engine getName]/clk] arrival_max_rise] + $insertion - $mean}]
  }
  return [expr {$sum / [llength $engines]}]
}

set clock_swaps 0
if {$level eq "ldpc_top"} {
  set file [open $out_dir/reports/5_eco_clock.txt w]
  set insertion [engine_insertion_delay [engine_view ss]]
  set mean [lindex [engine_clock_offsets $insertion] 1]
  set offset [engine_offset $insertion $mean]
  puts $file [format "engines' mean offset before: %.1f ps" $offset]
  flush $file
  foreach driver [engine_trunk] {
    if {$offset > -5.0} { break }
    set master [[$driver getMaster] getName]
    if {![regsub {_L$} $master _R slower]} { continue }
    swap $driver $slower
    set after [engine_offset $insertion $mean]
    if {$after > 5.0} {
      swap $driver $master
      continue
    }
    set offset $after
    incr clock_swaps
    puts $file [format "%s %s %s: %.1f ps" [$driver getName] $master $slower $offset]
    flush $file
  }
  puts $file [format "engines' mean offset after: %.1f ps, %d swaps" $offset $clock_swaps]
  close $file
  puts [format "engine clock trunk: %d swaps, engines' mean offset %.1f ps" $clock_swaps $offset]
}

# SETUP, SLEW, THEN HOLD
# Setup and slew step towards faster cells wherever hold allows. Hold then
# steps towards slower cells where the setup slack through the cell is at
# least 15 ps.
set file [open $out_dir/reports/5_eco_swaps.txt w]
set swaps 0
foreach {pass step guard room} {setup 1 min -1e9 slew 1 min -1e9 hold -1 max 15.0} {
  foreach round {1 2 3 4 5 6} {
    switch $pass {
      setup { set cells [failing_path_cells max] }
      slew { set cells [slow_slew_drivers] }
      hold { set cells [failing_path_cells min] }
    }
    set kept [swap_step $cells $step $guard $room]
    foreach line $kept { puts $file "$pass $line" }
    incr swaps [llength $kept]
    puts [format "%s round %d: %d swaps kept, setup %.1f ps, hold %.1f ps, slew misses %d" \
            $pass $round [llength $kept] [worst max] [worst min] [sta::max_slew_violation_count]]
    if {![llength $kept]} { break }
  }
}
close $file

# REPORTS
report_stage 5_eco
set report [open $out_dir/reports/5_eco_timing.txt a]
puts $report "vt_swaps $swaps"
puts $report "clock_trunk_swaps $clock_swaps"
close $report
puts [format "vt_swaps %d, SLVT share %.2f%%" $swaps [expr {100 * [slvt_share]}]]
write_db $out_dir/5_5_eco.odb
