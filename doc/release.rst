Hayward-BRU releases
====================

Release 3.1
-----------

Release 3.1 mends the halt and the restart in every configuration: releases 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0
are synthesized and laid out again from the mended RTL with their own scripts and settings, and signed off again
(run records ``halt layouts``, ``halt sign-off`` and ``release 3.1``). Releases 1.1 and 2.3 are layouts of their own
from their patched RTL in place of ECOs on the databases of release 1.0 and of the compact derivative. ``make
release`` from a clean checkout of ``9f9bd3c`` gave ``SIGNOFF PASS`` under the release bars on five configurations
and passed every project check; the grade's run, killed by the out-of-memory handler, and the two-bank derivative's,
whose planted-fault check refused a patch without its first line, gave ``SIGNOFF PASS`` when run again in the same
clone, the latter on commit ``4944031``, tagged ``v3.1`` (``runs/41_release_3_1.rst``).

What changes for software
~~~~~~~~~~~~~~~~~~~~~~~~~

* From a halt's edge the block ignores every control write with ``ENABLE`` = 1, its ``CLEAR`` and ``WBANK``
  included. The restart is ``CTRL`` = ``0x0002`` (``CLEAR`` with ``ENABLE`` = 0), which clears the flags and every
  held tile, then ``0x0001`` (``0x0006`` and ``0x0005`` for bank 1 in the two-bank derivative). A restart written as
  before (``0x0003``) is ignored in a halt.
* ``0x0002`` outside a halt stops the block and discards every held tile.
* ``TILES`` counts every taken ``out_tlast`` beat, also one taken in the cycle after a halt's edge.
* The software sequences check every status read for ``HALTED``, reload weights only after the guide source's last
  beat of the tile has been taken, and reset the sink with the block (integration notes, Software sequence).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A beat that waits at the output when the block halts stays presented until the sink takes it, as AXI4-Stream
  asks. Only a core reset withdraws a waiting beat.
* Every abstract is byte for byte as released, so the SoC floorplans and their wiring stay as they are. The timing
  models, constraints, slice and spare tables and hand-off tables are the new layouts', in ``views/`` and
  ``doc/handoff_tables*.rst``.
* Release 2.3 is a layout of its own in the compact derivative's outline and pins, so its masks are a full set and
  no longer the compact derivative's base layers with changed metal. Release 1.1's layout is likewise its own.

What 3.1 holds
~~~~~~~~~~~~~~

The mended RTL and the RTL patches carried onto it; the bench's halt cases and the derivative benches' patches for
them; release 1.1's and release 2.3's make rules as layouts (``eco/eco1.mk``, ``eco/eco2.mk``) with their sign-off
configurations' ``[frozen]`` tables against the layouts they replace; release 1.0's pins copied from its released
abstract; the scan stitch's move of the ``ring_clk`` branches where the cuts need it; the restart's flush in the
shift constraints' hold exception; CI in six groups with release 1.1's and release 2.3's flow through placement, early
run and equivalence proof. ECO 1's and ECO 2's stages stay in the tree outside the build; they run at commit
``cf38185`` (release 3.0).

Release 3.0
-----------

Release 3.0 adds the two-bank weight derivative, ``hayward_bru_wbank``: release 2.3's function with the weights of
two networks in one ``fakeram7_256x256`` and two parameter sets, so that software changes the network between two
tiles while tiles stream, laid out anew in release 1.0's outline with release 1.0's pins. Releases 1.0, 1.1, 2.0,
2.1, 2.2 and 2.3 are unchanged in it: ``make`` still rebuilds their final DEFs byte for byte, and their views are as
released. It is commit ``cf38185``, tagged ``v3.0``. The derivative's record was written by run ``wbank sign-off``
(``runs/37_wbank_signoff.rst``), and ``make release`` from a clean checkout of ``cf38185`` with an empty build folder
gave ``SIGNOFF PASS`` under the release bars on the seven configurations, every record compared and unchanged, and
every project check passing (run ``release 3.0``, ``runs/38_release_3_0.rst``, 146 minutes, three levels side by
side at 5 threads).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract is release 1.0's byte for byte (``views/wbank/hayward_bru.lef`` equals ``views/hayward_bru.lef``): the
  same die, pins and obstructions, so the SoC floorplan and its wiring to the block stay as they are.
