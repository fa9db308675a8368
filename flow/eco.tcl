source $::env(FLOW_SETTINGS)
set corners {ss ff}
source flow/corners.tcl
read_db $::env(FLOW_DIR)/6_final.odb
set_dont_use $dont_use
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SRAM HOLD MARGIN
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/clk
  }
}
set_clock_uncertainty -hold 28 [get_pins $macro_clock_pins]

# PARASITICS OF THE SIGN-OFF RUN
# Repair works from the sign-off run's extraction where there is one, so that it sees the misses that sign-off saw.
# Without it the database is extracted here.
set parasitics $::env(ECO_PARASITICS)
if {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef]} {
  read_spef -corner ss $parasitics/SS.spef
  read_spef -corner ff $parasitics/FF.spef
  puts "parasitics from $parasitics"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "parasitics extracted from the database"
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
repair_design
detailed_placement
global_route -end_incremental

# INCREMENTAL ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $::env(FLOW_DIR)/7_eco.odb
write_def $::env(FLOW_DIR)/7_eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
