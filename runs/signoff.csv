name,figure,value
asrc_chip,bench_frames,136
asrc_chip,bench_latency,142
asrc_chip,bench_underruns,0
asrc_chip,cell_area_um2,991403
asrc_chip,core_area_um2,3.26098e+06
asrc_chip,die_area_um2,6.72406e+06
asrc_chip,hold_slack_ns,-1.62667
asrc_chip,period_ns,8.695
asrc_chip,power_mw,39.5035
asrc_chip,setup_slack_ns,-2.64383
asrc_chip,synth_cells,52731
asrc_chip,wire_length_um,3.39279e+06
