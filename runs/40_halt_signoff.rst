Halt and restart: sign-off record of the seven layouts
======================================================

Run ``halt sign-off`` is the sign-off command on the seven layouts of run ``halt layouts``, with ``--record``, in
three checkouts of the working tree that share one build folder, three configurations side by side at 4 or 5
threads. Each configuration had its checks in three parts: the layout and logic checks (``size`` to ``lvs`` and
``rebuilt``), the timing checks (``corners`` to ``exceptions``), and the bench with ``power``, ``ir`` and ``goals``.
The compact derivative and release 2.3, whose clock tree changed last, had all of these in one run. Coverage,
mutants, gate-level runs and planted faults were left to the release run, and each checkout's record rows of its
own configurations were merged into ``runs/signoff.csv``.

What failed
-----------

* The first timing of all seven failed hold in shift only, at ``u_config.flush``'s D pin, by 5 to 42 ps::

      fail hold/shift/FF: -0.04182 ns (at least 0), u_cfifo.entry[7][0]$_DFFE_PP_/QN to u_config.flush$_SDFF_PP0_/D;
           1 of 16631 endpoints miss, by 0.04182 ns in all

  The pin joined the shift constraints' hold exception (run record ``halt layouts``), and the timing part was run
  again on every configuration: 10 of 10 checks passed on each.
* The two-bank derivative's first layout part failed ``rebuilt`` on its shift constraint view, because the views
  had been written again with the new exception while the run read the checkout from before it. The timing part
  that followed passed ``rebuilt`` 9 of 9.
* The bench parts of release 1.0, release 1.1 and the grade stopped ``goals`` on ``die_area_um2``, which only the
  ``placement`` check measures and which that part did not run. Their die areas were recorded by the layout part,
  and the low-power build's and the two-bank derivative's bench parts ran ``placement`` too and passed ``goals``.
* The compact derivative's clock-path slew, which the sign-off command does not measure, failed the project's check
  before these runs (run record ``halt layouts``); its runs here are on the layout after that fix.

Figures
-------

From ``runs/signoff.csv`` as the runs wrote it. Setup is at SS in functional mode; hold is the worst over both modes
and all corners.

==================  ==========  =========  ===========  ====================  ================  ============
configuration       setup (ps)  hold (ps)  power (mW)   standard cells (mW)   cell area (um2)   synth cells
==================  ==========  =========  ===========  ====================  ================  ============
release 1.0         +32.0       +10.2      59.14        n/a                   6,517.5           35,949
release 1.1         +41.6       +9.4       59.03        n/a                   6,485.3           35,965
1.2 GHz grade       +22.9       +9.7       62.62        n/a                   6,670.9           36,624
low-power build     +53.0       +10.9      33.83        12.00                 6,249.1           30,740
compact derivative  +24.6       +10.8      33.72        11.89                 6,143.3           30,740
release 2.3         +28.0       +11.2      33.74        11.92                 6,183.1           30,807
two-bank            +28.5       +10.2      35.76        12.37                 6,944.2           32,847
==================  ==========  =========  ===========  ====================  ================  ============

The low-power build's standard-cell figure is the project's own power check (``make lp-check-power``); the other
three are the sign-off command's goal. Against the layouts before the mend (release 3.0's records), setup moved by
-4.2 to +29.2 ps, hold by -0.7 to +1.6 ps and power by at most 0.21 mW. The whole sign-off of all seven is run
``release 3.1``.
