Low-power starting point: release 1.1's workload power
======================================================

Before any change for the low-power build, release 1.0 and ECO 1 were rebuilt from the committed scripts (their final
DEFs have the sha256 of run ``release 2.0``: ``295f102f...`` and ``78089a02...``) and the sign-off power check was run
alone on ECO 1's final layout, which is release 1.1:

.. code-block:: text

   signoff run signoff/hayward_bru_eco1.toml --only power -j 8 --out build/lp/start/eco1_power

It took 6.5 minutes at 8 threads and gave 58.937 mW, the figure that release 1.1's record holds. ``make lp-start``
runs the same check and writes the two generated tables below: the power by group and by unit
(``lp/power_breakdown.py``, from the check's instance table and the layout's netlist) and the macro and
register-bank duties of the bench's workload run (``make lp-duty``, ``lp/duty_monitor.sv`` bound into release 1.1's
RTL, 1.9 s in the simulator).

Where the power goes
--------------------

The standard cells take 18.455 mW (``power_mw`` less ``macro_power_mw``), of which the registers take 10.57 mW, the
clock tree's buffers 3.50 mW and the combinational cells 4.37 mW. The macros take 40.48 mW: 24.88 mW of their own
Liberty power and 15.6 mW of the requirements' SRAM figures, which the analysis adds as fixed power. Each macro's
Liberty power is 3.09 to 3.18 mW whatever its duty, because the model charges every clock edge. These macro figures
are estimates, since the SRAMs have a typical view only.

Among the units, the MAC array takes 4.45 mW behind its column gates, which are open 78% of the run. The parameter
table takes 2.19 mW for 1,656 flops that load on 0.03% of the cycles (43 reset cycles and one write each), and are
clocked on every edge with a hold mux each. The requantizer takes 1.75 mW, the blend lanes 1.93 mW, the output FIFO
0.84 mW (496 of its flops load on 3.8% of the cycles), and the configuration unit 0.44 mW, most of it the 256-flop
weight-word register, which loads on 1.6% of the run and never during a tile.

The macro duties over the whole run are lower than those of a tile in the plan, because the run also holds the
configuration and the last tiles' drain: ``u_wmem0`` 35.3%, ``u_wmem1`` 43.0%, ``u_feat0`` 16.7%, ``u_feat1`` 9.4%,
``u_skip`` 16.7%, ``u_level2`` 32.0%, ``u_map0`` 9.7% and ``u_map1`` 6.5%. In the tile window (output tile 2) the
network's macros match the plan's figures (45, 55, 21, 12, 21 and 41%). The two maps alternate by tile: the map in
use reads 4,096 words and takes the 256 writes of the last layer, 20.7% of the tile, and in that window the other
map is idle, not at the plan's 1%.

Banks of at least 16 flops with a low load duty, beyond those three: the requantizer's input stage (280 flops,
5.7%), the write-back word, address, pool and low registers (175 flops, 1 to 3.3%), the map fetch's column registers
(128 flops, 8%) and queue entries (256 flops, 3.8%), and the crossing FIFO's entries on ``ring_clk`` (152 flops,
1.1%). The requantizer's later stages (884 flops) load on every cycle as written, and take new data on 5.7% of the
cycles. The guide intake's hold register loads on every cycle that it does not hold, which is nearly all of them.

Power by group and by unit
--------------------------

.. include:: 24_lp_start_power.rst
   :start-line: 3

Duties
------

.. include:: 24_lp_start_duty.rst
