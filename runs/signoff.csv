name,figure,value
fcu_port,bench_cell_bus_cycles,2
fcu_port,bench_workload_cycles,20000
fcu_port,bench_workload_rx_interval_cycles,39
fcu_port,bench_workload_rx_updates,1022
fcu_port,bench_workload_tx_interval_cycles,39
fcu_port,bench_workload_tx_messages,1026
fcu_port,cell_area_um2,4266.43
fcu_port,core_area_um2,6296.9
fcu_port,die_area_um2,6644.37
fcu_port,excepted_endpoints,508
fcu_port,exceptions,17
fcu_port,hold_slack_ns,0.005871
fcu_port,max_delays_ns,0.6
fcu_port,period_ns,1
fcu_port,power_mw,14.7126
fcu_port,setup_slack_ns,-0.005025
fcu_port,synth_cells,24504
fcu_port,timed_endpoints,27995
fcu_port,wire_length_um,177416
