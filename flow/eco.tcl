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

# With REFERENCE_ON_WIRES the SS extraction is read before the SDC (flow/backend.tcl).
set reference_spef [expr {$::env(REFERENCE_ON_WIRES) ? "$out_dir/5_5_eco_in.spef" : ""}]
if {$level eq "ldpc_top"} { read_top_views $reference_spef } else { read_backend_views $reference_spef }
if {$reference_spef eq ""} { read_spef -corner ss $out_dir/5_5_eco_in.spef }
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
    # The engine's face buffers are dont_touch: they fix its port timing.
    if {[$inst isDoNotTouch]} { continue }
    set master [$inst getMaster]
    set name [twin $master $step]
    if {$name eq ""} { continue }
    set before [cell_slack $inst $guard]
    if {$before < $room} { continue }
    dict set changed $inst [list [$master getName] $name $before]
  }
  dict for {inst change} $changed { swap $inst [lindex $change 1] }
  full_timing_update
  set kept {}
  dict for {inst change} $changed {
    lassign $change old new before
    if {[cell_slack $inst $guard] < min(0.0, $before)} {
      swap $inst $old
    } else {
      lappend kept "[$inst getName] $old $new"
    }
  }
  full_timing_update
  return $kept
}

# After a batch of cell swaps the incremental timing update can leave a stale
# worst slack: on R3's top the setup pass read -1,391.5 ps after its first
# round and kept reading it until the hold pass's swaps, while the same
# netlist timed afresh met setup by 7.6 ps, so the later setup and slew rounds
# chose their cells from a path that did not exist. Each step therefore ends
# in a full update.
proc full_timing_update {} { sta::find_timing -full_update }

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
  full_timing_update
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

# BUFFERS AND REROUTE
# What the swaps leave goes to the resizer, where the level reroutes after its
# ECO (ECO_REROUTE): slew and capacitance get buffers, and hold misses get
# delay cells with a margin for the new wires. Only new and resized cells move,
# and only nets whose pins changed or moved lose their wires; the incremental
# global route gives those nets their guides, and the detailed router routes
# them around every kept wire. The engine does not reroute: its router sweeps
# every clip in each of its first iterations, about 24 minutes each (E10).
set eco_hold_margin 5.0
set clock_sink_slew 55.0    ;# ps at SS, under the 60 ps limit at TT (T5e: 21 pins over 70 ps at SS left 24 over 60 at TT)
set port_skew_aim 30.0      ;# ps from the port registers' mean, against 5% of the period (47.2 ps)
set sink_buffers 0
set bypassed 0
set lifted 0
set port_delays 0

# CLOCK SINKS
# A register whose clock pin sees a slow slew hangs on a long tree wire: on
# T4e, 24 pins over 60 ps at TT, the worst a dispatch stage's flop on an
# upper tree net 223 um wide. Each such pin gets a buffer of its own halfway
# along the wire from the net's driver, so that the wire is split in two and
# the pin's arrival moves little.
proc all_clock_sinks {} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set sinks [tree_sinks $clock_net]
  foreach gate [tree_gates $clock_net] { lappend sinks {*}[tree_sinks [[$gate findITerm GCLK] getNet]] }
  return $sinks
}

proc clock_sink_buffers {threshold} {
  set count 0
  foreach sink [all_clock_sinks] {
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $threshold} { continue }
    lassign [$sink getAvgXY] found x y
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name eco_clock_sink_$count -net_name eco_clock_sink_net_$count
    [$sink getNet] setSigType CLOCK
    incr count
  }
  return $count
}

