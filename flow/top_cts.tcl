source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl
source flow/top_backend.tcl
source flow/scan.tcl

set step $::env(CTS_STEP)
set insertion [engine_insertion_delay [engine_view ss]]

# CLOCK TREE
# The tree is built with SS alone loaded, as at the engine. The engines' clk
# pins leave the root net first, and the registers' tree is built alone. The
# engines then get a tree of their own from a buffer at the clock port, so
# that no register-tree net carries the long wires to them (T2 hung them from
# register-tree taps, which moved the registers' mean arrival by 300 ps).
# Delay buffers ahead of the shorter of the two trees then bring the engines'
# registers, an insertion delay after their pins, to the top registers' mean.
if {$step eq "tree"} {
  read_db $out_dir/4_2_place.odb
  set_thread_count $threads
  read_top_slow_view
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(SDC_DRIVER_FILE)
  set_wire_parasitics
  set block [ord::get_db_block]
  set db [ord::get_db]
  puts [format "engine insertion delay from its SS view: %.1f ps" $insertion]

  set clock_term [$block findBTerm clk]
  set clock_net [$clock_term getNet]
  set engine_pins {}
  foreach engine [find_insts ldpc_engine] {
    set iterm [$engine findITerm clk]
    if {[$iterm getNet] ne $clock_net} { error "[$engine getName] is not clocked from the root net" }
    $iterm disconnect
    lappend engine_pins $iterm
  }

  # Leaf clusters as at the engine, for the clock slew limit.
  build_clock_tree
  remove_delay_buffers $clock_net
  repair_clock_wires
  # Registers off the trunk nets (run T7; the default since T10).
  if {$::env(TRUNK_LEAVES)} { separate_trunks $clock_net $::env(LEAF_SPAN_UM) }
  # Leaves that spread wider than LEAF_SPAN_UM are cut (split_spread_leaves),
  # except those of the port registers, which are balanced at the end.
  split_spread_leaves $clock_net [top_port_registers $clock_net] [expr {$::env(LEAF_SPAN_UM) / 2.0}]
  balance_gated_branches $clock_net

  # ENGINE TREE
  # A buffer at the port drives a buffer in the central channel's middle,
  # which drives one for each half of the die, each of which drives one for
  # each engine column, beside the column's two clk pins. The die is
  # symmetric about its middle, so the branches match when each is a net of
  # its own (below). (A second run of the tree builder on this net stopped
  # with CTS-0065.)
  proc clock_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
  }
  set channel_y [central_channel_middle [find_insts ldpc_engine]]
  set columns {}
  foreach pin $engine_pins {
    dict lappend columns [[[$pin getInst] getBBox] xMin] $pin
  }
  set column_keys [lsort -integer [dict keys $columns]]
  if {[llength $column_keys] != 4} { error "engines stand in [llength $column_keys] columns, not 4" }
  set column_x {}
  foreach key $column_keys {
    set xs [lmap pin [dict get $columns $key] {lindex [$pin getAvgXY] 1}]
    lappend column_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set port_box [$clock_term getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {[[$block getCoreArea] yMax] - [dbu 2.0]}]
  set trunk [clock_buffer engine_clock_root $root_x $root_y $clock_net]
  set root [$block findInst engine_clock_root]
  set middle_x [expr {[tcl::mathop::+ {*}$column_x] / 4.0}]
  # Each branch leaves its fork through a spur buffer of its own beside the
  # fork's buffer, so that every trunk wire is a net of two pins and repair
  # splits the matching wires alike. With both halves, and both columns of a
  # half, on one net, repair split the branches unequally: T10's engines'
  # clk pins spread over 53 ps at SS on its global route, the left half
  # late, and 78 ps once T11b capped the wires at 100 um.
  set middle [clock_buffer engine_clock_middle $middle_x $channel_y $trunk]
  foreach half {0 1} {
    set half_x [expr {([lindex $column_x [expr {2 * $half}]] + [lindex $column_x [expr {2 * $half + 1}]]) / 2.0}]
    set spur [clock_buffer engine_clock_spur_$half $middle_x $channel_y $middle]
    set half_net [clock_buffer engine_clock_half_$half $half_x $channel_y $spur]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set column_spur [clock_buffer engine_clock_column_spur_$column $half_x $channel_y $half_net]
      set column_net [clock_buffer engine_clock_column_$column [lindex $column_x $column] $channel_y $column_spur]
      foreach pin [dict get $columns [lindex $column_keys $column]] { $pin connect $column_net }
    }
  }
  # The branch was built in the database, so the estimates are made again
  # before the resizer reads them (EST-0104 otherwise).
  estimate_parasitics -placement
  repair_clock_wires
  restore_approved_cells

  # BALANCE
  # One delay buffer at a time goes ahead of the tree that is early, the
  # engines' or the registers', until the two are within 15 ps.
  set_propagated_clock [all_clocks]
  proc register_mean {} {
    # The clk registers only: the reg_clk registers' arrivals count from their own pin.
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match SDFH* $master] || [string match DFF* $master]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  proc engine_mean {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins]}]
  }
  set delay_master BUFx12_ASAP7_75t_L
  set added {engines 0 registers 0}
  foreach round [lsearch -all [lrepeat 40 x] x] {
    estimate_parasitics -placement
    set offset [expr {[engine_mean $engine_pins] + $insertion - [register_mean]}]
    puts [format "balance round %d: engines' registers %.1f ps from the top registers' mean" $round $offset]
    if {abs($offset) <= 15.0} { break }
    if {$offset < 0} {
      # The engines are early: a buffer between the port buffer and their tree.
      set net [[$root findITerm Y] getNet]
      insert_buffer -buffer_cell $delay_master -net [$net getName] -location [list [um $root_x] [um [expr {$root_y - [dbu 1.0]}]]] \
        -buffer_name engine_clock_delay_[dict get $added engines]
      dict incr added engines
    } else {
      # The registers are early: a buffer between the port and their tree.
      set loads {}
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
      }
      insert_buffer -buffer_cell $delay_master -load_pins $loads -location [list [um $root_x] [um [expr {$root_y - [dbu 1.0]}]]] \
        -buffer_name register_clock_delay_[dict get $added registers]
      dict incr added registers
    }
  }
  puts "delay buffers ahead of the engines' tree [dict get $added engines], ahead of the registers' tree [dict get $added registers]"

  # PORT REGISTERS
  # Balanced last, on the legalized tree with the engines' branch and every
  # delay buffer in place, since each of those moves their arrivals.
  legalize
  balance_port_registers $clock_net $top_port_inputs $top_port_outputs
  legalize
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_clock_skew -setup
  report_tree_groups $out_dir/reports/5_tree_groups.txt
  lassign [report_engine_clocks $out_dir/reports/5_engine_clock_tree.txt $insertion] mean worst
  puts [format "top registers' mean clock arrival %.1f ps, engines' registers within %.1f ps of it" $mean $worst]
  write_db $out_dir/5_1_tree.odb
  exit
}

# REPAIR
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean arrival. Setup is repaired at SS and hold at FF, as
# at the engine.
read_db $out_dir/5_1_tree.odb
set_thread_count $threads
read_top_views
estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_stage 5_cts_before_repair

set_hold_margins 1
repair_after_tree
set_hold_margins 0

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
lassign [report_engine_clocks $out_dir/reports/5_engine_clock.txt $insertion] mean worst
puts [format "top registers' mean clock arrival %.1f ps, engines' registers within %.1f ps of it" $mean $worst]
write_db $out_dir/5_2_cts.odb
