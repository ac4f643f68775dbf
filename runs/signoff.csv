name,figure,value
horsefly_rx,bench_channel_capacity,126
horsefly_rx,bench_channel_symbol_cycles,152
horsefly_rx,bench_power_from_ns,3.36083e+06
horsefly_rx,bench_power_to_ns,4.02746e+06
horsefly_rx,cell_area_um2,913090
horsefly_rx,core_area_um2,3.41123e+06
horsefly_rx,die_area_um2,6.72336e+06
horsefly_rx,excepted_endpoints,13746
horsefly_rx,exceptions,22
horsefly_rx,hold_slack_ns,0.072647
horsefly_rx,max_delays_ns,8.68
horsefly_rx,period_ns,8.68
horsefly_rx,power_mw,51.9645
horsefly_rx,setup_slack_ns,0.015889
horsefly_rx,synth_cells,50819
horsefly_rx,timed_endpoints,62568
horsefly_rx,wire_length_um,3.28285e+06
