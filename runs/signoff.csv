name,figure,value
enping_scp,bench_channel_msps,140.056
enping_scp,cell_area_um2,554230
enping_scp,core_area_um2,7.61987e+06
enping_scp,die_area_um2,7.79454e+06
enping_scp,excepted_endpoints,5115
enping_scp,exceptions,11
enping_scp,hold_slack_ns,-0.01064
enping_scp,max_delays_ns,47.14
enping_scp,multicycles,3
enping_scp,period_ns,7.14
enping_scp,power_mw,171.137
enping_scp,setup_slack_ns,0.096341
enping_scp,synth_cells,31122
enping_scp,timed_endpoints,33009
enping_scp,wire_length_um,1.84812e+06
scp_channel,bench_channel_msps,140.056
scp_channel,cell_area_um2,484788
scp_channel,core_area_um2,1.30809e+06
scp_channel,die_area_um2,1.3328e+06
scp_channel,excepted_endpoints,384
scp_channel,exceptions,4
scp_channel,hold_slack_ns,0.0506
scp_channel,multicycles,3
scp_channel,period_ns,7.14
scp_channel,power_mw,34.1143
scp_channel,setup_slack_ns,0.143367
scp_channel,synth_cells,26927
scp_channel,timed_endpoints,27002
scp_channel,wire_length_um,1.32685e+06
