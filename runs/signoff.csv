name,figure,value
nprach,bench_search_cycles,165717
nprach,bench_stall_cycles,499637
nprach,cell_area_um2,649463
nprach,core_area_um2,3.49567e+06
nprach,die_area_um2,3.56559e+06
nprach,excepted_endpoints,140
nprach,exceptions,10
nprach,hold_slack_ns,-2.43036
nprach,max_delays_ns,12.5
nprach,period_ns,12.5
nprach,power_mw,147.741
nprach,setup_slack_ns,-9.12138
nprach,synth_cells,92668
nprach,timed_endpoints,22273
nprach,wire_length_um,5.27596e+06
