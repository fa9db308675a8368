# Hayward-BRU

Hayward-BRU is the neural bokeh refinement unit of the camera ISP. It refines one 128x128 tile at a time: a small
convolutional network runs on a 16x16 guide tile at one-eighth resolution and writes a four-channel blend map, and
the blender interpolates that map to full resolution and mixes the sharp image and three blur layers into each output
pixel. The block is hardened flat on ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C, with eight SRAM macros. Release 1.1
adds ECO 1, a start-of-tile flag in `out_tdata[30]`, made on the routed database of release 1.0. Release 2.0 adds the
1.2 GHz grade `hayward_bru_1g2`: release 1.1's function laid out anew for 833 ps in release 1.0's outline and pins,
so that the SoC floorplan takes it unchanged. Release 2.1 adds the low-power build `hayward_bru_lp`: release 1.1's
function at 1.1 GHz with clock gates in front of the SRAMs and of the register banks that load seldom, laid out anew
in release 1.0's outline and pins. Release 2.2 adds the compact derivative `hayward_bru_compact`: release 2.1's
function in a die of 80% of release 1.0's, with release 1.0's ports in the same order on each edge and islands of
spare cells for a metal-only fix. Release 2.3 adds ECO 2 `hayward_bru_eco2`: the tile parity in `out_tdata[31]`, made
in the compact derivative's metal layers only through its spare cells. Release 3.0 adds the two-bank weight
derivative `hayward_bru_wbank`: release 2.3's function with two whole networks on chip, one 256-word weight macro for
both banks and two parameter sets, so that software changes the network between two tiles while tiles stream, laid out
anew in release 1.0's outline and pins.

![Placement by unit](doc/images/placement_units.png)

The picture is drawn from the final layout by `make picture`, which also draws the clock tree
(`doc/images/clock_tree.png`): weight macros along the north edge with the MAC column slices in the channel between
them, `u_skip` and `u_level2` down the east edge, the map macros at the south edge, the blender's layer slices at the
west pins.

The block is signed off in all seven configurations. Release 1.0's layout, ECO 1's, the 1.2 GHz grade's and the
low-power build's in release 1.0's frozen outline, and the compact derivative's and ECO 2's in theirs, each ended in
`SIGNOFF PASS` under the release bars in the run `release 2.3` (section Release 2.3), and make rebuilds their final
DEFs byte for byte with this repository's scripts. The two-bank derivative, in release 1.0's outline and pins, has its
figures and record from the run `wbank sign-off`, the project's own checks pass on its layout, and every check of the
sign-off command on it is judged with the other six in the run `release 3.0`, `make release` of all seven from one
clean checkout (section Release 3.0). `signoff/` holds no open
item. The outline is frozen at a 174.69 x 131.22 um core (176.85 x 133.38 um die), and the compact derivative's and
ECO 2's at a 158.166 x 115.29 um core (160.326 x 117.45 um die). The hand-off views are released in `views/`
(release 1.0), `views/eco1/` (ECO 1), `views/1g2/` (the grade), `views/lp/` (the low-power build), `views/compact/`
(the compact derivative), `views/eco2/` (ECO 2) and `views/wbank/` (the two-bank derivative); see the release sections
and `doc/release.rst`.

## Targets and results

Figures are from the whole sign-off run `full sign-off ECO 1` and the project's own checks on the same layouts. The
release 1.0 column equals the run `full sign-off 3` (commit `cd6002b`) that first signed it off, and both columns
equal the run `full sign-off 2.0`, which the `record` check confirms. The 1.2 GHz grade has a table of its own below.
Timing is at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics, 5% derates and the specification's
uncertainty, unless the row says otherwise. Figures that rest on the SRAMs' typical-only timing and power views are
estimates.

| target (the specification's) | limit | release 1.0 | ECO 1 | checked by |
|---|---|---|---|---|
| core clock, setup at SS | 909 ps, slack >= 0 | +31.8 ps | +31.8 ps | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +24.2 ps at SS, +8.6 ps at FF | +24.2 ps, +8.6 ps | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +822.6 ps, hold +8.6 ps; lockup latches hold +32.7 ps at FF | setup +822.7 ps, hold +8.6 ps | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met; every interface arc within its budget at SS and FF | met, `out_tdata[30]` included | sign-off `sdc`, `slack`, `clocks`; `make views` |
| core clock insertion delay at SS | <= 350 ps | 254.4 ps | 254.4 ps | `make check-clock` |
| core clock skew at SS | <= 80 ps | 32.6 ps | 32.6 ps | `make check-clock` |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 52.5 / 39.5 / 34.5 ps | 52.5 / 39.5 / 34.5 ps | `make check-clock-slew` |
| data-path slew, capacitance, fanout (the plan's limits) | 180 ps, 48 fF, 64 | met; worst data slew 122.6 ps at SS | met; 122.6 ps | sign-off `electrical` |
| SLVT share of cells | <= 28% | 9.5% | 9.5% | `make check-slvt` |
| starting utilization | 53% | 53.3% at the floorplan | 53.3% (same floorplan) | `make check-floorplan` |
| outline near 4:3, frozen die | 4:3; die 23,580 to 23,600 um2 | 174.69 x 131.22 um core (1.331); die 23,588.3 um2 | the same outline | `make check-floorplan`; sign-off `goals`, `frozen` |
| static IR drop per rail | <= 2% | 1.17% | 1.17% | sign-off `ir` |
| eight scan chains within 5% | <= 5% | 979 to 980 flops (0.1%), all shifted clean | 979 to 980 (0.1%), all shifted clean | `make check-floorplan`, `make check-scan` |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | 0.000 um, 0 order faults | `make check-slices` |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | 21,057 (37,720) | bench `test=workload` |
| signals on M1 to M7 | M7 | M7 | M7 | sign-off `routing`, `make check-floorplan` |
| placed cells | about 48,000 (plan) | 44,102 | 44,110 | sign-off `placement` |
| cells after synthesis | none | 36,015 in the synthesis log; 36,007 as the sign-off command's `synth_cells` | 35,975 in the log; 35,967 as `synth_cells` | synthesis; sign-off `size` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | clean | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 8 of 8 | 9 of 9 (abstract equal to release 1.0's) | sign-off `rebuilt` |
| ECO: cells moved, removed, added; nets rerouted | 0, 0, at most 8, at most 40 | | 0, 0, 8, 21 | sign-off `frozen`, `goals` |
| power on the workload, TT | none | 58.9 mW | 58.9 mW | sign-off `power` |

The worst paths of release 1.0, and what limits them, are in `runs/16_closing_signoff.rst`; the ECO's own paths and
its before-and-after table are in `runs/18_eco1.rst`. The two synthesis counts differ by the eight SRAM macros, which
the synthesis log counts and the sign-off command's `synth_cells` does not; each figure above names its count.

## ECO 1: start-of-tile flag

`out_tdata[30]`, tied low in release 1.0, is high on the first beat of every output tile (the interface
specification, section Streams and tile framing). The change was made the way a released block is changed:

- The committed RTL, bench and scripts of release 1.0 stay as they are, so `make` rebuilds release 1.0's final
  database exactly. The RTL, model and bench changes are patches in `eco/`, which make applies to a copy under
  `build/eco1/`; that copy is synthesized as the ECO's reference netlist.
- `flow/eco1.tcl` runs on the routed database of release 1.0. It finds the output FIFO's registers, the tie behind
  `out_tdata[30]` and the nearest clock leaf by query, adds one scan register and seven gates in free sites beside
  the output registers with every release 1.0 cell locked, stitches the register into a scan chain, reroutes the
  17 touched nets and refills.
- `signoff/hayward_bru_eco1.toml` signs the ECO off with the same limits, a `[frozen]` table that keeps the ports,
  pins, pin order, outline and placement of release 1.0, the ECO's own goals (no cell moved or removed, at most 8
  added and 40 nets rerouted, as predicted before the run) and its released views in `views/eco1/`.
