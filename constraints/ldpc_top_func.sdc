# FUNCTIONAL MODE
# Scan shift and the test bypasses are off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit and the test bypasses are off.
set_case_analysis 0 [get_ports test_mode]
