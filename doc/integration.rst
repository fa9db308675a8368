Hayward-BRU integration notes
=============================

These notes are for the ISP top level that instantiates the hardened block. The ports, registers and arithmetic are in
the Hayward-BRU interface document, and the structure and budgets in the plan.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views/``.

================================  =========================================================================
view                              contents
================================  =========================================================================
``hayward_bru.gds``               merged layout with the standard cells and the SRAM abstracts
``hayward_bru.lef``               abstract for the top-level floorplan and router
``hayward_bru_{ss,tt,ff}.lib``    timing models, each written with one corner loaded
``hayward_bru.v``                 final netlist with scan inserted
``hayward_bru.spef``              parasitics extracted from the final layout
``hayward_bru.sdc``               functional-mode constraints with the port budgets
``hayward_bru_slices.csv``        the site of every register that the slice placement script fixed
================================  =========================================================================

Placement at the top
--------------------

* Both input streams enter on the west edge, the guide stream above the layer stream. The output stream leaves on the
  east edge, lower part. The ring and scan pins are on the south edge. The north edge has no pins.
* ``clk`` and ``rst_n`` are at the southwest corner, at the ISP's clock tap. The block's own tree starts there.
* Signals use M1 to M7 only. M8 and M9 inside the outline carry the SoC grid, and the block's supply pins are on M9.
  The block's M8 and M9 straps are 1.6 um wide at a 20 um pitch, which the requirements leave open, so the top level
  must confirm that pitch.

Clocks and resets
-----------------

* ``clk`` runs at 1.1 GHz and ``ring_clk`` at 200 MHz, asynchronous to each other. Both must run during either reset.
* ``rst_n`` must stay low for at least 32 ``clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least
  4 ``ring_clk`` cycles. Either may be applied alone.
* In scan shift both clocks run at 100 MHz with ``scan_en`` high.

Software sequence
-----------------

1. After ``rst_n``, ``CTRL.ENABLE`` is low and no stream accepts a tile.
2. Load the weights (command ``0x1``) and the 36 parameter entries (command ``0x2``) over the ring.
3. Start the guide and layer sources at the same tile, then write ``CTRL.ENABLE`` = 1 (command ``0x3``).
4. To reload weights between tiles, write ``ENABLE`` = 0, wait until ``STATUS.BUSY`` reads 0, load, and set ``ENABLE``
   again. A load with ``ENABLE`` high changes the tile that is running from an unknown point on.
5. After ``STATUS.HALTED`` (a missing ``tlast``) or a core reset, every held tile is gone. Restart both sources at
   the same tile, clear the flags with ``CTRL.CLEAR`` and set ``ENABLE``.

Source behaviour
----------------

The guide stream must run ahead of the layer stream. For the period of 32,768 cycles a tile, guide tile ``n+1`` must be
complete within 10,000 cycles of the first beat of layer tile ``n``. Sources that send each tile's guide and layer data
in lockstep get one tile in 37,720 cycles (the bench's ``test=lockstep`` run), which misses the period of 32,768. With
independent sources the bench measures 21,057 cycles a tile (``test=workload``). The ring block identifier of this
block is ``0xB``.
