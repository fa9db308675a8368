# Hayward-BRU

Hayward-BRU is the neural bokeh refinement unit of the camera ISP. It refines one 128x128 tile at a time: a small
convolutional network runs on a 16x16 guide tile at one-eighth resolution and writes a four-channel blend map, and
the blender interpolates that map to full resolution and mixes the sharp image and three blur layers into each output
pixel. The block is hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C, with eight SRAM macros.

![Placement by unit](doc/images/placement_units.png)

The picture is drawn from the final layout by `make picture`, which also draws the clock tree
(`doc/images/clock_tree.png`): weight macros along the north edge with the MAC column slices in the channel between
them, `u_skip` and `u_level2` down the east edge, the map macros at the south edge, the blender's layer slices at the
west pins.

The block is signed off in its frozen outline: the whole sign-off run `full sign-off 3` (commit `cd6002b`, see
`runs/index.rst`) ends in `SIGNOFF PASS`, and the project's own checks pass on the same layout. `signoff/` holds no
open item. The outline is frozen at a 174.69 x 131.22 um core (176.85 x 133.38 um die). The hand-off views are
released in `views/` (see the release section and `doc/release.rst`).

## Targets and results

Figures are from the whole sign-off run `full sign-off 3` and the project's own checks on the same layout, at commit
`cd6002b`. Timing is at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% derates and the
specification's uncertainty, unless the row says otherwise. Figures that rest on the SRAMs' typical-only timing and
power views are estimates.

