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
#
# REFERENCE_ON_WIRES=1 (the default since T10; runs T8, E13, T10, E15): the
# SDC's port budgets count from the register nearest the mean arrival that
# the session sees when it reads the SDC, and without it the session has no
# wire parasitics then, so that the flow's stages time the ports from another
# register than sign-off does. On R1's top after global route the register
# chosen so lay 86 ps after the mean at SS (890.9 against 804.9 ps), and at FF
# the flow timed the detector's inputs from 481 ps while sign-off, on the
# routed extraction, took 434.7 ps. With the setting the wires come first: the
# placement estimate, or the SS extraction that the caller names.
proc read_constraints_after_tree {{spef ""}} {
  set ::clock_tree_built 1
  if {$::env(REFERENCE_ON_WIRES)} {
    set_wire_parasitics
    if {$spef eq ""} { estimate_parasitics -placement } else { read_spef -corner ss $spef }
  }
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(SDC_DRIVER_FILE)
  read_sdc [file rootname $::env(SDC_FILE)]_func.sdc
  set_propagated_clock [all_clocks]
}

# SLEW AND CAPACITANCE IN EVERY MODE
# The electrical limits hold in both modes, but the resizer passes over nets
# that case analysis holds constant, and the functional SDC holds scan_en and
# test_mode at 0. Their buffer trees were therefore never repaired after
# placement: R1's engine kept 13 pins over the 320 ps limit at SS, worst
# u_sequencer/u_config_gate/u_icg/SE at 352 ps, behind a fanout buffer that
# the resizer had made an HB3xp67. On R1's global route, repair_design found
# none of the 74 misses with the case analysis in place, and with it lifted
# found 25 nets' worth, added 24 buffers, resized 18 cells and left 1 miss.
# The case analysis is lifted for slew and capacitance repair alone, so that
# timing repair still sees the functional mode.
proc repair_design_every_mode {args} {
  set ports [get_ports -quiet {scan_en test_mode}]
  foreach port $ports { unset_case_analysis $port }
  repair_design {*}$args
  foreach port $ports { set_case_analysis 0 $port }
}

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc read_backend_views {{spef ""}} {
  read_slow_corner
  read_constraints_after_tree $spef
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

# THE TREE BUILDER
# Clusters of at most 12 registers within 25 um: with the builder's defaults E9
# had leaf slews of 93 ps at TT against the 60 ps limit.
#
# GATE_CLUSTERS=1 (the top's default since T10; off at the engine, E14):
# the builder puts the clock gates on a tree of their own as macro sinks, in
# clusters of up to 4 whose diameter it takes from the die (420.8 um on R1's
# top, 168.0 um at the engine; CTS-0029 in the tree log). A gate then hangs
# from a leaf far away: on R1's top the return link's stage gate beside
# engine 0, at 221, 289 um, hung from a leaf at 437, 332 um, whose 260 um of
# wire and two repair buffers put its 65 registers 167 ps after the gated
# median at SS (5_tree_groups.txt), which became the return words' hold miss
# at FF (-61.2 ps in flat timing). With the setting, gates cluster in fours
# within 25 um as registers do. A gated net of fewer than 200 registers gets
# no clusters, only the H-tree's leaves, which stop at 15 sinks unless a
# fanout limit is set: on R1's top such leaves spread over 38 by 33 um and
# reached 82 ps at TT. The setting gives the builder a fanout limit of 8.
proc build_clock_tree {} {
  set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set options [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25]
  if {$::env(GATE_CLUSTERS)} {
    lappend options -macro_clustering_size 4 -macro_clustering_max_diameter 25
    set_max_fanout 8 [current_design]
  }
  bar_all_but_clock_cells
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers {*}$options
  set_propagated_clock [all_clocks]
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

# Masters of the logic cells, one entry an instance, without macros, taps and
# fillers.
proc logic_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { continue }
    lappend masters $master
  }
  return $masters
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
  foreach master [logic_masters] {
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

# ROOT TREE TAPS
# The outputs of the buffers between the clock port and the clock gates, where
# a branch for a macro or an engine can hang from the ungated tree.
proc root_tree_taps {net} {
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} { continue }
    set output [$inst findITerm Y]
    # Dummy loads of the tree builder drive nothing.
    if {[$output getNet] eq "NULL"} { continue }
    lappend taps $output
    lappend taps {*}[root_tree_taps [$output getNet]]
  }
  return $taps
}

