name,figure,value
dcoh,bench_fill_gbps,7.547
dcoh,bench_snoop_miss_cycles,6
dcoh,bench_tracker_entries,50
dcoh,cell_area_um2,17024.1
dcoh,core_area_um2,38844.6
dcoh,die_area_um2,39706
dcoh,excepted_endpoints,47196
dcoh,exceptions,21
dcoh,fill_gbps_per_entry,0.15094
dcoh,hold_slack_ns,0.00713
dcoh,max_delays_ns,13.386
dcoh,period_ns,0.886
dcoh,power_mw,229.025
dcoh,setup_slack_ns,0.019699
dcoh,synth_cells,84386
dcoh,timed_endpoints,123511
dcoh,wire_length_um,976704
dcoh_final,bench_fill_gbps,7.552
dcoh_final,bench_snoop_miss_cycles,6
dcoh_final,bench_tracker_entries,50
dcoh_final,bench_victim_entries,16
dcoh_final,cell_area_um2,18757.6
dcoh_final,core_area_um2,38844.6
dcoh_final,die_area_um2,39706
dcoh_final,excepted_endpoints,50522
dcoh_final,exceptions,21
dcoh_final,fill_gbps_per_entry,0.15104
dcoh_final,hold_slack_ns,0.006192
dcoh_final,max_delays_ns,13.386
dcoh_final,period_ns,0.886
dcoh_final,power_mw,233.291
dcoh_final,setup_slack_ns,0.02121
dcoh_final,synth_cells,93529
dcoh_final,timed_endpoints,131640
dcoh_final,wire_length_um,1.09856e+06
