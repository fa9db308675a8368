name,figure,value
hayward_bru,bench_lockstep_tile_cycles,37720
hayward_bru,bench_tile_cycles,21057
hayward_bru,cell_area_um2,6470.06
hayward_bru,core_area_um2,22922.8
hayward_bru,die_area_um2,23588.3
hayward_bru,excepted_endpoints,927
hayward_bru,exceptions,12
hayward_bru,hold_slack_ns,0.008614
hayward_bru,max_delays_ns,0.909
hayward_bru,period_ns,0.909
hayward_bru,power_mw,58.9353
hayward_bru,setup_slack_ns,0.031782
hayward_bru,synth_cells,36007
hayward_bru,timed_endpoints,33228
hayward_bru,wire_length_um,261555
