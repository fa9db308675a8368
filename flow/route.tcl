source $::env(FLOW_SETTINGS)
set corners {ss ff}
source flow/corners.tcl
read_db $::env(FLOW_DIR)/3_cts.odb
set_dont_use $dont_use
file mkdir $::env(FLOW_DIR)/reports
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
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

# LAYERS
# Signals stay below M8, which carries the SoC grid with M9. The clock trunk and the upper tree keep to M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

global_route -start_incremental
# Global-route parasitics still differ from the extracted ones, so 10% of the slew limit and 5% of the capacitance
# limit stay in hand.
repair_design -slew_margin 10 -cap_margin 5
# 10 ps of setup and hold stay in hand: hold inside a hardened block reads a few ps worse in flat timing at the top
# than alone, and the extracted parasitics move setup by a few ps either way.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_DIR)/4_1_global.odb

# ANTENNAS
# The kit has no diode cell, so violations are bridged in metal.
if {[check_antennas -report_file $::env(FLOW_DIR)/reports/antenna.rpt] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(FLOW_DIR)/4_route.odb
