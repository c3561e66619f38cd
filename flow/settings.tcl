# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set level $::env(LEVEL)
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/$level"}]
set threads $::env(NUM_THREADS)

# LIBRARIES
set vts {LVT RVT SLVT}
foreach corner {SS FF} {
  set libs($corner) {}
  foreach vt $vts {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      set name [string map [list % ${vt}_${corner}_nldm] $group]
      lappend libs($corner) $lib_dir/asap7sc7p5t_$name
    }
  }
}
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                 $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# The engine is a hard macro at the top, seen through its own abstract and SS timing model.
set engine_abstract [expr {[info exists ::env(ENGINE_OUT)] ? $::env(ENGINE_OUT) : "build/flow/ldpc_engine"}]/abstract
if {$level eq "ldpc_top"} {
  set macro_masters {ldpc_engine}
  set macro_libs [list $engine_abstract/ldpc_engine_ss.lib]
  set macro_lefs [list $engine_abstract/ldpc_engine.lef]
}

set dont_use_file build/cells/dont_use.txt
set clock_cells_file build/cells/clock_cells.txt

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.27
set x_grid 0.432                    ;# lcm of the 0.054 site and the 0.048 M5 pitch
set y_grid 2.16                     ;# lcm of the 0.27 row and the 0.048 M4 pitch
set engine_die {210.384 198.720}    ;# outline fixed at RTL freeze
set top_die {881.280 440.640}
set engine_util 0.53                ;# placed utilization that the engine outline was sized for
set engine_cell_growth 1.10         ;# clock tree and repair buffers on top of the scan netlist
set die_margin_x 0.432
set die_margin_y 1.08               ;# four rows, and a multiple of the 0.048 M4 pitch
set m4_pitch 0.048
set macro_halo 1.512                ;# pin-side keep-out, a multiple of the 0.054 site
set band_share [expr {1.0 / 3}]
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_h M4
set pin_layer_v M5

# Engines sit on a 2:1 die in two rows of four.
set max_channel 12.0
set engine_channel 10.368
set top_edge 4.32

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 4.32 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}

# ROUTING LAYERS
set engine_top_layer M6
set top_top_layer M7
