First routed layout: hold buffers over the slew limit
=====================================================

The first layout of the real netlist through the clock tree, routing and finish stages (run ``r1``, 35,469
synthesized cells, 7,837 registers) met setup and hold in sign-off's own timing, and failed only the slew limit:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst hold5947/Y 0.4534 ns (at most 0.32), hold5950/Y 0.4489 ns (at most 0.32)
   figures: setup_slack_ns=0.035508 hold_slack_ns=0.004617

The ten pins were outputs of ``HB*xp67`` hold buffers that hold repair had added in the clock and route stages.
Those stages did not apply the flow's dont-use list, which bars every ``*xp*`` cell, and ran no slew repair after
hold repair.

Fix: the clock, route and ECO stages source the flow settings and apply ``set_dont_use $dont_use``, and run
``repair_design`` after each hold repair (run ``r2``).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (flow, extracted)
     - hold WNS (flow, extracted)
     - SLVT share
     - clock insertion, skew (project check)
     - sign-off slew
   * - r1
     - +25.2 ps
     - +5.0 ps
     - 11.7%
     - 258.3 ps, 33.4 ps
     - 10 pins over
   * - r2
     - +16.9 ps
     - +7.9 ps
     - 7.4%
     - 254.4 ps, 32.2 ps
     - see the r2 sign-off run

Both runs routed with no router violation. The flow's figures use its own SDC, with ``scan_en`` free and 20 ps of
extra hold uncertainty at the SRAM clock pins, so they are not sign-off's.
