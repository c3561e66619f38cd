source flow/settings.tcl

# RUN
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} { error "SIGNOFF_MODE must be func or shift, not '$mode'" }
if {$corner ni {SS FF}} { error "FLAT_CORNER must be SS or FF, not '$corner'" }
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set run_dir $::env(FLAT_OUT)/${mode}_[string tolower $corner]
file mkdir $run_dir
set started [clock milliseconds]

set no_spef [expr {[info exists ::env(NO_SPEF)] ? $::env(NO_SPEF) : 0}]
if {$no_spef ni {0 1}} { error "NO_SPEF must be 0 or 1, not '$no_spef'" }

# INPUTS
set engine_netlist $::env(ENGINE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set memory_libs [lmap master {fakeram_256x128 fakeregfile_64x64} {string cat $lib_dir/$master.lib}]
set sdc_files [list constraints/ldpc_top.sdc constraints/ldpc_top_driver.sdc constraints/ldpc_top_$mode.sdc]
set inputs [concat $libs($corner) $memory_libs [list $engine_netlist $top_netlist] $sdc_files]
if {!$no_spef} {
  set engine_spef $::env(ENGINE_SPEF)
  set top_spef $::env(TOP_SPEF)
  lappend inputs $engine_spef $top_spef
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} { error "missing input $file" }
}

# Messages printed while a step runs are kept, so that a warning stops the run.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} { error "$message\n$log" }
  return $log
}

proc elapsed {step} {
  puts [format "%s done at %.0f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc log_lines {log} {
  return [lsearch -all -inline -not [split $log "\n"] {}]
}

# LIBRARIES
# The kit's SIMPLE libraries carry timing groups on output pins.
suppress_msg 1212
foreach lib [concat $libs($corner) $memory_libs] { read_liberty $lib }

# NETLISTS
read_verilog $engine_netlist
read_verilog $top_netlist
set link_log [captured { link_design ldpc_top }]

# Taps and fillers have no Liberty and become black boxes. Any other missing
# module, or a black box with a connection, is an unlinked instance.
set physical_only {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
foreach line [log_lines $link_log] {
  if {![regexp {^Warning \d+: .* module (\S+) not found\. Creating black box for (\S+)\.$} $line -> module instance]} {
    error "link: $line"
  }
  set known 0
  foreach pattern $physical_only { if {[string match $pattern $module]} { set known 1 } }
  if {!$known} { error "link: $module, used by $instance, has no Liberty and no netlist" }
  set boxes [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {[llength [get_pins -quiet -of_objects $boxes]]} { error "link: a $module instance has connected pins" }
}

set engines {}
foreach k {0 1 2 3 4 5 6 7} { lappend engines "g_engine\[$k\].u_engine" }
set found [lsort [lmap cell [get_cells -filter "ref_name == ldpc_engine" *] {get_full_name $cell}]]
if {$found ne [lsort $engines]} { error "engine instances are {$found}, expected {$engines}" }
foreach engine $engines {
  set instance [sta::find_instance $engine]
  if {$instance eq "NULL" || ![get_property $instance is_hierarchical]} {
    error "$engine is not linked to the engine netlist"
  }
}
elapsed link
puts "linked ldpc_top with [sta::network_leaf_instance_count] leaf instances"

# PARASITICS
# The engine's SPEF is read once for each copy, below the copy's own path.
if {$no_spef} {
  set parasitics absent
  puts "PARASITICS ARE ABSENT (NO_SPEF=1): every wire is timed as zero"
} else {
  set parasitics read
  set spef_log [captured {
    read_spef $top_spef
    foreach engine $engines { read_spef -path $engine $engine_spef }
  }]
  if {[llength [log_lines $spef_log]]} { error "read_spef:\n$spef_log" }
  elapsed read_spef

  set annotation [captured { report_parasitic_annotation -report_unannotated }]
  set file [open $run_dir/parasitics.txt w]
  puts $file $annotation
  close $file
  set section ""
  foreach line [log_lines $annotation] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section full
      set counts(full) $count
      set drivers(full) {}
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set counts(partial) $count
      set drivers(partial) {}
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend drivers($section) $name
    } else {
      error "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  foreach section {full partial} {
    if {![info exists counts($section)] || $counts($section) != [llength $drivers($section)]} {
      error "report_parasitic_annotation: the $section count does not match its list"
    }
  }
  if {$counts(partial)} { error "$counts(partial) partially annotated drivers, listed in $run_dir/parasitics.txt" }

  # A driver without a load has no wire, so the SPEF leaves it out.
  set unannotated $counts(full)
  set missed {}
  foreach name $drivers(full) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "report_parasitic_annotation names $name, which is not in the netlist" }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
      }
      $edges finish
    }
    if {$loads} { lappend missed $name }
  }
  set unannotated_loaded [llength $missed]
  if {$unannotated_loaded} {
    error "$unannotated_loaded loaded drivers have no parasitics, among them [lrange $missed 0 9]"
  }
  puts "parasitics annotated, $unannotated drivers without a load and without a net"
}

