source flow/settings.tcl

# FLOORPLAN
# Release 1.0's outline and pins, so that the SoC floorplan takes the build unchanged.
set pin_abstract views/hayward_bru.lef
# The outline is release 1.0's, so the utilization at the floorplan is what the build's netlist gives in it. The gated
# banks lose their hold muxes, which takes 4,000 to 5,000 cells off release 1.1's netlist, so the check allows 3.3
# points below release 1.0's 53.3% and none above it.
set utilization_range {50.0 53.3}

# CLOCK GATES
# Each macro's clock comes from its own gate through one clock buffer, with the gate in place of the tree buffer
# above the nearest register leaf.
set gated_macros 1
