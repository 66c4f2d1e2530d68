name,figure,value
imc_lane,bench_cycles,2000
imc_lane,bench_latency_cycles,6
imc_lane,bench_samples_per_cycle,4
imc_lane,bench_sustained_from_ns,3588.8
imc_lane,bench_sustained_to_ns,18626.2
imc_lane,cell_area_um2,480043
imc_lane,core_area_um2,1.28666e+06
imc_lane,die_area_um2,1.31549e+06
imc_lane,excepted_endpoints,4
imc_lane,exceptions,8
imc_lane,hold_slack_ns,0.037781
imc_lane,max_delays_ns,7.5
imc_lane,period_ns,7.5
imc_lane,power_mw,46.0125
imc_lane,setup_slack_ns,0.073252
imc_lane,synth_cells,32682
imc_lane,timed_endpoints,28388
imc_lane,wire_length_um,1.699e+06
warthog_imc,bench_cycles,2000
warthog_imc,bench_latency_cycles,6
warthog_imc,bench_samples_per_cycle,4
warthog_imc,bench_sustained_from_ns,3588.8
warthog_imc,bench_sustained_to_ns,18626.2
warthog_imc,cell_area_um2,636878
warthog_imc,core_area_um2,7.93664e+06
warthog_imc,die_area_um2,8.08294e+06
warthog_imc,excepted_endpoints,374
warthog_imc,exceptions,15
warthog_imc,hold_slack_ns,0.009944
warthog_imc,max_delays_ns,7.5
warthog_imc,period_ns,7.5
warthog_imc,power_mw,246.774
warthog_imc,setup_slack_ns,0.076451
warthog_imc,synth_cells,25990
warthog_imc,timed_endpoints,33037
warthog_imc,wire_length_um,4.07759e+06
