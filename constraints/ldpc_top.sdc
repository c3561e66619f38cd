# UNITS
# The SRAM views are in ns and pF, and the first Liberty read sets the units, so they are fixed here.
set_cmd_units -time ps -capacitance fF

# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow sets nothing and is timed at the functional periods.
set clk_period 943
set reg_clk_period 4000
set timing_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$timing_mode eq "shift"} {
    set clk_period 10000
    set reg_clk_period 10000
} elseif {$timing_mode ne "func"} {
    error "ldpc_top.sdc: no mode $timing_mode"
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The engine's timing views carry one arc from clk to each output, the late
# one: write_timing_model keeps no early delay. Timed in the engine alone on
# R1's routed engine, with an ideal clock at its pin and 1.44 fF on each
# output, the early arrival with the engine's own derate is 0.839 to 0.906 of
# the view's arc at SS, 0.845 to 0.899 at TT and 0.848 to 0.890 at FF, worst on
# ret_data[45] at every corner. The top's clock slew at the pin adds about 3%
# (ret_data[11] at FF: 0.852 alone, 291.4 ps of 330.0 ps, 0.883, in flat
# timing of R1). With the global 0.95 the top read the return words' hold
# 30.6 ps better than flat timing did; the engine's early arcs therefore take
# 0.86 in place of it. Outside the views, as in flat timing, nothing matches.
set engine_views [get_lib_cells -quiet */ldpc_engine]
if {[llength $engine_views]} { set_timing_derate -early -cell_delay 0.86 $engine_views }

# LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Detector
set_input_delay {*}$core -max 425 [get_ports {llr_valid llr_start llr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {llr_valid llr_start llr_data[*]}]

# Buffer manager
set_input_delay {*}$core -max 470 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 470 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_last out_data[*]}]

# Control bridge
set_input_delay {*}$register_side -max 1600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test controls
# scan_en and test_mode are static in both signed-off modes. A zero budget gives the flow the whole cycle for their trees.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan data
# Each chain port leaves 30% of its clock period to the tester and pads outside, so 4 ns of the 10 ns shift
# cycle remain for the wire between the south edge and the chain's end flop, wherever that flop is placed.
# Chains never mix clocks, so a port is timed on the clock of the registers it reaches, or on clk before
# the chains are stitched.
set reference [dict create clk $core reg_clk $register_side]
set register_side_cells {}
foreach cell [all_registers -clock reg_clk -cells] {
    dict set register_side_cells [get_full_name $cell] 1
}
proc chain_clock {cells register_side_cells} {
    foreach cell $cells {
        if {[dict exists $register_side_cells [get_full_name $cell]]} {
            return reg_clk
        }
    }
    return clk
}
foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -flat -endpoints_only -only_cells] $register_side_cells]
    set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[dict get $reference $clock] -max $budget $port
    set_input_delay {*}[dict get $reference $clock] -min 0 $port
}
foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -flat -startpoints_only -only_cells] $register_side_cells]
    set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
    set_output_delay {*}[dict get $reference $clock] -max $budget $port
    set_output_delay {*}[dict get $reference $clock] -min 0 $port
}

# CROSSINGS BETWEEN reg_clk AND clk
# The two clocks are asynchronous. reg_req and reg_ack each cross through a sync_2ff, and the address, write
# data, write flag and read data are held until the synchronized handshake samples them. The bound of one core
# period keeps every held bit ahead of the synchronized strobe that qualifies it. The shift mode keeps the
# functional bound, which the same wires meet.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning. The synchronizers and the held data cover it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous. Each asserts the reset-pin stages of its reset synchronizers at once
# (rst_n has one on each clock; on reg_clk the assertion then passes two plain flops) and is released through
# the synchronizer flops, or goes straight through when test_mode bypasses them. The input delays only give the ports a clock. One core period of the mode bounds the assertion
# path: in the shift mode test_mode bypasses the synchronizers, and a reset reaches flops and clock-gate
# enables within one 10 ns shift cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Release timing comes from the synchronizer flops, so the ports carry no hold or removal check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
