Early sign-off: two scan inputs had no port budget
==================================================

What was run
------------

``signoff run signoff/hayward_bru.toml --early build/flow/2_place.def`` on the first placed design, in both
modes.

What was seen
-------------

All five checks passed, with one note::

    note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n, scan_in[0], scan_in[1]

Cause
-----

The stitch script put each chain's ``ring_clk`` flops first. Chains 0 and 1, in the two southern bands, hold
the ring logic, so ``scan_in[0]`` and ``scan_in[1]`` reached ``ring_clk`` flops. Their input delay is on ``clk``,
so the path was a crossing, bounded only by the 909 ps ``set_max_delay``, which a 2.0 ns shift budget cannot meet.

Fix
---

A chain's ``ring_clk`` flops are now gathered where the first of them lies in the chain's order, between ``clk``
flops, with a lockup latch at each change of clock. Every scan port now meets a ``clk`` flop. The resets stay
bounded by ``set_max_delay`` alone, as intended.

=======================  ==============  ==============
figure                   before          after
=======================  ==============  ==============
lockup latches           2               4
scan ports on ring_clk   2               0
chain lengths            973 to 974      973 to 974
=======================  ==============  ==============

The run on the placed design after the fix passed the same five checks, and the note named only the resets::

    note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
