name,figure,value
nbrx,bench_corr_dropped,0
nbrx,bench_corr_update_mps,500
nbrx,bench_epoch_latency_cycles,10
nbrx,cell_area_um2,17308.3
nbrx,core_area_um2,51097.1
nbrx,die_area_um2,52138.7
nbrx,excepted_endpoints,253636
nbrx,exceptions,36
nbrx,hold_slack_ns,0.003591
nbrx,max_delays_ns,20
nbrx,period_ns,1
nbrx,power_mw,104.492
nbrx,setup_slack_ns,0.019864
nbrx,synth_cells,116920
nbrx,timed_endpoints,146969
nbrx,wire_length_um,656854
