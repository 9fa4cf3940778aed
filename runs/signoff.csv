name,figure,value
hag,bench_ro_latency_cycles,6
hag,bench_store_rate_pct,100
hag,cell_area_um2,1.31312e+06
hag,core_area_um2,8.00529e+06
hag,die_area_um2,8.05367e+06
hag,excepted_endpoints,20
hag,exceptions,9
hag,hold_slack_ns,0.070948
hag,max_delays_ns,24
hag,period_ns,8
hag,power_mw,142.547
hag,setup_slack_ns,0.132469
hag,synth_cells,54784
hag,timed_endpoints,67837
hag,wire_length_um,7.25085e+06
hag_part,bench_ro_latency_cycles,6
hag_part,bench_store_rate_pct,100
hag_part,cell_area_um2,339229
hag_part,core_area_um2,903499
hag_part,die_area_um2,920581
hag_part,excepted_endpoints,0
hag_part,exceptions,4
hag_part,hold_slack_ns,0.08434
hag_part,period_ns,8
hag_part,power_mw,19.7425
hag_part,setup_slack_ns,0.993234
hag_part,synth_cells,17675
hag_part,timed_endpoints,16378
hag_part,wire_length_um,1.03385e+06
