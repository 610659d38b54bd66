name,figure,value
enping_scp,bench_channel_msps,140.056
enping_scp,cell_area_um2,551739
enping_scp,core_area_um2,7.61987e+06
enping_scp,die_area_um2,7.79454e+06
enping_scp,excepted_endpoints,5077
enping_scp,exceptions,11
enping_scp,hold_slack_ns,0.049331
enping_scp,max_delays_ns,47.14
enping_scp,multicycles,3
enping_scp,period_ns,7.14
enping_scp,power_mw,210.38
enping_scp,setup_slack_ns,0.131833
enping_scp,synth_cells,27491
enping_scp,timed_endpoints,33189
enping_scp,wire_length_um,1.72977e+06
scp_channel,bench_channel_msps,140.056
scp_channel,cell_area_um2,497748
scp_channel,core_area_um2,1.30809e+06
scp_channel,die_area_um2,1.3328e+06
scp_channel,excepted_endpoints,384
scp_channel,exceptions,4
scp_channel,hold_slack_ns,0.028286
scp_channel,multicycles,3
scp_channel,period_ns,7.14
scp_channel,power_mw,42.1548
scp_channel,setup_slack_ns,0.112744
scp_channel,synth_cells,23911
scp_channel,timed_endpoints,27171
scp_channel,wire_length_um,1.2264e+06
