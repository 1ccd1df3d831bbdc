name,figure,value
oolong_sic,bench_latency_cycles,6
oolong_sic,bench_throughput_mbin_s,150
oolong_sic,cell_area_um2,393693
oolong_sic,core_area_um2,6.205e+06
oolong_sic,die_area_um2,6.31298e+06
oolong_sic,excepted_endpoints,322
oolong_sic,exceptions,11
oolong_sic,hold_slack_ns,0.071975
oolong_sic,max_delays_ns,53.333
oolong_sic,period_ns,13.333
oolong_sic,power_mw,125.031
oolong_sic,setup_slack_ns,0.589491
oolong_sic,synth_cells,30165
oolong_sic,timed_endpoints,28486
oolong_sic,wire_length_um,2.71378e+06
