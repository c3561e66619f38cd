yosys -import
source flow/settings.tcl

set top $level
set rtl_files $::env(RTL_FILES)
set abc_target_ps 700               ;# 943 ps less clock-to-Q, setup, uncertainty and derate
set flop_vt LVT
set dont_use [split [string trim [read [open $dont_use_file]]] "\n"]

# CELL VIEWS
# The top maps without SLVT, which ABC otherwise takes for a third of its
# cells, so that the level stays under the 32% SLVT share. Timing repair can
# still swap single cells to SLVT.
set comb_libs {}
foreach lib $libs(SS) {
  if {[string match *SEQ* $lib] || ($level eq "ldpc_top" && [string match *_SLVT_* $lib])} { continue }
  lappend comb_libs $lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
# The SRAM wrappers stand in the top's file list too, so the SRAMs are known
# at both levels. The engine stays a black box of its own RTL ports at the top.
set sram_masters {fakeram_256x128 fakeregfile_64x64}
set sram_libs [lmap master $sram_masters {string cat $lib_dir/$master.lib}]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs(SS) {*}$sram_libs

# RTL
set blackboxes {}
foreach master [lsort -unique [concat $sram_masters $macro_masters]] { lappend blackboxes --blackboxed-module $master }
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# slang leaves the black box's own localparams on its instances, which the
# netlist reader of OpenROAD refuses.
foreach master $macro_masters {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$master] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} { lappend names $name }
  }
  foreach name [lsort -unique $names] { setparam -unset $name t:$master }
}

# COARSE SYNTHESIS
# Every module is kept, so registers and cells carry their module path and no
# optimisation merges equal registers across row units.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -noabc
synth -top $top -run fine:check -noabc
opt -purge

# Registers take the name of the wire that they drive, before mapping puts
# an inverter behind every QN.
yosys rename -wire

# FLOPS
# Only DFFHQN x1 to x3 have a scan twin (SDFH), so every other flop is barred here.
set dff_args {}
foreach cell $dont_use { lappend dff_args -dont_use $cell }
foreach pattern {DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*} { lappend dff_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dff_args
opt

# LOGIC
# No adder map: full adders, half adders and majority cells are not approved.
setundef -zero
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
# ABC reads one library of the approved combinational cells. With the kit's
# twelve files it falls back to parsing each of them for every module.
set abc_lib $out_dir/abc_cells.lib
exec $::env(PYTHON) flow/merge_lib.py --dont-use $dont_use_file --out $abc_lib {*}$comb_libs
abc -liberty $abc_lib -constr $constr_file -D $abc_target_ps
opt_clean -purge

# NAMES AND TIES
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out_dir/reports/synth_check.txt check
set stat_args {}
foreach lib [concat [list $flop_lib] $comb_libs] { lappend stat_args -liberty $lib }
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
