Release 2.2
===========

What was run
------------

Run ``release 2.2``: ``make release`` in a fresh clone of commit ``4ad18f3`` (tagged ``v2.2``) with an empty build
folder, at 8 threads, 113 minutes. It rebuilt release 1.0, ECO 1, the 1.2 GHz grade, the low-power build and the
compact derivative from the RTL to GDS, ran the whole sign-off on the five configurations with the release bars, and
ran the project's own checks on the five layouts. Beside it, ``.ci/run`` ran in another fresh clone of ``4ad18f3``
with an empty ``HOME``.

This run is also the derivative's clean-checkout sign-off. Its record was written before, by the sign-off run
``compact layout`` in the working checkout on the same scripts, and this run compares every figure with it. No
separate clean-checkout ``make signoff`` without the release bars was run.

Result
------

::

    SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_compact: 31 passed; not applicable: antenna, levels, faults

Every record compared and unchanged (17 of 17 figures for the first four, 18 of 18 for the derivative), ``frozen``
passed on the ECO, the grade, the build and the derivative, ``rebuilt`` passed on all five (8 or 9 of each), and
every project check passed, the build's standard-cell power check (12.032 against 16.6 mW) and the derivative's pin
check (0 faults) and spare check (50 islands, 0.98%, 12.14 um at most) among them. ``make`` exited 0.

The final DEFs, byte for byte the same as in the working checkout and, for the four released levels, as in run
``release 2.1``:

====================  ==================================================================
level                 sha256 of the final DEF
====================  ==================================================================
release 1.0           ``295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf``
ECO 1                 ``78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5``
1.2 GHz grade         ``8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655``
low-power build       ``447c50bdb90ab7b598166626d520f3a71c0f79c6c6dd04c703562b8318037939``
compact derivative    ``d5fff4a9d2e9a6822e520a6601e8371764b6f2d62440fcd440436c0d881267e8``
====================  ==================================================================

The derivative's figures equal those of run ``compact layout``: die 18,830 um2, cell area 6,207.5 um2, 33.731 mW,
11.908 mW in the standard cells, setup +28.0 ps, hold +10.3 ps, insertion 278.3 ps, skew 47.7 ps, clock-path slew
61.0 ps at SS, SLVT 10.1%.

CI beside the release run: 30 passed, 0 failed, in 13.2 minutes. The same log begins with the lines of an earlier
start in that folder, launched without the machine's environment variables, whose shell was stopped and whose clone
was removed and cloned again. Its make went on and failed every step (0 passed, 30 failed) into the same log while the
counted run began; the counted run's lines are those from its own first step on.

The same ``.ci/run`` in a fresh clone of ``c80950d``, the commit that carries this record, with nothing else
running: 30 passed, 0 failed, in 13.7 minutes.

What was not checked
--------------------

The DRC deck samples windows of each die a run, as in every sign-off. The lock check ran, since the clone sits beside
the locked files.
