# VIEWS
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# Setup is timed at SS, with the macros' typical views. Placement needs no
# fast corner, and hold at FF waits for the clock tree.
proc read_timing_views {} {
  global libs macro_libs
  # The kit's SIMPLE libraries carry timing groups on output pins.
  suppress_message STA 1212
  foreach lib [concat $libs(SS) $macro_libs] { read_liberty $lib }
}

# CONSTRAINTS
# The SDC carries the 5% derates and the macros' extra 10%. Its warnings are
# returned, so that a caller can refuse an SDC that names objects the netlist
# does not have.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(SDC_DRIVER_FILE)
  set log [utl::teeStringEnd]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  return [regexp -all -inline {\[WARNING STA-0\d+\][^\n]*} $log]
}

# The list names every kit cell, SRAM-Vt ones too, which are not read here.
proc dont_use_cells {} {
  global dont_use_file
  set cells {}
  foreach name [split [string trim [read [open $dont_use_file]]] "\n"] {
    if {[llength [get_lib_cells -quiet */$name]]} { lappend cells $name }
  }
  # DFFHQx4 has no scan twin.
  lappend cells DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  return $cells
}

# Timing, repair limits and layers shared by the placement steps.
proc setup_timing {} {
  global level top_top_layer engine_top_layer
  foreach warning [read_constraints] { puts $warning }
  set_dont_use [dont_use_cells]
  # scan_en and the synchronous reset reach every flop. A fanout limit makes the
  # resizer build them a buffer tree, where slew repair alone strings a chain.
  set_max_fanout 24 [current_design]
  set top_layer [expr {$level eq "ldpc_top" ? $top_top_layer : $engine_top_layer}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# DATABASE
proc find_insts {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set by_name {}
  foreach inst $found { dict set by_name [$inst getName] $inst }
  return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}] }

# LEGALIZATION
# Global placement and repair leave some cells deep under the engine's band
# blockages, further from a legal site than the placer's default reach of 100
# rows (27 um). The vertical reach is raised to the tallest blockage.
proc legalize {} {
  set reach 27
  foreach blockage [[ord::get_db_block] getBlockages] {
    set reach [expr {max($reach, int(ceil([um [[$blockage getBBox] getDY]])) + 1)}]
  }
  detailed_placement -max_displacement [list 27 $reach]
}
