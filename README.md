# Hayward-BRU

Hayward-BRU is the neural bokeh refinement unit of the camera ISP. It refines one 128x128 tile at a time: a small
convolutional network runs on a 16x16 guide tile at one-eighth resolution and writes a four-channel blend map, and
the blender interpolates that map to full resolution and mixes the sharp image and three blur layers into each output
pixel. The block is hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C, with eight SRAM macros.

The repository holds seven configurations of the block, each signed off on its own layout:

| configuration | sign-off configuration | what it is |
|---|---|---|
| release 1.0 | `hayward_bru` | the block as first released |
| release 1.1 | `hayward_bru_eco1` | release 1.0 with ECO 1, a start-of-tile flag in `out_tdata[30]` |
| release 2.0 | `hayward_bru_1g2` | release 1.1's function laid out for 833 ps (1.2 GHz) |
| release 2.1 | `hayward_bru_lp` | release 1.1's function with clock gates in front of the SRAMs and the register banks that load seldom |
| release 2.2 | `hayward_bru_compact` | release 2.1's function in a die of 80% of release 1.0's, with spare-cell islands |
| release 2.3 | `hayward_bru_eco2` | the compact derivative with ECO 2, the tile parity in `out_tdata[31]` |
| release 3.0 | `hayward_bru_wbank` | release 2.3's function with two whole networks on chip, switched between two tiles |

All but the compact derivative and release 2.3 keep release 1.0's die, pins and abstract, so the SoC floorplan takes
them unchanged; those two keep the compact die and its abstract. Release 3.1 mends the halt in all seven (section
Release 3.1): a control write that reached the block after a halt could reopen it, and a halt withdrew a waiting
output beat.

![Placement by unit](doc/images/placement_units.png)

Release 1.0's final layout, drawn by `make picture`: weight macros along the north edge with the MAC column slices in
the channel between them, `u_skip` and `u_level2` down the east edge, the map macros at the south edge, the blender's
layer slices at the west pins. `doc/images/` holds the same picture and the clock tree of every configuration.

The block is signed off in all seven configurations, each with `SIGNOFF PASS` under the release bars in the run
`release 3.1` (`runs/41_release_3_1.rst`): `make release` from a clean checkout of commit `9f9bd3c` with an empty
build folder rebuilt the seven layouts, gave `SIGNOFF PASS` on five and ran every project check, which passed. The
grade's sign-off was killed by the kernel's out-of-memory handler while other runs shared the machine, and the
two-bank derivative's failed only its planted-fault check, on a fault patch that had lost its first line; each was
run again with the same command in the same checkout and build folder, the latter after that line was restored in
commit `4944031` (tagged `v3.1`), and both gave `SIGNOFF PASS`. Every record was compared, and `signoff/` holds no
open item. The outline is frozen at a 174.69 x 131.22 um core (176.85 x 133.38 um die), and the compact derivative's
and release 2.3's at a 158.166 x 115.29 um core (160.326 x 117.45 um die). The hand-off views are released in `views/`
and its subfolders, one a configuration.

## Targets and results

Figures are from the run `release 3.1`: the sign-off command's report of each configuration and the project's own
checks in the same run. Timing is at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% derates and the
specification's uncertainty, and hold at SS and FF; clock insertion is the latest sink's arrival, SRAM clock
pins included, and skew the spread over every sink. Power, IR drop and the slack at the SRAM pins rest on the SRAMs'
typical-only views and the requirements' SRAM figures, so they are estimates. The port budgets (455, 364 and 410 ps,
ring 2.0 ns) are met in every configuration, every interface arc within its budget at SS and FF (sign-off `sdc`,
`slack`, `clocks`; `doc/handoff_tables*.rst`), signals stay on M1 to M7, and every released view equals the one
built from the layout (sign-off `rebuilt`).

