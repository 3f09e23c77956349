name,figure,value
londrina_nsr,bench_cycles,29150
londrina_nsr,bench_lanes,12
londrina_nsr,bench_row_cycles,1757.5
londrina_nsr,cell_area_um2,9941.55
londrina_nsr,core_area_um2,31707.1
londrina_nsr,die_area_um2,33648
londrina_nsr,excepted_endpoints,0
londrina_nsr,exceptions,2
londrina_nsr,hold_slack_ns,0.003039
londrina_nsr,period_ns,1
londrina_nsr,power_mw,56.5479
londrina_nsr,segment_cycles,319.545
londrina_nsr,setup_slack_ns,0.029367
londrina_nsr,synth_cells,56342
londrina_nsr,timed_endpoints,56641
londrina_nsr,wire_length_um,369783