* The timing models, constraints, slice site table, spare table and hand-off tables are the derivative's own, in
  ``views/wbank/`` and ``doc/handoff_tables_wbank.rst``. Clocks, port budgets and the interface timing are release
  2.1's, and every interface arc is within its budget at SS and FF. The output FIFO stands by the output pins.
* Software gets ``CTRL.WBANK``, address bit 7 as the bank of weight and parameter packets, and ``STATUS1`` in the
  second data word of a status read with ``N`` of 2 or more (integration notes, section "Two-bank weight derivative
  at 1.1 GHz"). Software that set address bit 7 before now writes bank 1.
* Power on the workload at TT is 35.70 mW, 12.31 mW of it in the standard cells and 23.40 mW in the macros (an
  estimate, with the weight macro's 7.8 mW scaled from the requirements' SRAM figures). The static IR drop is
  0.70% at worst and 0.54% at ``u_wmem``.
* The clock insertion delay is 238.9 ps at SS on average from the clock pin; with the SRAM clock pins the latest sink is ``u_skip``'s, at 289.5 ps.
* A spare table, ``views/wbank/hayward_bru_spares.csv``, lists the 605 spare cells in 55 islands.

What 3.0 holds
~~~~~~~~~~~~~~

Beside everything that release 2.3 holds: the derivative's RTL and bench patches with the macro's wrapper and model
(``wbank/``), its planted faults (``tests/faults/wbank_*``), settings (``flow/settings_wbank.tcl``), macro places
(``flow/macro_wbank.tcl``), constraints (``constraints/hayward_bru_wbank_*.sdc``) and make rules (``flow/wbank.mk``);
the layout scripts' settings for the macro set, macro places, the MAC band's macro, unit fences and the macro count,
and the tree script's rule for a full gate feed, whose defaults leave the released layouts as they were; the
synthesis and equivalence scripts' macro set; the side-by-side simulation of release 2.3's RTL and the derivative's;
the abstract-pin comparison with its failing twin; its sign-off configuration ``signoff/hayward_bru_wbank.toml``
with the locked limits and a ``[frozen]`` table that keeps release 1.0's ports, pins, pin order and outline; its
views in ``views/wbank/``; and its pictures in ``doc/images/``.

Release 2.3
-----------

Release 2.3 adds ECO 2, ``hayward_bru_eco2``: the tile parity in ``out_tdata[31]`` on the compact derivative, made in
its metal layers only through the spare cells of island 7. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 are unchanged in it:
``make`` still rebuilds their final DEFs byte for byte, and their views are as released. It is commit ``8692a0c``,
tagged ``v2.3``. ECO 2's own sign-off gave ``SIGNOFF PASS`` with its record written (run ``eco2 sign-off``,
``runs/33_eco2_signoff.rst``), and ``make release`` from a clean checkout of ``8692a0c`` with an empty build folder
gave ``SIGNOFF PASS`` under the release bars on the six configurations, every record compared and unchanged, and
every project check passing (run ``release 2.3``, ``runs/34_release_2_3.rst``, 175 minutes at 8 threads).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``out_tdata[31]`` carries the tile parity (interface specification, "Tile parity (ECO 2)"). Every other port,
  register and cycle count is the compact derivative's.
* The abstract is the compact derivative's, byte for byte: ``views/eco2/hayward_bru.lef`` equals
  ``views/compact/hayward_bru.lef``.
* The timing models have a new arc from ``clk`` to ``out_tdata[31]`` (``views/eco2/``), within the output budget of
  410 ps at SS and FF.
* The masks to make again are M2, M3, M4, V1, V2 and V3 (``views/eco2/hayward_bru_masks.csv``); the base layers, M1
  and V4 to M9 are the compact derivative's.
* ``views/eco2/hayward_bru_changes.csv`` lists each used spare's pins and nets, and
  ``views/eco2/hayward_bru_spares.csv`` marks the used spares with the net that each drives.

What 2.3 holds
~~~~~~~~~~~~~~

