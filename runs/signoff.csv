name,figure,value
gccd,aspect_ratio,4.50037
gccd,bench_codeword_interval,629
gccd,cell_area_um2,229170
gccd,core_area_um2,1.05963e+07
gccd,die_area_um2,1.0675e+07
gccd,excepted_endpoints,2046
gccd,exceptions,10
gccd,hold_slack_ns,0.074688
gccd,max_delays_ns,66.45
gccd,period_ns,6.45
gccd,power_mw,257.239
gccd,setup_slack_ns,0.45272
gccd,synth_cells,6711
gccd,timed_endpoints,12460
gccd,wire_length_um,1.29932e+06
gccd_eco,aspect_ratio,4.50037
gccd_eco,bench_codeword_interval,629
gccd_eco,cell_area_um2,259113
gccd_eco,core_area_um2,1.05963e+07
gccd_eco,die_area_um2,1.0675e+07
gccd_eco,excepted_endpoints,2046
gccd_eco,exceptions,10
gccd_eco,hold_slack_ns,0.055872
gccd_eco,max_delays_ns,66.45
gccd_eco,period_ns,6.45
gccd_eco,power_mw,265.489
gccd_eco,setup_slack_ns,0.363312
gccd_eco,synth_cells,6711
gccd_eco,timed_endpoints,12460
gccd_eco,wire_length_um,1.36984e+06
gccd_lane,bench_decoder_units,1
gccd_lane,bench_lane_cycles,2483
gccd_lane,cell_area_um2,1.25861e+06
gccd_lane,core_area_um2,2.1339e+06
gccd_lane,die_area_um2,2.16152e+06
gccd_lane,excepted_endpoints,4
gccd_lane,exceptions,3
gccd_lane,hold_slack_ns,0.095914
gccd_lane,lane_cycles_over_budget,-941
gccd_lane,period_ns,6.45
gccd_lane,power_mw,57.9242
gccd_lane,setup_slack_ns,0.486929
gccd_lane,synth_cells,41508
gccd_lane,timed_endpoints,57402
gccd_lane,wire_length_um,3.5709e+06
gccd_lane_eco,bench_decoder_units,1
gccd_lane_eco,bench_lane_cycles,2483
gccd_lane_eco,cell_area_um2,1.29405e+06
gccd_lane_eco,core_area_um2,2.1339e+06
gccd_lane_eco,die_area_um2,2.16152e+06
gccd_lane_eco,excepted_endpoints,4
gccd_lane_eco,exceptions,3
gccd_lane_eco,hold_slack_ns,0.082617
gccd_lane_eco,lane_cycles_over_budget,-941
gccd_lane_eco,period_ns,6.45
gccd_lane_eco,power_mw,59.7184
gccd_lane_eco,setup_slack_ns,0.352247
gccd_lane_eco,synth_cells,41508
gccd_lane_eco,timed_endpoints,57402
gccd_lane_eco,wire_length_um,3.71892e+06
gccd_metal_fix,aspect_ratio,4.50037
gccd_metal_fix,bench_codeword_interval,629
gccd_metal_fix,cell_area_um2,259113
gccd_metal_fix,core_area_um2,1.05963e+07
gccd_metal_fix,die_area_um2,1.0675e+07
gccd_metal_fix,excepted_endpoints,1965
gccd_metal_fix,exceptions,10
gccd_metal_fix,hold_slack_ns,0.057416
gccd_metal_fix,max_delays_ns,66.45
gccd_metal_fix,period_ns,6.45
gccd_metal_fix,power_mw,265.355
gccd_metal_fix,setup_slack_ns,0.375321
gccd_metal_fix,synth_cells,6705
gccd_metal_fix,timed_endpoints,12408
gccd_metal_fix,wire_length_um,1.37305e+06
