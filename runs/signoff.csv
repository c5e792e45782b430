name,figure,value
twfd,bench_cycles_per_detail,2
twfd,bench_cycles_per_sample,2
twfd,bench_steady_end_ns,160653
twfd,bench_steady_ns,104403
twfd,cell_area_um2,2.68718e+06
twfd,core_area_um2,5.15617e+06
twfd,die_area_um2,5.43823e+06
twfd,excepted_endpoints,19736
twfd,exceptions,9
twfd,hold_slack_ns,0.044272
twfd,max_delays_ns,26.25
twfd,multicycles,3
twfd,period_ns,6.25
twfd,power_mw,260.278
twfd,setup_slack_ns,0.118051
twfd,synth_cells,110714
twfd,timed_endpoints,206931
twfd,wire_length_um,8.64499e+06
