# SCAN FLOPS
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage. The instance keeps
# its name and nets, and its scan enable joins scan_en.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} { continue }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# CHAINS
# Chains never mix clocks, so each clock's flops get their own chains, in
# proportion to their number. Flops are ordered by location: the core is cut
# into vertical strips, walked up one strip and down the next, and the order
# is cut into equal chains. SDFH has only QN, so every stage inverts the
# shifted data. An odd chain ends on an inverter and an even one on a buffer,
# so scan_out repeats scan_in.
proc stitch_scan_chains {strip_width report} {
  if {$::level eq "ldpc_top"} { return [stitch_top_chains $strip_width $report] }
  set block [ord::get_db_block]
  set chain_count [llength [get_ports scan_in*]]
  set domains {}
  set taken {}
  set total 0
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $taken $inst]} {
        lappend flops $inst
        dict set taken $inst 1
      }
    }
    if {[llength $flops]} {
      lappend domains [get_name $clock] $flops
      incr total [llength $flops]
    }
  }

  set file [open $report w]
  set chain 0
  set left $chain_count
  set domains_left [dict size $domains]
  dict for {clock flops} $domains {
    incr domains_left -1
    set share [expr {round(double($chain_count) * [llength $flops] / $total)}]
    set share [expr {$domains_left ? max(1, min($share, $left - $domains_left)) : $left}]
    set ordered [order_by_location $flops $strip_width]
    set per_chain [expr {int(ceil(double([llength $ordered]) / $share))}]
    for {set part 0} {$part < $share} {incr part; incr chain} {
      set members [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
      stitch_chain $chain $members $file
      puts [format "scan chain %d on %s: %d flops" $chain $clock [llength $members]]
    }
    incr left -$share
  }
  close $file

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan flop [$inst getName] has no clock and is on no chain"
    }
  }
}

proc order_by_location {flops strip_width} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int([um $x] / $strip_width)}]
    lappend placed [list $strip [expr {$strip % 2 ? -[um $y] : [um $y]}] $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -real -index 1 $placed]] {lindex $flop 2}]
}

# The chain runs so that its last flop is the one nearer scan_out.
proc stitch_chain {chain members file} {
  set block [ord::get_db_block]
  set port [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set first [[lindex $members 0] getLocation]
  set last [[lindex $members end] getLocation]
  set to_first [expr {abs([lindex $first 0] - [$port xMin]) + abs([lindex $first 1] - [$port yMin])}]
  set to_last [expr {abs([lindex $last 0] - [$port xMin]) + abs([lindex $last 1] - [$port yMin])}]
  if {$to_first < $to_last} { set members [lreverse $members] }
  set members [move_synchronizer_from_end $members]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set inverted [expr {!$inverted}]
    puts $file [format "%d %s %s" $chain [expr {$inverted ? "inverted" : "true"}] [$flop getName]]
  }
  drive_scan_out $chain $net [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] [lindex $members end]
}

