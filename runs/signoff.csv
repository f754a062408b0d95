name,figure,value
surigao_rss,bench_drops,0
surigao_rss,bench_line_rate_pct,100
surigao_rss,cell_area_um2,30089.4
surigao_rss,core_area_um2,84892.7
surigao_rss,die_area_um2,86534.6
surigao_rss,excepted_endpoints,44180
surigao_rss,exceptions,25
surigao_rss,hold_slack_ns,0.008383
surigao_rss,max_delays_ns,0.941
surigao_rss,period_ns,0.941
surigao_rss,power_mw,279.535
surigao_rss,setup_slack_ns,0.020109
surigao_rss,synth_cells,138681
surigao_rss,timed_endpoints,313657
surigao_rss,wire_length_um,1.85813e+06
