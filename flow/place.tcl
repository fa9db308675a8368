source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/2_2_stitch.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# DETAILED PLACEMENT AND REPAIR
detailed_placement
estimate_parasitics -placement
# Placement estimates read low against the routed wires, so the repair keeps 15% of the SDC's slew limit and 10% of
# its capacitance limit in hand.
repair_design -slew_margin 15 -cap_margin 10
detailed_placement

# CHECKS
check_placement -verbose
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "$supply is not connected throughout"
  }
}

write_db $::env(FLOW_DIR)/2_place.odb
write_def $::env(FLOW_DIR)/2_place.def

# PLACED TIMING AT SS
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1 > $reports/2_place_worst.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports/2_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.rpt

# CONGESTION
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $reports/2_place_congestion.rpt -allow_congestion