Beside everything that release 2.2 holds: ECO 2's RTL, model and bench patches and make rules (``eco/``), its
planted faults (``tests/faults/``), its settings (``flow/settings_eco2.tcl``) and stage (``flow/eco2.tcl``,
``flow/eco2_route.tcl``, ``flow/eco2_splice.py``, ``flow/eco2_finish.tcl``), the mask table, picture and timing
report scripts, the spare table's and the spare check's change-list setting (whose default leaves the compact
derivative's as they were), the side-by-side simulation of the compact derivative's and ECO 2's RTL, its sign-off
configuration ``signoff/hayward_bru_eco2.toml`` with the locked limits, and its views in ``views/eco2/``.

Release 2.2
-----------

Release 2.2 adds the compact derivative, ``hayward_bru_compact``: release 2.1's low-power function at 909 ps in a die
of 160.326 x 117.45 um (18,830.3 um2, 80% of release 1.0's), with release 1.0's ports in the same order on the same
edges and 50 islands of spare cells for a metal-only fix. It is commit ``4ad18f3``, tagged ``v2.2``. Releases 1.0,
1.1, 2.0 and 2.1 are unchanged in it: ``make`` still rebuilds their final DEFs byte for byte, and their views are as
released. The derivative's own sign-off gave ``SIGNOFF PASS`` with its record written (run ``compact layout``,
``runs/30_compact_signoff.rst``), and ``make release`` from a clean checkout of ``4ad18f3`` with an empty build folder
gave ``SIGNOFF PASS`` under the release bars on the five configurations, every record compared and unchanged, and
every project check passing (run ``release 2.2``, ``runs/31_release_2_2.rst``, 113 minutes at 8 threads).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A new abstract, ``views/compact/hayward_bru.lef``, for the smaller die. The ports, their edges and their order along
  each edge are release 1.0's, and the pins stand at new places (integration notes, section "Compact derivative at
  1.1 GHz").
* The timing models, constraints, slice site table and hand-off tables are the derivative's own, in ``views/compact/``
  and ``doc/handoff_tables_compact.rst``. Clocks, port budgets and the interface are release 2.1's, and every interface
  arc is within its budget at SS and FF.
* The clock insertion delay is 217.5 ps at SS on average from the clock pin (release 2.1: 228.4 ps) and 136.8 ps at
  FF.
* Power on the workload at TT is 33.73 mW, 11.91 mW of it in the standard cells and 21.82 mW in the macros (an
  estimate). The static IR drop is 0.58%.
* A spare table, ``views/compact/hayward_bru_spares.csv``, lists the 550 spare cells by island.
* One scan chain (chain 3) passes to ``ring_clk`` flops and back, where release 1.0 has two.

What 2.2 holds
~~~~~~~~~~~~~~

Beside everything that release 2.1 holds: the derivative's settings (``flow/settings_compact.tcl``), constraints
(``constraints/hayward_bru_compact_*.sdc``) and make rules (``flow/compact.mk``); the floorplan settings for the
feature channel and ``u_level2``'s edge, the ordered pin step, the scan stitching by clock branch, the spare islands,
and the tree script's cap on SRAM gates a net, all of whose defaults leave the released layouts as they were; the pin
and spare checks with their failing cases; the side-by-side simulation of release 1.1's and the build's RTL; its
sign-off configuration ``signoff/hayward_bru_compact.toml`` with the locked limits and a ``[frozen]`` table that
keeps release 1.0's ports and pin order; its views in ``views/compact/``; and its pictures in ``doc/images/``.

Release 2.1
-----------

Release 2.1 adds the low-power build, ``hayward_bru_lp``: release 1.1's function at 909 ps with clock gates in front
of the eight SRAMs and of the register banks that load seldom, laid out anew in release 1.0's outline and pins. It is
commit ``c17766a``, tagged ``v2.1``. Releases 1.0, 1.1 and 2.0 are unchanged in it: ``make`` still rebuilds their
final DEFs byte for byte, and their views in ``views/``, ``views/eco1/`` and ``views/1g2/`` are as released. The whole
``make signoff`` of the run ``full sign-off 2.1`` gave ``SIGNOFF PASS`` on the four configurations, with every project
check passing on the four layouts, and ``make release`` from a clean checkout of ``c17766a`` with an empty build
folder gave ``SIGNOFF PASS`` under the release bars on the four, every record compared and unchanged, and every
project check passing (run ``release 2.1``, ``runs/27_release_2_1.rst``, 96 minutes at 8 threads).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract is release 1.0's, byte for byte, so the SoC floorplan takes the build in the same place.
* The timing models, constraints, slice site table and hand-off tables are the build's own, in ``views/lp/`` and
  ``doc/handoff_tables_lp.rst``: ``clk`` at 909 ps and release 1.0's port budgets, with one more hold exception in
  shift on the weight-word gate's enable pin. Every interface arc is within its budget at SS and FF.
* The clock insertion delay is 228.4 ps at SS (release 1.0: 216.5 ps) and 143.5 ps at FF, from the clock pin.
* Power on the workload at TT is 33.86 mW (release 1.1: 58.94 mW), of which 12.03 mW in the standard cells
  (18.46 mW) and 21.83 mW in the macros, an estimate (40.48 mW). The block's static IR drop is 0.62% (1.17%).
* Each SRAM's clock pin takes an edge only on a cycle with its ``ce`` high, in a core reset and in scan shift.
* Function, registers, cycle counts and ports are release 1.1's, start-of-tile flag included.

What 2.1 holds
~~~~~~~~~~~~~~

Beside everything that release 2.0 holds: the clock-gating patch ``lp/clock_gating.patch``, which make applies after
ECO 1's patch to the build's copy in ``build/lp/src``; the build's constraints (``constraints/hayward_bru_lp_*.sdc``),
settings (``flow/settings_lp.tcl``) and make rules (``flow/lp.mk``); the tree script's setting for SRAM gates, whose
default leaves the released layouts as they were; its sign-off configuration ``signoff/hayward_bru_lp.toml`` with the
locked limits of the build and a ``[frozen]`` table that keeps release 1.0's ports, pins, pin order and outline; the
standard-cell power check; the power estimate at global route; its released views in ``views/lp/``; and its pictures
in ``doc/images/``. The figures are in the README and in ``runs/26_full_signoff_2_1.rst``: setup +23.9 ps at SS, hold
+30.8 ps at SS and +10.4 ps at FF, insertion 274.3 ps and skew 37.2 ps, SLVT 8.1%, 41,496 placed cells, 6,237.8 um2
of cells, 81 clock gates.

Known limits of 2.1
~~~~~~~~~~~~~~~~~~~

Those of releases 1.0, 1.1 and 2.0, below, and:

* The macro part of the saving (18.65 mW) is the fakeram model's, which charges every clock edge; a compiled SRAM
  gates its own clock on its chip enable. The standard-cell saving (6.42 mW, 34.8%) does not rest on it.
* The gating of the requantizer's later stages rests on the bench, the equivalence of the build's netlists to its
  RTL and a written argument; a formal comparison with release 1.1's RTL did not finish.
* The build's setup margin is +23.9 ps at SS, on the requantizer's product between two gated branches, and its hold
  margin at FF +10.4 ps. The hold repair put 4,883 buffers into the build, most on scan links between gated branches.
* The sign-off command's RTL check rested 1,129 of the build's 24,491 compare points on random cycles in
  ``full sign-off 2.1``; the rest are proved.


Release 2.0
-----------

Release 2.0 adds the 1.2 GHz grade, ``hayward_bru_1g2``: release 1.1's function laid out anew for 833 ps at SS in
release 1.0's outline and pins. It is commit ``d646ab1``, tagged ``v2.0``. Releases 1.0 and 1.1 are unchanged in it:
``make`` still rebuilds their final DEFs byte for byte, and their views in ``views/`` and ``views/eco1/`` are as
released. The whole sign-off run ``full sign-off 2.0`` gave ``SIGNOFF PASS`` on the three configurations, with every
project check passing on the three layouts, and ``make release`` from a clean checkout of ``d646ab1`` with an empty
build folder gave ``SIGNOFF PASS`` under the release bars on the three, every record compared and unchanged, and every
project check passing (run ``release 2.0``, ``runs/23_release_2_0.rst``, 72 minutes at 8 threads).

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract is release 1.0's, byte for byte, so the SoC floorplan takes the grade in the same place.
* The timing models, constraints, slice site table and hand-off tables are the grade's own, in ``views/1g2/`` and
  ``doc/handoff_tables_1g2.rst``: ``clk`` at 833 ps, release 1.0's port budgets, crossings and reset inputs bounded by
  0.833 ns. Every interface arc is within its budget at SS and FF.
* The clock insertion delay is 217.4 ps at SS (release 1.0: 216.5 ps) and 137.9 ps at FF, from the clock pin.
* Power on the workload at TT is 62.66 mW (release 1.1: 58.94 mW) and the block's static IR drop 1.25% (1.17%).
* Function, registers, cycle counts and ports are release 1.1's, start-of-tile flag included.

What 2.0 holds
~~~~~~~~~~~~~~

Beside everything that release 1.1 holds: the grade's constraints (``constraints/hayward_bru_1g2_*.sdc``), settings
(``flow/settings_1g2.tcl``) and make rules (``flow/grade_1g2.mk``), which make a copy of the RTL with ECO 1's patch in
``build/1g2/src`` and run release 1.0's stages on it; its sign-off configuration ``signoff/hayward_bru_1g2.toml`` with
the locked limits of the grade and a ``[frozen]`` table that keeps release 1.0's ports, pins, pin order and outline;
its released views in ``views/1g2/``; and its pictures in ``doc/images/``. The figures are in the README and in
``runs/22_full_signoff_2_0.rst``: setup +27.1 ps at SS, hold +25.5 ps at SS and +9.9 ps at FF, insertion 244.7 ps and
skew 19.2 ps, SLVT 9.3%, 45,747 placed cells, 6,679.0 um2 of cells.

Known limits of 2.0
~~~~~~~~~~~~~~~~~~~

Those of releases 1.0 and 1.1, below, and:

* The grade's setup margin at SS is +27.1 ps, on the requantizer's product, and its hold margin at FF +9.9 ps.
* Sources in lockstep reach 521 Mpixel/s at 833 ps, enough for 4K60 but not with the 10% stall margin; the guide
  stream must run ahead, as before.
* The locked bench's listed runs leave one control mutant of the grade's draw alive (``bru_param_table.sv:24``). The
  grade's configuration adds the bench's leak test with another seed, which catches it, but the release bars count
  the listed runs alone: 19 of 20 control mutants in ``release 2.0``, against the bar of 70%.
* The sign-off command's RTL check rested 1,113 of the grade's 24,482 compare points on random cycles in
  ``release 2.0``; the rest are proved.
* Release 1.0's constraint files keep their comment on the capacitance limit's basis, which the plan now corrects
  (the design review, V11), since they are not edited after release; the limit itself is unchanged.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the start-of-tile flag in ``out_tdata[30]``. It is commit ``bd2aaea``,
tagged ``v1.1``. ``make release`` from a clean checkout of it rebuilt release 1.0 from the frozen scripts, applied the
ECO, and gave ``SIGNOFF PASS`` under the release bars on both configurations, with every project check passing on
both layouts (run ``release 1.1``, ``runs/19_release_1_1.rst``). The commits after it change documents and run records
only.

What changed for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``out_tdata[30]`` is high on the first beat of each output tile and low otherwise (the interface specification,
  section Streams and tile framing). In release 1.0 it was tied low. ``out_tdata[31]`` stays low.
* The timing models in ``views/eco1/`` have one arc more, ``clk`` to ``out_tdata[30]``, within the output stream's
  budget. The output stream's other arcs moved by at most 0.9 ps. ``out_tready``'s setup and hold arcs grew by 6 to
  14 ps, since the ECO adds two loads on its copy, and keep 108.4 ps (setup, SS) and 36.4 ps (hold, FF) of margin
  against the budget (``doc/handoff_tables_eco1.rst``). Every arc is within its budget.
* The abstract is release 1.0's, byte for byte, which the ECO's sign-off proves. Pins, supply pins, keep-outs, the
  outline and the slice site table are unchanged, and so are the clock insertion delay and the clock pin loads to the
  tables' last digit.
* The functional and shift constraints in ``views/eco1/`` equal release 1.0's.

What 1.1 holds
~~~~~~~~~~~~~~

ECO 1 adds, beside everything release 1.0 holds: the patches in ``eco/`` (RTL, model and bench), the ECO stage
``flow/eco1.tcl`` on release 1.0's routed database, the ECO's sign-off configuration
``signoff/hayward_bru_eco1.toml`` with its ``[frozen]`` table and goals, and the ECO's released views in
``views/eco1/``. The ECO's database, DEF, GDS and netlist are build outputs of ``make eco1`` and ``make eco1-views``
in ``build/eco1/``. The figures of both layouts are in the README and in ``runs/18_eco1.rst``: the ECO adds 8 cells,
moves and removes none, reroutes 21 nets, and leaves setup at +31.8 ps (SS) and hold at +8.6 ps (FF).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

Those of release 1.0, below, and:

* The sign-off command's DRC takes 51 of the die's 252 windows in each run, so a run does not show whether the
  ECO's cells lay in one. The router's and the sign-off routing check cover the whole layout.
* The patched bench finds the cycle after a halt's edge from the ports, which depends on both streams flowing up to
  it, and checks an input beat accepted in that cycle only by a probe, not by an assertion
  (``doc/design_review.rst``, E9).

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0`` (``92671ba``). It holds the design, its hand-off views and the sign-off that
judges them. Its figures come from the whole sign-off run ``full sign-off 3`` at commit ``cd6002b``; the commits after
it up to the tag change only documents and run records, so the layout, the views and the figures are the same. ``make
release`` from a clean checkout of the tagged commit ``92671ba`` gave ``SIGNOFF PASS`` under the release bars with the
same figures (run ``release 1.0`` in the run table).

What 1.0 holds
~~~~~~~~~~~~~~

Design
   The RTL in ``rtl/``, frozen at commit ``d669947``; the constraints of both modes in ``constraints/``; the layout
   flow in ``flow/`` from synthesis to the merged GDS, in the frozen outline of 176.85 x 133.38 um. ``make gds``
   rebuilds the layout from the committed files; the flow repeats exactly at a fixed thread count (``THREADS``, 8).

Released views (``views/``)
   The abstract (``hayward_bru.lef``), the timing models at SS, TT and FF (``hayward_bru_{ss,tt,ff}.lib``), the
   constraints of the functional and the scan shift mode (``hayward_bru_func.sdc``, ``hayward_bru_shift.sdc``) and the
   slice site table (``hayward_bru_slices.csv``). ``make views`` writes them into ``build/views/release/`` and
   ``make release-views`` copies them into ``views/``; the sign-off run's ``rebuilt`` check proves each committed view
   equal to the one just built. The GDS, the final netlist and the parasitics are build outputs of ``make views`` in
   ``build/views/``. The integration notes describe every view and carry the tables read from them: pins by edge,
   supply pins and keep-outs, every interface arc against its port budget, the clock pins and their insertion delay.

Sign-off
   ``make release`` rebuilds everything and runs the whole sign-off command with its release bars, under which no item
   may be open, then the project's own checks (clock insertion, skew and clock-path slew, SLVT share, floorplan,
   slices, scan chains and the four-state check). ``make signoff`` is the same without the release bars.
   ``signoff/pending`` is empty: every check passes or does not apply (antenna, frozen, levels, faults).

