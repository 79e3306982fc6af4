name,figure,value
channel_group-compact,bench_block_cycles,256
channel_group-compact,bench_burst_start_ns,88640
channel_group-compact,bench_lost_samples,0
channel_group-compact,cell_area_um2,551670
channel_group-compact,core_area_um2,1.07074e+06
channel_group-compact,die_area_um2,1.09091e+06
channel_group-compact,excepted_endpoints,0
channel_group-compact,exceptions,4
channel_group-compact,hold_slack_ns,0.156993
channel_group-compact,period_ns,8.5106
channel_group-compact,power_mw,20.1915
channel_group-compact,setup_slack_ns,0.312614
channel_group-compact,synth_cells,27351
channel_group-compact,timed_endpoints,14940
channel_group-compact,wire_length_um,1.166e+06
channel_group-release,bench_block_cycles,256
channel_group-release,bench_burst_start_ns,88640
channel_group-release,bench_lost_samples,0
channel_group-release,cell_area_um2,550197
channel_group-release,core_area_um2,1.07501e+06
channel_group-release,die_area_um2,1.09469e+06
channel_group-release,excepted_endpoints,0
channel_group-release,exceptions,4
channel_group-release,hold_slack_ns,0.140006
channel_group-release,period_ns,8.5106
channel_group-release,power_mw,19.8543
channel_group-release,setup_slack_ns,0.556982
channel_group-release,synth_cells,27351
channel_group-release,timed_endpoints,14940
channel_group-release,wire_length_um,1.04309e+06
channelizer-release,bench_block_cycles,256
channelizer-release,bench_burst_start_ns,88640
channelizer-release,bench_lost_samples,0
channelizer-release,cell_area_um2,859764
channelizer-release,core_area_um2,1.18949e+07
channelizer-release,die_area_um2,1.19538e+07
channelizer-release,excepted_endpoints,240
channelizer-release,exceptions,12
channelizer-release,hold_slack_ns,0.101348
channelizer-release,max_delays_ns,8.5106
channelizer-release,period_ns,8.5106
channelizer-release,power_mw,161.968
channelizer-release,setup_slack_ns,0.07224
channelizer-release,synth_cells,35435
channelizer-release,timed_endpoints,25822
channelizer-release,wire_length_um,2.48187e+06