# A chain that ends on a synchronizer's first stage shifts an unsynchronized
# value out, so that flop swaps places with the one before it.
proc move_synchronizer_from_end {members} {
  if {[string match *first_stage* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# scan_out is tied off in the RTL. The port leaves its tie net, or takes the
# net over where the tie serves nothing else, and is driven from the last flop.
proc drive_scan_out {chain net master last} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $loads] == 0 && [llength [$tie_net getBTerms]] == 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    set port_net $tie_net
  } else {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_out_driver_$chain"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $port_net
  $cell setLocation {*}[$last getLocation]
  $cell setPlacementStatus PLACED
}

# TOP CHAINS
# Chain n of the core clock runs through the top's own flops into engine n,
# through its chain 0 and then its chain 1, and leaves on scan_out[n]. Chain 8
# holds the core flops nearest the middle of the die and chain 9 the register
# port's. The rest of the core flops are shared out evenly among the engine
# chains, each flop to the nearest engine scan_in[0] that still has room.
# Each chain ends next to its engine's scan_in[0], and its ports are moved to
# the south edge below its two ends.
proc stitch_top_chains {strip_width report} {
  set block [ord::get_db_block]
  set engines [find_insts ldpc_engine]
  set engine_count [llength $engines]
  if {[llength [get_ports scan_in*]] != $engine_count + 2} {
    error "the top needs [expr {$engine_count + 2}] scan chains, one for each engine and two of its own"
  }

  set core_flops [scan_flops_of clk]
  set port_flops [scan_flops_of reg_clk]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set channel_middle [central_channel_middle $engines]

  # Middle chain
  set share [expr {[llength $core_flops] / ($engine_count + 1)}]
  set by_distance [lsort -integer -index 0 [lmap flop $core_flops {
    list [expr {abs([lindex [$flop getLocation] 0] - $middle)}] $flop
  }]]
  set chains [dict create $engine_count [lmap item [lrange $by_distance 0 $share-1] {lindex $item 1}]]
  set rest [lmap item [lrange $by_distance $share end] {lindex $item 1}]

  # Engine chains
  set room [expr {int(ceil(double([llength $rest]) / $engine_count))}]
  set targets [lmap engine $engines {lrange [[$engine findITerm "scan_in\[0\]"] getAvgXY] 1 2}]
  set pairs {}
  foreach flop $rest {
    foreach target $targets chain [lsearch -all $targets *] {
      lappend pairs [list [distance_to $flop $target] $chain $flop]
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain flop
    if {[dict exists $taken $flop]} { continue }
    if {[dict exists $chains $chain] && [llength [dict get $chains $chain]] >= $room} { continue }
    dict set taken $flop 1
    dict lappend chains $chain $flop
  }
  dict set chains [expr {$engine_count + 1}] $port_flops

  set channels [channel_spans $engines]
  set used_x {}
  set file [open $report w]
  for {set chain 0} {$chain < $engine_count + 2} {incr chain} {
    if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] == 0} {
      error "scan chain $chain has no flops"
    }
    set ordered [order_by_location [dict get $chains $chain] $strip_width]
    if {$chain < $engine_count} {
      set engine [lindex $engines $chain]
      set end [lrange [[$engine findITerm "scan_in\[0\]"] getAvgXY] 1 2]
    } else {
      set end [list [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin] 0]
    }
    if {[distance_to [lindex $ordered 0] $end] < [distance_to [lindex $ordered end] $end]} {
      set ordered [lreverse $ordered]
    }
    set ordered [move_synchronizer_from_end $ordered]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
      set inverted [expr {!$inverted}]
      puts $file [format "%d %s %s" $chain [expr {$inverted ? "inverted" : "true"}] [$flop getName]]
    }
    set last [lindex $ordered end]
    set driver_at [$last getLocation]
    if {$chain < $engine_count} {
      set net [join_engine_chains $engine $net]
      set driver_at [beside_pin [$engine findITerm "scan_out\[1\]"] $channel_middle]
    }
    drive_scan_out $chain $net [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}] $last
    set driver [$block findInst "scan_out_driver_$chain"]
    $driver setLocation {*}$driver_at

    move_scan_port "scan_in\[$chain\]" [lindex [[lindex $ordered 0] getLocation] 0] $channels used_x
    move_scan_port "scan_out\[$chain\]" [lindex $driver_at 0] $channels used_x
    puts [format "scan chain %d: %d top flops%s" $chain [llength $ordered] \
            [expr {$chain < $engine_count ? ", then [$engine getName]" : ""}]]
  }
  close $file
  remove_unused_ties

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc central_channel_middle {engines} {
  set north_edge {}
  set south_edge {}
  foreach engine $engines {
    set box [$engine getBBox]
    if {[$engine getOrient] eq "MX"} { lappend north_edge [$box yMin] } else { lappend south_edge [$box yMax] }
  }
  return [expr {([tcl::mathfunc::min {*}$north_edge] + [tcl::mathfunc::max {*}$south_edge]) / 2}]
}

# The channels between engine columns, as x spans, where the scan wires can
# be buffered on their way to the south edge.
proc channel_spans {engines} {
  set edges {}
  foreach engine $engines {
    set box [$engine getBBox]
    dict set edges [$box xMin] [$box xMax]
  }
  set spans {}
  set previous {}
  foreach west [lsort -integer [dict keys $edges]] {
    if {$previous ne ""} { lappend spans [list $previous $west] }
    set previous [dict get $edges $west]
  }
  return $spans
}

proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# The engine's scan_in pins are tied low and its scan_out pins left open in
# the RTL. The top's last flop feeds scan_in[0], scan_out[0] feeds scan_in[1],
# and the net of scan_out[1] is returned for the port's driver.
proc join_engine_chains {engine net} {
  set block [ord::get_db_block]
  set first_in [$engine findITerm "scan_in\[0\]"]
  set second_in [$engine findITerm "scan_in\[1\]"]
  foreach iterm [list $first_in $second_in] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  $first_in connect $net
  $second_in connect [output_net $engine "scan_out\[0\]"]
  return [output_net $engine "scan_out\[1\]"]
}

# A spot in the central channel level with an engine pin on its channel edge.
proc beside_pin {iterm channel_middle} {
  lassign [$iterm getAvgXY] found x y
  set step [dbu 3.0]
  return [list $x [expr {$y < $channel_middle ? $y + $step : $y - $step}]]
}

# A scan port goes to the south edge, in the channel between engine columns
# nearest the chain end it serves, so that its wire can take buffers there.
proc move_scan_port {name x channels used_name} {
  upvar $used_name used
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set best {}
  foreach span $channels {
    lassign $span west east
    set centre [expr {($west + $east) / 2}]
    if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} { set best [list $centre $west $east] }
  }
  lassign $best centre west east
  set pitch [dbu 0.256]
  for {set step 0} {$step < 30} {incr step} {
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
    set spot [expr {$centre + $offset}]
    if {[lsearch -exact $used $spot] < 0} { break }
  }
  lappend used $spot
  place_pin -pin_name $name -layer $layer -location [list [um $spot] [um [expr {$height / 2}]]] \
    -pin_size [list [um $width] [um $height]] -force_to_die_boundary
}

proc remove_unused_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} { continue }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
  }
}
