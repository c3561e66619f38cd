# SCAN SHIFT MODE
if {[get_property [get_clocks clk] period] != 10000} {
    error "ldpc_top_shift.sdc: read with SIGNOFF_MODE=shift, so that both clocks shift at 100 MHz"
}

# Every scan flop takes SI, and every clock gate is forced open through its SE pin.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the resets reach the flops straight from the ports.
set_case_analysis 1 [get_ports test_mode]