| target (the specification's) | limit | measured | checked by |
|---|---|---|---|
| core clock, setup at SS | 909 ps, slack >= 0 | +31.8 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +24.2 ps at SS, +8.6 ps at FF | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +822.6 ps, hold +8.6 ps; lockup latches hold +32.7 ps at FF | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met; every interface arc within its budget at SS and FF | sign-off `sdc`, `slack`, `clocks`; `make views` |
| core clock insertion delay at SS | <= 350 ps | 254.4 ps | `make check-clock` |
| core clock skew at SS | <= 80 ps | 32.6 ps | `make check-clock` |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 52.5 / 39.5 / 34.5 ps | `make check-clock-slew` |
| data-path slew, capacitance, fanout (the plan's limits) | 180 ps, 48 fF, 64 | met; worst data slew 122.6 ps at SS | sign-off `electrical` |
| SLVT share of cells | <= 28% | 9.5% | `make check-slvt` |
| starting utilization | 53% | 53.3% at the floorplan | `make check-floorplan` |
| outline near 4:3, frozen die | 4:3; die 23,580 to 23,600 um2 | 174.69 x 131.22 um core (1.331); die 23,588.3 um2 | `make check-floorplan`; sign-off `goals` |
| static IR drop per rail | <= 2% | 1.17% | sign-off `ir` |
| eight scan chains within 5% | <= 5% | 979 to 980 flops (0.1%), all shifted clean | `make check-floorplan`, `make check-scan` |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | `make check-slices` |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | bench `test=workload` |
| signals on M1 to M7 | M7 | M7 | sign-off `routing`, `make check-floorplan` |
| placed cells | about 48,000 (plan) | 44,102 (36,015 after synthesis) | sign-off `placement`, `size` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 8 of 8 | sign-off `rebuilt` |
| power on the workload, TT | none | 58.9 mW | sign-off `power` |

The worst paths of that run, and what limits them, are in `runs/16_closing_signoff.rst`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. What it holds, how each view is built and its known limits are in
`doc/release.rst`, and the views themselves in `views/`.

- Closed: every check of the sign-off command (`SIGNOFF PASS` in `full sign-off 3` at commit `cd6002b`, whose
  figures this README gives; the commits after it up to the tag change documents and records only) and every project
  check in the table above. `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are the SRAMs' typical-only timing and power views, the assumed
  SoC grid pitch, lockstep sources over the period, no antenna rules in the kit, and scan capture and ATPG not
  covered (see below and `doc/release.rst`).
- `make release` from a clean checkout of the tagged commit `92671ba`, with an empty build folder, rebuilt the
  layout and gave `SIGNOFF PASS` under the release bars (run `release 1.0`, `runs/17_release_1_0.rst`), with the
  figures of this README and every project check passing.

## RTL freeze

The RTL is frozen at commit `d669947`. Synthesis of the frozen RTL gave 35,469 cells with 7,837 registers and
11,405.4 um2 of area, of which 6,282.3 um2 are the eight macros; since the constraints gained the block's electrical
limits it gives 36,015 cells (11,413.7 um2). At the starting utilization of 53% this fixes the core at
174.690 x 131.220 um (22,922.8 um2) and the die at 176.85 x 133.38 um (23,588.3 um2). Later RTL changes need a reason
from a report, a review finding or a failing test. None has been made.

## Limits of these results

- The SRAMs have typical-only timing views and no power model of their own, so the slack on their pins, the power
  and the IR drop are estimates. The requirements' SRAM power is added on top of the macros' Liberty power, so the
  drop figure is conservative.
- The IR drop is fed over the block's M9 supply pins. The SoC grid's pitch is not given in the requirements, and the
  block's M8 and M9 straps assume 20 um, which the top level must confirm.
- The kit has no antenna rules, so antennas are not judged.
- The clock trunk's rule is 0.16 um wide, since the kit's M6 and M7 width tables have no rule at twice the minimum.
- Sources that send guide and layer data in lockstep get one tile in 37,720 cycles, over the 32,768 period. The guide
  stream must run ahead, as the integration notes say.
- The equivalence proof in CI holds `scan_en` at 0 and does not compare the scan outputs, glitches or the crossings
  between the two clocks. The sign-off command checks crossings for structure, and the scan shift simulation covers
  the chains. In the sign-off run 582 of 24,479 compare points of the RTL check rest on random cycles, not a proof.
- Scan shift timing assumes both clocks from one tester waveform (the interface specification, section Scan). The
  D pins of scan flops that take data across the clocks have no hold check in shift; the scan shift simulation, with
  random functional inputs during the shift, shows that they capture nothing there. Scan capture and ATPG are not
  covered.
- The output FIFO sits about 110 um from the east output pins; the output budget holds, but the output paths carry
  that wire.
- Placed cells are 44,102 against the plan's estimate of about 48,000. The plan's figure was an estimate before the
  trial synthesis, and the design is neither padded nor cut to reach it.

## Using the repository

The test command, which CI runs, is

    make test

It runs the bench on the RTL through the sign-off command with its coverage and mutants, the flow through placement with its checks on
constraints, macros and supplies, the equivalence proof of the placed netlist against the RTL, the sign-off command's
early run on the placed design, the floorplan and scan check, and the four-state reset check. Its last line counts the
steps that passed and failed.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off and the project's own checks;
`make release` does the same with the sign-off command's release bars. `make views` builds the hand-off views into
`build/views/`, `make release-views` copies the released ones into `views/`, and `make picture` draws the pictures
in `doc/images/` from the final layout.

`build/` should be a link to a folder outside the checkout, for example
`mkdir -p /var/cache/hayward_bru/build && ln -s /var/cache/hayward_bru/build build`.

## Tools

The project needs the `signoff` command, which is the block's sign-off. Synthesis, placement and routing, simulation
and the equivalence check each run on one tool, and `tools/` names them, their versions and which step each runs.
OpenROAD and KLayout draw the pictures, and KLayout merges the GDS. The README's figures name their sign-off run;
`tools/README.rst` lists the tools and their versions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench, the reference model, and simulation models of the macros and the clock gate cell |
| `constraints/` | constraints for functional mode, scan shift and the layout flow |
| `flow/` | the layout stages, from floorplan to the final database, the ECO stage and the hand-off views |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the verification and integration notes, the release notes |
| `views/` | the released hand-off views (generated by `make views`, copied by `make release-views`) |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
