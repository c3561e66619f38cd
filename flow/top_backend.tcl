# ENGINE VIEWS
# The routed engine brings a view for each corner. The placed engine has only
# its SS view, which then stands in at FF as well.
# A view written with an ideal clock comes from the placed engine, whose clk
# pin still carries the whole unbuffered clock net (over 900 fF). The routed
# engine's root buffer replaces that load, so the top reads a copy of such a
# view with the pin at 5 fF, or the tree and every repair size for a load that
# the engine will not have.
proc engine_view {corner} {
  global engine_abstract out_dir
  set view $engine_abstract/ldpc_engine_$corner.lib
  if {![file exists $view]} {
    puts "no $corner view of the engine, its SS view stands in"
    set view $engine_abstract/ldpc_engine_ss.lib
  }
  if {[engine_insertion_delay $view] > 0.0} { return $view }
  set text [read [open $view]]
  if {![regsub {(pin\("clk"\)\s*\{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\15.0} text]} {
    error "no clk pin capacitance in $view"
  }
  file mkdir $out_dir/objects
  set copy $out_dir/objects/ldpc_engine_${corner}_placed.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_top_slow_view {} {
  global libs
  suppress_message STA 1212
  foreach lib [concat $libs(SS) [engine_view ss]] { read_liberty $lib }
}

# The balance point: the engine's registers count as clocked this long after
# its clk pin, the mean of the view's shortest and longest clock tree path. A
# view written with an ideal clock has a shortest path of 0 and no latency in
# its arcs, so the engine then counts as a register.
# The engine's flops themselves average more (394.3 ps at SS on E11, late
# arrival, its boundary registers 394.3 and 409.7), so balanced on this point
# they lag the top's registers by about 100 ps. That is kept on purpose: on
# T4e the worst setup from the engines into the top was +72.8 ps and from the
# top into the engines +148.1 ps, so moving the engines 100 ps earlier would
# leave the second at about +48 ps and make the return words' hold 100 ps
# worse. The figure measured at the flops is reported beside the offsets.
proc engine_insertion_delay {view} {
  set text [read [open $view]]
  if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]} { error "no clk pin in $view" }
  set paths {}
  foreach role {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $role]
    if {![regexp $pattern $clock_pin -> value]} { return 0.0 }
    dict set paths $role $value
  }
  if {[dict get $paths min] <= 0.0} { return 0.0 }
  return [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
}

# CORNERS
# SS carries setup and FF hold. The SDC is read while only the SS views are
# loaded, as at the engine.
proc read_top_views {{spef ""}} {
  global libs
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners ss ff
  foreach lib [concat $libs(SS) [engine_view ss]] { read_liberty -corner ss $lib }
  read_constraints_after_tree $spef
  foreach lib [concat $libs(FF) [engine_view ff]] { read_liberty -corner ff $lib }
  set_wire_parasitics
  set_dont_use [dont_use_cells]
  set_max_fanout 24 [current_design]
  set_routing_layers -signal M2-$::top_top_layer -clock M4-$::top_top_layer
}

# CLOCK BALANCE
# Each engine's clk pin against the top's registers, at SS. The engine's
# registers lag its pin by the insertion delay that its view carries.
proc engine_clock_offsets {insertion} {
  # The clk registers only: the reg_clk registers' arrivals count from their own pin.
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDFH* $master] && ![string match DFF* $master]} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offsets {}
  foreach inst [find_insts ldpc_engine] {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set offsets [$inst getName] [list $arrival [expr {$arrival + $insertion - $mean}]]
  }
  return [list [llength $arrivals] $mean $offsets]
}

proc report_engine_clocks {file_name insertion} {
  lassign [engine_clock_offsets $insertion] registers mean offsets
  set file [open $file_name w]
  puts $file [format "top registers: %d, mean clock arrival at SS %.1f ps" $registers $mean]
  puts $file [format "engine insertion delay from its view: %.1f ps" $insertion]
  set figure [file rootname [engine_view ss]].insertion
  if {[file exists $figure]} {
    set flops [string trim [read [open $figure]]]
    puts $file [format "engine flops' mean arrival from its pin: %s ps, %.1f ps after the balance point" $flops [expr {$flops - $insertion}]]
  }
  puts $file [format "%-24s %10s %12s %10s" engine clk_pin_ps registers_ps offset_ps]
  set worst 0.0
  dict for {name figures} $offsets {
    lassign $figures arrival offset
    set worst [expr {max($worst, abs($offset))}]
    puts $file [format "%-24s %10.1f %12.1f %10.1f" $name $arrival [expr {$arrival + $insertion}] $offset]
  }
  close $file
  return [list $mean $worst]
}