What is closed
~~~~~~~~~~~~~~

Setup +31.8 ps and hold +24.2 ps at SS, hold +8.6 ps at FF in the functional mode; the scan shift mode with both
clocks timed as one synchronous pair (lockup latches included); the port budgets; the block's electrical limits; clock
insertion 254.4 ps and skew 32.6 ps at SS; IR drop 1.17%; DRC and LVS as far as the kit's decks reach; the bench with
its coverage and mutants, the netlists' equivalence and gate-level runs; 21,057 cycles a tile; the outline goal.

Known limits
~~~~~~~~~~~~

* The SRAMs have typical-only timing views and no power model: the slack at their pins, the power and the IR drop
  are estimates. Their timing takes a 10% derate and the flow 20 ps of extra hold uncertainty at their pins; their
  power is the requirements' figure on top of their Liberty power, which counts it twice.
* The SoC grid's pitch is not in the requirements. The block's M8 and M9 straps and its M9 supply pins assume 1.6 um
  straps at a 20 um pitch, which the top level must confirm.
* Sources that send guide and layer data in lockstep get one tile in 37,720 cycles, over the 32,768-cycle period. The
  guide stream must run ahead (the integration notes, section Source behaviour).
* The kit has no antenna rules, so antennas are not judged.
* Scan capture and ATPG are not covered: the chains are shifted in simulation only, and no pattern set exists.
* The clock trunk uses 0.16 um wires, since the kit's M6 and M7 width tables have no rule at twice the minimum.
* The RTL check of the sign-off run proves 23,897 of 24,479 compare points and covers the rest with random cycles.
* The output FIFO sits about 110 um from the output pins; the output budget holds with it.
