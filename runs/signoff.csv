name,figure,value
nbrx,bench_corr_dropped,0
nbrx,bench_corr_update_mps,500
nbrx,bench_epoch_latency_cycles,10
nbrx,cell_area_um2,17565.5
nbrx,core_area_um2,51097.1
nbrx,die_area_um2,52138.7
nbrx,excepted_endpoints,251911
nbrx,exceptions,29
nbrx,hold_slack_ns,0.004077
nbrx,max_delays_ns,10
nbrx,period_ns,1
nbrx,power_mw,104.75
nbrx,setup_slack_ns,-0.028301
nbrx,synth_cells,115590
nbrx,timed_endpoints,146586
nbrx,wire_length_um,753857
