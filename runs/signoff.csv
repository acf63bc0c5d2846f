name,figure,value
nbrx,bench_corr_dropped,0
nbrx,bench_corr_update_mps,500
nbrx,bench_epoch_latency_cycles,10
nbrx,cell_area_um2,16143.4
nbrx,core_area_um2,51097.1
nbrx,die_area_um2,52138.7
nbrx,excepted_endpoints,258840
nbrx,exceptions,36
nbrx,hold_slack_ns,0.002012
nbrx,max_delays_ns,20
nbrx,period_ns,1
nbrx,power_mw,84.4905
nbrx,setup_slack_ns,0.022826
nbrx,synth_cells,100113
nbrx,timed_endpoints,150780
nbrx,wire_length_um,643530
