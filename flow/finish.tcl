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
