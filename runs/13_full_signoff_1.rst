First whole sign-off run
========================

What was run
------------

``make gds views`` in ``build/flow`` at commit ``ed077ed`` (35,469 synthesized cells, 8 threads, 70 s from
synthesis to the hand-off views), then the whole ``signoff run signoff/hayward_bru.toml -j 8`` (16 minutes).

What failed
-----------

Twenty-four checks passed. Every failure came from one bench run::

    FAIL  bench        14 of 15 items passed, 283 s
            fail run/test=lead,seed=6: BENCH FAIL, after: ERROR cycle 100047 ring 18188: layer tile 4 accepted
            before guide tile 4 was complete
    ERROR coverage, mutants      (the same run, which must pass before they start)
    FAIL  gatesim      20 of 22 items passed     (the same run, on both netlists)
    ERROR record       runs/signoff.csv has no row for hayward_bru

Cause
-----

The interface lets the block take the first beat of the next layer tile after an early ``tlast`` and hold it
until the tile may start, because ``layer_tready`` is a register. The bench checked the start rules on the first
beat. The ``test=lead`` run uses short tiles, so the held beat showed there. The RTL behaves as specified.

Fix
---

The bench checks the start rules on the second beat of a tile whose first beat was held, and computes the held
beat's expected pixel when it leaves the block (commit ``4d48f49``). All eleven runs then passed the
sign-off bench check, and coverage passed (lines and branches over 90%).

=========================  ============  ============
figure                     this run      limit
=========================  ============  ============
setup slack, SS, func      +39.4 ps      0
hold slack, FF, func       +7.2 ps       0
clock latency (sign-off)   220.5 ps      350 ps (project check)
IR drop                    1.17%         2%
power (workload, TT)       59.1 mW       none
placed cells               40,219        about 48,000 planned
utilization                55.1%         53% at the floorplan
tile_cycles                21,057        32,768
=========================  ============  ============

Not run: the project's own checks (run afterwards, all passed: insertion 250.4 ps and skew 35.0 ps at SS with
extracted parasitics, SLVT 8.0%, slices within 0.000 um, eight chains of 979 to 980 flops shifted clean).
