name,figure,value
crabeater_mud,bench_burst_cycles,3038
crabeater_mud,bench_latency_cycles,4402
crabeater_mud,bench_traffic_end_ns,550942
crabeater_mud,bench_traffic_start_ns,410851
crabeater_mud,cell_area_um2,1.87619e+06
crabeater_mud,core_area_um2,4.51466e+06
crabeater_mud,die_area_um2,4.60911e+06
crabeater_mud,excepted_endpoints,3163
crabeater_mud,exceptions,20
crabeater_mud,hold_slack_ns,0.080225
crabeater_mud,max_delays_ns,7.299
crabeater_mud,period_ns,7.299
crabeater_mud,power_mw,81.5309
crabeater_mud,setup_slack_ns,0.012824
crabeater_mud,synth_cells,99651
crabeater_mud,timed_endpoints,54208
crabeater_mud,wire_length_um,6.95481e+06
crabeater_mud_eco,bench_burst_cycles,3038
crabeater_mud_eco,bench_latency_cycles,4402
crabeater_mud_eco,bench_traffic_end_ns,550942
crabeater_mud_eco,bench_traffic_start_ns,410851
crabeater_mud_eco,cell_area_um2,1.89476e+06
crabeater_mud_eco,cells_changed,6
crabeater_mud_eco,core_area_um2,4.51466e+06
crabeater_mud_eco,die_area_um2,4.60911e+06
crabeater_mud_eco,excepted_endpoints,3165
crabeater_mud_eco,exceptions,20
crabeater_mud_eco,hold_slack_ns,-0.089308
crabeater_mud_eco,max_delays_ns,7.299
crabeater_mud_eco,period_ns,7.299
crabeater_mud_eco,power_mw,81.6557
crabeater_mud_eco,setup_slack_ns,-6.7597
crabeater_mud_eco,synth_cells,100169
crabeater_mud_eco,timed_endpoints,54598
crabeater_mud_eco,wire_length_um,7.22339e+06
