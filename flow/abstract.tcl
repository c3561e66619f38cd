source flow/settings.tcl
source flow/open.tcl

read_db $out_dir/4_2_place.odb
set abstract_dir $out_dir/abstract

# TIMING MODEL
# One corner in this session, so the view carries SS delays only, and no
# driving cell, which write_timing_model would count into every arc.
foreach lib [concat $libs(SS) $macro_libs] { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ldpc_engine_ss -cell_name ldpc_engine $abstract_dir/ldpc_engine_ss.lib

# LEF
# Every layer up to M6 is blocked over the whole engine, except M6 in the bus
# band, which the engine leaves to the top.
write_abstract_lef -bloat_occupied_layers $abstract_dir/ldpc_engine_raw.lef
set m6 [[ord::get_db_tech] findLayer M6]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    exec $::env(PYTHON) flow/abstract_obs.py $abstract_dir/ldpc_engine_raw.lef $abstract_dir/ldpc_engine.lef \
      --layer M6 --band [um [$box yMin]] [um [$box yMax]]
  }
}
