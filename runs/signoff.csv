name,figure,value
fcu_port,bench_cell_bus_cycles,2
fcu_port,bench_workload_cycles,20000
fcu_port,bench_workload_rx_interval_cycles,39
fcu_port,bench_workload_rx_updates,1022
fcu_port,bench_workload_tx_interval_cycles,39
fcu_port,bench_workload_tx_messages,1026
fcu_port,cell_area_um2,4259.39
fcu_port,core_area_um2,6296.9
fcu_port,die_area_um2,6644.37
fcu_port,excepted_endpoints,508
fcu_port,exceptions,17
fcu_port,hold_slack_ns,0.008679
fcu_port,max_delays_ns,0.600000
fcu_port,period_ns,1
fcu_port,power_mw,14.6717
fcu_port,setup_slack_ns,0.001209
fcu_port,synth_cells,24493
fcu_port,timed_endpoints,27995
fcu_port,wire_length_um,175877
fcu_top,bench_cell_bus_cycles,16
fcu_top,bench_cycles,4001
fcu_top,bench_depth_flag_cycles,4
fcu_top,bench_sweep_cycles,256
fcu_top,bench_workload_end_ns,4434
fcu_top,bench_workload_start_ns,433
fcu_top,cell_area_um2,4989.9
fcu_top,core_area_um2,91681
fcu_top,die_area_um2,93027
fcu_top,excepted_endpoints,296
fcu_top,exceptions,16
fcu_top,hold_slack_ns,0.000194
fcu_top,max_delays_ns,0.6
fcu_top,period_ns,1
fcu_top,power_mw,225.73
fcu_top,setup_slack_ns,0.002123
fcu_top,synth_cells,26872
fcu_top,timed_endpoints,30048
fcu_top,wire_length_um,5.1532e+05