- The change was reviewed by a reader who had only the change and the interface specification. The findings are in
  `doc/design_review.rst` (E1 to E9), and each has a scenario in the patched bench.

![ECO 1 cells](doc/images/eco1_cells.png)

The ECO's cells (red) among release 1.0's (grey), beside the output FIFO's registers (yellow), with the wires of the
ECO's nets by layer; `doc/images/eco1_route.png` shows the flag's route to its port. `make eco1-picture` draws both.

## 1.2 GHz grade

`hayward_bru_1g2` is release 1.1's function (the RTL with ECO 1's patch, made into a copy under `build/1g2/`)
synthesized again and laid out anew for 833 ps (1.2 GHz) at SS, 0.63 V, 100 C. It keeps release 1.0's die, pins,
abstract and port budgets, so the SoC floorplan and the neighbours' budgets are unchanged; the clock names, modes,
corners, uncertainties, the ring clock and scan shift are as before. Its constraints
(`constraints/hayward_bru_1g2_*.sdc`), settings (`flow/settings_1g2.tcl`) and make rules (`flow/grade_1g2.mk`) are
its own, and release 1.0's scripts run it through variables whose defaults leave release 1.0's flow as it was: the
final DEFs of release 1.0 and ECO 1 are the same byte for byte after the grade's changes. The plan's section
"Speed grade 1.2 GHz" gives its budgets and levers, and `doc/design_review.rst` its review.

Release 1.0's layout missed 833 ps by 44.3 ps on 146 datapath endpoints (run `grade starting gap`). Synthesis at
833 ps and the flow's threshold-voltage and sizing repair closed every class on the first layout (run
`grade first layout`), with no useful skew, ECO stage or RTL change.

![Placement by unit, 1.2 GHz grade](doc/images/placement_units_1g2.png)

The grade's placement by unit, drawn by `make 1g2-picture` with its clock tree (`doc/images/clock_tree_1g2.png`).

Figures are from the whole sign-off run `full sign-off 2.0` (grade record written there) and the project's own
checks on the same layout, at SS with extracted parasitics unless the row says otherwise.

| target (the specification's) | limit | 1.2 GHz grade | checked by |
|---|---|---|---|
| core clock, setup at SS | 833 ps, slack >= 0 | +27.1 ps (+220.8 ps at FF) | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +25.5 ps at SS, +9.9 ps at FF | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +744.0 ps, hold +9.9 ps; lockup latches hold +28.2 ps at FF | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns), crossings and resets at 0.833 ns | as the limits file | met; 24 interface arcs within budget at SS and FF; `max_delays_ns` 0.833 | sign-off `sdc`, `slack`, `clocks`, `crossings`; `make 1g2-views` |
| core clock insertion delay at SS | <= 350 ps | 244.7 ps | `make 1g2-checks` (clock) |
| core clock skew at SS | <= 80 ps | 19.2 ps | `make 1g2-checks` (clock) |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 57.2 / 41.8 / 35.8 ps | `make 1g2-checks` (clock slew) |
| data-path slew, capacitance, fanout (the plan's limits at 833 ps) | 167 ps, 48 fF, 64 | met; worst data slew 127.8 ps at SS | sign-off `electrical` |
| SLVT share of cells | <= 28% | 9.3% | `make 1g2-checks` (SLVT) |
| utilization at the floorplan, in release 1.0's outline | reported beside 53.3%; the plan's range 52 to 56% | 53.8% | `make 1g2-check-floorplan` |
| outline, pins and abstract of release 1.0 | unchanged | die 23,588.3 um2; ports, pins, pin order and outline unchanged; abstract equal to release 1.0's | sign-off `frozen`, `goals`, `rebuilt` |
| static IR drop per rail | <= 2% | 1.25% (VDD), 1.04% (VSS) | sign-off `ir` |
| eight scan chains within 5% | <= 5% | 979 to 980 flops (0.1%), all shifted clean | `make 1g2-checks` (scan) |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | `make 1g2-checks` (slices) |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | bench `test=workload` |
| pixel rate at 833 ps | 547 Mpixel/s needed | 934 Mpixel/s at 21,057 cycles a tile; 600 Mpixel/s at the 32,768-cycle bound | from the bench's count |
| signals on M1 to M7 | M7 | M7 | sign-off `routing`, `make 1g2-check-floorplan` |
| clock gates on the MAC columns and the blender | present | 5 clock gate cells (four MAC columns, blender) at the trunk's end | final netlist; `doc/images/clock_tree_1g2.png` |
| placed cells | about 48,000 (plan) | 45,747 | sign-off `placement` |
| cells after synthesis | none | 36,668 in the synthesis log; 36,660 as `synth_cells` | synthesis; sign-off `size` |
| cell area | none | 6,679.0 um2 (release 1.1: 6,471.2) | sign-off `placement` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 9 of 9 | sign-off `rebuilt` |
| power on the workload, TT | none | 62.66 mW (release 1.1: 58.94 mW) | sign-off `power` |

The grade's worst paths by unit at 833 ps, what limits each and what would come next are in
`runs/22_full_signoff_2_0.rst`, with its before-and-after table against release 1.1 at 909 ps.

## Low-power build at 1.1 GHz

`hayward_bru_lp` is release 1.1's function (the RTL with ECO 1's patch) with a clock-gating patch of its own
(`lp/clock_gating.patch`), made into a copy under `build/lp/`, synthesized again and laid out anew at 909 ps in
release 1.0's die and pins, so that the SoC floorplan takes it unchanged. The patch adds 76 clock gates, each a
`bru_clock_gate` with `scan_en` as its test enable and its enable ORed with the synchronised reset: one in front of
each SRAM on its `ce`, and one in front of each of the parameter table's 36 entries, the output FIFO's 16 entries,
the weight-word register, the requantizer's six stages, three write-back banks and six map-fetch banks, 4,131 flops
in all. Each SRAM's gate drives its clock pin through one clock buffer in place of two tree buffers, and the bank
gates stand at the clock trunk's end. The plan's section "Low-power build at 1.1 GHz" gives the gates, the predicted
saving of each lever and the enable timing, and `doc/design_review.rst` its review. Release 1.0's, ECO 1's and the
grade's final DEFs are the same byte for byte after the build's changes.

