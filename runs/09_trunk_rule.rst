Routing: the clock trunk's wide rule
====================================

The trunk's rule was first written as twice the width and twice the spacing on M6 and M7
(``create_ndr -width {M6:M7 *2} -spacing {M6:M7 *2}``). The router kept the minimum width instead:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the
   rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths
   lacks theirs.
   [WARNING DRT-9919] 28.1 um of wire of 1 nets could not keep their non-default rule away from pins ...

The technology's width table for M6 and M7 is 0.032, 0.16, 0.288, 0.416 and 0.544 um, so 0.064 um is not a legal
width. The rule now asks for 0.16 um, the next legal width, and 0.072 um spacing, which the spacing table asks of
any wire wider than 0.032 um and which is more than twice the minimum.

.. list-table::
   :header-rows: 1

   * - rule
     - trunk wire written as taper
     - router violations
   * - 0.064 um, spacing 0.064 um
     - 29 um
     - 0
   * - 0.16 um, spacing 0.072 um
     - 0 um
     - 0

The trunk is therefore wider than the plan's double width. Its delay was not compared between the two rules.
