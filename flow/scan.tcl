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
