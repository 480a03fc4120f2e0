name,figure,value
l2c_bank,bench_flush_cycles,1120
l2c_bank,bench_flush_step_worst_cycles,33
l2c_bank,bench_init_ready_edge_long,65
l2c_bank,bench_init_ready_edge_pulse,65
l2c_bank,cell_area_um2,12981.6
l2c_bank,core_area_um2,44740.6
l2c_bank,die_area_um2,45768
l2c_bank,excepted_endpoints,344
l2c_bank,exceptions,10
l2c_bank,hold_slack_ns,0.007222
l2c_bank,max_delays_ns,0.937
l2c_bank,period_ns,0.937
l2c_bank,setup_slack_ns,0.004416
l2c_bank,synth_cells,65049
l2c_bank,timed_endpoints,79348
l2c_bank,wire_length_um,1.09634e+06
