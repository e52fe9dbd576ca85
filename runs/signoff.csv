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
