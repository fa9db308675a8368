Release 2.3
===========

What was run
------------

Run ``release 2.3``: ``make release`` in a fresh clone of commit ``8692a0c`` (tagged ``v2.3``) with an empty build
folder, at 8 threads, 175 minutes. It rebuilt release 1.0, ECO 1, the 1.2 GHz grade, the low-power build, the compact
derivative and ECO 2 from the RTL to GDS, ran the whole sign-off on the six configurations with the release bars,
and ran the project's own checks on the six layouts. Beside it, ``.ci/run`` ran in another fresh clone of
``8692a0c`` with an empty ``HOME``.

This run is also ECO 2's clean-checkout sign-off. Its record was written before, by the sign-off run ``eco2
sign-off`` in the working checkout on the same scripts, and this run compares every figure with it. No separate
clean-checkout ``make signoff`` without the release bars was run.

Result
------

::

    SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco2: 32 passed; not applicable: antenna, levels

Every record compared and unchanged (17 of 17 figures for the first four, 18 of 18 for the compact derivative and
for ECO 2), ``frozen`` passed on every level that has one (ECO 2: 15 of 15, ports, pins, pin order, outline, base
layers and V4 to M9), ECO 2's goals 9 of 9 (cells added, removed, resized and moved 0, nets rerouted 14), its planted
faults 3 of 3, ``rebuilt`` passed on all six (ECO 2: 12 of 12, its abstract equal to the compact derivative's), and
every project check passed, ECO 2's spare check (7 used, 49 free spare flops), its wiring check (44,274 nets keep
every wire) and both checks' failing cases among them. ``make`` ended without an error.

The final DEFs, byte for byte the same as in the working checkout and, for the five released levels, as in run
``release 2.2``:

====================  ==================================================================
level                 sha256 of the final DEF
====================  ==================================================================
release 1.0           ``295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf``
ECO 1                 ``78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5``
1.2 GHz grade         ``8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655``
low-power build       ``447c50bdb90ab7b598166626d520f3a71c0f79c6c6dd04c703562b8318037939``
compact derivative    ``d5fff4a9d2e9a6822e520a6601e8371764b6f2d62440fcd440436c0d881267e8``
ECO 2                 ``81b8b17570ace2e291386c8435c979da17efa7ff60d93b432d9ce17003ea5432``
====================  ==================================================================

ECO 2's figures equal those of run ``eco2 sign-off``: die 18,830 um2, cell area 6,207.5 um2, wire 250,664 um,
33.733 mW, 11.91 mW in the standard cells, setup +28.0 ps, hold +10.3 ps, insertion 278.3 ps, skew 47.7 ps, chains
979 to 981 flops.

CI beside the release run: 34 passed, 0 failed, in 20.5 minutes. The same ``.ci/run`` in a fresh clone of
``ff00318`` (documents only after ``8692a0c``), with nothing else running: 34 passed, 0 failed, in 22.2 minutes, over
the 20 minutes that CI may take. Commit ``e942f7e`` then ran ECO 2's bench alone in CI, in place of its bench,
coverage and mutants and its four-state check, which ``make signoff`` and so this release run still run; it changes
no step of ``make release``. ``.ci/run`` in a fresh clone of ``e942f7e`` with nothing else running: 33 passed, 0
failed, in 18.3 minutes.

What was not checked
--------------------

The DRC deck samples windows of each die a run, as in every sign-off. The lock check ran, since the clone sits beside
the locked files.
