# FUNCTIONAL MODE
# Scan shift and the test bypasses are off in normal operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit and the test bypasses are off.
set_case_analysis 0 [get_ports test_mode]

# Scan outputs
# Every scan_out port repeats the last stage of its chain, and the tester
# strobes it only while shifting. With scan_en held at 0 here no chain shifts,
# so the port carries no functional data, and its setup check is left to the
# shift mode's 10 ns budget. Its hold check stays.
set_false_path -setup -to [get_ports scan_out*]
