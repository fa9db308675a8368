Release 3.0
===========

What was run
------------

Run ``release 3.0``: ``make release`` in a fresh clone of commit ``cf38185`` (tagged ``v3.0``) with an empty build
folder. It rebuilt release 1.0, ECO 1, the 1.2 GHz grade, the low-power build, the compact derivative, ECO 2 and the
two-bank derivative from the RTL to GDS with their views (17 minutes at 8 threads), ran the whole sign-off on the
seven configurations with the release bars, three side by side at 5 threads each, and ran the project's own checks on
the seven layouts, 146 minutes in all. Beside it, ``.ci/run`` ran in another fresh clone of ``cf38185`` with an
empty ``HOME`` at the lowest scheduling priority.

This run is also the two-bank derivative's whole clean-checkout sign-off. Its record was written before, by run
``wbank sign-off`` in a clean checkout of ``0e83c93`` on the same layout scripts, and this run compares every figure
with it.

Result
------

::

    SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hayward_bru_wbank: 32 passed; not applicable: antenna, levels

Every record compared and unchanged (17 of 17 figures for release 1.0, ECO 1, the grade and the low-power build, 18
of 18 for the compact derivative and ECO 2, 19 of 19 for the two-bank derivative), ``frozen`` passed on every level
that has one (the two-bank derivative: 4 of 4, ports, pins, pin order and outline against release 1.0's final DEF;
ECO 2: 15 of 15), the two-bank derivative's planted faults 4 of 4, goals 6 of 6 and rebuilt views 9 of 9, ECO 2's
faults 3 of 3, and every project check passed on the seven layouts, the two-bank derivative's clock (insertion 289.5 ps, skew 43.0 ps), clock-path slew (57.7 ps at SS), scan (eight chains shifted clean), slice, abstract-pin and spare checks and the spare check's failing cases among them. ``make`` ended without an error. The two-bank derivative's figures equal those of run ``wbank sign-off``: die 23,588 um2,
cell area 6,952.9 um2, wire 255,020 um, 35.705 mW with 12.309 mW in the standard cells, setup +31.0 ps, hold +10.8 ps,
21,079 cycles a tile in the bank-switch workload. Its mutants left the three survivors named in the verification
notes, and its sign-off run took about 50 minutes at 5 threads beside the others.

The final DEFs, byte for byte the same as in the working checkout and, for the six released levels, as in run
``release 2.3``:

====================  ==================================================================
level                 sha256 of the final DEF
====================  ==================================================================
release 1.0           ``295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf``
ECO 1                 ``78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5``
1.2 GHz grade         ``8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655``
low-power build       ``447c50bdb90ab7b598166626d520f3a71c0f79c6c6dd04c703562b8318037939``
compact derivative    ``d5fff4a9d2e9a6822e520a6601e8371764b6f2d62440fcd440436c0d881267e8``
ECO 2                 ``81b8b17570ace2e291386c8435c979da17efa7ff60d93b432d9ce17003ea5432``
two-bank derivative   ``b75d2498281734148dede1866ae1fc0d819d642d6edcd54eb9b22ad45559cd05``
====================  ==================================================================

CI beside the release run: 42 passed, 0 failed, in 16.2 minutes (the release was then rebuilding its layouts).
``.ci/run`` in a fresh clone of ``cd87d74`` (the same steps, before the clock-tree change of the two-bank derivative)
beside a sign-off run: 42 passed, 0 failed, in 15.2 minutes.