# A pin's clock arrival, the earliest (min) or the latest (max).
proc pin_arrival {iterm {side max}} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_${side}_rise]
}

# A tap costs its arrival error plus 0.3 ps for every micron of wire beyond
# 15 um, since a long unbuffered branch adds more delay than the tap saves.
proc best_tap {taps x y wanted {side max}} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign [$tap getAvgXY] found tap_x tap_y
    set far [expr {max(0.0, [um [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] - 15.0)}]
    set cost [expr {abs([pin_arrival $tap $side] - $wanted) + 0.3 * $far}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc hang_branch {buffer tap} { hang_pin [$buffer findITerm A] $tap }

proc hang_pin {iterm tap} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [$tap getNet]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# CLOCK TREE SURGERY
# The registers below a clock net, through its buffers but not through clock
# gates, into macros or into the builder's dummy loads.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock] && ![dummy_load $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The buffers and clock gates below a clock net.
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    lappend cells $inst
    if {$output ne "NULL"} { lappend cells {*}[tree_cells $output] }
  }
  return $cells
}

proc tree_gates {net} {
  return [lmap inst [tree_cells $net] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

# The tree builder's dummy loads are buffers and inverters that drive nothing.
proc dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# Buffers in a chain from the port, each driving only the next, down to the
# last one before the tree branches. Dummy loads on the chain go with it.
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[dummy_load $load]} { continue }
    lappend loads $iterm
  }
  return $loads
}

# A buffer taken out of a net: its loads move to its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# TRUNK REGISTERS
# The global router gives the clock layers (M4 and up) only to clock nets that
# drive no register, and the estimates give only those the M5 wire resistance
# of set_wire_rc -clock: a net that drives a register is routed and estimated
# as a signal, mostly on M2 and M3. Taking out the builder's delay buffers
# leaves their registers on the trunk net above: on R1's top placement 9
# registers sat on 4 trunk nets, among them net9651, whose 214 um of guides on
# M2 and M3 fed the leaf of the detector's input registers, 176 ps after the
# port registers' mean at FF at global route. The registers on such a net
# move behind a leaf buffer of their own at their centroid, so that every
# trunk net drives only tree cells. With a span (the top's LEAF_SPAN_UM),
# registers that spread wider are cut into groups that fit it, each behind a
# leaf buffer of its own: on R8's top one such leaf drove six registers over
# 108 by 64 um and read 82.6 ps at TT against the 60 ps clock-pin slew limit.
proc isolate_trunk_registers {clock_net {span 0}} {
  set nets [list $clock_net]
  foreach inst [tree_cells $clock_net] {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
  }
  set count 0
  set moved 0
  foreach net [lsort -unique $nets] {
    set registers {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dummy_load $inst]} { continue }
      if {[regexp {^(BUF|ICG)} [$master getName]] || [$master isBlock]} { incr tree } else { lappend registers $iterm }
    }
    if {!$tree || ![llength $registers]} { continue }
    set groups [expr {$span > 0 ? [split_by_span $registers [dbu $span]] : [list $registers]}]
    foreach group $groups {
      set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
      set buffer [expr {[llength $group] > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $buffer -load_pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -location [list [um [mean $xs]] [um [mean $ys]]] -buffer_name trunk_leaf_$count -net_name trunk_leaf_net_$count
      incr count
    }
    incr moved [llength $registers]
  }
  puts "trunk registers: $moved moved behind $count leaf buffers"
  return $count
}

# CLOCK WIRES
# CLOCK_MAX_WIRE_UM caps each clock wire that repair leaves (0: the resizer's
# own limit). On T10's top the return link's stage gate beside engine 0 hung
# at the end of a 192 um wire behind its last repair buffer. At FF the global
# route's estimate gave that wire and the gate 77.3 ps, 49.6 ps once scaled to
# T10's extraction class by class (flow/spef_scale.py), and the routed
# extraction 104.3 ps: a long clock wire routes on lower layers than its
# estimate, and its delay grows with the square of its length. A capped wire
# splits such legs.
proc repair_clock_wires {} {
  set cap [expr {[info exists ::env(CLOCK_MAX_WIRE_UM)] ? $::env(CLOCK_MAX_WIRE_UM) : 0}]
  if {$cap > 0} { repair_clock_nets -max_wire_length $cap } else { repair_clock_nets }
}

