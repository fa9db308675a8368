ECO 2 layouts
=============

What was run
------------

The ECO stage (``make eco2``) was run on the compact derivative's routed database, rebuilt from unchanged scripts
(final DEF ``d5fff4a9...``), with the ECO's synthesized netlist from ``make eco2-synth``. Each run takes about 15 s,
so the trials below were whole runs of the stage, judged by the router's rule check over the die, the wiring check
and ``signoff run ... --only frozen,equiv,structure,timing`` (run ``eco2 trial``), before the whole sign-off.

Island
------

The plan's first choice was islands 9 and 18, 12 to 13 um from the output pins. The probe of the routed database
found the output FIFO's control registers at x = 121 to 125 um, 30 um west of those islands, and the nearest net of
the core reset 30 um from them. Island 7 (121.4, 4.3 um) lies among them: ``taken`` 1.1 um away, ``run`` 0.4 um,
``last`` 3.0 um, ``valid`` 0.2 um and a free-running leaf 5.8 um (lengths of the new wire from run ``eco2 trial``).
One island holds the whole cone (two NAND2, two inverters, the OAI22, the AOI22 and the flop), and only the port
bit's new net crosses to the driver at x = 156.4 um (37.1 um of new wire).

Taps
----

The first routing step joined each tapped net at its pin nearest the new pin, with the net's other pins taken off
and its wiring held as its own fixed shapes. The ``run`` tap landed on pin B of an AND3 (``_35055_``) between two
other pins' vias, and the router left an end-of-line spacing fault on M2 against ``_08752_`` after 36 rounds. Two
other pins of the same net (``_35079_/A``, ``_35075_/Y``) routed clean but 7 to 9 um away. The step now lays a pin
shape on a piece of the tapped net's own M2 to M4 wire (0.4 um along it, nearest the new pin) and routes to that:
``run`` then took 0.35 um of new wire onto its M3 wire passing the island, and every tap routed without a fault of
its own. The faults that the scratch session still reports are of its own making (the tapped nets' old pins, taken
off there, against their wiring) and do not exist in the final layout, whose rule check over the die is clean.

Splice
------

The first spliced layout passed the router's rule check with 0 faults, and its wiring check found 7 overlaps: the
router had drawn wire pieces along the access pieces of the old wires. The splice now drops new pieces that lie on
an old wire of the same net, layer and track, and cuts those that run partly along one (7 pieces): 0 overlaps.

The first final step read the spliced DEF back into a new database. Its abstract listed the pins in another order
(the DEF writer puts the supply pins first), the DEF carries no ``dont_touch``, and the clock check on its views read
283.4 ps of insertion and 49.4 ps of skew against the compact derivative's 278.3 and 47.7 ps, with a SPEF of 47.6 MB
against 40.6 MB: the database read from a DEF is extracted differently. The final step now encodes the new wiring
into the patched database itself, and every untouched net stays as the start database has it: the abstract is equal
byte for byte, ``dont_touch`` stays on the free spares, and the clock check reads 278.3 and 47.7 ps again. The DEF
that this step writes is the same as before, byte for byte, so the trial's sign-off figures stand.

The reader's review (``doc/design_review.rst``, Y2) asked for the layers of the removed wiring: the island's tie net
gave up M2 to M4 and V1 to V3, and the port bit's old tie net M2 and V1. The stage now stops if a removed wire lies
above M4, and a check of the final DEF against the start's (``make eco2-check-wiring``) proves that every other net
keeps every statement of its wiring.

Result of run ``eco2 trial``
----------------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed

cells_added, _removed, _resized and _moved 0, nets_rerouted 14 (13 that gained or took wiring and the port bit's old
tie net, which lost its wire). The mask table: M2, V1, V2, M3, V3 and M4 changed, M1 and V4 to M9 the same.

Not run here
------------

No trial moved the register to another island or used the island's buffer for hold, since every new path met its
targets on the first layout. The router's rule check covers the whole die; the sign-off DRC samples windows, and
whether its windows covered the changed nets is in ``33_eco2_signoff.rst``.
