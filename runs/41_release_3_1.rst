Release 3.1
===========

What was run
------------

Run ``release 3.1``: ``make release`` in a fresh clone of commit ``9f9bd3c`` with an empty build folder. It rebuilt the seven configurations from the RTL to GDS with their views at 8 threads, ran the whole sign-off
on them with the release bars, three side by side at 5 threads each, and ran the project's own checks on the seven
layouts, 150 minutes in all. The records were written by run ``halt sign-off``, and this run compares every
figure with them.

A first ``make release`` on commit ``ccd57b9`` failed the 1.2 GHz grade's bench: the framing run's restart word aimed
at the halt's edge searched only 8 ring_clk edges for a guide-ready edge, which at 833 ps (6.0024 clk cycles a ring
cycle) comes only about every 420 ring cycles::

    ERROR cycle 984360 ring 163994: no ring_clk edge put the beat without tlast on an edge with guide_tready high

Commit ``9f9bd3c`` lets the search run 1000 edges, and that run was stopped. Beside the second run it, a CI run and
the first run's last lanes shared the machine for a few minutes, and the kernel's out-of-memory handler killed the
second run's sign-off of the grade after its first six checks::

    make[2]: *** [Makefile:74: signoff-run-1g2] Killed

The same command, ``signoff run signoff/hayward_bru_1g2.toml -j 5 --release``, was then run again in the same clone
and build folder, beside the two-bank derivative's sign-off only, and its result is the grade's below.

The two-bank derivative's run failed one check::

    ERROR faults: word_sum_into_bank: tests/faults/wbank_word_carry.patch must say in its first lines that it is a
          deliberate test bug

That planted fault had lost its first line when it was carried onto the restart's RTL patch; the other three were
caught. Commit ``4944031`` restores the line and changes nothing else. The clone was brought to it, and
``signoff run signoff/hayward_bru_wbank.toml -j 12 --release`` was run again in the same build folder. The tag
``v3.1`` is set on ``4944031``.

Result
------

::

    SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hayward_bru_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults       (run again, 28 minutes)
    SIGNOFF PASS hayward_bru_wbank: 32 passed; not applicable: antenna, levels             (run again, 34 minutes)

Every record compared and unchanged (17 of 17 figures for release 1.0, release 1.1, the grade and the low-power
build, 18 of 18 for the compact derivative and release 2.3, 19 of 19 for the two-bank derivative), ``frozen`` 4 of 4 on
the six levels that have one, release 2.3's planted faults 3 of 3 and the two-bank derivative's 4 of 4, and every
project check passed on the seven layouts: clock, clock-path slew at every corner and mode, SLVT, slices, the scan
shift of all eight chains, the floorplan, the four-state runs, the low-power build's power check, the compact
derivative's pin and spare checks, release 2.3's and the two-bank derivative's spare checks, the two-bank
derivative's abstract pins, and each failing twin. ``make release`` itself ended with an error only for the two
sign-off runs above.

The seven final DEFs are byte for byte those of the working build that the record runs read (sha256 beginning
``04869a69`` release 1.0, ``4eb175f6`` release 1.1, ``a10c7630`` the grade, ``9ea8d52e`` the low-power build,
``532cd735`` the compact derivative, ``0193e0e5`` release 2.3, ``cf1dcf3b`` the two-bank derivative); synthesis and
layout at 8 threads in this run gave the same netlists and DEFs as at 4 and 5 threads in the working build.

Beside the second release run, ``.ci/run`` in a fresh clone of ``9f9bd3c`` with an empty ``HOME`` at the lowest
scheduling priority gave 51 passed, 0 failed, in 16.0 minutes; on ``13c7d54``, beside the record runs, 51 passed in
11.7 minutes.
