name,figure,value
hayward_bru,bench_lockstep_tile_cycles,37720
hayward_bru,bench_tile_cycles,21057
hayward_bru,cell_area_um2,6517.52
hayward_bru,core_area_um2,22922.8
hayward_bru,die_area_um2,23588.3
hayward_bru,excepted_endpoints,930
hayward_bru,exceptions,12
hayward_bru,hold_slack_ns,0.010173
hayward_bru,max_delays_ns,0.909
hayward_bru,period_ns,0.909
hayward_bru,power_mw,59.1407
hayward_bru,setup_slack_ns,0.031982
hayward_bru,synth_cells,35949
hayward_bru,timed_endpoints,33228
hayward_bru,wire_length_um,262239
hayward_bru_1g2,bench_lockstep_tile_cycles,37720
hayward_bru_1g2,bench_tile_cycles,21057
hayward_bru_1g2,cell_area_um2,6670.85
hayward_bru_1g2,core_area_um2,22922.8
hayward_bru_1g2,die_area_um2,23588.3
hayward_bru_1g2,excepted_endpoints,930
hayward_bru_1g2,exceptions,12
hayward_bru_1g2,hold_slack_ns,0.009691
hayward_bru_1g2,max_delays_ns,0.833
hayward_bru_1g2,period_ns,0.833
hayward_bru_1g2,power_mw,62.6195
hayward_bru_1g2,setup_slack_ns,0.022857
hayward_bru_1g2,synth_cells,36624
hayward_bru_1g2,timed_endpoints,33238
hayward_bru_1g2,wire_length_um,268213
hayward_bru_compact,bench_lockstep_tile_cycles,37720
hayward_bru_compact,bench_tile_cycles,21057
hayward_bru_compact,cell_area_um2,6143.27
hayward_bru_compact,core_area_um2,18235
hayward_bru_compact,die_area_um2,18830.3
hayward_bru_compact,excepted_endpoints,209
hayward_bru_compact,exceptions,13
hayward_bru_compact,hold_slack_ns,0.010822
hayward_bru_compact,max_delays_ns,0.909
hayward_bru_compact,period_ns,0.909
hayward_bru_compact,power_mw,33.716
hayward_bru_compact,setup_slack_ns,0.024624
hayward_bru_compact,std_cell_power_mw,11.8926
hayward_bru_compact,synth_cells,30740
hayward_bru_compact,timed_endpoints,33386
hayward_bru_compact,wire_length_um,246648
hayward_bru_eco1,bench_lockstep_tile_cycles,37720
hayward_bru_eco1,bench_tile_cycles,21057
hayward_bru_eco1,cell_area_um2,6485.33
hayward_bru_eco1,core_area_um2,22922.8
hayward_bru_eco1,die_area_um2,23588.3
hayward_bru_eco1,excepted_endpoints,930
hayward_bru_eco1,exceptions,12
hayward_bru_eco1,hold_slack_ns,0.009362
hayward_bru_eco1,max_delays_ns,0.909
hayward_bru_eco1,period_ns,0.909
hayward_bru_eco1,power_mw,59.0261
hayward_bru_eco1,setup_slack_ns,0.041575
hayward_bru_eco1,synth_cells,35965
hayward_bru_eco1,timed_endpoints,33238
hayward_bru_eco1,wire_length_um,268528
hayward_bru_eco2,bench_lockstep_tile_cycles,37720
hayward_bru_eco2,bench_tile_cycles,21057
hayward_bru_eco2,cell_area_um2,6183.07
hayward_bru_eco2,core_area_um2,18235
hayward_bru_eco2,die_area_um2,18830.3
hayward_bru_eco2,excepted_endpoints,209
hayward_bru_eco2,exceptions,13
hayward_bru_eco2,hold_slack_ns,0.01121
hayward_bru_eco2,max_delays_ns,0.909
hayward_bru_eco2,period_ns,0.909
hayward_bru_eco2,power_mw,33.7384
hayward_bru_eco2,setup_slack_ns,0.027954
hayward_bru_eco2,std_cell_power_mw,11.9163
hayward_bru_eco2,synth_cells,30807
hayward_bru_eco2,timed_endpoints,33392
hayward_bru_eco2,wire_length_um,248071
hayward_bru_lp,bench_lockstep_tile_cycles,37720
hayward_bru_lp,bench_tile_cycles,21057
hayward_bru_lp,cell_area_um2,6249.05
hayward_bru_lp,core_area_um2,22922.8
hayward_bru_lp,die_area_um2,23588.3
hayward_bru_lp,excepted_endpoints,217
hayward_bru_lp,exceptions,13
hayward_bru_lp,hold_slack_ns,0.010901
hayward_bru_lp,max_delays_ns,0.909
hayward_bru_lp,period_ns,0.909
hayward_bru_lp,power_mw,33.828
hayward_bru_lp,setup_slack_ns,0.053033
hayward_bru_lp,synth_cells,30740
hayward_bru_lp,timed_endpoints,33394
hayward_bru_lp,wire_length_um,253035
hayward_bru_wbank,bench_lockstep_tile_cycles,37720
hayward_bru_wbank,bench_switch_tile_cycles,21079
hayward_bru_wbank,bench_tile_cycles,21057
hayward_bru_wbank,cell_area_um2,6944.16
hayward_bru_wbank,core_area_um2,22922.8
hayward_bru_wbank,die_area_um2,23588.3
hayward_bru_wbank,excepted_endpoints,221
hayward_bru_wbank,exceptions,13
hayward_bru_wbank,hold_slack_ns,0.010165
hayward_bru_wbank,max_delays_ns,0.909
hayward_bru_wbank,period_ns,0.909
hayward_bru_wbank,power_mw,35.7604
hayward_bru_wbank,setup_slack_ns,0.028531
hayward_bru_wbank,std_cell_power_mw,12.366
hayward_bru_wbank,synth_cells,32847
hayward_bru_wbank,timed_endpoints,39598
hayward_bru_wbank,wire_length_um,247642
