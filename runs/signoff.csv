name,figure,value
hag,bench_ro_latency_cycles,6
hag,bench_store_rate_pct,100
hag,cell_area_um2,1.29202e+06
hag,core_area_um2,6.87258e+06
hag,die_area_um2,6.91776e+06
hag,excepted_endpoints,36
hag,exceptions,9
hag,hold_slack_ns,0.05327
hag,max_delays_ns,24
hag,period_ns,8
hag,power_mw,139.379
hag,setup_slack_ns,0.207791
hag,synth_cells,54893
hag,timed_endpoints,54997
hag,wire_length_um,7.94549e+06
hag_part,bench_ro_latency_cycles,6
hag_part,bench_store_rate_pct,100
hag_part,cell_area_um2,347106
hag_part,core_area_um2,739776
hag_part,die_area_um2,754672
hag_part,excepted_endpoints,0
hag_part,exceptions,4
hag_part,hold_slack_ns,0.098278
hag_part,period_ns,8
hag_part,power_mw,19.3825
hag_part,setup_slack_ns,0.024412
hag_part,synth_cells,18736
hag_part,timed_endpoints,16250
hag_part,wire_length_um,1.06484e+06
