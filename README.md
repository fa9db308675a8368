# Hayward-BRU

Hayward-BRU is the neural bokeh refinement unit of the camera ISP. It refines one 128x128 tile at a time: a small
convolutional network runs on a 16x16 guide tile at one-eighth resolution and writes a four-channel blend map, and
the blender interpolates that map to full resolution and mixes the sharp image and three blur layers into each output
pixel. The block is hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C, with eight SRAM macros.

![Placed and routed layout](doc/images/layout.png)

STATUS_LINE

## Targets and results

RESULTS_TABLE

## Using the repository

The test command, which CI runs, is

    make test

It runs the bench on the RTL through the sign-off command, the flow through placement with its checks on
constraints, macros and supplies, the equivalence proof of the placed netlist against the RTL, the sign-off command's
early run on the placed design, the floorplan and scan check, and the four-state reset check. Its last line counts the
steps that passed and failed.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own checks.
`make views` builds the hand-off views into `build/views/`.

`build/` should be a link to a folder outside the checkout, for example
`mkdir -p /var/cache/hayward_bru/build && ln -s /var/cache/hayward_bru/build build`.

## Tools

The project needs the `signoff` command, which is the block's sign-off. Synthesis, placement and routing, simulation
and the equivalence check each run on one tool, and `tools/` names them, their versions and which step each runs.
OpenROAD draws the pictures and KLayout merges the GDS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench, the reference model, and simulation models of the macros and the clock gate cell |
| `constraints/` | constraints for functional mode, scan shift and the layout flow |
| `flow/` | the layout stages, from floorplan to the final database, the ECO stage and the hand-off views |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
