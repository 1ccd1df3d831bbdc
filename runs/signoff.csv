name,figure,value
oolong_sic,bench_latency_cycles,6
oolong_sic,bench_throughput_mbin_s,150
oolong_sic,cell_area_um2,421355
oolong_sic,core_area_um2,6.205e+06
oolong_sic,die_area_um2,6.31298e+06
oolong_sic,excepted_endpoints,318
oolong_sic,exceptions,11
oolong_sic,hold_slack_ns,0.098063
oolong_sic,max_delays_ns,53.333
oolong_sic,period_ns,13.333
oolong_sic,power_mw,99.37
oolong_sic,setup_slack_ns,0.438687
oolong_sic,synth_cells,30849
oolong_sic,timed_endpoints,28904
oolong_sic,wire_length_um,2.89325e+06
oolong_sic_eco,bench_latency_cycles,6
oolong_sic_eco,bench_throughput_mbin_s,150
oolong_sic_eco,cell_area_um2,411943
oolong_sic_eco,core_area_um2,6.205e+06
oolong_sic_eco,die_area_um2,6.31298e+06
oolong_sic_eco,excepted_endpoints,318
oolong_sic_eco,exceptions,11
oolong_sic_eco,hold_slack_ns,0.086038
oolong_sic_eco,max_delays_ns,53.333
oolong_sic_eco,period_ns,13.333
oolong_sic_eco,power_mw,124.018
oolong_sic_eco,setup_slack_ns,0.573074
oolong_sic_eco,synth_cells,30331
oolong_sic_eco,timed_endpoints,28520
oolong_sic_eco,wire_length_um,2.74657e+06
