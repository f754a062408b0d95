name,figure,value
surigao_rss,bench_drops,0
surigao_rss,bench_line_rate_pct,100
surigao_rss,cell_area_um2,30530.8
surigao_rss,core_area_um2,84892.7
surigao_rss,die_area_um2,86534.6
surigao_rss,excepted_endpoints,44692
surigao_rss,exceptions,25
surigao_rss,hold_slack_ns,0.007287
surigao_rss,max_delays_ns,0.941
surigao_rss,period_ns,0.941
surigao_rss,power_mw,274.716
surigao_rss,setup_slack_ns,0.011268
surigao_rss,synth_cells,141322
surigao_rss,timed_endpoints,317281
surigao_rss,wire_length_um,1.91016e+06
