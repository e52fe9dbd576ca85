name,figure,value
orbg_tile,cell_area_um2,2040.62
orbg_tile,core_area_um2,3045.7
orbg_tile,die_area_um2,3288.78
orbg_tile,excepted_endpoints,0
orbg_tile,exceptions,2
orbg_tile,hold_slack_ns,0.012635
orbg_tile,period_ns,0.678
orbg_tile,power_mw,1.52411
orbg_tile,setup_slack_ns,0.039547
orbg_tile,synth_cells,9343
orbg_tile,timed_endpoints,9644
orbg_tile,wire_length_um,99950.2
orbg_top,bench_cycles_per_codeword,48
orbg_top,cell_area_um2,9007.09
orbg_top,core_area_um2,59988.4
orbg_top,die_area_um2,125344
orbg_top,excepted_endpoints,1412
orbg_top,exceptions,18
orbg_top,hold_slack_ns,0.003688
orbg_top,max_delays_ns,0.678
orbg_top,multicycles,5
orbg_top,period_ns,0.678
orbg_top,power_mw,73.4064
orbg_top,setup_slack_ns,0.033889
orbg_top,synth_cells,37914
orbg_top,timed_endpoints,49291
orbg_top,wire_length_um,708365
