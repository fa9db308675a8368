Grade starting gap: release 1.0 and 1.1 timed at 833 ps
======================================================

Before any change for the 1.2 GHz grade, the routed layouts of release 1.0 and of ECO 1 (release 1.1) were timed
under the grade's functional constraints (``constraints/hayward_bru_1g2_func.sdc``: 833 ps, release 1.0's port
budgets, crossings at 0.833 ns). The layouts and parasitics are those of run ``release 1.1`` (a clean checkout of
``bd2aaea``): its final databases and the SS and FF SPEF files that sign-off extracted from them. Each corner was
timed in a session of its own of the layout tool (``PNR`` in ``tools/tools.mk``) by ``flow/path_classes.tcl``, which sorts every endpoint into a path class by its
registers' RTL names:

.. code-block:: text

   CLASS_CORNER=ss CLASS_DB=.../flow/6_final.odb CLASS_SPEF=.../parasitics/SS.spef \
     CLASS_SDC=constraints/hayward_bru_1g2_func.sdc CLASS_SLACK=5000 $(PNR) -log ... flow/path_classes.tcl

The same script at 909 ps gives release 1.0's signed-off figures (the functional SDC's setup +31.8 ps is 76 ps above
the -44.3 ps here, which is the period's change), so the classes below are sign-off's paths.

Result
------

.. list-table:: Worst slack by path class at 833 ps, release 1.0's layout (ps)
   :header-rows: 1

   * - path class
     - setup SS
     - failing endpoints
     - TNS
     - hold FF
   * - MAC pair adder (``product_q`` to ``pair_q``)
     - -44.3
     - 18
     - -525.3
     - +13.7
   * - blend lanes
     - -41.5
     - 40
     - -611.8
     - +8.6
   * - requantizer product (``scale_r1`` to ``low_q``, ``high_q``)
     - -39.0
     - 34
     - -502.1
     - +12.2
   * - MAC products (``weight_q``, ``activation_q`` to ``product_q``)
     - -38.4
     - 32
     - -619.0
     - +12.6
   * - interpolation
     - -31.6
     - 22
     - -313.4
     - +12.0
   * - accumulator input (``tree_q`` to ``accumulator_q``)
     - +35.4
     - 0
     -
     - +23.7
   * - ports
     - +44.9
     - 0
     -
     - +15.1
   * - MAC adder tree (``pair_q`` to ``tree_q``)
     - +53.3
     - 0
     -
     - +15.0
   * - accumulator loop (``accumulator_q`` to itself)
     - +65.2
     - 0
     -
     - +17.5
   * - SRAM write (into a macro pin)
     - +204.5
     - 0
     -
     - +36.3
   * - crossings (``set_max_delay`` 0.833 ns)
     - +247.2
     - 0
     -
     - no hold check
   * - SRAM read (from a macro pin)
     - +449.5
     - 0
     -
     - not listed
   * - other registers
     - +40.1
     - 0
     -
     - +10.8

.. code-block:: text

   ss setup wns -44.3 ps
   ss setup tns -2571.7 ps
   ss setup failing 146
   ss hold wns 24.3 ps
   ff hold wns 8.6 ps
   ff setup wns 203.7 ps

By unit the 146 failing endpoints are 50 in ``u_network.u_mac_array``, 40 in the blender's lanes, 34 in
``u_network.u_requant`` and 22 in ``u_blender.u_interp``. Shift mode under the grade's shift constraints (the resets'
bound now 0.833 ns) has +746.6 ps of setup at SS and +24.3 ps of hold.

ECO 1's layout gives the same figures in every class but the ports: its start-of-tile register takes ``out_tready``,
and the port class's worst setup is +30.8 ps there against +44.9 ps in release 1.0. The output FIFO's paths to the
east pins do not fail at 833 ps.

Reading
-------

* Every failing endpoint is a register-to-register datapath path, and the worst is 44.3 ps short, about 5% of the
  path. No port, SRAM, crossing or accumulator-loop path fails, so the port budgets and the crossing bound of the
  plan's grade section hold on release 1.0's placement.
* The five classes are the long arithmetic of the plan's budget: the 8x8 products and the pair adders of the MAC
  columns, the requantizer's 25x16 product, the blend products and the interpolation. They were mapped for 909 ps
  and repaired only to +10 ps at 909 ps, so the first lever is synthesis at 833 ps, then SLVT on these classes.
* Hold at FF is +8.6 ps. Faster cells on the failing classes will shorten their short paths too, so the grade keeps
  the flow's 10 ps hold margin.
