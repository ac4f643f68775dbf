name,figure,value
horsefly_rx,bench_channel_capacity,126
horsefly_rx,bench_channel_symbol_cycles,152
horsefly_rx,bench_power_from_ns,3.36083e+06
horsefly_rx,bench_power_to_ns,4.02746e+06
horsefly_rx,cell_area_um2,815321
horsefly_rx,core_area_um2,3.41123e+06
horsefly_rx,die_area_um2,6.72336e+06
horsefly_rx,excepted_endpoints,8046
horsefly_rx,exceptions,22
horsefly_rx,hold_slack_ns,0.100967
horsefly_rx,max_delays_ns,8.68
horsefly_rx,period_ns,8.68
horsefly_rx,power_mw,46.1039
horsefly_rx,setup_slack_ns,0.015662
horsefly_rx,synth_cells,47291
horsefly_rx,timed_endpoints,56000
horsefly_rx,wire_length_um,3.06071e+06
