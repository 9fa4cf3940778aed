name,figure,value
hag_part,bench_ro_latency_cycles,6
hag_part,bench_store_rate_pct,100
hag_part,cell_area_um2,343872
hag_part,core_area_um2,906561
hag_part,die_area_um2,923681
hag_part,excepted_endpoints,0
hag_part,exceptions,4
hag_part,hold_slack_ns,0.098051
hag_part,period_ns,8
hag_part,power_mw,21.2731
hag_part,setup_slack_ns,0.679319
hag_part,synth_cells,18084
hag_part,timed_endpoints,16296
hag_part,wire_length_um,1.06788e+06