# CONSTRAINTS
# The engine's own SDC gives the typical-only memory views 10% each way. The
# top's SDC does not name them, since they sit inside the engines. Its global
# 5% leaves these cell derates in place.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $memories] != 2} { error "expected the two memory views, found [llength $memories]" }
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# The top's SDC counts its port budgets from the mean clock arrival once the
# tree is built, so it is read after the parasitics.
set ::clock_tree_built 1
set sdc_log [captured { foreach sdc $sdc_files { read_sdc $sdc } }]
if {[llength [log_lines $sdc_log]]} { error "read_sdc:\n$sdc_log" }
set_propagated_clock [all_clocks]
elapsed read_sdc

set file [open $run_dir/constraints.txt w]
puts $file "mode $mode, corner $corner, parasitics $parasitics"
puts $file "sdc [join $sdc_files { }]"
puts $file "memory cell delay derates 0.90 early and 1.10 late, on [join [lmap cell $memories {get_full_name $cell}] { and }]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $file "port budgets of $clock count from $pin"
}
close $file
check_setup -verbose >> $run_dir/constraints.txt
elapsed check_setup

# PATH GROUPS
# Crossing paths pass a data pin of an engine. Inside paths start and end in
# one engine, and are taken from each endpoint's worst path, since a search
# from the engines' 35,000 registers to their endpoints takes many minutes.
set boundary {}
foreach engine $engines {
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    if {[$pin port_name] ne "clk"} { lappend boundary $pin }
  }
}

proc owner {pin} {
  if {[regexp {^g_engine\\?\[(\d+)\\?\]\.u_engine/} [get_full_name $pin] -> k]} { return $k }
  return top
}

# Worst slack, total negative slack and violating endpoints of the paths that
# the options select and the filter keeps, in ps. The figures take the worst
# path to each endpoint, and the kept path ends come back sorted.
proc path_figures {group side options {filter ""}} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
              -sort_by_slack {*}$options]
  set worst {}
  set kept {}
  foreach end $ends {
    if {$filter ne "" && ![{*}$filter $end]} { continue }
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    lappend kept $end
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
  }
  if {![dict size $worst]} { error "no timed $group path" }
  set wns Inf
  set tns 0.0
  set violating 0
  dict for {name slack} $worst {
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violating
    }
  }
  return [list $wns $tns $violating [dict size $worst] $kept]
}

proc same_engine {end} {
  set start [owner [[[$end path] start_path] pin]]
  return [expr {$start ne "top" && $start eq [owner [$end pin]]}]
}

# FIGURES
elapsed "path groups"
set figures {}
dict set figures parasitics $parasitics
if {!$no_spef} { dict set figures unannotated_unloaded_drivers [expr {$unannotated - $unannotated_loaded}] }
dict set figures ${check}_endpoints [sta::endpoint_count]
dict set figures ${check}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
dict set figures ${check}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
dict set figures ${check}_violating_endpoints [sta::endpoint_violation_count $side]

lassign [path_figures crossing $side [list -through $boundary]] wns tns violating count
dict set figures crossing_${check}_endpoints $count
dict set figures crossing_${check}_wns_ps $wns
dict set figures crossing_${check}_tns_ps $tns
dict set figures crossing_${check}_violating_endpoints $violating
elapsed crossing

# The path ends last only until the next search, so they are reported at once.
lassign [path_figures inside $side {} same_engine] wns tns violating count inside
dict set figures inside_${check}_endpoints $count
dict set figures inside_${check}_wns_ps $wns
dict set figures inside_${check}_tns_ps $tns
dict set figures inside_${check}_violating_endpoints $violating
set options [list -format full_clock_expanded -fields {slew cap fanout} -digits 1]
sta::parse_report_path_options flat_timing options full 0
sta::redirect_file_begin $run_dir/inside_${check}_paths.txt
sta::report_path_ends [lrange $inside 0 9]
sta::redirect_file_end
elapsed inside

# REPORTS
set paths $run_dir/${check}_paths.txt
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay $side -group_path_count 100 -format end -digits 1 >> $paths
report_checks -path_delay $side -through $boundary -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $run_dir/crossing_${check}_paths.txt
report_clock_skew -[string map {max setup min hold} $side] > $run_dir/clock_skew.txt

dict set figures runtime_s [expr {([clock milliseconds] - $started) / 1000}]
set file [open $run_dir/figures.txt w]
dict for {name value} $figures {
  puts $file [format "%s %s" $name [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}]]
}
close $file
puts "flat timing $mode $corner:\n[join [lmap {name value} $figures {string cat $name " " $value}] \n]"
