read_db $::env(FLOW_DIR)/4_route.odb

# FILLER
# Plain fillers of each threshold voltage, so every gap gets the implant of its neighbours. Decap cells dropped in
# after routing can sit too close to the wires, so none are used.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# FINAL DATABASE
# Written before any parasitic extraction, which would drop the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def

# FINAL TIMING
# From extracted parasitics, once the files are written: setup at SS, hold at SS and FF.
set corners {ss ff}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -endpoint_count 1 -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -endpoint_count 1 -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