Release 1.1 used 58.94 mW on the workload, 18.46 mW of it in the standard cells, with every SRAM clocked on every
cycle (run `low-power starting point`). The build uses 33.86 mW, 12.03 mW in the standard cells.

![Placement by unit, low-power build](doc/images/placement_units_lp.png)

The build's placement by unit, drawn by `make lp-picture` with its clock tree and the gated branches
(`doc/images/clock_tree_lp.png`).

Figures are from the run `full sign-off 2.1` (the build's sign-off with its record written, and `make signoff` from a
clean checkout) and the project's own checks on the same layout, at SS with extracted parasitics unless the row says
otherwise. The power figures are the bench's whole workload run at TT; the macro figures rest on the fakeram model,
which charges every clock edge, and are estimates.

| target (the specification's) | limit | low-power build | checked by |
|---|---|---|---|
| power on the workload, TT | <= 47.0 mW | 33.86 mW (release 1.1: 58.94 mW) | sign-off `power`, `goals` |
| standard cells' power (`power_mw` less `macro_power_mw`) | <= 16.6 mW | 12.03 mW (release 1.1: 18.46 mW) | `make lp-check-power` |
| macros' power (estimate) | none | 21.83 mW (release 1.1: 40.48 mW) | sign-off `power` |
| core clock, setup at SS | 909 ps, slack >= 0 | +23.9 ps (+284.5 ps at FF) | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +30.8 ps at SS, +10.4 ps at FF | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +819.6 ps, hold +10.4 ps | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met; 24 interface arcs within budget at SS and FF | sign-off `sdc`, `slack`, `clocks`; `make lp-views` |
| core clock insertion delay at SS, every sink | <= 350 ps | 274.3 ps (SRAM clock pins 258.9 to 274.3 ps) | `make lp-checks` (clock) |
| core clock skew at SS, every sink | <= 80 ps | 37.2 ps | `make lp-checks` (clock) |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 55.3 / 50.5 / 49.8 ps | `make lp-checks` (clock slew) |
| data-path slew, capacitance, fanout (the plan's limits) | 180 ps, 48 fF, 64 | met; worst data slew 124.7 ps at SS | sign-off `electrical` |
| SLVT share of cells | <= 28% | 8.1% | `make lp-checks` (SLVT) |
| utilization at the floorplan, in release 1.0's outline | reported beside 53.3%; the plan's range 50 to 53.3% | 51.4% | `make lp-check-floorplan` |
| outline, pins and abstract of release 1.0 | unchanged | die 23,588.3 um2; ports, pins, pin order and outline unchanged; abstract equal to release 1.0's | sign-off `frozen`, `goals`, `rebuilt` |
| static IR drop per rail | <= 2% | 0.62% (VDD), 0.57% (VSS) | sign-off `ir` |
| eight scan chains within 5% | <= 5% | 979 to 980 flops (0.1%), all shifted clean | `make lp-checks` (scan) |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | `make lp-checks` (slices) |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | bench `test=workload` |
| signals on M1 to M7 | M7 | M7 | sign-off `routing`, `make lp-check-floorplan` |
| clock gates | MAC columns and blender, and the build's | 81 clock gate cells: 5 of release 1.0, 8 on the SRAMs, 68 on register banks | final netlist; `doc/images/clock_tree_lp.png` |
| placed cells | about 48,000 (plan) | 41,496 (release 1.1: 44,110) | sign-off `placement` |
| cells after synthesis | none | 30,833 as `synth_cells` (release 1.1: 35,967) | sign-off `size` |
| cell area | none | 6,237.8 um2 (release 1.1: 6,471.2) | sign-off `placement` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 9 of 9 | sign-off `rebuilt` |

Each lever's saving at global route, the before-and-after table against release 1.1 and the build's worst paths by
unit are in `runs/26_full_signoff_2_1.rst`; the three layouts that decided the gates and the SRAM clock branch are in
`runs/25_lp_layouts.rst`.

## Compact derivative at 1.1 GHz

`hayward_bru_compact` is release 2.1's low-power function (the build's RTL copy and its synthesized netlist, with no
change) laid out anew at 909 ps in a die of 160.326 x 117.45 um, 18,830.3 um2 against the locked 18,870 um2 (80% of
release 1.0's). The core is 2,929 sites by 427 rows. The feature channel stays at 10 um so that the MAC channel keeps
46.2 um and 16 register slots, `u_skip` stands alone below `u_wmem0`, and `u_level2` moves to the south edge east of
the map pair. A pin step places release 1.0's ports in release 1.0's order on each edge by the derivative's own rules,
so the abstract is new. The chains are stitched by gated clock branch, which cuts the links between branches from
3,383 to 73 and the hold buffers from 4,883 to 3,639, and 50 islands of spare cells let the next functional fix be
made in the metal layers only. The plan's section "Compact derivative at 1.1 GHz" gives the outline, channels, pins,
area budget and spares, and `doc/design_review.rst` its review. The final DEFs of releases 1.0, 1.1, 2.0 and 2.1 are
unchanged.

![Placement by unit, compact derivative](doc/images/placement_units_compact.png)

The derivative's placement by unit with its spare islands (green, drawn enlarged), drawn by `make compact-picture`
with its clock tree (`doc/images/clock_tree_compact.png`).

Figures are from the run `compact layout` (the derivative's sign-off with its record written, on commit `4335e72`'s
layout) and the project's own checks on the same layout, at SS with extracted parasitics unless the row says
otherwise. Power is the bench's whole workload run at TT; the macro figures rest on the fakeram model and are
estimates.

| target (the specification's) | limit | compact derivative | checked by |
|---|---|---|---|
| die area | <= 18,870 um2 | 18,830.3 um2 (160.326 x 117.45 um) | sign-off `goals` |
| power on the workload, TT | <= 47.0 mW | 33.73 mW (release 2.1: 33.86 mW) | sign-off `power`, `goals` |
| standard cells' power (`power_mw` less `macro_power_mw`) | <= 12.6 mW | 11.91 mW (release 2.1: 12.03 mW) | sign-off `goals` |
| core clock, setup at SS | 909 ps, slack >= 0 | +28.0 ps (+263.3 ps at FF) | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +25.6 ps at SS, +10.3 ps at FF | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +815.7 ps, hold +10.3 ps | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met; 24 interface arcs within budget at SS and FF | sign-off `sdc`, `slack`, `clocks`; `make compact-views` |
| core clock insertion delay at SS, every sink | <= 350 ps | 278.3 ps (the latest sink is `u_wmem0`'s clock pin) | `make compact-checks` (clock) |
| core clock skew at SS, every sink | <= 80 ps | 47.7 ps | `make compact-checks` (clock) |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 61.0 / 47.4 / 41.7 ps | `make compact-checks` (clock slew) |
| data-path slew, capacitance, fanout (the plan's limits) | 180 ps, 48 fF, 64 | met; worst data slew 125.4 ps at SS | sign-off `electrical` |
| SLVT share of cells | <= 28% | 10.1% | `make compact-checks` (SLVT) |
| utilization at the floorplan | the plan's range 62.5 to 66.5% | 64.6% (release 2.1: 51.4%); 68.9% with the final cells (54.6%) | `make compact-check-floorplan`, sign-off `placement` |
| ports and pin order of release 1.0 | unchanged | unchanged | sign-off `frozen` |
| no pin behind a macro, one layer bit a row | none | none | `make compact-check-pins` |
| static IR drop per rail | <= 2% | 0.58% (VDD), 0.55% (VSS) | sign-off `ir` |
| eight scan chains within 5% | <= 5% | 979 to 981 flops (0.2%), all shifted clean | `make compact-checks` (scan) |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | `make compact-checks` (slices) |
| spare islands, every cell within 15 um | 15 um | 50 islands, 550 cells, 60.5 um2 (0.98%), 12.1 um at most | `make compact-check-spares` |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | bench `test=workload` |
| signals on M1 to M7 | M7 | M7 | sign-off `routing`, `make compact-check-floorplan` |
| hold buffers | none | 3,639 (release 2.1: 4,883) | final layout |
| placed cells | about 48,000 (plan) | 40,332 with the spares (release 2.1: 41,496) | sign-off `placement` |
| cell area | none | 6,207.5 um2 with the spares (release 2.1: 6,237.8) | sign-off `placement` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 9 of 9 | sign-off `rebuilt` |

The floorplan that was judged at global route is in `runs/28_compact_floorplan.rst`, the layouts that decided the
stitching, the spares and the SRAM gates' feed in `runs/29_compact_layouts.rst`, and the before-and-after table
against release 2.1 with the worst paths by unit in `runs/30_compact_signoff.rst`.

## ECO 2: tile parity, metal-only

`hayward_bru_eco2` is ECO 2 on the compact derivative: `out_tdata[31]`, zero since release 1.0, carries the parity of
the output tile's index (see `doc/interface.rst`, "Tile parity (ECO 2)"), so that a sink that numbers tiles itself sees
a dropped or doubled tile at the next tile's first beat. The derivative's base layers are made, so the change is made
in its metal layers only: one register and six gates on the spare cells of island 7, beside the output FIFO's control
registers, with no cell added, removed, moved or resized. The patch of the RTL, model and bench is in `eco/`; the
stage (`make eco2`) maps the register's cone onto the spares, routes the new connections alone in M2 to M4 against the
held wiring and encodes them into the routed layout, so every existing net keeps its wires and vias. M2 to M4 and V1
to V3 change; M1 and everything from V4 up do not. The plan's section "ECO 2: tile parity, metal-only, on the compact
derivative" gives the cone, the spares, the taps and the routing, and `doc/design_review.rst` its review.

![ECO 2: used spares and new wiring](doc/images/eco2_spares.png)

The used spares (red, island 7 at the left; free spares in pink) and the new wire
pieces by layer (M2 blue, M3 green, M4 red) over the compact derivative's placement, drawn by `make eco2-picture` from
both final layouts. The long M4 net runs to the port bit's inverter at the right.

Figures are from the run `eco2 sign-off` (ECO 2's sign-off with its record written) and the project's own checks and
`make eco2-timing` on the same layout.

| target (the specification's) | limit | ECO 2 | checked by |
|---|---|---|---|
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ports, pin shapes, pin order, outline, base layers, V4 and up | unchanged | unchanged | sign-off `frozen` |
| masks changed | M1 to M4, V1 to V3 at most | M2, M3, M4, V1, V2, V3 | `views/eco2/hayward_bru_masks.csv` |
| abstract | equal to the compact derivative's | equal byte for byte | sign-off `rebuilt` |
| nets rerouted | the plan's 14 | 14 (13 gained or took wiring, 1 lost it) | sign-off `goals`; `make eco2-check-wiring` (every other net keeps every wire and via) |
| new paths, setup at SS | slack >= 0 | +184.8 ps into the register (from `out_tready`); +68.8 ps at `out_tdata[31]` (from the reset synchronizer through `out_tvalid`) | sign-off `slack`, `make eco2-timing` |
| new paths, hold at FF | slack >= 0 | +35.2 ps into the register, +100.5 ps at `out_tdata[31]` | sign-off `slack`, `make eco2-timing` |
| `out_tready` port, setup / hold at SS | 410 ps budget | +86.8 / +100.0 ps (compact derivative: +86.4 / +119.6 ps) | sign-off `slack` |
| core clock, setup at SS | 909 ps, slack >= 0 | +28.0 ps (the compact derivative's path) | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +25.6 ps at SS, +10.3 ps at FF | sign-off `slack` |
| tapped leaf, slew and arrival spread at SS | 70 ps slew | 45.2 ps (was 42.4), spread 1.3 ps (was 1.0) | `make eco2-timing` |
| new connections, length | none | 0.2 to 5.8 um each at the taps and in the island; 37.1 um to the port bit's inverter | stage log |
| router's rule check and wiring check, whole die | 0 | 0 and 0 | `make eco2` |
| die area | <= 18,870 um2 | 18,830.3 um2, the derivative's | sign-off `goals` |
| power on the workload, TT / standard cells | <= 47.0 / 12.6 mW | 33.73 / 11.91 mW (derivative: 33.73 / 11.91) | sign-off `power`, `goals` |
| scan shift, setup / hold | slack >= 0 | +815.7 / +10.3 ps | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met, `out_tdata[31]`'s new arc included | sign-off `slack`; `make eco2-views` |
| core clock insertion / skew at SS, every sink | <= 350 / 80 ps | 278.3 / 47.7 ps, the new register included | `make eco2-checks` (clock) |
| clock-path slew, both modes, SS/TT/FF | <= 70 ps | 61.0 / 47.4 / 41.7 ps | `make eco2-checks` (clock slew) |
| SLVT share, signal layers, IR drop | <= 28%, M1 to M7, <= 2% | 10.1%, M7, 0.58% | `make eco2-checks`; sign-off `routing`, `ir` |
| eight scan chains within 5%, slices within 1 um | 5%, 1 um | 979 to 981 flops (0.2%) shifted clean; 0.000 um | `make eco2-checks` (scan, slices) |
| sign-off DRC windows over the new metal | none | 2 of 41 windows: 98% of the new M4, 38 to 67% of the other layers | `runs/drc_window_cover.py` |
| spares used and left | none | 7 used (1 flop, 6 gates) in island 7; 543 free, 49 flops | `make eco2-check-spares` |

## Two-bank weight derivative at 1.1 GHz

`hayward_bru_wbank` keeps two whole networks on chip, so that software loads the next network into the idle bank
while tiles stream and switches to it between two tiles with one control write (see `doc/interface.rst`, "Weight banks
(two-bank derivative)"). It is release 2.3's function with a patch of its own (`wbank/`): both banks' weights in one
`fakeram7_256x256` (`u_wmem`) in place of `u_wmem0` and `u_wmem1`, two parameter sets of 36 entries, `CTRL.WBANK`
sampled when a tile's `L1` starts, address bit 7 of weight and parameter packets as the bank, and `STATUS1` in a status
read's second data word. ECO 2's parity register is an ordinary scan flop here. The block is synthesized and laid out
anew in release 1.0's outline with release 1.0's pins: its abstract equals release 1.0's byte for byte. `u_wmem`
stands flush with the north-east core corner with its read-data pins at mid-height, the column slices against them,
`u_skip` and `u_level2` in `u_wmem1`'s old column, and the output FIFO fenced in the rows below `u_wmem` by the output
pins. The plan's section "Two-bank weight derivative at 1.1 GHz" gives the memory, the floorplan with each macro's
reason, the area, the power estimate and the expected timing, and `doc/design_review.rst` its review.

![Placement by unit, two-bank derivative](doc/images/placement_units_wbank.png)

The derivative's placement by unit with its spare islands, drawn by `make wbank-picture` with its clock tree
(`doc/images/clock_tree_wbank.png`).

Figures are from the run `wbank sign-off` (the sign-off command's figures with the derivative's record written, in a
clean checkout of commit `0e83c93`) and the project's own checks on the same layout; every check of the sign-off
command on that layout is judged in the run `release 3.0`, at SS with extracted parasitics unless the row says otherwise.
Power is the bench's whole workload at TT; the macro figures rest on the fakeram model, and the weight macro's 7.8 mW
is the plan's estimate scaled from the requirements' SRAM figures, so power and IR drop are estimates.

| target (the specification's) | limit | two-bank derivative | checked by |
|---|---|---|---|
| die area, outline and pins of release 1.0 | 23,580 to 23,600 um2; unchanged | 23,588.3 um2; ports, pins, pin order and outline unchanged, abstract equal to release 1.0's | sign-off `goals`, `frozen`; `make wbank-check-lef-pins` |
| power on the workload, TT | <= 47.0 mW | 35.70 mW (release 2.1: 33.86 mW) | sign-off `power`, `goals` |
| standard cells' power (`power_mw` less `macro_power_mw`) | <= 12.6 mW | 12.31 mW (release 2.1: 12.03 mW) | sign-off `goals` |
| throughput, cycles a tile | <= 32,768 | 21,057 (37,720 with lockstep sources) | bench `test=workload` |
| throughput while the idle bank is loaded and banks switch | <= 32,768 | 21,079 (the bank-switch workload) | bench `test=banks` |
| core clock, setup at SS | 909 ps, slack >= 0 | +31.0 ps (+258.5 ps at FF) | sign-off `slack` |
| hold at SS and FF | slack >= 0 | +28.9 ps at SS, +10.8 ps at FF | sign-off `slack` |
| scan shift mode, both clocks at 100 MHz from one waveform | slack >= 0 | setup +818.0 ps, hold +10.8 ps | sign-off `slack` |
| port budgets (455, 364, 410 ps; ring 2.0 ns) | as the limits file | met; worst output `out_tdata[20]` +212.7 ps at SS (release 2.1: `out_tdata[30]` +173.0 ps) | sign-off `sdc`, `slack`, `clocks`; `make wbank-views` |
| core clock insertion delay at SS, every sink | <= 350 ps | 289.5 ps (the latest sink is `u_skip`'s clock pin) | `make wbank-checks` (clock) |
| core clock skew at SS, every sink | <= 80 ps | 43.0 ps | `make wbank-checks` (clock) |
| clock-path slew, both modes, SS/TT/FF (the plan's limit) | <= 70 ps | 57.7 / 48.1 / 45.0 ps | `make wbank-checks` (clock slew) |
| data-path slew, capacitance, fanout (the plan's limits) | 180 ps, 48 fF, 64 | met; worst data slew 119.2 ps at SS | sign-off `electrical` |
| SLVT share of cells | <= 28% | 10.5% | `make wbank-checks` (SLVT) |
| utilization at the floorplan and with final cells | the plan's 53% and about 56%; check range 50 to 55% | 53.1% at the floorplan; 56.3% with the final cells | `make wbank-check-floorplan`, sign-off `placement` |
| static IR drop per rail, and at `u_wmem` | <= 2% | 0.67% (VDD), 0.70% (VSS); at `u_wmem` 0.54% and 0.53% | sign-off `ir`; `runs/macro_drop.py` |
| eight scan chains within 5% | <= 5% | 1,183 to 1,192 flops (0.8%), all shifted clean | `make wbank-checks` (scan) |
| bit slices within 1 um of site, in bit order | <= 1 um | 0.000 um, 0 order faults (1,088 registers) | `make wbank-checks` (slices) |
| spare islands, every cell within 15 um | 15 um | 55 islands, 605 cells, 66.6 um2 (0.97%), 13.7 um at most | `make wbank-check-spares` |
| signals on M1 to M7 | M7 | M7 | sign-off `routing`, `make wbank-check-floorplan` |
| hold buffers | none | 3,840 (release 2.1: 4,883) | final layout |
| placed cells, cell area | about 48,000 (plan) | 42,844 with 605 spares (release 2.1: 41,496); 6,952.9 um2 (6,237.8) | sign-off `placement` |
| DRC and LVS | clean | clean (0 markers beyond the stock ones) | sign-off `drc`, `lvs` |
| released views equal to the built ones | equal, Liberty within 1% | 9 of 9 | sign-off `rebuilt` |

The floorplan judged at global route is in `runs/35_wbank_floorplan.rst`, the layouts that set the shift exceptions
and the clock gates' feed in `runs/36_wbank_layouts.rst`, and the table against release 2.1 with the worst paths by
unit in `runs/37_wbank_signoff.rst`.

## Release 3.0

Release 3.0 adds the two-bank weight derivative to releases 1.0, 1.1, 2.0, 2.1, 2.2 and 2.3, which it leaves as they
are. It is commit `cf38185`, tagged `v3.0` (the commit is named here, in `doc/release.rst` and in
`runs/38_release_3_0.rst`, because tags may not travel with the repository).
What the derivative changes for the top level and for software is in `doc/integration.rst` and `doc/release.rst`.

- Closed before the release run: the sign-off command's figure checks on the derivative with its record written (run
  `wbank sign-off`, 15 passed) and every project check on its layout. `signoff/pending` is empty. The whole sign-off
  of all seven levels is the release run.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below, with the
  derivative's.
- `make release` from a clean checkout of `cf38185` (tagged `v3.0`), with an empty build folder, rebuilt the seven
  levels and gave `SIGNOFF PASS` under the release bars on all seven (30, 31, 31, 31, 31, 32 and 32 checks passed),
  three levels side by side at 5 threads, with every record compared and unchanged (the two-bank derivative's written
  by the run `wbank sign-off`), the final DEFs of releases 1.0 to 2.3 byte for byte those of release 2.3, and every
  project check passing, in 146 minutes (run `release 3.0`, `runs/38_release_3_0.rst`).
- CI (`.ci/run`, which runs `make test`) in a fresh clone of `cf38185` with an empty HOME, beside the release run:
  42 passed, 0 failed, in 16.2 minutes. ECO 1's coverage and mutants moved from CI to `make signoff` in this release
  (`make eco1-function` runs them alone), which changes no step of the release.

## Release 2.3

Release 2.3 adds ECO 2 to releases 1.0, 1.1, 2.0, 2.1 and 2.2, which it leaves as they are. It is commit `8692a0c`,
tagged `v2.3` (the commit is named here, in `doc/release.rst` and in `runs/34_release_2_3.rst`, because tags may not
travel with the repository). What ECO 2 changes for the top level is in `doc/integration.rst` and `doc/release.rst`.

- Closed: every check of the sign-off command on all six configurations and every project check on the six
  layouts. `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below.
- `make release` from a clean checkout of `8692a0c`, with an empty build folder, rebuilt the six levels and gave
  `SIGNOFF PASS` under the release bars on all six (30, 31, 31, 31, 31 and 32 checks passed), with every record
  compared and unchanged (ECO 2's written by the run `eco2 sign-off`), the final DEFs of releases 1.0 to 2.2 byte for
  byte those of release 2.2, and every project check passing, in 175 minutes at 8 threads (run `release 2.3`,
  `runs/34_release_2_3.rst`).
- CI (`.ci/run`, which runs `make test`) in a fresh clone of `8692a0c` with an empty HOME, beside the release run:
  34 passed, 0 failed, in 20.5 minutes, and 22.2 minutes alone on the documents that followed. Commit `e942f7e` then
  left ECO 2's coverage, mutants and four-state check to `make signoff`, which changes no step of the release:
  `.ci/run` in a fresh clone of `e942f7e` with nothing else running gave 33 passed, 0 failed, in 18.3 minutes
  (run `release 2.3`).

## Release 2.2

Release 2.2 adds the compact derivative to releases 1.0, 1.1, 2.0 and 2.1, which it leaves as they are. It is
commit `4ad18f3`, tagged `v2.2` (the commit is named here, in `doc/release.rst` and in `runs/31_release_2_2.rst`,
because tags may not travel with the repository). What the derivative changes for the top level is in
`doc/integration.rst` and `doc/release.rst`.

- Closed: every check of the sign-off command on all five configurations and every project check on the five
  layouts. `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below.
- `make release` from a clean checkout of `4ad18f3`, with an empty build folder, rebuilt the five levels and gave
  `SIGNOFF PASS` under the release bars on all five (30, 31, 31, 31 and 31 checks passed), with every record compared
  and unchanged (the derivative's written by the run `compact layout`), the final DEFs of releases 1.0, 1.1, 2.0 and
  2.1 byte for byte those of release 2.1, and every project check passing, in 113 minutes at 8 threads (run
  `release 2.2`, `runs/31_release_2_2.rst`).
- CI (`.ci/run`, which runs `make test`) in a fresh clone of `4ad18f3` with an empty HOME: 30 passed, 0 failed, in
  13.2 minutes, run beside the release run, and in a fresh clone of `c80950d`, the commit that carries the release
  record, with nothing else running: 30 passed, 0 failed, in 13.7 minutes (run `release 2.2`).

## Release 2.1

Release 2.1 adds the low-power build to releases 1.0, 1.1 and 2.0, which it leaves as they are. It is commit
`c17766a`, tagged `v2.1` (the commit is named here, in `doc/release.rst` and in `runs/27_release_2_1.rst`, because
tags may not travel with the repository). What the build changes for the top level is in `doc/integration.rst` and
`doc/release.rst`.

- Closed: every check of the sign-off command on all four configurations (`SIGNOFF PASS` for `hayward_bru`,
  `hayward_bru_eco1`, `hayward_bru_1g2` and `hayward_bru_lp` in the run `full sign-off 2.1`), every project check on
  the four layouts, and the build's standard-cell power target (12.03 against 16.6 mW). `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below.
- `make release` from a clean checkout of `c17766a`, with an empty build folder, rebuilt the four levels and gave
  `SIGNOFF PASS` under the release bars on all four (30, 31, 31 and 31 checks passed), with every record compared and
  unchanged, the four final DEFs byte for byte those of `full sign-off 2.1`, and every project check passing, in
  96 minutes at 8 threads (run `release 2.1`, `runs/27_release_2_1.rst`).
- CI (`.ci/run`, which runs `make test`) in a fresh clone of `26c4dea` with an empty HOME: 20 passed, 0 failed, in
  11.1 minutes, run beside the release run, and in a fresh clone of `84f4ace` with nothing else running: 20 passed,
  0 failed, in 12.1 minutes (run `release 2.1`).

## Release 2.0

Release 2.0 adds the 1.2 GHz grade to releases 1.0 and 1.1, which it leaves as they are. It is commit `d646ab1`,
tagged `v2.0` (the commit is named here, in `doc/release.rst` and in `runs/23_release_2_0.rst`, because tags may not
travel with the repository). What the grade changes for the top level is in `doc/integration.rst` and
`doc/release.rst`.

- Closed: every check of the sign-off command on all three configurations (`SIGNOFF PASS` for `hayward_bru`,
  `hayward_bru_eco1` and `hayward_bru_1g2` in the run `full sign-off 2.0`) and every project check on the three
  layouts. `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below.
- `make release` from a clean checkout of `d646ab1`, with an empty build folder, rebuilt release 1.0, the ECO and
  the grade and gave `SIGNOFF PASS` under the release bars on all three (30, 31 and 31 checks passed), with every
  record compared and unchanged, the three final DEFs byte for byte those of `full sign-off 2.0`, and every project
  check passing, in 72 minutes at 8 threads (run `release 2.0`, `runs/23_release_2_0.rst`). Under the release bars
  the grade's control mutants count 19 of 20 (bar 70%): the extra bench run that kills the survivor is not counted
  there (see Limits of these results).
- CI (`.ci/run`, which runs `make test`) in a fresh clone of `d646ab1` with an empty HOME: 13 passed, 0 failed, in
  10.0 minutes (run `release 2.0`).

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: commit `bd2aaea`, tagged `v1.1` (the commit is named here because tags may not
travel with the repository). What it changes for the top level is in `doc/release.rst`.

- Closed: every check of the sign-off command on both configurations and every project check on both layouts.
  `signoff/pending` is empty.
- Open: nothing in the sign-off. The known limits are listed under Limits of these results below.
- `make release` from a clean checkout of `bd2aaea`, with an empty build folder, rebuilt release 1.0 and the ECO and
  gave `SIGNOFF PASS` under the release bars for both `hayward_bru` and `hayward_bru_eco1`, with both records
  compared and every project check passing on both layouts (run `release 1.1`, `runs/19_release_1_1.rst`). The
  commits after the tag change documents and run records only.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (`92671ba`). Its views are in `views/`, and release 1.1 leaves them as they
are. `make release` from a clean checkout of `92671ba` gave `SIGNOFF PASS` under the release bars (run `release 1.0`,
`runs/17_release_1_0.rst`).

## RTL freeze

The RTL is frozen at commit `d669947`. Synthesis of the frozen RTL gave 35,469 cells with 7,837 registers and
11,405.4 um2 of area, of which 6,282.3 um2 are the eight macros; since the constraints gained the block's electrical
limits it gives 36,015 cells in the synthesis log (11,413.7 um2; the sign-off command's `synth_cells` is 36,007,
without the eight macros). At the starting utilization of 53% this fixes the core at
174.690 x 131.220 um (22,922.8 um2) and the die at 176.85 x 133.38 um (23,588.3 um2). Later RTL changes need a reason
from a report, a review finding or a failing test. None has been made: ECO 1 changes a patched copy of the RTL and
leaves `rtl/` as frozen.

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
  the chains. The sign-off command's RTL check proves most compare points and rests the rest on random cycles, and
  that share varies from run to run with the time each proof takes: 582 of 24,479 in `full sign-off 3`, 1,109 in the
  clean-checkout `make signoff` of `244f954` and again 1,109 in `full sign-off ECO 1` for release 1.0, and 1,110 of
  24,482 for the ECO in that run; in `release 2.0` 1,109 for release 1.0, 1,110 for the ECO and 1,113 of 24,482 for
  the grade. The ECO's equivalence check against its resynthesized RTL is a full proof.
- Scan shift timing assumes both clocks from one tester waveform (the interface specification, section Scan). The
  D pins of scan flops that take data across the clocks have no hold check in shift; the scan shift simulation, with
  random functional inputs during the shift, shows that they capture nothing there. Scan capture and ATPG are not
  covered.
- In releases 1.0 to 2.3 the output FIFO sits about 110 um from the east output pins; the output budget holds, but the
  output paths carry that wire. The two-bank derivative fences it by the pins.
- The sign-off command's DRC runs its deck on 51 of the die's 252 windows in each run, so a run does not show that
  the ECO's few square microns were among them. Its routing check covers the whole layout.
- One mutant (`bru_map_fetch.sv:98`) survives some runs because the sign-off command's proof of it can run out of
  time. It changes no output; `make proof-map-fetch` proves why, in CI.
- The grade's own figures rest on the same SRAM views and grid assumptions. Its setup margin is +27.1 ps at SS on
  the requantizer's product; its hold margin at FF is +9.9 ps, against release 1.0's +8.6 ps, for flat timing at the
  top level, which can read hold inside a block a few ps worse than the block alone. Sources in lockstep reach
  521 Mpixel/s at 833 ps, enough for 4K60 but not with the 10% stall margin.
- The grade's path-class script (`flow/path_classes.tcl`) reads the worst setup 3.1 ps below the sign-off command on
  the grade's final layout and equal to it on release 1.0's, so its class figures are for diagnosis only.
- The locked bench's listed runs leave one control mutant of the grade's draw alive (`bru_param_table.sv:24`). An
  extra run of the bench's own leak test with another seed, in the grade's configuration, catches it (20 of 20), but
  a release counts the bench's listed runs alone, 19 of 20 against the bar of 14 (`doc/verification.rst`).
- The low-power build's macro saving (18.65 mW) rests on the fakeram model, which charges every clock edge whether
  `ce_in` is high or not; a compiled SRAM gates its own clock on its chip enable, so in silicon the macro part is
  mostly the clock pin and its branch. The standard-cell target (12.03 against 16.6 mW) stands without it.
- The low-power build's gating of the requantizer's later stages rests on the argument in `doc/verification.rst`, the
  bench, the equivalence of its netlists to its own RTL and the side-by-side simulation of release 1.1's and the
  build's RTL in CI (`make lp-compare`, 18 runs, no difference at any port). A formal comparison of the two RTLs did
  not finish.
- The compact derivative's clock insertion (278.3 ps) and skew (47.7 ps) are above release 2.1's, and its clock-path
  slew at SS (61.0 ps) leaves 9 ps to the limit: `u_wmem0`'s gate shares a tree net with `u_wmem1`'s across the MAC
  channel, since the tree has 17 ungated leaves with 5 feeds for 8 SRAM gates. Its worst hold at FF (+10.3 ps) is a
  scan link at a chain cut between two clock branches.
- The compact derivative's spare cells are first used by ECO 2. Every cell is within 12.1 um of an island in a
  straight line; the worst Manhattan distance is 17.2 um.
- ECO 2's parity register is a spare flop on no scan chain, so a pattern set must treat it as a non-scan flop and
  mask `out_tdata[31]` in capture, and its cone's faults are not covered by scan. No pattern set exists.
- ECO 2's new connections were routed by the router in a scratch session with the other nets held as fixed wiring and
  the tapped nets cut down to their new pins and a pin shape on their own wire; the faults that session reports (the
  tapped nets' old pins against their wiring) exist only there. The final layout's rule and wiring checks run over
  the whole die (0 and 0); the sign-off command's DRC windows of run `eco2 sign-off` held only part of the new metal
  (98% of the new M4, 38 to 67% of the other new layers, `runs/33_eco2_signoff.rst`).
- ECO 2's bench took the place of the second `test=resets` run with its `test=tile_parity` run, since the sign-off
  command takes twelve runs; the resets test keeps its first run. No drawn mutant fell in the parity register, so
  its logic rests on the bench's checks and the three planted faults. The model's count of halt-cycle beats is
  exercised with one such beat.
- The compact derivative meets its own starting utilization (64.6%, the plan's range 62.5 to 66.5%), not the
  requirements' 53%, which no core inside the locked die of 18,870 um2 can give.
- The low-power build's worst setup path (+23.9 ps, the requantizer's product) launches behind one stage gate and is
  captured behind another, whose branches lie at different depths below the trunk's end; its hold margin at FF is
  +10.4 ps. The clock-path slew at TT and FF (50.5 and 49.8 ps) is at the clock pins of the SRAM gates, on the wire
  from the tree buffer to the gate beside each macro.
- The low-power build's hold repair put in 4,883 buffers against release 1.1's 2,326, most of them on scan links
  between flops behind different gates, because the chains are stitched by place; they take 0.31 mW.
- The project's power estimate at global route (`make power-estimate`) reads 1.0% above the sign-off command on
  release 1.1's final layout and 3.3% above on the standard cells, because its simulator draws the bench's random data
  differently; the lever figures compare estimates with each other.
- The two-bank derivative's weight macro has no figure in the requirements: its 7.8 mW in the power analysis and the
  drop at the macro is the plan's estimate, scaled from the requirements' SRAM figures, and the power and IR figures
  rest on it. Its standard cells use 12.31 of their 12.6 mW.
- The two-bank derivative's `out_tready` path into the output FIFO's read pointer, in the fenced strip below `u_wmem`,
  has +55.2 ps at SS, against +86.4 ps in release 2.1 with the FIFO beside the blender; its worst setup path is the
  MAC product in column 3 (+31.0 ps).
  Its clock tree has three feeds for seven macro gates, so each gate is driven from its feed's driver through a
  buffer of its own, and the SRAM clock pins are the latest sinks (289.5 ps at `u_skip`'s, skew 43.0 ps).
- The two-bank derivative's bench folds every bank case into one run (`test=banks`, in place of the second stalls
  run). It accepts either bank for a switch that may land as a tile's `L1` starts, does not compare a tile whose own
  bank is written while it runs, checks the core reset's clear of the parameter sets on four entries a set, and cannot
  observe writes to words 109 to 127. One mutant of its draw survives in new code, an inverted clock at one parameter
  entry's gate, which lands that entry's write half a cycle early; it shows only in a same-cycle read, whose outcome the
  specification leaves free, and no proof was written for it (`doc/verification.rst`).
- Placed cells are 44,102 (44,110 with ECO 1, 45,747 in the grade, 41,496 in the low-power build, 42,844 in the
  two-bank derivative with its spares) against the plan's estimate of about 48,000. The
  plan's figure was an estimate before the trial synthesis, and the design is neither padded nor cut to reach it.

## Using the repository

The test command, which CI runs, is

    make test

It runs the bench on the RTL through the sign-off command with its coverage and mutants, the flow through placement
with its checks on constraints, macros and supplies, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early run on the placed design, the floorplan and scan check, the four-state reset check, the ECO's
bench, coverage, mutants and four-state check on the patched copy, the proof behind the one surviving mutant, and for
the 1.2 GHz grade its synthesis and flow through placement with the same constraint and floorplan checks, its early
run and the equivalence of its placed netlist with its RTL, and for the low-power build its bench, its synthesis and
flow through placement with the same checks, its early run, the equivalence of its placed netlist with its RTL, the
standard-cell power check on bad reports and the proof behind its new surviving mutant, the side-by-side simulation
of release 1.1's and the build's RTL with its failing case, and for the compact derivative its flow through global
placement with the constraint, floorplan, pin and spare checks (the last two with their failing cases), its early
run and the equivalence of its placed netlist with its RTL, and for ECO 2 its bench on the patched copy and the
side-by-side simulation of the compact derivative's and ECO 2's RTL with its failing case (ECO 2's coverage, mutants,
planted faults and four-state check run in `make signoff`, and `make eco2-function` runs the first three alone), and
for the two-bank derivative its bench on the patched copy, its synthesis and flow through placement with the
constraint and floorplan checks, its early run, the equivalence of its placed netlist with its RTL, the side-by-side
simulation of release 2.3's and the derivative's RTL with its failing case, and the comparison of its released
abstract's pins with release 1.0's with its failing case. ECO 1's coverage and mutants, like the derivatives', run in
`make signoff` (`make eco1-function` and `make wbank-function` run them alone). Its last line counts the steps that
passed and failed.

`make signoff` rebuilds everything from a clean checkout to GDS, release 1.0, ECO 1, the 1.2 GHz grade, the
low-power build, the compact derivative, ECO 2 and the two-bank derivative, and runs the whole sign-off on all seven
configurations (`SIGNOFF_LANES` of them side by side, one by default) and the project's own checks on all seven
layouts, the build's standard-cell power check, the compact derivative's pin and spare checks, ECO 2's spare and
wiring checks and the two-bank derivative's abstract-pin and spare checks with their failing cases among them; `make
release` does the same with the sign-off command's release bars, three levels side by side at 5 threads each. The
`wbank-` targets (`make wbank-gds`, `wbank-views`, `wbank-checks`, `wbank-check-spares`, `wbank-check-lef-pins`,
`wbank-picture`, `wbank-release-views`, `wbank-function`) build, check and draw the two-bank derivative in
`build/wbank/`. The `eco2-` targets (`make eco2`, `eco2-gds`, `eco2-views`, `eco2-checks`,
`eco2-check-spares`, `eco2-check-wiring`, `eco2-picture`, `eco2-timing`, `eco2-release-views`) build, check, draw and
time ECO 2 in `build/eco2/`. The `compact-` targets (`make
compact-gds`, `compact-views`, `compact-checks`, `compact-check-pins`, `compact-check-spares`, `compact-picture`,
`compact-release-views`) do the same for the derivative in `build/compact/`. `make lp-gds`, `make lp-views`, `make lp-checks`, `make lp-picture` and `make lp-release-views` do for
the low-power build in `build/lp/` what the `1g2-` targets do for the grade; `make lp-start` measures release 1.1's
power by unit and its duties, `make lp-duty` the duties of a copy, `make lp-gate-enables` the slack on the gate
enables, and `make power-estimate POWER_DB=...` the workload power of a layout database at global route. `make 1g2-gds`, `make 1g2-views`, `make 1g2-checks` and
`make 1g2-picture` build, check and draw the grade alone in `build/1g2/`; `make 1g2-release-views` copies its released
views into `views/1g2/`. `make views` builds release 1.0's hand-off views into `build/views/` and
`make eco1-views` the ECO's into `build/eco1/views/`; `make release-views` and `make eco1-release-views` copy the
released ones into `views/` and `views/eco1/`. `make picture` and `make eco1-picture` draw the pictures in
`doc/images/`.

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
| `constraints/` | constraints for functional mode, scan shift and the layout flow, for 909 ps, the 1.2 GHz grade, the low-power build, the compact derivative and the two-bank derivative |
| `flow/` | the layout stages, from floorplan to the final database, the ECO stages (ECO 2's metal-only stage, routing step and wiring splice among them), the hand-off views, the power estimate, and the ordered pin step, the spare islands, the macro places, and the grade's, the low-power build's, the compact derivative's, ECO 2's and the two-bank derivative's settings and make rules |
| `lp/` | the low-power build's clock-gating patch, the duty monitor, the power breakdown by unit, the gate-enable report and the side-by-side simulation of release 1.1's and the build's RTL |
| `eco/` | ECO 1's and ECO 2's patches to the RTL, model and bench, ECO 2's side-by-side top, and their make rules |
| `wbank/` | the two-bank derivative's patches to the RTL (with the weight macro's wrapper and model), the model and the bench, and its side-by-side top |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configurations of release 1.0, ECO 1, the 1.2 GHz grade, the low-power build, the compact derivative, ECO 2 and the two-bank derivative, and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the verification and integration notes, the release notes |
| `views/` | the released hand-off views of release 1.0 (generated by `make views`, copied by `make release-views`), those of ECO 1 in `views/eco1/`, those of the 1.2 GHz grade in `views/1g2/` and those of the low-power build in `views/lp/` and those of the compact derivative in `views/compact/`, those of ECO 2 in `views/eco2/` and those of the two-bank derivative in `views/wbank/` |
| `tests/cases/` | the proof harnesses behind the surviving mutants, bad reports for the standard-cell power check, and the scripts that make the failing cases of the pin, spare and wiring checks and the side-by-side simulation |
| `tests/faults/` | ECO 2's and the two-bank derivative's planted faults, which their sign-off configurations list |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
