source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(NETLIST_DB)

# NETLIST
# Taps have no logic, so they stay out of the netlist.
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_FILE)
