name,figure,value
twfd,bench_cycles_per_detail,2
twfd,bench_cycles_per_sample,2
twfd,bench_steady_end_ns,160653
twfd,bench_steady_ns,104403
twfd,cell_area_um2,2.83354e+06
twfd,core_area_um2,5.27486e+06
twfd,die_area_um2,5.56012e+06
twfd,excepted_endpoints,19078
twfd,exceptions,9
twfd,hold_slack_ns,0.065707
twfd,max_delays_ns,26.25
twfd,multicycles,3
twfd,period_ns,6.25
twfd,power_mw,325.056
twfd,setup_slack_ns,0.15623
twfd,synth_cells,109855
twfd,timed_endpoints,214734
twfd,wire_length_um,8.43725e+06
