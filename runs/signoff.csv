name,figure,value
asrc_chip,bench_frames,136
asrc_chip,bench_latency,142
asrc_chip,bench_underruns,0
asrc_chip,cell_area_um2,1.02946e+06
asrc_chip,core_area_um2,3.26098e+06
asrc_chip,die_area_um2,6.72406e+06
asrc_chip,excepted_endpoints,18361
asrc_chip,exceptions,20
asrc_chip,hold_slack_ns,0.047875
asrc_chip,max_delays_ns,191.385
asrc_chip,period_ns,8.695
asrc_chip,power_mw,40.4573
asrc_chip,setup_slack_ns,0.029736
asrc_chip,synth_cells,52904
asrc_chip,timed_endpoints,78024
asrc_chip,wire_length_um,3.2257e+06
