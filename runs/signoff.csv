name,figure,value
lenana_txf,bench_lane_words_per_kcycle,1000
lenana_txf,cell_area_um2,6867.09
lenana_txf,core_area_um2,26788.7
lenana_txf,die_area_um2,28230.8
lenana_txf,excepted_endpoints,8
lenana_txf,exceptions,12
lenana_txf,hold_slack_ns,0.017037
lenana_txf,max_delays_ns,2.6667
lenana_txf,period_ns,0.8889
lenana_txf,power_mw,77.7014
lenana_txf,setup_slack_ns,0.094227
lenana_txf,synth_cells,34071
lenana_txf,timed_endpoints,37822
lenana_txf,wire_length_um,423620
lenana_txf_1g25,bench_lane_words_per_kcycle,1000
lenana_txf_1g25,cell_area_um2,6762.99
lenana_txf_1g25,core_area_um2,26788.7
lenana_txf_1g25,die_area_um2,28230.8
lenana_txf_1g25,excepted_endpoints,8
lenana_txf_1g25,exceptions,12
lenana_txf_1g25,hold_slack_ns,0.016469
lenana_txf_1g25,max_delays_ns,2.4
lenana_txf_1g25,period_ns,0.8
lenana_txf_1g25,power_mw,86.2797
lenana_txf_1g25,setup_slack_ns,0.050725
lenana_txf_1g25,synth_cells,34159
lenana_txf_1g25,timed_endpoints,37822
lenana_txf_1g25,wire_length_um,426206
lenana_txf_compact,bench_lane_words_per_kcycle,1000
lenana_txf_compact,cell_area_um2,6790.34
lenana_txf_compact,core_area_um2,21576.4
lenana_txf_compact,die_area_um2,22872.5
lenana_txf_compact,excepted_endpoints,8
lenana_txf_compact,exceptions,12
lenana_txf_compact,hold_slack_ns,0.017375
lenana_txf_compact,max_delays_ns,2.6667
lenana_txf_compact,period_ns,0.8889
lenana_txf_compact,power_mw,77.8488
lenana_txf_compact,setup_slack_ns,0.06744
lenana_txf_compact,synth_cells,34083
lenana_txf_compact,timed_endpoints,37826
lenana_txf_compact,wire_length_um,442695
lenana_txf_regfile,bench_lane_words_per_kcycle,1000
lenana_txf_regfile,cell_area_um2,6905.85
lenana_txf_regfile,core_area_um2,23571.4
lenana_txf_regfile,die_area_um2,24925.3
lenana_txf_regfile,excepted_endpoints,8
lenana_txf_regfile,exceptions,12
lenana_txf_regfile,hold_slack_ns,0.017833
lenana_txf_regfile,max_delays_ns,2.6667
lenana_txf_regfile,period_ns,0.8889
lenana_txf_regfile,power_mw,85.6661
lenana_txf_regfile,setup_slack_ns,0.100243
lenana_txf_regfile,synth_cells,34097
lenana_txf_regfile,timed_endpoints,38080
lenana_txf_regfile,wire_length_um,444099
