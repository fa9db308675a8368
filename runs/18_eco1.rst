ECO 1: start-of-tile flag on the routed database of release 1.0
================================================================

What was done
-------------

ECO 1 turns ``out_tdata[30]``, tied low in release 1.0, into the start-of-tile flag of the interface specification.
The RTL change is one register and its gating in the output FIFO (``eco/eco1_rtl.patch``). The layout change is the
scripted stage ``flow/eco1.tcl`` on release 1.0's final database, which ``make`` rebuilds from the frozen scripts:

* It finds by query the output FIFO's registers ``out_valid_q`` and ``out_last_q``, the core reset's synchroniser
  register, the halt's ``flush`` register, the ``out_tready`` input, and the tie behind ``out_tdata[30]``'s port
  buffer, and takes the nearest copy of each signal in the polarity it needs.
* It adds ``u_blender.u_fifo.start_q`` (SDFHx1) and seven gates (NOR2, OR2, AOI22, NOR2, NAND2, NOR3 and a BUFx4f
  that drives the 110 um wire east to the port buffer), all LVT. With every release 1.0 cell locked, the detailed
  placer puts them into free sites between the two output registers. No release 1.0 cell moved.
* The register is clocked from ``out_last_q``'s leaf of the tree and stitched into the chain just ahead of
  ``out_last_q``, which makes chain 0 one flop longer (979 to 980; the chains stay at 979 to 980).
* The port buffer of ``out_tdata[30]`` leaves the tie, which still drives ``out_tdata[31]``'s buffer, so no cell is
  removed.
* Endpoints that the ECO made or rewired get a hold buffer at the placement if they hold less than the flow's 10 ps
  margin. None needed one (placement estimates 21.7 to 34.1 ps). The step was exercised once with a 40 ps margin,
  where it added three buffers that routed clean; the margin is 10 ps in the stage.
* The 17 nets that the ECO made or whose pins changed lose their wires and are routed again incrementally. The
  router left 0 violations. The stage then refills and writes the ECO's database, DEF, GDS and netlist.

An early version drove the long wire straight from the NOR3. The project's slew check read 184.9 ps at SS on the port
buffer's input, over the 180 ps limit, so the buffer was added before any sign-off run (60 ps after it).

Prediction and figures
----------------------

The ECO's goals were set before its sign-off runs from the edit itself: 8 cells added (the register, six gates and
the buffer), none moved or removed, and at most 40 nets rerouted, which is the 17 nets of the edit plus room for
neighbours that the router moves while it clears spacing around the new wires.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   cells_added 8   cells_moved 0   cells_removed 0   cells_resized 0   nets_rerouted 21

A first run, ``ECO 1 layout``, took every check but the bench groups on the ECO's layout before the bench patch
existed (the working tree committed as ``98b262f``, whose ECO DEF is the same byte for byte). Everything passed but
``goals``, which had no bench figure for the throughput goal; ``frozen`` gave the figures above.

The deciding run is ``full sign-off ECO 1``: ``make signoff ECO1_SIGNOFF_ARGS=--record`` in a fresh clone of ``d110f37`` with
an empty build folder and 8 threads. It rebuilt release 1.0 from the frozen scripts (the same netlist, the same
final DEF, byte for byte, as the working build), applied the ECO, and gave:

.. code-block:: text

   SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hayward_bru_eco1: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0's ``record`` check passed 17 of 17 against ``runs/signoff.csv``, so its figures did not move. The ECO's
record was written by that run (15 figures). The project's checks passed on both layouts.

Before and after
----------------

=================================  ==================  ==================
figure                             release 1.0         ECO 1
=================================  ==================  ==================
setup slack, SS / FF (ps)          +31.8 / +282.6      +31.8 / +279.8
hold slack, SS / FF (ps)           +24.2 / +8.6        +24.2 / +8.6
shift setup at SS (ps)             +822.6              +822.7
placed cells                       44,102              44,110
registers                          7,837               7,838
cell area (um2)                    6,470.1             6,471.2
wire length (um)                   261,555             261,730
vias                               402,436             402,539
power on the workload, TT (mW)     58.94               58.94
IR drop                            1.17%               1.17%
clock insertion / skew at SS (ps)  254.4 / 32.6        254.4 / 32.6
clock-path slew SS/TT/FF (ps)      52.5 / 39.5 / 34.5  52.5 / 39.5 / 34.5
worst data slew at SS (ps)         122.6               122.6
SLVT share                         9.5%                9.5%
scan chains                        979 to 980          979 to 980
=================================  ==================  ==================

The worst setup path of the block is release 1.0's (the MAC column pair adder, ``16_worst_paths.rst``) and is
unchanged. The FF setup slack moved by 2.8 ps on a path that does not reach the new cells.

Paths of the new register
-------------------------

From the sign-off run's timing reports (``timing/*/*/sta.tsv``), in ps:

===================================================  ===============  ======  ======  ======  ======
endpoint                                             worst start      setup   setup   hold    hold
                                                                      SS      FF      SS      FF
===================================================  ===============  ======  ======  ======  ======
``u_blender.u_fifo.start_q/D``                       ``out_tready``   +223.2  +341.1  +76.3   +30.5
``u_blender.u_fifo.start_q/SI``                      previous flop    +736.8  +811.8  +70.8   +26.7
``out_last_q/SI`` (chain link from ``start_q``)      ``start_q``      +765.5  +823.2  +50.2   +21.4
``out_tdata[30]``                                    reset register   +183.0  +314.7  +175.4  +90.1
===================================================  ===============  ======  ======  ======  ======

The worst path through the new register is its D input from ``out_tready``, +223.2 ps at SS. The output arc of
``out_tdata[30]`` sits within the output stream's budget with the other output bits (+175.3 ps for ``out_tdata[3]``
in the ECO's interface table).

Not checked or open
-------------------

* The DRC deck ran on 51 of the die's 252 windows, as in every sign-off run of this block; the run does not say
  whether the ECO's few square microns lay in one. The router's own check and sign-off's ``routing`` check passed on
  the whole layout.
* The RTL check of the ECO rests 1,110 of 24,482 compare points on random cycles (1,109 of 24,479 for release 1.0 in
  the same run). The equivalence check of the ECO netlist against the resynthesised patched RTL is a full proof.