| target (the specification's) | limit | 1.0 | 1.1 | 2.0 (1.2 GHz) | 2.1 (low power) | 2.2 (compact) | 2.3 | 3.0 (two-bank) | checked by |
|---|---|---|---|---|---|---|---|---|---|
| core clock period | 909 ps (833 ps for the grade) | 909 ps | 909 ps | 833 ps | 909 ps | 909 ps | 909 ps | 909 ps | limits file |
| setup at SS | slack >= 0 | +32.0 ps | +41.6 ps | +22.9 ps | +53.0 ps | +24.6 ps | +28.0 ps | +28.5 ps | sign-off `slack` |
| hold at SS / FF | slack >= 0 | +26.7 / +10.2 ps | +27.8 / +9.4 ps | +24.2 / +9.7 ps | +23.9 / +10.9 ps | +27.9 / +10.8 ps | +23.9 / +11.2 ps | +25.4 / +10.2 ps | sign-off `slack` |
| scan shift at 100 MHz, setup / hold | slack >= 0 | +824.8 / +10.2 ps | +825.7 / +9.4 ps | +750.5 / +9.7 ps | +820.8 / +10.9 ps | +823.1 / +10.8 ps | +819.1 / +11.2 ps | +812.4 / +10.2 ps | sign-off `slack` |
| clock insertion / skew at SS, every sink | <= 350 / 80 ps | 252.7 / 32.2 ps | 249.7 / 23.2 ps | 245.9 / 22.6 ps | 288.4 / 50.2 ps | 260.1 / 36.2 ps | 270.2 / 41.5 ps | 280.4 / 32.1 ps | `make checks` |
| clock-path slew SS / TT / FF, both modes | <= 70 ps | 68.1 / 55.3 / 50.2 ps | 63.6 / 48.1 / 40.9 ps | 54.7 / 40.8 / 36.1 ps | 58.3 / 46.5 / 41.1 ps | 55.5 / 46.5 / 43.2 ps | 55.1 / 44.5 / 41.4 ps | 62.4 / 54.8 / 52.2 ps | `make checks` |
| SLVT share of cells | <= 28% | 9.0% | 8.6% | 7.4% | 10.8% | 9.8% | 9.3% | 11.1% | `make checks` |
| utilization at the floorplan / final | 53% (compact: the plan's 62.5 to 66.5%) | 53.3% / 56.2% | 53.3% / 56.1% | 53.8% / 56.9% | 51.4% / 55.0% | 64.5% / 68.6% | 64.6% / 68.8% | 53.1% / 56.7% | `make checks`; sign-off `placement` |
| die area | 23,580 to 23,600 um2 (compact: <= 18,870) | 23,588.3 um2 | 23,588.3 um2 | 23,588.3 um2 | 23,588.3 um2 | 18,830.3 um2 | 18,830.3 um2 | 23,588.3 um2 | sign-off `goals` |
| static IR drop, worst rail | <= 2% | 1.17% | 1.17% | 1.25% | 0.62% | 0.55% | 0.62% | 0.87% | sign-off `ir` |
| eight scan chains within 5%, shifted clean | <= 5% | 979 to 980 (0.1%) | 979 to 980 (0.1%) | 979 to 980 (0.1%) | 979 to 980 (0.1%) | 979 to 980 (0.1%) | 980 to 980 (0.0%) | 1,187 to 1,189 (0.2%) | `make checks` |
| bit slices within 1 um, in order | <= 1 um | 0.000 um, 0 faults | 0.000 um, 0 faults | 0.000 um, 0 faults | 0.000 um, 0 faults | 0.000 um, 0 faults | 0.000 um, 0 faults | 0.000 um, 0 faults | `make checks` |
| throughput, cycles a tile | <= 32,768 | 21,057 | 21,057 | 21,057 | 21,057 | 21,057 | 21,057 | 21,057 (21,079 switching banks) | bench `test=workload` |
| power on the workload, TT | none (derivatives from 2.1: <= 47.0 mW) | 59.14 mW | 59.03 mW | 62.62 mW | 33.83 mW | 33.72 mW | 33.74 mW | 35.76 mW | sign-off `power` |
| standard cells' power | low-power build <= 16.6 mW, compact, 2.3, two-bank <= 12.6 mW | 18.65 mW | 18.54 mW | 19.96 mW | 12.00 mW | 11.89 mW | 11.92 mW | 12.37 mW | sign-off `goals`; `make lp-check-power` |
| placed cells / cell area | about 48,000 (plan) | 44,169 / 6,517.5 um2 | 43,784 / 6,485.3 um2 | 46,058 / 6,670.8 um2 | 41,284 / 6,249.0 um2 | 39,856 / 6,143.3 um2 | 39,806 / 6,183.1 um2 | 42,887 / 6,944.2 um2 | sign-off `placement` |
| DRC markers beyond the stock ones | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off `drc`, `lvs` |

The grade runs at 833 ps, so its data-path slew limit is the plan's 167 ps. The compact derivative and release 2.3
keep the compact die, whose core cannot give 53%; their floorplan utilization is the plan's. The standard cells' part
of release 1.0's, release 1.1's and the grade's power has no target. The compact derivative, release 2.3 and the
two-bank derivative hold 50, 50 and 55 islands of spare cells, every cell within 12.2, 12.2 and 13.6 um of one
(`make compact-check-spares`, `eco2-check-spares`, `wbank-check-spares`). The run records (`runs/`) keep the worst
paths and what limits them.

## Configurations

- Release 1.0 (`hayward_bru`) builds from `rtl/`, `tb/`, `constraints/hayward_bru_*.sdc` and `flow/settings.tcl`;
  its views are in `views/`. The plan (`doc/plan.rst`) derives its budgets, floorplan, clock and grid, and
  `doc/design_review.rst` keeps the review.
- Release 1.1 (`hayward_bru_eco1`) is release 1.0's RTL, model and bench with ECO 1's patches (`eco/eco1_*.patch`),
  applied by make to a copy under `build/eco1/`, laid out with release 1.0's scripts, settings, outline and pins
  (`make eco1-gds`); views in `views/eco1/`.
- The 1.2 GHz grade (`hayward_bru_1g2`) is release 1.1's function at 833 ps with its own constraints and settings
  (`flow/grade_1g2.mk`); views in `views/1g2/`.
- The low-power build (`hayward_bru_lp`) is release 1.1's function with `lp/clock_gating.patch` (76 clock gates);
  views in `views/lp/`.
- The compact derivative (`hayward_bru_compact`) is the low-power build's RTL and netlist in a 160.326 x 117.45 um die
  with release 1.0's ports in release 1.0's order on each edge and 50 islands of spare cells (`flow/compact.mk`);
  views in `views/compact/`.
- Release 2.3 (`hayward_bru_eco2`) is the compact derivative's RTL with ECO 2's patches (`eco/eco2_*.patch`), laid
  out with the compact derivative's scripts, settings, outline and pins (`make eco2-gds`); views in `views/eco2/`.
- The two-bank derivative (`hayward_bru_wbank`) is release 2.3's function with `wbank/`'s patches, one
  `fakeram7_256x256` for both banks' weights and two parameter sets, in release 1.0's outline and pins
  (`flow/wbank.mk`); views in `views/wbank/`.

Releases 1.1 and 2.3 were first made as ECOs on the routed databases of release 1.0 and of the compact derivative,
ECO 2 in the metal layers only. Since release 3.1 both are laid out anew from their patched RTL, because the halt's
mend changes ECO 1's cone and both databases. The ECO stages (`flow/eco1.tcl`, `flow/eco2.tcl`,
`flow/eco2_route.tcl`, `flow/eco2_splice.py`, `flow/eco2_finish.tcl`, `flow/eco2_masks.py`, `flow/eco2_report.tcl`,
`flow/eco1_picture.py`, `flow/eco2_picture.py`, `checks/eco_wiring.py` and `tests/cases/eco_wiring/`) stay in the
tree outside the build and CI. They run at commit `cf38185` (tag `v3.0`), whose make rules call them.

## Release 3.1

Release 3.1 mends the halt and the restart in all seven configurations (the interface specification, section Halt):

- From a halt's edge the block ignores every control write with `ENABLE` = 1, its `CLEAR` and `WBANK` included, so a
  write that software sent before it could read `HALTED` no longer reopens the block or erases `HALTED`. The
  restart is `CTRL` = `0x0002`, which clears the flags and the block, then `0x0001`; sent twice on an old status read
  it is harmless.
- A beat that waits at the output when the block halts stays presented until the sink takes it, as AXI4-Stream
  asks, and counts in bits 30 and 31, `TILES` and `BUSY` like any beat. `TILES` counts every taken `out_tlast` beat.
- Every configuration is synthesized and laid out again with its own scripts, and releases 1.1 and 2.3 are layouts
  of their own (section Configurations). Every abstract is as released; timing models, constraints and tables are
  the new layouts'. Release 2.3 is no longer a metal-only change of the compact derivative: its masks are a full set.

The software sequences and what changes at the top level are in `doc/integration.rst` and `doc/release.rst`. The
review of the change is in `doc/design_review.rst` (H1 to H16), the bench's halt cases in `doc/verification.rst`, and
the runs in `runs/39_halt_layouts.rst` and `runs/40_halt_signoff.rst`.

## Earlier releases

`doc/release.rst` describes each release. Each was signed off by `make release` from a clean checkout of its commit:
release 1.0 `92671ba` (`v1.0`), 1.1 `bd2aaea` (`v1.1`), 2.0 `d646ab1` (`v2.0`), 2.1 `c17766a` (`v2.1`), 2.2
`4ad18f3` (`v2.2`), 2.3 `8692a0c` (`v2.3`) and 3.0 `cf38185` (`v3.0`); the commits are named because tags may not
travel with the repository. Their run records are in `runs/`.

## Limits of these results

- The SRAMs have typical-only timing views and no power model of their own, so the slack on their pins, the power
  and the IR drop are estimates. The requirements' SRAM power is added on top of the macros' Liberty power, so the
  drop figure is conservative. The two-bank derivative's weight macro has no figure in the requirements: its 7.8 mW
  is the plan's estimate, scaled from the requirements' SRAM figures.
- The IR drop is fed over the block's M9 supply pins. The SoC grid's pitch is not given in the requirements, and the
  block's M8 and M9 straps assume 20 um, which the top level must confirm.
- The kit has no antenna rules, so antennas are not judged.
- The clock trunk's rule is 0.16 um wide, since the kit's M6 and M7 width tables have no rule at twice the minimum.
- Sources that send guide and layer data in lockstep get one tile in 37,720 cycles, over the 32,768 period. The guide
  stream must run ahead, as the integration notes say.
- The equivalence proof in CI holds `scan_en` at 0 and does not compare the scan outputs, glitches or the crossings
  between the two clocks. The sign-off command checks crossings for structure, and the scan shift simulation covers
  the chains. The sign-off command's RTL check proves most compare points and rests the rest on random cycles.
- Scan shift timing assumes both clocks from one tester waveform (the interface specification, section Scan). The
  D pins of scan flops that take data across the clocks have no hold check in shift; the scan shift simulation, with
  random functional inputs during the shift, shows that they capture nothing there. Scan capture and ATPG are not
  covered.
- In releases 1.0 to 2.3 the output FIFO sits about 110 um from the east output pins; the output budget holds, but the
  output paths carry that wire. The two-bank derivative fences it by the pins.
- The sign-off command's DRC runs its deck on a share of the die's windows in each run; its routing check covers the
  whole layout.
- One mutant (`bru_map_fetch.sv:98`) survives some runs because the sign-off command's proof of it can run out of
  time. It changes no output; `make proof-map-fetch` proves why, in CI. The low-power build's survivor
  `bru_sram_256x32.sv:18` is answered by `make proof-sram-gate`, and the two-bank derivative's inverted clock at one
  parameter entry's gate shows only in a same-cycle read, whose outcome the specification leaves free
  (`doc/verification.rst`). The grade's draw leaves one control mutant alive (`bru_param_table.sv:24`), which an
  extra run of the bench's own leak test with another seed catches; a release counts the listed runs alone, 19 of 20
  against the bar of 14.
- The low-power build's macro saving rests on the fakeram model, which charges every clock edge whether `ce_in` is
  high or not; the standard-cell target stands without it. Its gating of the requantizer's later stages rests on the
  argument in `doc/verification.rst`, the bench, the equivalence of its netlists to its own RTL and the side-by-side
  simulation against release 1.1's RTL (`make lp-compare`); a formal comparison of the two RTLs did not finish.
- The compact derivative meets its own starting utilization, not the requirements' 53%, which no core inside the
  locked die of 18,870 um2 can give.
- Release 2.3's parity register and the two-bank derivative's are ordinary scan flops now; no pattern set exists.
- A routine `CLEAR` with `ENABLE` = 1 clears every sticky flag that is set when it lands, including one set after
  the status read that software acted on (`doc/design_review.rst`, H16). A clear by mask needs a new field, and none
  was added.
- The rule that either clock may stop outside a reset (integration notes, Clocks and resets) was read off the RTL and
  is not simulated.
- The bench's halt cases and their weaknesses are listed in `doc/verification.rst`. Several of the review's cases
  (H4 to H11, H13 to H16) rest on reading.
- Release 1.0's clock-path slew at SS is 68.1 ps, 1.9 ps under the plan's limit, at the input of an SRAM's clock
  buffer; the other layouts have 6 to 15 ps left.
- Placed cells stay under the plan's estimate of about 48,000 in every configuration (table above). The plan's figure
  was an estimate before the trial synthesis, and the design is neither padded nor cut to reach it.

## Using the repository

The test command, which CI runs, is

    make test

It makes the patched copies, then runs its steps in six groups, three side by side, one for each layout whose
files they build: release 1.0's bench through the sign-off command with its coverage and mutants, its flow through
placement with the checks on constraints, macros and supplies, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early run, the floorplan and scan check, the four-state reset check and the proof
behind the surviving mutant; for each of the other six layouts its flow through placement with the same checks, its
early run and the equivalence of its placed netlist; release 1.1's four-state check; the benches of the other
configurations; the side-by-side simulations of release 1.1's and the low-power build's RTL, of the compact
derivative's and release 2.3's, and of release 2.3's and the two-bank derivative's, each with its failing case; the
standard-cell power check on bad reports; the compact derivative's pin and spare checks with their failing cases;
and the comparison of the two-bank derivative's abstract pins with release 1.0's with its failing case. The
derivatives' coverage, mutants and planted faults and most four-state runs are left to `make signoff`. Its last line
counts the steps that passed and failed.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off on all seven
configurations (`SIGNOFF_LANES` of them side by side, one by default) and the project's own checks on all seven
layouts; `make release` does the same with the sign-off command's release bars, three configurations side by side at
5 threads each. Each configuration has its targets under its own prefix (none for release 1.0, then `eco1-`, `1g2-`,
`lp-`, `compact-`, `eco2-` and `wbank-`): `-gds` builds its layout, `-views` its hand-off views, `-checks` the
project's checks on it, `-picture` its pictures in `doc/images/`, `-release-views` copies its released views into
`views/`, and `-bench` and `-function` run its bench alone or with coverage and mutants. The layouts that keep spare
islands have `-check-spares`; the compact derivative has `compact-check-pins`, the two-bank derivative
`wbank-check-lef-pins`, and the low-power build `lp-check-power`, each with a failing twin.

`build/` should be a link to a folder outside the checkout, for example
`mkdir -p /var/cache/hayward_bru/build && ln -s /var/cache/hayward_bru/build build`.

## Tools

The project needs the `signoff` command, which is the block's sign-off. Synthesis, placement and routing, simulation
and the equivalence check each run on one tool, and `tools/README.rst` names them, their versions and which step
each runs. OpenROAD and KLayout draw the pictures, and KLayout merges the GDS. The README's figures name their
sign-off run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench, the reference model, and simulation models of the macros and the clock gate cell |
| `constraints/` | constraints for functional mode, scan shift and the layout flow of release 1.0 (also release 1.1), the 1.2 GHz grade, the low-power build, the compact derivative (also release 2.3) and the two-bank derivative |
| `flow/` | the layout stages from floorplan to the final database, the hand-off views, the power estimate, the ordered pin step, the spare islands, the macro places, each configuration's settings and make rules, and the ECO stages that ran up to release 3.0 |
| `lp/` | the low-power build's clock-gating patch, the duty monitor, the power breakdown by unit, the gate-enable report and the side-by-side simulation against release 1.1's RTL |
| `eco/` | ECO 1's and ECO 2's patches to the RTL, model and bench, ECO 2's side-by-side top, and their make rules |
| `wbank/` | the two-bank derivative's patches to the RTL (with the weight macro's wrapper and model), the model and the bench, and its side-by-side top |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configurations of the seven configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the verification and integration notes, the release notes |
| `views/` | the released hand-off views of release 1.0, and those of each other configuration in `views/eco1/`, `views/1g2/`, `views/lp/`, `views/compact/`, `views/eco2/` and `views/wbank/` |
| `tests/cases/` | the proof harnesses behind the surviving mutants, bad reports for the standard-cell power check, and the scripts that make the failing cases of the pin, spare and wiring checks and the side-by-side simulations |
| `tests/faults/` | release 2.3's and the two-bank derivative's planted faults, which their sign-off configurations list |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
