# FUNCTIONAL MODE
# Scan shift is off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# The test bypasses are off.
set_case_analysis 0 [get_ports test_mode]
