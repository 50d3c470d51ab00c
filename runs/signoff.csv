name,figure,value
fordyce_ec,bench_bin_cycles,2
fordyce_ec,bench_sample_cycles,3
fordyce_ec,cell_area_um2,454913
fordyce_ec,core_area_um2,5.7173e+06
fordyce_ec,die_area_um2,5.8202e+06
fordyce_ec,excepted_endpoints,1166
fordyce_ec,exceptions,24
fordyce_ec,hold_slack_ns,0.036007
fordyce_ec,max_delays_ns,13.333
fordyce_ec,period_ns,13.333
fordyce_ec,power_mw,84.2337
fordyce_ec,setup_slack_ns,1.2408
fordyce_ec,synth_cells,33956
fordyce_ec,timed_endpoints,31721
fordyce_ec,wire_length_um,2.66828e+06
