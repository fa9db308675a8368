Clock trunk: the wide rule on every span
========================================

The routed DEF of run ``r2`` showed the trunk's rule on two nets only: the port net ``clk`` and the trunk's end,
which fans out to the tree's first buffers and the clock gates. The three spans between the trunk buffers had no
rule. Two faults were behind it:

- ``insert_buffer -net`` puts the new buffer between the net's driver and its loads, so the net that keeps the
  loads is always the trunk's end, and the span of a new buffer is its input net. The script took output nets.
- ``clock_tree_synthesis -apply_ndr none`` clears the rules of the clock nets that it visits, the held trunk
  included.

A first repair (run ``r4``) kept inserting on the port net, which put each new buffer next to the port and
reversed the chain: the trunk crossed the core twice and setup failed.

.. code-block:: text

   r4:  - clk ( PIN clk ) ( clk_trunk_42253 A )            buffer 4 first, at the centroid
        clk: M6 76.6 um, M7 57.1 um
        worst slack max -8.42   tns max -1223.72   clock_insertion_ps 305.5

Fix (run ``r5``): each buffer is inserted on the net that holds the loads, its input net is recorded as a span, and
the rule is given after the tree is built.

.. list-table::
   :header-rows: 1

   * - run
     - spans with the rule
     - insertion, skew (SS, extracted)
     - setup WNS / TNS (SS)
     - hold WNS
   * - r2
     - port net and trunk end
     - 254.4 ps, 32.2 ps
     - +16.9 ps / 0
     - +7.9 ps
   * - r4
     - four spans, chain reversed
     - 305.5 ps, 33.5 ps
     - -8.4 ps / -1,223.7 ps
     - +6.0 ps
   * - r5
     - four spans, in order
     - 250.4 ps, 35.0 ps
     - +25.7 ps / 0
     - +5.6 ps

The trunk wires of ``r5`` lie on M6 (east from the pin) and M7 (north to the centroid), with only via stacks
below M6 at the buffer pins.
