source flow/settings.tcl
source flow/open.tcl
source flow/backend.tcl
source flow/top_backend.tcl
source flow/scan.tcl

set step $::env(CTS_STEP)
set insertion [engine_insertion_delay [engine_view ss]]

# CLOCK TREE
# The tree is built with SS alone loaded, as at the engine. The engines' clk
# pins leave the root net first, since the tree builder would hang them on a
# leaf net among registers and clock gates. The registers' tree is built alone, and each engine then gets
# a buffer of its own, tapped from the ungated root tree where its registers,
# an insertion delay after its pin, see the top registers' mean arrival.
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

  set clock_net [[$block findBTerm clk] getNet]
  set engine_pins {}
  foreach engine [find_insts ldpc_engine] {
    set iterm [$engine findITerm clk]
    if {[$iterm getNet] ne $clock_net} { error "[$engine getName] is not clocked from the root net" }
    $iterm disconnect
    lappend engine_pins $iterm
  }

  set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  bar_all_but_clock_cells
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable
  repair_clock_nets
  restore_approved_cells

  # ENGINE BRANCHES
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master] || [string match DFF* $master]} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$flop_mean - $insertion}]
  puts [format "registers at SS: mean clock arrival %.1f ps, engine clk pin target %.1f ps" $flop_mean $target]

  set taps [root_tree_taps $clock_net]
  puts "root tree taps: [llength $taps]"
  set engine_buffer BUFx12_ASAP7_75t_L
  set channel_middle [central_channel_middle [find_insts ldpc_engine]]
  set branches {}
  foreach pin $engine_pins index [lsearch -all $engine_pins *] {
    lassign [beside_pin $pin $channel_middle] x y
    set buffer [odb::dbInst_create $block [$db findMaster $engine_buffer] engine_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block engine_clock_$index]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    $pin connect $branch_net
    set tap [best_tap $taps $x $y [expr {$target - 40.0}]]
    hang_branch $buffer $tap
    lappend branches [list $pin $buffer $x $y $tap]
  }
  estimate_parasitics -placement

  # A branch more than 5 ps off its target moves to the tap that its measured
  # buffer and wire delay call for, in up to three rounds.
  foreach round {1 2 3} {
    set moved 0
    set kept {}
    foreach branch $branches {
      lassign $branch pin buffer x y tap
      set arrival [pin_arrival $pin]
      if {abs($arrival - $target) > 5.0} {
        set lag [expr {$arrival - [pin_arrival $tap]}]
        set better [best_tap $taps $x $y [expr {$target - $lag}]]
        if {$better ne $tap} {
          hang_branch $buffer $better
          set tap $better
          incr moved
        }
      }
      lappend kept [list $pin $buffer $x $y $tap]
    }
    set branches $kept
    puts "engine branches moved in round $round: $moved"
    if {!$moved} { break }
    estimate_parasitics -placement
  }

  legalize
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_clock_skew -setup
  lassign [report_engine_clocks $out_dir/reports/5_engine_clock_tree.txt $insertion] mean worst
  puts [format "top registers' mean clock arrival %.1f ps, engines' registers within %.1f ps of it" $mean $worst]
  write_db $out_dir/5_1_tree.odb
  exit
}

# REPAIR
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean arrival. Setup is repaired at SS and hold at FF,
# with the engine flow's 6 ps of hold margin.
read_db $out_dir/5_1_tree.odb
set_thread_count $threads
read_top_views
estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_stage 5_cts_before_repair

set hold_margin 6.0
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
lassign [report_engine_clocks $out_dir/reports/5_engine_clock.txt $insertion] mean worst
puts [format "top registers' mean clock arrival %.1f ps, engines' registers within %.1f ps of it" $mean $worst]
write_db $out_dir/5_2_cts.odb
