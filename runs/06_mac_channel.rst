MAC channel congestion
======================

What was run
------------

``make place FLOW_DIR=build/flow-fe THREADS=4`` for each change, and the placement stages again with global
placement seeds 2 and 3 (a seed taken from the environment in a scratch copy, not committed). Congestion is
the placement stage's global route with the layer adjustment of 0.25. The route guides were written and
counted by net kind across each gcell edge of the read-data band.

What failed
-----------

Every overflowed edge lay in the MAC channel, in the 12.3 um band of the weight macros' read-data pins::

    violation type: Horizontal congestion
        comment: capacity:13 usage:15 congestion:2
        bbox = (119.7000, 85.5000) - (120.2700, 86.0700) on Layer -

Cause
-----

Each weight select takes one read-data bit from each macro, so about 256 read-data nets cross every x of
the band whatever the selects' places (170 to 250 of 270 to 360 horizontal tracks at each edge). The
overflowed gcells were the columns where slice registers stood on the core grid's M5 straps (x 114.8, 120.2,
131.0), and the band held 74% cell area against 62% elsewhere, with product logic between the registers.

Fix
---

- Slice registers take slots between the M5 straps, found from the grid's shapes (0.2 um clearance).
- Weight and activation register columns alternate, so each product's operands stand side by side.
- A density cap of 55% on the band and 2.7 um beyond it during global placement; it is removed afterwards.

=========================  ======================  ======================
figure, seeds 1, 2, 3      before                  after
=========================  ======================  ======================
overflow (tracks)          31, 18, 25              10, 10, 8
WNS at SS, func (ps)       -12.7, -13.8, -26.9     0.0, -7.5, 0.0
band cell density          74%                     54%
=========================  ======================  ======================

Tried and dropped, seed 1: a 45% cap (14 tracks, -25.5 ps), routability-driven placement (32, -32.7 ps),
a 5.4 um margin (16, -25.1 ps), 15 rows a column slice (13, 18, 20 tracks over three seeds).

Not solved
----------

Ten edges stay over by one track each, all with free tracks. They lie at register columns, where the
flops' pins take M2 (14 tracks of M2 demand at such an edge against 59 to 72 beside it). Not run: detailed
routing, so whether these edges route clean is not known.
