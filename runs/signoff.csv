name,figure,value
pimc,bench_carrier_end_ns,96012.9
pimc,bench_carrier_start_ns,22716.8
pimc,bench_cycles_per_sample,32
pimc,bench_ul_latency_cycles,3
pimc,cell_area_um2,16157.9
pimc,core_area_um2,32769.1
pimc,die_area_um2,34375.3
pimc,excepted_endpoints,0
pimc,exceptions,1
pimc,hold_slack_ns,0.00156
pimc,period_ns,0.941176
pimc,power_mw,51.059
pimc,setup_slack_ns,0.012513
pimc,synth_cells,111406
pimc,timed_endpoints,45028
pimc,wire_length_um,704113
