name,figure,value
lenana_txf,bench_lane_words_per_kcycle,1000
lenana_txf,cell_area_um2,6601.55
lenana_txf,core_area_um2,26788.7
lenana_txf,die_area_um2,28230.8
lenana_txf,excepted_endpoints,8
lenana_txf,exceptions,12
lenana_txf,hold_slack_ns,0.017319
lenana_txf,max_delays_ns,2.6667
lenana_txf,period_ns,0.8889
lenana_txf,power_mw,110.058
lenana_txf,setup_slack_ns,0.10109
lenana_txf,synth_cells,35460
lenana_txf,timed_endpoints,37736
lenana_txf,wire_length_um,418400
