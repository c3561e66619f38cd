# ENGINE LEF
# The occupied layers are blocked whole, out to the die edge, and M6 is then
# opened again over the bus band, where the engine has only its supply straps
# and the top runs its buses.
proc write_engine_lef {abstract_dir} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/ldpc_engine_raw.lef
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      exec $::env(PYTHON) flow/abstract_obs.py $abstract_dir/ldpc_engine_raw.lef $abstract_dir/ldpc_engine.lef \
        --layer M6 --band [um [$box yMin]] [um [$box yMax]] --die {*}$::engine_die
    }
  }
}
