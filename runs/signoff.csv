name,figure,value
orbg_tile,cell_area_um2,2004.85
orbg_tile,core_area_um2,3045.7
orbg_tile,die_area_um2,3288.78
orbg_tile,excepted_endpoints,0
orbg_tile,exceptions,2
orbg_tile,hold_slack_ns,0.010754
orbg_tile,period_ns,0.678
orbg_tile,power_mw,1.20759
orbg_tile,setup_slack_ns,0.054607
orbg_tile,synth_cells,9350
orbg_tile,timed_endpoints,9650
orbg_tile,wire_length_um,100683
orbg_top,bench_cycles_per_codeword,48
orbg_top,cell_area_um2,9260.71
orbg_top,core_area_um2,59988.4
orbg_top,die_area_um2,125344
orbg_top,excepted_endpoints,2483
orbg_top,exceptions,19
orbg_top,hold_slack_ns,0.01196
orbg_top,max_delays_ns,2.034
orbg_top,multicycles,5
orbg_top,period_ns,0.678
orbg_top,power_mw,48.507
orbg_top,setup_slack_ns,0.058542
orbg_top,synth_cells,36598
orbg_top,timed_endpoints,50400
orbg_top,wire_length_um,709736
orbg_top_eco,bench_cycles_per_codeword,48
orbg_top_eco,cell_area_um2,9429.6
orbg_top_eco,core_area_um2,59988.4
orbg_top_eco,die_area_um2,125344
orbg_top_eco,excepted_endpoints,1412
orbg_top_eco,exceptions,18
orbg_top_eco,hold_slack_ns,0.017229
orbg_top_eco,max_delays_ns,0.678
orbg_top_eco,multicycles,5
orbg_top_eco,period_ns,0.678
orbg_top_eco,power_mw,72.2887
orbg_top_eco,setup_slack_ns,0.0282
orbg_top_eco,synth_cells,37829
orbg_top_eco,timed_endpoints,50115
orbg_top_eco,wire_length_um,739616
