name,figure,value
nprach,bench_search_cycles,165725
nprach,bench_stall_cycles,499637
nprach,cell_area_um2,617744
nprach,core_area_um2,3.46612e+06
nprach,die_area_um2,3.53596e+06
nprach,excepted_endpoints,140
nprach,exceptions,10
nprach,hold_slack_ns,0.083026
nprach,max_delays_ns,12.5
nprach,period_ns,12.5
nprach,power_mw,119.18
nprach,setup_slack_ns,-1.42607
nprach,synth_cells,53400
nprach,timed_endpoints,27509
nprach,wire_length_um,3.13514e+06
