source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/6_final.odb
set view $::env(VIEW)
set abstract_dir $out_dir/abstract

# LEF
# The occupied layers are blocked whole, and M6 is then opened again over the
# bus band, where the engine has only its supply straps.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/ldpc_engine_raw.lef
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      exec $::env(PYTHON) flow/abstract_obs.py $abstract_dir/ldpc_engine_raw.lef $abstract_dir/ldpc_engine.lef \
        --layer M6 --band [um [$box yMin]] [um [$box yMax]]
    }
  }
  exit
}

# TIMING MODEL
# One corner a session, so the view carries that corner's clock-to-output,
# and no driving cell, which write_timing_model would add to every arc.
set corner [string toupper $view]
set corner_libs [lmap lib $libs(SS) {string map [list _SS_ _${corner}_] $lib}]
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ldpc_engine_$view -cell_name ldpc_engine $abstract_dir/ldpc_engine_$view.lib
