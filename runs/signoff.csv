name,figure,value
teide_sgw,bench_ingress_gbps,7.553
teide_sgw,bench_verdict_cycles,5
teide_sgw,cell_area_um2,1.52769e+06
teide_sgw,core_area_um2,4.77013e+06
teide_sgw,die_area_um2,4.86546e+06
teide_sgw,excepted_endpoints,324
teide_sgw,exceptions,25
teide_sgw,hold_slack_ns,0.038559
teide_sgw,max_delays_ns,8
teide_sgw,period_ns,8.474
teide_sgw,power_mw,128.98
teide_sgw,setup_slack_ns,0.176189
teide_sgw,synth_cells,118193
teide_sgw,timed_endpoints,90730
teide_sgw,wire_length_um,5.58853e+06
