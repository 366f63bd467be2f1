name,figure,value
dcoh,bench_fill_gbps,7.552
dcoh,bench_snoop_miss_cycles,6
dcoh,bench_tracker_entries,50
dcoh,cell_area_um2,17331.7
dcoh,core_area_um2,38844.6
dcoh,die_area_um2,39706
dcoh,excepted_endpoints,47196
dcoh,exceptions,21
dcoh,fill_gbps_per_entry,0.15104
dcoh,hold_slack_ns,0.006314
dcoh,max_delays_ns,13.386
dcoh,period_ns,0.886
dcoh,power_mw,230.268
dcoh,setup_slack_ns,0.030108
dcoh,synth_cells,84183
dcoh,timed_endpoints,123511
dcoh,wire_length_um,1.03773e+06
dcoh_final,bench_fill_gbps,7.552
dcoh_final,bench_snoop_miss_cycles,6
dcoh_final,bench_tracker_entries,50
dcoh_final,bench_victim_entries,16
dcoh_final,cell_area_um2,18535.8
dcoh_final,core_area_um2,38844.6
dcoh_final,die_area_um2,39706
dcoh_final,excepted_endpoints,50522
dcoh_final,exceptions,21
dcoh_final,fill_gbps_per_entry,0.15104
dcoh_final,hold_slack_ns,0.001047
dcoh_final,max_delays_ns,13.386
dcoh_final,period_ns,0.886
dcoh_final,power_mw,233.128
dcoh_final,setup_slack_ns,0.004837
dcoh_final,synth_cells,93630
dcoh_final,timed_endpoints,131640
dcoh_final,wire_length_um,1.19916e+06
