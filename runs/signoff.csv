name,figure,value
frontage_ipf,bench_prefetches_per_kcycle,2000
frontage_ipf,bench_records_per_kcycle,1000
frontage_ipf,bench_trigger_latency_cycles,8
frontage_ipf,cell_area_um2,16471
frontage_ipf,core_area_um2,41763.4
frontage_ipf,die_area_um2,43953.9
frontage_ipf,excepted_endpoints,1334
frontage_ipf,exceptions,15
frontage_ipf,hold_slack_ns,0.005787
frontage_ipf,max_delays_ns,0.909
frontage_ipf,period_ns,0.909
frontage_ipf,power_mw,68.024
frontage_ipf,setup_slack_ns,-0.017392
frontage_ipf,synth_cells,111310
frontage_ipf,timed_endpoints,56836
frontage_ipf,wire_length_um,1.06039e+06