# The wire repair that follows may leave registers on a trunk again.
proc separate_trunks {clock_net {span 0}} {
  foreach round {0 1 2} {
    if {![isolate_trunk_registers $clock_net $span]} { return }
    repair_clock_wires
  }
  if {[isolate_trunk_registers $clock_net $span]} { error "registers remain on trunk nets after three rounds" }
}

# SPREAD LEAVES
# A gated net of fewer than 200 registers gets no sink clusters from the
# builder, only the H-tree's leaves, and those may stand far from their
# registers: on R1's and E16's engine placement the four leaf buffers of
# g_row[9]'s write clock stand in a line at x = 86 um, beside the unit's
# clock gate, while their registers lie at x = 124 um, so that each leaf net
# carries 38 um of wire before it reaches a register. Its routed wire then
# depends on how routing detours around the centre: the same placement gave
# 71 um of wire and 41.5 ps at TT in R1, and 117 um and 99.9 ps in E16,
# against a limit of 60 ps. At the top (T11b) the leaves of u_dispatcher's
# stage clock spread their registers over 59 to 74 um. A leaf whose buffer
# and registers together span more than LEAF_SPAN_UM in x or y is therefore
# rebuilt: its registers are cut in halves across their longer side until
# each part fits, the buffer moves to the first part's centroid with the
# builder's dummy loads on its net, and each other part gets a copy of the
# buffer at its centroid, fed from the buffer's own input, so that every
# register keeps the same depth of tree.
proc split_by_span {iterms limit} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $limit || [llength $iterms] < 2} { return [list $iterms] }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_by_span $low $limit] [split_by_span $high $limit]]
}

