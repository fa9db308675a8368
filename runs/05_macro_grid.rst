Macro supply connection in the grid
===================================

What was run
------------

``make place FLOW_DIR=build/flow-fe THREADS=4`` on the netlist of 35,469 cells, as committed before this
work. The grid was then read shape by shape: for each macro, every M4 supply rail and the M4-M5 vias on it,
and every macro M5 strap and its M5-M6 vias. ``signoff run`` with ``--only grid,macros,placement`` judged the
placed DEF through a scratch configuration that points ``files.def`` at it.

What was seen
-------------

No weight-macro rail lacks a via. Each of the 61 VDD and 61 VSS rails of ``u_wmem0`` and ``u_wmem1`` has an
M4-M5 via on all 12 strap columns, and every macro strap has 9 M5-M6 vias. The grid and macros checks passed
(``connected/VDD: 0 pins and shapes are cut off``, ``supply/fakeram7_64x256: 0 faults``).

The six warnings of the grid stage are M5-M6 vias at the bottom edge of ``u_level2``, not M4-M5 vias at the
weight macros::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (159.8700, 17.9040) - (159.9900, 17.9360) on VSS

The core grid's VSS strap on M6 overlaps the macro's strap ends by only 32 nm there. Each of those six strap
columns keeps four other M5-M6 vias, so no rail is cut off.

Fix
---

``check_power_grid`` now runs on both nets in the grid stage, so a cut-off macro rail stops that stage. With
the macro grid's M4-M5 connect removed it failed as it should::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 8 part(s) with 0 cell and 8 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The M6-M7 (``-cut_pitch 0.078``) and M8-M9 (``-cut_pitch 0.114``) connects are unchanged.

=======================================  ==========  ==========
figure                                   before      after
=======================================  ==========  ==========
weight-macro rails without M4-M5 via     0           0
PDN-0110 warnings (u_level2, M5-M6)      6           6
grid stage stops on a cut-off rail       no          yes
sign-off grid, macros, placement         pass        pass
=======================================  ==========  ==========

Not run
-------

No drop analysis. The six missing M5-M6 vias at ``u_level2`` were left as they are.
