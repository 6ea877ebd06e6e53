name,figure,value
teide_sgw,bench_ingress_gbps,7.553
teide_sgw,bench_verdict_cycles,5
teide_sgw,cell_area_um2,1.51961e+06
teide_sgw,core_area_um2,4.77013e+06
teide_sgw,die_area_um2,4.86546e+06
teide_sgw,excepted_endpoints,320
teide_sgw,exceptions,25
teide_sgw,hold_slack_ns,0.02798
teide_sgw,max_delays_ns,8
teide_sgw,period_ns,8.474
teide_sgw,power_mw,127.548
teide_sgw,setup_slack_ns,0.266241
teide_sgw,synth_cells,119297
teide_sgw,timed_endpoints,90966
teide_sgw,wire_length_um,5.4874e+06
