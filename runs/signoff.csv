name,figure,value
hag,bench_ro_latency_cycles,6
hag,bench_store_rate_pct,100
hag,cell_area_um2,1.28311e+06
hag,core_area_um2,6.85974e+06
hag,die_area_um2,6.90488e+06
hag,excepted_endpoints,36
hag,exceptions,9
hag,hold_slack_ns,0.097231
hag,max_delays_ns,24
hag,period_ns,8
hag,power_mw,134.332
hag,setup_slack_ns,0.214913
hag,synth_cells,57073
hag,timed_endpoints,55461
hag,wire_length_um,7.71848e+06
hag_eco1,bench_ro_latency_cycles,6
hag_eco1,bench_store_rate_pct,100
hag_eco1,cell_area_um2,1.26618e+06
hag_eco1,core_area_um2,6.83405e+06
hag_eco1,die_area_um2,6.87912e+06
hag_eco1,excepted_endpoints,36
hag_eco1,exceptions,9
hag_eco1,hold_slack_ns,0.109017
hag_eco1,max_delays_ns,24
hag_eco1,period_ns,8
hag_eco1,power_mw,134.38
hag_eco1,setup_slack_ns,0.108185
hag_eco1,synth_cells,55329
hag_eco1,timed_endpoints,54793
hag_eco1,wire_length_um,7.7385e+06
hag_part,bench_ro_latency_cycles,6
hag_part,bench_store_rate_pct,100
hag_part,cell_area_um2,357299
hag_part,core_area_um2,742924
hag_part,die_area_um2,757857
hag_part,excepted_endpoints,0
hag_part,exceptions,4
hag_part,hold_slack_ns,0.093642
hag_part,period_ns,8
hag_part,power_mw,18.5865
hag_part,setup_slack_ns,0.537989
hag_part,synth_cells,18886
hag_part,timed_endpoints,16314
hag_part,wire_length_um,1.06457e+06
