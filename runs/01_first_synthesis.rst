First synthesis of the RTL
==========================

What was run
------------

``make synth`` on the first RTL that elaborated with the top ``hayward_bru``: synthesis at SS (0.63 V, 100 C)
from the LVT, RVT and SLVT libraries, LVT first, the macros' Liberty last, the functional constraints, registers
kept by name and polarity, and every flop with a scan twin. One MAC column and the requantizer were also
synthesized alone with the same libraries and settings, at 909 ps with 100 ps port delays, to price a column.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
   * - whole block, first RTL
     - 36,023
     - 7,788
     - 11,389.9 (5,107.6 without macros)
   * - whole block, next RTL
     - 35,697
     - 7,790
     - 11,370.6
   * - whole block, RTL of the placed run
     - 35,469
     - 7,837
     - 11,405.4
   * - ``bru_mac_column`` alone
     - 1,940
     - 335
     - 280.4
   * - ``bru_requant`` alone, four lanes
     - 7,472
     - 1,166
     - 1,049.9
   * - one column with its requantizer lane
     - about 3,808
     - about 627
     - about 543

The estimate of the synthesis tool meets 909 ps with 2 ps to spare on both netlists. Its own timing of the
netlist with ideal clocks and wires by fan-out alone reads -187 ps, on the path from the reset synchroniser to
``layer_tready``.

The count is 16% under the planned 43,000 cells after synthesis. A requantizer lane costs as much as a MAC
column, because of its 25x16 product in two stages.

Not run
-------

No equivalence check of the netlist against the RTL, and no power estimate.
