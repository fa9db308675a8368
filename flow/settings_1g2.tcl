source flow/settings.tcl

# FLOORPLAN
# Release 1.0's outline and pins, so that the SoC floorplan takes the grade unchanged.
set pin_abstract views/hayward_bru.lef

# The outline is release 1.0's, so the utilization at the floorplan is what the grade's netlist gives in it: the
# floorplan check allows release 1.0's lower bound and 2 points more for a netlist mapped for 833 ps.
set utilization_range {52.0 56.0}
