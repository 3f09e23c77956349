name,figure,value
londrina_nsr,bench_cycles,29150
londrina_nsr,bench_lanes,12
londrina_nsr,bench_row_cycles,1757.5
londrina_nsr,cell_area_um2,10238.5
londrina_nsr,core_area_um2,31899.7
londrina_nsr,die_area_um2,33846.4
londrina_nsr,excepted_endpoints,0
londrina_nsr,exceptions,2
londrina_nsr,hold_slack_ns,-0.000739
londrina_nsr,period_ns,1
londrina_nsr,power_mw,57.1964
londrina_nsr,segment_cycles,319.545
londrina_nsr,setup_slack_ns,0.030691
londrina_nsr,synth_cells,57421
londrina_nsr,timed_endpoints,56298
londrina_nsr,wire_length_um,387999