# GLOBAL-ROUTE PARASITICS
# The estimate on the platform's per-layer values reads the top's clock nets
# heavy: T10's extraction gave 0.69 of the estimated wire capacitance on the
# tree's double-spacing nets, 0.81 on the other clock nets and 0.94 on
# signal nets, and put the engines' clock pins 38 ps earlier at FF than the
# estimate, which hid the return words' hold misses from the repair before
# routing. The estimate is therefore written out, scaled class by class by
# the ratios that flow/spef_scale.py fitted on T10 (flow/top_grt_scale.tcl,
# generated), and read back at both corners.
proc write_clock_net_classes {file} {
  set out [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    puts $out "[$net getName] [expr {[$net getNonDefaultRule] eq "NULL" ? "clock" : "ndr"}]"
    incr count
  }
  close $out
  if {!$count} { error "no clock nets to class" }
}

proc estimate_top_parasitics {} {
  global out_dir
  source flow/top_grt_scale.tcl
  file mkdir $out_dir/objects
  set base $out_dir/objects/grt_estimate
  estimate_parasitics -global_routing -spef_file $base.spef
  write_clock_net_classes $out_dir/objects/grt_clock_nets.txt
  set factors {}
  dict for {class values} $::grt_parasitic_scale {
    lappend factors --factor $class:[dict get $values capacitance]:[dict get $values resistance]
  }
  foreach corner {ss ff} {
    exec $::env(PYTHON) flow/spef_scale.py scale --spef ${base}_$corner.spef --classes $out_dir/objects/grt_clock_nets.txt \
      {*}$factors --out ${base}_scaled_$corner.spef
    read_spef -corner $corner ${base}_scaled_$corner.spef
  }
}

# HOLD MARGINS AT THE REPAIRS
# The routed capture clock of a register behind a clock gate comes out later
# than the estimate that the repairs work from, and most of all at the return
# links, whose stage gates can hang a long wire away from their leaf. The
# hold repairs after the tree and at global route therefore give the
# registers that take an engine output 70 ps more hold uncertainty on their
# clock pins (RETURN_HOLD_MARGIN_PS overrides it), and the repair at global
# route gives every other register behind a clock gate 20 ps more
# (GATED_HOLD_MARGIN_PS). Those paths have hundreds of picoseconds of setup
# slack. runs/index.rst gives the runs that set the two figures. Reports and
# sign-off keep the SDC's 8 ps.
# The return-word registers are found through the buffers that earlier
# repairs put between them and the engine.
proc return_word_clock_pins {} {
  set pins {}
  foreach engine [find_insts ldpc_engine] {
    foreach iterm [$engine getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins {*}[registers_through_buffers [$iterm getNet]] }
    }
  }
  return [lsort -unique $pins]
}

proc registers_through_buffers {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pins {*}[registers_through_buffers [$output getNet]] }
    } elseif {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc gated_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    foreach sink [tree_sinks $net] { lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] }
  }
  return $pins
}

# With gated set, the gated registers get their margin first, and the return
# words' larger one then takes over on their pins.
proc set_hold_margins {on {gated 0}} {
  set pins [return_word_clock_pins]
  if {![llength $pins]} { error "no register takes an engine output" }
  set gated_pins [expr {$gated ? [gated_clock_pins] : {}}]
  if {$gated && ![llength $gated_pins]} { error "no register behind a clock gate" }
  if {!$on} {
    if {$gated} { unset_clock_uncertainty -hold $gated_pins }
    unset_clock_uncertainty -hold $pins
    return
  }
  if {$gated} {
    set gated_margin [expr {[info exists ::env(GATED_HOLD_MARGIN_PS)] ? $::env(GATED_HOLD_MARGIN_PS) : 20.0}]
    set_clock_uncertainty -hold [expr {8.0 + $gated_margin}] $gated_pins
    puts [format "gated registers: %d with %.1f ps of extra hold uncertainty" [llength $gated_pins] $gated_margin]
  }
  set margin [expr {[info exists ::env(RETURN_HOLD_MARGIN_PS)] ? $::env(RETURN_HOLD_MARGIN_PS) : 70.0}]
  set_clock_uncertainty -hold [expr {8.0 + $margin}] $pins
  puts [format "return words: %d registers with %.1f ps of extra hold uncertainty" [llength $pins] $margin]
}

# PORT REGISTERS
# Sign-off's port-register skew counts every register on a path from or to a
# port that carries a budget in the functional mode, the first flop of each
# scan chain among them.
set top_port_inputs {llr_* out_ready scan_in*}
set top_port_outputs {out_valid out_data* out_last scan_out*}
proc top_port_registers {clock_net} {
  return [port_registers $clock_net $::top_port_inputs $::top_port_outputs]
}
