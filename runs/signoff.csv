name,figure,value
hayward_bru,bench_lockstep_tile_cycles,37720
hayward_bru,bench_tile_cycles,21057
hayward_bru,cell_area_um2,6257.5
hayward_bru,core_area_um2,22922.8
hayward_bru,die_area_um2,23588.3
hayward_bru,excepted_endpoints,1236
hayward_bru,exceptions,14
hayward_bru,hold_slack_ns,0.007216
hayward_bru,max_delays_ns,0.909
hayward_bru,period_ns,0.909
hayward_bru,power_mw,59.0052
hayward_bru,setup_slack_ns,0.039384
hayward_bru,synth_cells,35461
hayward_bru,timed_endpoints,33228
hayward_bru,wire_length_um,257896
