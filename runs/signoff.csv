name,figure,value
dcoh,bench_fill_gbps,7.211
dcoh,bench_snoop_miss_cycles,6
dcoh,bench_tracker_entries,50
dcoh,cell_area_um2,16707.9
dcoh,core_area_um2,38844.6
dcoh,die_area_um2,39706
dcoh,excepted_endpoints,3998
dcoh,exceptions,24
dcoh,fill_gbps_per_entry,0.14422
dcoh,hold_slack_ns,0.005463
dcoh,max_delays_ns,13.386
dcoh,period_ns,0.886
dcoh,power_mw,227.698
dcoh,setup_slack_ns,0.063522
dcoh,synth_cells,84416
dcoh,timed_endpoints,96887
dcoh,wire_length_um,1.00043e+06
