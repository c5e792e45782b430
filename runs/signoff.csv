name,figure,value
twfd,bench_cycles_per_detail,2
twfd,bench_cycles_per_sample,2
twfd,bench_steady_end_ns,160653
twfd,bench_steady_ns,104403
twfd,cell_area_um2,2.66497e+06
twfd,core_area_um2,5.13781e+06
twfd,die_area_um2,5.41938e+06
twfd,excepted_endpoints,19302
twfd,exceptions,9
twfd,hold_slack_ns,0.04559
twfd,max_delays_ns,26.25
twfd,multicycles,3
twfd,period_ns,6.25
twfd,power_mw,260.453
twfd,setup_slack_ns,0.099023
twfd,synth_cells,110077
twfd,timed_endpoints,206386
twfd,wire_length_um,8.63649e+06
