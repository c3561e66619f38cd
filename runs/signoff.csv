name,figure,value
ldpc_engine,bench_codeword_interval_cycles,4800
ldpc_engine,bench_lost_codewords,0
ldpc_engine,bench_steady_from_ns,35958
ldpc_engine,bench_steady_to_ns,72169
ldpc_engine,cell_area_um2,4608.83
ldpc_engine,core_area_um2,41183.3
ldpc_engine,die_area_um2,41807.5
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,4
ldpc_engine,hold_slack_ns,0.001639
ldpc_engine,period_ns,0.943
ldpc_engine,power_mw,113.98
ldpc_engine,setup_slack_ns,0.001754
ldpc_engine,synth_cells,32016
ldpc_engine,timed_endpoints,21568
ldpc_engine,wire_length_um,491546
ldpc_top,bench_codeword_interval_cycles,4800
ldpc_top,bench_lost_codewords,0
ldpc_top,bench_steady_from_ns,35958
ldpc_top,bench_steady_to_ns,72169
ldpc_top,cell_area_um2,3598.1
ldpc_top,core_area_um2,386045
ldpc_top,die_area_um2,388327
ldpc_top,excepted_endpoints,392
ldpc_top,exceptions,10
ldpc_top,hold_slack_ns,-0.01334
ldpc_top,max_delays_ns,10.943
ldpc_top,period_ns,0.943
ldpc_top,power_mw,915.994
ldpc_top,setup_slack_ns,0.006635
ldpc_top,synth_cells,14444
ldpc_top,timed_endpoints,20751
ldpc_top,wire_length_um,503655