# PORT REGISTERS
# Sign-off holds the port registers within 5% of the period of their mean
# arrival. The tree's port delay buffers were set on the placement's estimate,
# and on T4e routing left 13 of 89 registers over, the worst 75.6 ps late. A
# late register behind a port delay buffer loses that buffer; any other late
# register moves from its leaf net to the net that feeds the leaf's buffer,
# one level up the tree. Late registers move in the first round only, since a
# move is a whole buffer's delay; in every round each early register then gets
# a delay buffer more, until all lie within the aim.
proc port_register_skew {aim} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set registers [top_port_registers $clock_net]
  set bypassed 0
  set lifted 0
  set added 0
  set worst 0.0
  foreach round {1 2 3 4} {
    set arrivals [dict create]
    foreach register $registers { dict set arrivals $register [pin_arrival $register] }
    set target [mean [dict values $arrivals]]
    set worst 0.0
    set changed 0
    set early {}
    set moved [dict create]
    dict for {register arrival} $arrivals {
      set worst [expr {max($worst, abs($arrival - $target))}]
      if {$arrival < $target - $aim} { lappend early $register; continue }
      if {$round > 1 || $arrival <= $target + $aim || [dict exists $moved $register]} { continue }
      foreach iterm [[$register getNet] getITerms] { dict set moved $iterm 1 }
      set driver ""
      foreach iterm [[$register getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
      if {[string match port_clock_delay_* [$driver getName]]} {
        bypass_buffer $driver
        incr bypassed
      } else {
        $register disconnect
        $register connect [[$driver findITerm A] getNet]
        incr lifted
      }
      incr changed
    }
    foreach register $early {
      delay_clock_pins [list $register] 1 eco_port_delay added
      incr changed
    }
    puts [format "port register round %d: mean %.1f ps, worst %.1f ps off, %d changes" $round $target $worst $changed]
    if {!$changed} { break }
  }
  return [list $bypassed $lifted $added $worst]
}
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne "0"}]
set full_reroute [expr {$reroute && $::env(ECO_REROUTE) eq "full"}]
set new_cells 0
set touched 0
set markers 0
if {$reroute} {
  report_stage 5_eco_swapped
  # A net's signature is its pins with their cells' masters and places.
  proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} { continue }
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
      foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
      dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
  }
  set top_layer [expr {$level eq "ldpc_top" ? $top_top_layer : $engine_top_layer}]
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  global_route -start_incremental
  if {$level eq "ldpc_top"} {
    set sink_buffers [clock_sink_buffers $clock_sink_slew]
    lassign [port_register_skew $port_skew_aim] bypassed lifted port_delays port_skew
    puts [format "clock: %d sink buffers, %d port delay buffers bypassed, %d registers lifted, %d delay buffers added, port registers within %.1f ps" \
            $sink_buffers $bypassed $lifted $port_delays $port_skew]
  }
  repair_design_every_mode
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  puts [format "after the resizer: setup %.1f ps, hold %.1f ps, slew misses %d" \
          [worst max] [worst min] [sta::max_slew_violation_count]]

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  # The detailed router can stop with DRT-1231 at a pin without an access
  # point on a net that kept its wires (T5e: a scan enable in the
  # dispatcher). Such a pin is written to a list, the session ends with
  # status 3, and the make rule runs the stage again, with the wires of each
  # listed pin's net taken out as well.
  set unroutable $out_dir/reports/5_eco_unroutable_pins.txt
  set extra 0
  if {[file exists $unroutable]} {
    foreach name [split [string trim [read [open $unroutable]]] "\n"] {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "no instance for the unroutable pin $name" }
      set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr extra
      }
    }
  }
  incr touched $extra
  # ECO_REROUTE=full (trial E21) takes every wire out and routes the whole
  # level again on its stored guides, since a reroute of the changed nets
  # alone left about 500 violations after two iterations of 15 minutes each
  # and twice stopped on a kept net's pin without an access point (E20). On
  # the engine it routed clean in 70 minutes, but the new route took setup to
  # -3.9 ps and two other nets over the slew limit (E21).
  if {$full_reroute} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "ECO: $new_cells new cells, $touched nets to route again ($extra for unroutable pins)"
  global_route -end_incremental -congestion_report_file $out_dir/reports/5_eco_congestion.rpt
  if {[catch {route_in_detail $top_layer 5_eco} message]} {
    set pin ""
    foreach line [split [read [open $out_dir/logs/5_5_eco.log]] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    if {$pin eq ""} { error "detailed routing failed: $message" }
    set file [open $unroutable a]
    puts $file $pin
    close $file
    puts "ECO: $pin has no access point; the stage runs again with its net unrouted"
    exit 3
  }
  set markers $message
}

# REPORTS
# The database is written first, so that a routed result is never lost to a
# report. With a reroute, the figures are the resizer's estimate for the new
# nets; the final stage times the routed result on its own extraction.
write_db $out_dir/5_5_eco.odb
report_stage 5_eco
set lines [list "vt_swaps $swaps" "clock_trunk_swaps $clock_swaps" "clock_sink_buffers $sink_buffers" \
             "port_delay_buffers_bypassed $bypassed" "port_registers_lifted $lifted" \
             "port_delay_buffers_added $port_delays"]
# Without the reroute no router ran, so no router figure is written.
if {$reroute} {
  lappend lines "eco_new_cells $new_cells" "eco_rerouted_nets $touched" "router_violations $markers"
} else {
  lappend lines "reroute off"
}
set report [open $out_dir/reports/5_eco_timing.txt a]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts [format "SLVT share %.2f%%" [expr {100 * [slvt_share]}]]
