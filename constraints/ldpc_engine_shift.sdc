# SCAN SHIFT MODE
if {[get_property [get_clocks clk] period] != 10000} {
    error "ldpc_engine_shift.sdc: read with SIGNOFF_MODE=shift, so that the clock shifts at 100 MHz"
}

# Every scan flop takes SI, and every clock gate is forced open through its SE pin.
set_case_analysis 1 [get_ports scan_en]
# The test bypasses are on, as they are in the top.
set_case_analysis 1 [get_ports test_mode]
