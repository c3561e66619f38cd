# READ-BACK
set package $::env(HANDOFF)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$level ni {ldpc_engine ldpc_top}} { error "CHECK_LEVEL must be ldpc_engine or ldpc_top, not '$level'" }
if {$mode ni {func shift}} { error "CHECK_MODE must be func or shift, not '$mode'" }
set out $package/check/${level}_$mode
file mkdir $out
set started [clock milliseconds]

proc elapsed {step} {
  puts [format "%s done at %.0f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} { error "$message\n$log" }
  return [lsearch -all -inline -not [split $log "\n"] {}]
}

# Every message of a read step stops the check, but for the kit's own three
# warnings suppressed below.
proc silent {step script} {
  set lines [uplevel 1 [list captured $script]]
  if {[llength $lines]} { error "$step:\n[join $lines \n]" }
}

# INPUTS
set corners {ss tt ff}
foreach corner $corners {
  set upper [string toupper $corner]
  set libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      lappend libs($corner) $kit/asap7sc7p5t_[string map [list % ${vt}_${upper}_nldm] $group]
    }
  }
  if {$level eq "ldpc_top"} {
    lappend libs($corner) $package/lib/ldpc_engine_$corner.lib
  } else {
    lappend libs($corner) $kit/fakeram_256x128.lib $kit/fakeregfile_64x64.lib
  }
  set spef($corner) $package/spef/${level}_$corner.spef
}
set netlist $package/netlist/$level.v
set sdc $package/sdc/${level}_$mode.sdc
set inputs [list $netlist $sdc]
foreach corner $corners { lappend inputs {*}$libs($corner) $spef($corner) }
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { error "missing input $file" }
}

# LIBRARIES
# 1212: timing groups on output pins of the SIMPLE libraries. 1111 and 1140:
# XOR arcs of the FF SIMPLE library split otherwise than at SS.
suppress_msg 1212 1111 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    silent "read_liberty $lib" { read_liberty -corner $corner $lib }
  }
}
elapsed libraries

# NETLIST
# Taps, fillers and decaps have no Liberty and become black boxes, which must
# have no connection. Any other missing cell fails.
silent "read_verilog $netlist" { read_verilog $netlist }
set physical_only {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set boxes {}
foreach line [captured { link_design $level }] {
  if {![regexp {^Warning \d+: .* module (\S+) not found\. Creating black box for (\S+)\.$} $line -> module instance]} {
    error "link: $line"
  }
  set known 0
  foreach pattern $physical_only { if {[string match $pattern $module]} { set known 1 } }
  if {!$known} { error "link: $module, used by $instance, has no Liberty" }
  dict set boxes $module 1
}
foreach module [dict keys $boxes] {
  set cells [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength [get_pins -quiet -of_objects $cells]]} { error "link: a $module instance has connected pins" }
}
set leaf_count [sta::network_leaf_instance_count]
elapsed link

# UNCONNECTED PINS
# A floating input fails. Open outputs, such as the tree's dummy loads, are
# counted only, and Liberty's internal pins are no pins of the netlist. The
# engine's timing model gives VDD and VSS as inputs without arcs, which the
# netlist leaves open like every supply pin.
set open_inputs {}
set open_outputs {}
set open_supplies {}
foreach cell [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin net] ne "NULL"} { continue }
    set name [get_full_name $pin]
    switch [get_property $pin direction] {
      input {
        if {[$pin port_name] in {VDD VSS} && ![llength [get_timing_edges -from $pin]]
            && ![llength [get_timing_edges -to $pin]]} {
          lappend open_supplies $name
        } else {
          lappend open_inputs $name
        }
      }
      output { lappend open_outputs $name }
    }
  }
}
set file [open $out/unconnected.txt w]
foreach name $open_inputs { puts $file "input $name" }
foreach name $open_supplies { puts $file "supply $name" }
foreach name $open_outputs { puts $file "output $name" }
close $file
if {[llength $open_inputs]} { error "[llength $open_inputs] unconnected input pins, listed in $out/unconnected.txt" }
elapsed "unconnected pins"

# PARASITICS
foreach corner $corners {
  silent "read_spef $spef($corner)" { read_spef -corner $corner $spef($corner) }
}
set unannotated 0
set section ""
foreach line [captured { report_parasitic_annotation -report_unannotated }] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    if {$count} { error "$count partially annotated drivers" }
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    # A driver without a load has no wire, so the SPEF leaves it out.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "report_parasitic_annotation names $name, which is not in the netlist" }
    set net [$pin net]
    if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      error "$name drives a load and has no parasitics"
    }
    incr unannotated
  } else {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {$section eq ""} { error "report_parasitic_annotation gave no counts" }
elapsed parasitics

# CONSTRAINTS
# In the shift mode OpenSTA passes no clock through a kit clock gate whose SE
# is held at 1, so the registers behind the gates are left unconstrained. The
# count is reported with the slack.
silent "read_sdc $sdc" { read_sdc $sdc }
check_setup -verbose > $out/check_setup.txt
set setup_findings {}
foreach line [split [read [open $out/check_setup.txt]] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} { lappend setup_findings $finding }
}
elapsed constraints

# TIMING
# Slack is reported, not judged: the package is handed over from routed
# databases that have not passed sign-off.
if {$level eq "ldpc_top"} {
  set interfaces {
    detector       {in {llr_valid llr_start llr_data*}}
    buffer_manager {in {out_ready} out {out_valid out_last out_data*}}
    register_port  {in {reg_req reg_write reg_addr* reg_wdata*} out {reg_ack reg_rdata*}}
    resets         {in {rst_n reg_rst_n}}
    scan           {in {scan_in*} out {scan_out*}}
  }
} else {
  set interfaces {
    dispatch       {in {disp_valid disp_first disp_data* disp_corr_table* disp_iter_limit*}}
    return         {in {ret_credit} out {ret_valid ret_last ret_data* sts_free sts_done}}
    reset          {in {rst_n}}
    scan           {in {scan_in*} out {scan_out*}}
  }
}

proc worst {side corner args} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set file [open $out/timing.txt w]
puts $file "level $level, mode $mode, netlist $netlist, sdc $sdc"
puts $file "liberty [llength $libs(ss)] files a corner, the last [file tail [lindex $libs(ss) end]]; spef [join [lmap corner $corners {set spef($corner)}] {, }]"
puts $file "leaf instances $leaf_count, unloaded drivers without parasitics $unannotated"
puts $file "unconnected pins: inputs 0, supply pins [llength $open_supplies], outputs [llength $open_outputs]"
puts $file "check_setup: [expr {[llength $setup_findings] ? [join $setup_findings {; }] : {clean}}]"
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set wns [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]
    set tns 0.0
    set violating 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violating
      }
    }
    puts $file [format "%s %s wns_ps %.1f tns_ps %.1f violating %d endpoints %d" \
                  [string toupper $corner] $check $wns $tns $violating [llength $ends]]
  }
  dict for {interface ports} $interfaces {
    foreach {direction patterns} $ports {
      set objects [get_ports $patterns]
      set option [expr {$direction eq "in" ? "-from" : "-to"}]
      puts $file [format "%s interface %s %s setup_ps %s hold_ps %s" [string toupper $corner] $interface $direction \
                    [worst max $corner $option $objects] [worst min $corner $option $objects]]
    }
  }
  elapsed "timing [string toupper $corner]"
}
close $file
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > $out/paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $out/paths.txt

puts [read [open $out/timing.txt]]
puts "HANDOFF READ-BACK PASS $level $mode"
