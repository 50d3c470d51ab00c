name,figure,value
fordyce_ec,bench_bin_cycles,2
fordyce_ec,bench_sample_cycles,3
fordyce_ec,cell_area_um2,449156
fordyce_ec,core_area_um2,5.7173e+06
fordyce_ec,die_area_um2,5.8202e+06
fordyce_ec,excepted_endpoints,9336
fordyce_ec,exceptions,20
fordyce_ec,hold_slack_ns,0.046505
fordyce_ec,max_delays_ns,13.333
fordyce_ec,period_ns,13.333
fordyce_ec,power_mw,82.3971
fordyce_ec,setup_slack_ns,1.41499
fordyce_ec,synth_cells,33808
fordyce_ec,timed_endpoints,31727
fordyce_ec,wire_length_um,2.6101e+06
