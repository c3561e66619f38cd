# UNITS
# The SRAM views are in ns and pF, and the first Liberty read sets the units, so they are fixed here.
set_cmd_units -time ps -capacitance fF

# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow sets nothing and is timed at the functional period.
set clk_period 943
set timing_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$timing_mode eq "shift"} {
    set clk_period 10000
} elseif {$timing_mode ne "func"} {
    error "ldpc_engine.sdc: no mode $timing_mode"
}

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file views are typical only, so their delays take 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
if {[llength $memories] < 2} {
    error "ldpc_engine.sdc: the Liberty of fakeram_256x128 and fakeregfile_64x64 must be read first"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# LOADS
# Every output feeds a pipeline flop of the top in the channel beside the engine, within about 100 um:
# 17 fF of wire at 0.17 fF/um and one flop input.
set_load 18 [all_outputs]

# PORT BUDGETS
# The top launches every engine input and captures every engine output in those channel flops. That hop costs
# about 150 ps (clock to output, 100 um of wire and a buffer), and the top also carries any difference
# between its own clock arrival and the engine's insertion delay. Half of the period goes to the top and half
# to the engine, on every port, in both modes.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {0.5 * $clk_period}]

# Dispatch and credit
set_input_delay {*}$core -max $budget [get_ports {disp_valid disp_first disp_data[*] disp_corr_table[*] disp_iter_limit[*] ret_credit}]
set_input_delay {*}$core -min 0 [get_ports {disp_valid disp_first disp_data[*] disp_corr_table[*] disp_iter_limit[*] ret_credit}]

# Return and status
set_output_delay {*}$core -max $budget [get_ports {ret_valid ret_last ret_data[*] sts_free sts_done}]
set_output_delay {*}$core -min 0 [get_ports {ret_valid ret_last ret_data[*] sts_free sts_done}]

# Reset and test
# rst_n is the top's pipelined synchronous reset, so it is an ordinary input here.
set_input_delay {*}$core -max $budget [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in[*]}]

# scan_en and test_mode are static in both signed-off modes. A zero budget gives the flow the whole cycle for
# their trees to every scan flop and clock gate.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