proc span_of {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# How far a buffer stands from its registers' centroid, in x and y together.
proc offset_of {inst iterms} {
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set cx [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
  set cy [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
  return [expr {abs($x - $cx) + abs($y - $cy)}]
}

proc place_at_centroid {inst iterms} {
  set master [$inst getMaster]
  set x [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
  set y [mean [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

#
# With an offset (at the top), a leaf whose buffer stands farther than that
# from its registers' centroid, in x and y together, moves there as well: on
# T20e's top the leaves of a return link's link clock stood in the central
# channel, 30 um below and 30 um beside their registers, inside the span.
# A leaf that holds any of the registers in `kept` stays as built. At the top
# those are the port registers, which are balanced against each other after
# this step by delay cells that only hold early leaves back: on T12, moving
# their leaves left the output skid's out_valid 71 ps after the port
# registers' mean at SS, against 47.2 ps.
proc split_spread_leaves {clock_net {kept {}} {offset 0}} {
  set span [expr {[info exists ::env(LEAF_SPAN_UM)] ? $::env(LEAF_SPAN_UM) : 0}]
  if {$span <= 0} { return 0 }
  set block [ord::get_db_block]
  set limit [dbu $span]
  set keep [dict create]
  foreach iterm $kept { dict set keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
  set moved 0
  set leaves 0
  set added 0
  set skipped 0
  foreach inst [tree_cells $clock_net] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { continue }
    set registers {}
    set dummies {}
    set tree 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[dummy_load $load]} {
        lappend dummies $load
      } elseif {[regexp {^(BUF|ICG)} [$master getName]] || [$master isBlock]} {
        incr tree
      } else {
        lappend registers $iterm
      }
    }
    if {$tree || ![llength $registers]} { continue }
    set off_centre [expr {$offset > 0 && [offset_of $inst $registers] > [dbu $offset]}]
    if {[span_of [concat $registers [list [$inst findITerm Y]]]] <= $limit && !$off_centre} { continue }
    set held 0
    foreach iterm $registers {
      if {[dict exists $keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} { set held 1 }
    }
    if {$held} { incr skipped; continue }
    set parts [split_by_span $registers $limit]
    set input [[$inst findITerm A] getNet]
    place_at_centroid $inst [lindex $parts 0]
    foreach dummy $dummies { place_at_centroid $dummy [lindex $parts 0] }
    incr moved
    if {[llength $parts] > 1} { incr leaves }
    foreach part [lrange $parts 1 end] {
      set copy [odb::dbInst_create $block [$inst getMaster] leaf_split_$added]
      set net [odb::dbNet_create $block leaf_split_net_$added]
      $net setSigType [$output getSigType]
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centroid $copy $part
      incr added
    }
  }
  puts "leaves wider than $span um: $moved moved to their registers, $leaves of them split, $added buffers added, $skipped left as built for their port registers"
  return $added
}

# GATED BRANCHES
# The builder puts the clock gates on a tree of their own beside the
# registers' tree and balances the two by delay buffers that it sizes before
# repair_clock_nets splits the long trunk wire. On E11's placement that left
# the gated groups 130 to 180 ps behind the ungated registers. Its delay
# buffers are therefore taken out, and the two trees are balanced on measured
# arrivals: delay buffers go ahead of the registers' tree until its mean meets
# the gated groups' median, and ahead of each gate whose group is still early.
# Moving a late gate up its tree was tried, and at the top the long wire that
# it adds to the upper net made every other gate there later.
proc remove_delay_buffers {clock_net} {
  set removed 0
  foreach inst [tree_cells $clock_net] {
    if {![string match *delaybuf_* [$inst getName]]} { continue }
    bypass_buffer $inst
    incr removed
  }
  return $removed
}

# A chain of delay cells, placed at the first pin, between clock pins and
# their net. Each cell and its net are named from the prefix and the caller's
# count, apart, since a netlist may not give a cell and a net one name.
proc delay_clock_pins {iterms count prefix counter} {
  upvar $counter index
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
}

proc balance_gated_branches {clock_net} {
  set gates [tree_gates $clock_net]
  set gate_sinks [dict create]
  foreach gate $gates { dict set gate_sinks $gate [tree_sinks [[$gate findITerm GCLK] getNet]] }
  set ungated [tree_sinks $clock_net]

  # The registers' tree starts where the trunk from the port splits, at the
  # load with the most ungated registers.
  set split $clock_net
  while 1 {
    set loads [signal_loads $split]
    if {[llength $loads] != 1} { break }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { break }
    set split [[$buffer findITerm Y] getNet]
  }
  set root_load {}
  set most 0
  foreach iterm [signal_loads $split] {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set count [llength [tree_sinks [$output getNet]]]
    if {$count > $most} {
      set most $count
      set root_load $iterm
    }
  }
  lassign [$root_load getAvgXY] found root_x root_y
  set root_pin "[[$root_load getInst] getName]/[[$root_load getMTerm] getName]"

  set delay_count 0
  foreach round [lsearch -all [lrepeat 12 x] x] {
    estimate_parasitics -placement
    set means [dict create]
    foreach gate $gates { dict set means $gate [mean [lmap sink [dict get $gate_sinks $gate] {pin_arrival $sink}]] }
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    set ungated_mean [mean [lmap sink $ungated {pin_arrival $sink}]]
    set changed 0
    if {$ungated_mean < $target - 10.0} {
      set count [expr {max(1, int(round(($target - $ungated_mean) / 30.0)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $root_pin] -location [list [um $root_x] [um $root_y]] \
          -buffer_name register_clock_delay_$delay_count -net_name register_clock_delay_net_$delay_count
        incr delay_count
      }
      incr changed
    } else {
      set target $ungated_mean
      dict for {gate arrival} $means {
        if {$arrival >= $target - 6.0} { continue }
        set count [expr {max(1, int(round(($target - $arrival) / 15.0)))}]
        delay_clock_pins [list [$gate findITerm CLK]] $count gate_clock_delay delay_count
        incr changed
      }
    }
    puts [format "balance round %d: gated median %.1f ps, ungated mean %.1f ps, changed %d, delay buffers %d" \
            $round $target $ungated_mean $changed $delay_count]
    if {!$changed} { break }
  }
  estimate_parasitics -placement
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of
# their mean arrival. At the top they sit at the die's edges, at the ends of
# the tree's longest wires, and T3 had them 176 ps apart. The port registers
# of each leaf that clocks them early get delay buffers of their own, about
# 20 ps each, until they lie within 15 ps of the mean.
# Forward from input nets or backward from output nets, through logic, to the
# first register of the given ones on each path.
proc first_registers {nets sinks direction} {
  set found [dict create]
  set seen [dict create]
  set side [expr {$direction eq "forward" ? "isInputSignal" : "isOutputSignal"}]
  set next_side [expr {$direction eq "forward" ? "isOutputSignal" : "isInputSignal"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm $side]} { continue }
      set inst [$iterm getInst]
      if {[dict exists $sinks $inst]} { dict set found $inst [dict get $sinks $inst]; continue }
      if {[[$inst getMaster] isBlock]} { continue }
      # A register of another clock ends the path too.
      if {"CLK" in [lmap pin [$inst getITerms] {[$pin getMTerm] getName}]} { continue }
      foreach pin [$inst getITerms] { if {[$pin $next_side] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] } }
    }
  }
  return $found
}

proc port_registers {clock_net inputs outputs} {
  set sinks [dict create]
  foreach sink [tree_sinks $clock_net] { dict set sinks [$sink getInst] $sink }
  foreach gate [tree_gates $clock_net] {
    foreach sink [tree_sinks [[$gate findITerm GCLK] getNet]] { dict set sinks [$sink getInst] $sink }
  }
  set block [ord::get_db_block]
  set found [dict create]
  foreach {patterns direction} [list $inputs forward $outputs backward] {
    set nets {}
    foreach pattern $patterns {
      foreach term [$block getBTerms] { if {[string match $pattern [$term getName]]} { lappend nets [$term getNet] } }
    }
    set found [dict merge $found [first_registers $nets $sinks $direction]]
  }
  return [dict values $found]
}

# PORT_LEAVES=1 (a trial, not yet part of the release, run T9): delay cells
# only bring early leaves to the mean, and on T7 and T8 the latest leaf stayed
# 52.6 ps after it at the tree. A leaf more than 15 ps late moves, with its
# buffer, to the ungated tree's tap whose arrival is that much earlier, at the
# cost of best_tap, once a round.
proc advance_late_leaves {clock_net registers target} {
  set taps [root_tree_taps $clock_net]
  set leaves [dict create]
  foreach register $registers { dict lappend leaves [$register getNet] $register }
  set moved 0
  dict for {leaf members} $leaves {
    set arrival [mean [lmap member $members {pin_arrival $member}]]
    if {$arrival <= $target + 15.0} { continue }
    set driver ""
    foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { continue }
    # Neither the leaf's own buffer nor a cell below it may become its tap.
    set below [lmap inst [concat $driver [tree_cells $leaf]] {$inst findITerm Y}]
    set candidates [lmap tap $taps {expr {$tap in $below ? [continue] : $tap}}]
    set input [$driver findITerm A]
    set now [pin_arrival $input]
    lassign [$input getAvgXY] found x y
    set tap [best_tap $candidates $x $y [expr {$now - ($arrival - $target)}]]
    if {$tap eq "" || [pin_arrival $tap] >= $now - 5.0} { continue }
    hang_branch $driver $tap
    incr moved
  }
  return $moved
}

proc balance_port_registers {clock_net inputs outputs} {
  set registers [port_registers $clock_net $inputs $outputs]
  puts "port registers on the tree: [llength $registers]"
  set delay_count 0
  foreach round {0 1 2 3 4 5} {
    estimate_parasitics -placement
    set target [mean [lmap register $registers {pin_arrival $register}]]
    set advanced 0
    if {$::env(PORT_LEAVES)} {
      set advanced [advance_late_leaves $clock_net $registers $target]
      estimate_parasitics -placement
      set target [mean [lmap register $registers {pin_arrival $register}]]
    }
    set leaves [dict create]
    foreach register $registers { dict lappend leaves [$register getNet] $register }
    set changed 0
    set worst 0.0
    dict for {leaf members} $leaves {
      set arrival [mean [lmap member $members {pin_arrival $member}]]
      set worst [expr {max($worst, abs($arrival - $target))}]
      if {$arrival >= $target - 15.0} { continue }
      set count [expr {max(1, int(round(($target - $arrival) / 20.0)))}]
      delay_clock_pins $members $count port_clock_delay delay_count
      incr changed
    }
    puts [format "port register round %d: mean %.1f ps, worst leaf %.1f ps off, leaves advanced %d, leaves delayed %d, delay buffers %d" \
            $round $target $worst $advanced $changed $delay_count]
    if {!$changed && !$advanced} { break }
  }
  estimate_parasitics -placement
}

# Clock arrival by group, each gate's registers and the ungated ones, at SS.
proc report_tree_groups {file_name} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set groups [list ungated [tree_sinks $clock_net]]
  foreach gate [tree_gates $clock_net] { lappend groups [$gate getName] [tree_sinks [[$gate findITerm GCLK] getNet]] }
  set all {}
  set file [open $file_name w]
  foreach {name sinks} $groups {
    set arrivals [lsort -real [lmap sink $sinks {pin_arrival $sink}]]
    lappend all {*}$arrivals
    puts $file [format "%-52s %5d mean %6.1f min %6.1f max %6.1f" $name [llength $arrivals] [mean $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  set all [lsort -real $all]
  set count [llength $all]
  set delay_buffers 0
  foreach inst [tree_cells $clock_net] { if {[regexp {delaybuf_|clock_delay_} [$inst getName]]} { incr delay_buffers } }
  puts $file [format "registers %d mean %.1f ps, 5%% %.1f, 95%% %.1f, min %.1f, max %.1f, delay buffers %d" $count [mean $all] \
                [lindex $all [expr {int(0.05 * $count)}]] [lindex $all [expr {int(0.95 * $count)}]] [lindex $all 0] [lindex $all end] $delay_buffers]
  close $file
}

# REPAIR AFTER THE TREE
# Setup is repaired at SS and hold at FF, with a few picoseconds of hold kept
# for flat timing at the top, which reads hold inside a block 4 to 6 ps worse.
# Setup keeps a margin for global route, which cost E10 93 ps on its long
# broadcast wires.
proc repair_after_tree {} {
  repair_timing -setup -repair_tns 100 -setup_margin 30
  repair_timing -hold -hold_margin 6.0
  legalize
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# DETAILED ROUTE
# The route's violations are counted from the router's report into a one-line
# summary beside it.
proc route_in_detail {top_layer name} {
  global out_dir
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  detailed_route -output_drc $out_dir/reports/${name}_drc.rpt -verbose 1
  # ASAP7's technology LEF has no antenna rules, so the check finds nothing to repair.
  check_antennas -report_file $out_dir/reports/${name}_antenna.txt
  set markers 0
  if {[file exists $out_dir/reports/${name}_drc.rpt]} {
    foreach line [split [read [open $out_dir/reports/${name}_drc.rpt]] "\n"] {
      if {[string match "violation type*" $line]} { incr markers }
    }
  }
  return $markers
}

# The global route's figures, read back from its report.
proc check_setup_gate {gate} {
  global out_dir
  set figures [dict create]
  foreach line [split [read [open $out_dir/reports/5_grt_timing.txt]] "\n"] {
    if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} { dict set figures {*}$line }
  }
  if {[dict get $figures setup_wns_ps] < $gate} {
    error "global route missed setup by [dict get $figures setup_wns_ps] ps, beyond the $gate ps gate"
  }
}

# SRAM PIN EDGES
# PIN_EDGE_BLOCKAGE=1 (the default since E19; E15 tried one track). The
# memories' pins are 24 nm squares on M4 at one edge, under an M4 obstruction
# that covers the whole macro, and an M5 track runs 12 nm inside that edge
# (x = 16.428 um on g_msg[1], whose edge is at 16.416 um). The router uses that
# track beside the pins and drops VIA45s on it, whose M4 enclosure reaches
# 36 nm into the obstruction: both shorts that R1's engine kept after 64
# iterations are such vias (g_msg[1].u_ram/macro_data[67] at 16.428, 131.868
# um, and g_post[3].u_ram/net13303 at 121.692, 145.404 um). An M5 blockage one
# track pitch wide along the pin edge takes that track away, so that the pins
# are reached on M4 from outside the macro.
#
# E15's blockage was one track wide, and R3's engine, routed without it, kept
# 7 M4 shorts at the pin edges of g_msg[3] and g_post[3]: nets run on M5
# tracks 60 to 110 nm inside the memory's edge, where M5 is free over the
# memory, and jog east on M4 inside the memory's M4 obstruction to a free M5
# track outside it (g_post[3].u_ram/net13303 from x = 121.596 to 121.836 um at
# y = 129.948 um). PIN_EDGE_BLOCKAGE_UM sets the blockage's width (E15: 0.048;
# E19 and the default: 1.0, about 20 M5 tracks, after which the pins are
# reached on M4 from outside the memory and no wire jogs inside it).
proc block_macro_pin_edges {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set um [expr {[info exists ::env(PIN_EDGE_BLOCKAGE_UM)] ? $::env(PIN_EDGE_BLOCKAGE_UM) : 0.048}]
  set width [dbu $um]
  set count 0
  foreach inst [find_insts fake*] {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
    if {[mean $xs] < ([$box xMin] + [$box xMax]) / 2.0} {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]
    }
    incr count
  }
  puts "M5 blockages $um um wide along the pin edges of $count memories"
}

# FILL AND FINAL FILES
# Plain fillers close every row after routing. Each threshold voltage has its
# own implant, so the fillers come in all three. The files are written ahead
# of extraction, which drops the router's patches.
proc fill_and_write {} {
  global out_dir
  filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  check_placement -verbose
  global_connect
  write_db $out_dir/6_final.odb
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v
}
