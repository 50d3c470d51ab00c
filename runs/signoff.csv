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
fordyce_ec_1v1,bench_bin_cycles,2
fordyce_ec_1v1,bench_sample_cycles,3
fordyce_ec_1v1,cell_area_um2,459421
fordyce_ec_1v1,core_area_um2,5.7173e+06
fordyce_ec_1v1,die_area_um2,5.8202e+06
fordyce_ec_1v1,excepted_endpoints,1166
fordyce_ec_1v1,exceptions,24
fordyce_ec_1v1,hold_slack_ns,0.130086
fordyce_ec_1v1,max_delays_ns,13.333
fordyce_ec_1v1,period_ns,13.333
fordyce_ec_1v1,power_mw,84.9634
fordyce_ec_1v1,setup_slack_ns,1.24829
fordyce_ec_1v1,synth_cells,33737
fordyce_ec_1v1,timed_endpoints,31935
fordyce_ec_1v1,wire_length_um,2.76118e+06
fordyce_ec_1v2,bench_bin_cycles,2
fordyce_ec_1v2,bench_sample_cycles,3
fordyce_ec_1v2,cell_area_um2,483265
fordyce_ec_1v2,core_area_um2,5.7173e+06
fordyce_ec_1v2,die_area_um2,5.8202e+06
fordyce_ec_1v2,excepted_endpoints,1170
fordyce_ec_1v2,exceptions,24
fordyce_ec_1v2,hold_slack_ns,0.013018
fordyce_ec_1v2,max_delays_ns,13.333
fordyce_ec_1v2,period_ns,13.333
fordyce_ec_1v2,power_mw,88.09
fordyce_ec_1v2,setup_slack_ns,1.25883
fordyce_ec_1v2,synth_cells,33807
fordyce_ec_1v2,timed_endpoints,32569
fordyce_ec_1v2,wire_length_um,2.86768e+06
fordyce_ec_1v2_1,bench_bin_cycles,2
fordyce_ec_1v2_1,bench_sample_cycles,3
fordyce_ec_1v2_1,cell_area_um2,483265
fordyce_ec_1v2_1,core_area_um2,5.7173e+06
fordyce_ec_1v2_1,die_area_um2,5.8202e+06
fordyce_ec_1v2_1,excepted_endpoints,1170
fordyce_ec_1v2_1,exceptions,24
fordyce_ec_1v2_1,hold_slack_ns,0.013374
fordyce_ec_1v2_1,max_delays_ns,13.333
fordyce_ec_1v2_1,period_ns,13.333
fordyce_ec_1v2_1,power_mw,88.1083
fordyce_ec_1v2_1,setup_slack_ns,1.25056
fordyce_ec_1v2_1,synth_cells,33787
fordyce_ec_1v2_1,timed_endpoints,32589
fordyce_ec_1v2_1,wire_length_um,2.87939e+06
fordyce_ec_1v3,bench_bin_cycles,2
fordyce_ec_1v3,bench_sample_cycles,3
fordyce_ec_1v3,cell_area_um2,477424
fordyce_ec_1v3,core_area_um2,5.7173e+06
fordyce_ec_1v3,die_area_um2,5.8202e+06
fordyce_ec_1v3,excepted_endpoints,1220
fordyce_ec_1v3,exceptions,24
fordyce_ec_1v3,hold_slack_ns,0.129363
fordyce_ec_1v3,max_delays_ns,13.333
fordyce_ec_1v3,period_ns,13.333
fordyce_ec_1v3,power_mw,80.7688
fordyce_ec_1v3,setup_slack_ns,1.49829
fordyce_ec_1v3,synth_cells,32389
fordyce_ec_1v3,timed_endpoints,33282
fordyce_ec_1v3,wire_length_um,2.92381e+06
fordyce_ec_compact,bench_bin_cycles,2
fordyce_ec_compact,bench_sample_cycles,3
fordyce_ec_compact,cell_area_um2,450573
fordyce_ec_compact,core_area_um2,4.23104e+06
fordyce_ec_compact,die_area_um2,4.31963e+06
fordyce_ec_compact,excepted_endpoints,1166
fordyce_ec_compact,exceptions,24
fordyce_ec_compact,hold_slack_ns,0.133235
fordyce_ec_compact,max_delays_ns,13.333
fordyce_ec_compact,period_ns,13.333
fordyce_ec_compact,power_mw,85.328
fordyce_ec_compact,setup_slack_ns,1.4934
fordyce_ec_compact,synth_cells,33737
fordyce_ec_compact,timed_endpoints,31935
fordyce_ec_compact,wire_length_um,2.749e+06
