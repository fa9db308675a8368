Low-power layouts: first gates, all gates, and the macro branch
===============================================================

Three layouts of the low-power build decided its gates and its clock tree. Each was built by the build's make rules
(``make lp-gds``, 8 threads, about 1.5 minutes from synthesis to GDS) and judged by the sign-off command's ``power``,
``slack`` and ``electrical`` checks alone (``signoff run signoff/hayward_bru_lp.toml --only power,slack,electrical``,
``crossings`` too for the last), and the last two also by ``make lp-checks``.

``low-power first layout``
   The patch's first part: the eight macro gates, the 36 parameter-table entries, the 16 output FIFO entries and the
   weight word (61 new gates). Built in a scratch folder before the requantizer, write-back and fetch gates were
   added (commit ``e697995`` holds the whole patch), with the first version of the macro branch below. The project's
   clock check was not run on it.
``low-power second layout``
   The whole patch (76 new gates, 81 in all), commit ``e697995``, with the same macro branch.
``low-power layout``
   The whole patch with the macro branch mended, commit ``f4aad05``. Its views, hand-off tables and pictures are
   committed from it (``2e2d7f4``).

Results
-------

.. list-table:: Release 1.1 against the three layouts (power at TT on the whole workload run, timing at SS unless noted)
   :header-rows: 1

   * - figure
     - release 1.1
     - first layout
     - second layout
     - layout
   * - ``power_mw``
     - 58.937
     - 36.490
     - 33.973
     - 33.860
   * - ``macro_power_mw`` (estimate)
     - 40.482
     - 21.832
     - 21.827
     - 21.828
   * - standard cells (target 16.6)
     - 18.455
     - 14.659
     - 12.146
     - 12.032
   * - ``clock_power_mw``
     - 3.512
     - 2.587
     - 2.033
     - 2.024
   * - ``sequential_power_mw``
     - 10.569
     - 7.584
     - 5.731
     - 5.721
   * - ``combinational_power_mw``
     - 4.374
     - 4.488
     - 4.381
     - 4.287
   * - setup, func (ps)
     - +31.8
     - +30.8
     - +44.4
     - +23.9
   * - hold, func SS / FF (ps)
     - +24.2 / +8.6
     - +27.0 / +10.2
     - +29.8 / +10.7
     - +30.8 / +10.4
   * - setup, shift (ps)
     - +822.7
     - +808.2
     - +821.2
     - +819.6
   * - clock insertion / skew (ps)
     - 254.4 / 32.6
     - not run
     - 309.2 / 70.9
     - 274.3 / 37.2

Every layout passed ``slack`` and ``electrical``, and the last one ``crossings`` too. The first part of the patch took
18.7 mW off the macros' model and 3.8 mW off the standard cells; the requantizer, write-back and fetch gates took
2.5 mW more, 1.38 mW of it in the requantizer, whose later stages had loaded on every cycle. The standard cells end
34.8% below release 1.1, against the target of 10%.

The macro branch
----------------

On the second layout the project's clock check read 309.2 ps of insertion and 70.9 ps of skew, with ``u_wmem0``'s
clock pin the latest sink, against registers from 238.3 ps to 258.3 ps at their 99th percentile. The macro pins lay between 252.9 and
309.2 ps. Tracing ``u_wmem0``'s branch at SS showed why:

.. code-block:: text

   u_wmem0: gate CLK 190.7  GCLK 217.4 | pin 309.2 slew 48.9
      gclk load wire5654 BUFx4_ASAP7_75t_R out 259.2

The tree script had put each macro's gate at the nearest leaf buffer and its BUFx8 half way to the macro, so the
gate of drive 1 drove that half of the wire. The gate's output net was a signal net as synthesis wrote it, and the
repair after the tree buffered it as a signal with an RVT BUFx4 (``wire5654``), 42 ps more on the branch. The fix
(commit ``f4aad05``) places the gate beside the macro's BUFx8, so that the tree buffer above the leaf drives the long
wire, and marks the gate's output net as a clock net. On the layout the macro pins lie between 258.9 and 274.3 ps,
the registers from 237.1 ps to 258.8 ps at their 99th percentile, and the skew is 37.2 ps. The same move costs setup on the paths into the
macros, which now have their clock earlier; the worst path of the layout is the requantizer's product
(``lanes[2].scale_r1`` to ``low_q``, +23.9 ps), whose stages sit behind two of the new gates.

Power recovery
--------------

The flow's repair was asked to give the slack left after global route to power (``repair_timing -recover_power 100``
on the second layout's global-route database, in a session of its own). It resized no cell: the design area went
from 12,675 to 12,672 um2, and it rebuilt 133 cones of logic for no gain. A higher threshold voltage can't pay here
either: of the 1.09 mW of leakage at TT, 1.03 mW is the eight macros' (129 uW each), so the standard cells leak about
0.06 mW. The build therefore keeps the flow's repair as it is, and no recovery step was added.

Clock gates
-----------

The 73 register-bank gates (36 parameter-table entries, 16 FIFO entries, the weight word, 6 requantizer stages, 3
write-back and 6 fetch banks, and release 1.0's four MAC column gates and the blender's) stand in a block at the
trunk's end, where each gate cuts its whole branch; the tree builder reported the gates 156.2 ps ahead of the last
register (``CTS-0927``). The eight macro gates stand beside their macros (``doc/images/clock_tree_lp.png``).
Clock-tree power fell from 3.50 mW in release 1.1's buffers to 1.98 mW.

Not checked here
----------------

The whole sign-off command, with ``ir``, ``drc``, ``lvs``, ``frozen`` and the bench on the netlists, ran on the layout
in run ``full sign-off 2.1``.
