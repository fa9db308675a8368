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
hayward_bru_1g2,bench_lockstep_tile_cycles,37720
hayward_bru_1g2,bench_tile_cycles,21057
hayward_bru_1g2,cell_area_um2,6678.98
hayward_bru_1g2,core_area_um2,22922.8
hayward_bru_1g2,die_area_um2,23588.3
hayward_bru_1g2,excepted_endpoints,931
hayward_bru_1g2,exceptions,12
hayward_bru_1g2,hold_slack_ns,0.009856
hayward_bru_1g2,max_delays_ns,0.833
hayward_bru_1g2,period_ns,0.833
hayward_bru_1g2,power_mw,62.6609
hayward_bru_1g2,setup_slack_ns,0.027129
hayward_bru_1g2,synth_cells,36660
hayward_bru_1g2,timed_endpoints,33238
hayward_bru_1g2,wire_length_um,271648
hayward_bru_compact,bench_lockstep_tile_cycles,37720
hayward_bru_compact,bench_tile_cycles,21057
hayward_bru_compact,cell_area_um2,6207.48
hayward_bru_compact,core_area_um2,18235
hayward_bru_compact,die_area_um2,18830.3
hayward_bru_compact,excepted_endpoints,206
hayward_bru_compact,exceptions,13
hayward_bru_compact,hold_slack_ns,0.010261
hayward_bru_compact,max_delays_ns,0.909
hayward_bru_compact,period_ns,0.909
hayward_bru_compact,power_mw,33.7306
hayward_bru_compact,setup_slack_ns,0.027983
hayward_bru_compact,std_cell_power_mw,11.908
hayward_bru_compact,synth_cells,30833
hayward_bru_compact,timed_endpoints,33382
hayward_bru_compact,wire_length_um,250612
hayward_bru_eco1,bench_lockstep_tile_cycles,37720
hayward_bru_eco1,bench_tile_cycles,21057
hayward_bru_eco1,cell_area_um2,6471.2
hayward_bru_eco1,core_area_um2,22922.8
hayward_bru_eco1,die_area_um2,23588.3
hayward_bru_eco1,excepted_endpoints,927
hayward_bru_eco1,exceptions,12
hayward_bru_eco1,hold_slack_ns,0.008614
hayward_bru_eco1,max_delays_ns,0.909
hayward_bru_eco1,period_ns,0.909
hayward_bru_eco1,power_mw,58.9371
hayward_bru_eco1,setup_slack_ns,0.031782
hayward_bru_eco1,synth_cells,35967
hayward_bru_eco1,timed_endpoints,33234
hayward_bru_eco1,wire_length_um,261730
hayward_bru_eco2,bench_lockstep_tile_cycles,37720
hayward_bru_eco2,bench_tile_cycles,21057
hayward_bru_eco2,cell_area_um2,6207.48
hayward_bru_eco2,core_area_um2,18235
hayward_bru_eco2,die_area_um2,18830.3
hayward_bru_eco2,excepted_endpoints,206
hayward_bru_eco2,exceptions,13
hayward_bru_eco2,hold_slack_ns,0.010261
hayward_bru_eco2,max_delays_ns,0.909
hayward_bru_eco2,period_ns,0.909
hayward_bru_eco2,power_mw,33.7327
hayward_bru_eco2,setup_slack_ns,0.027983
hayward_bru_eco2,std_cell_power_mw,11.91
hayward_bru_eco2,synth_cells,31154
hayward_bru_eco2,timed_endpoints,33386
hayward_bru_eco2,wire_length_um,250664
hayward_bru_lp,bench_lockstep_tile_cycles,37720
hayward_bru_lp,bench_tile_cycles,21057
hayward_bru_lp,cell_area_um2,6237.79
hayward_bru_lp,core_area_um2,22922.8
hayward_bru_lp,die_area_um2,23588.3
hayward_bru_lp,excepted_endpoints,210
hayward_bru_lp,exceptions,13
hayward_bru_lp,hold_slack_ns,0.010405
hayward_bru_lp,max_delays_ns,0.909
hayward_bru_lp,period_ns,0.909
hayward_bru_lp,power_mw,33.8595
hayward_bru_lp,setup_slack_ns,0.023864
hayward_bru_lp,synth_cells,30833
hayward_bru_lp,timed_endpoints,33386
hayward_bru_lp,wire_length_um,250944
hayward_bru_wbank,bench_lockstep_tile_cycles,37720
hayward_bru_wbank,bench_switch_tile_cycles,21079
hayward_bru_wbank,bench_tile_cycles,21057
hayward_bru_wbank,cell_area_um2,6952.85
hayward_bru_wbank,core_area_um2,22922.8
hayward_bru_wbank,die_area_um2,23588.3
hayward_bru_wbank,excepted_endpoints,218
hayward_bru_wbank,exceptions,13
hayward_bru_wbank,hold_slack_ns,0.010848
hayward_bru_wbank,max_delays_ns,0.909
hayward_bru_wbank,period_ns,0.909
hayward_bru_wbank,power_mw,35.7049
hayward_bru_wbank,setup_slack_ns,0.031021
hayward_bru_wbank,std_cell_power_mw,12.309
hayward_bru_wbank,synth_cells,32843
hayward_bru_wbank,timed_endpoints,39594
hayward_bru_wbank,wire_length_um,255017
