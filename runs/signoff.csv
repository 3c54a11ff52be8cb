name,figure,value
festoon_rse,bench_n_cycles_per_sample,8
festoon_rse,bench_retune_latency_cycles,4
festoon_rse,bench_sorter_cycles_per_entry,1
festoon_rse,bench_w_cycles_per_sample,4
festoon_rse,cell_area_um2,969472
festoon_rse,core_area_um2,2.5537e+06
festoon_rse,die_area_um2,2.67758e+06
festoon_rse,excepted_endpoints,286
festoon_rse,exceptions,31
festoon_rse,hold_slack_ns,0.040358
festoon_rse,max_delays_ns,50.317
festoon_rse,period_ns,8.138
festoon_rse,power_mw,54.7454
festoon_rse,setup_slack_ns,0.061474
festoon_rse,synth_cells,41059
festoon_rse,timed_endpoints,55634
festoon_rse,wire_length_um,3.00246e+06
