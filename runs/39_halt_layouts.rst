Halt and restart: layouts of the seven configurations
=====================================================

The halt's mend changes ``bru_config``, ``bru_out_fifo`` and ``bru_blender``, which every configuration builds
from, so each was synthesized and laid out again with ``make gds``, ``eco1-gds``, ``1g2-gds``, ``lp-gds``,
``compact-gds``, ``eco2-gds`` and ``wbank-gds`` at 4 to 6 threads, three side by side, each layout about two minutes.
Releases 1.1 and 2.3 are layouts of their own now (``doc/plan.rst``, section "Halt and restart in every
configuration"). Three passes decided something before the sign-off runs.

Release 1.0's pins moved
------------------------

The first pass rebuilt release 1.0 with its pins placed by rule, as at its first layout, and ``make release-views``
wrote an abstract with new pin places::

    -        RECT  0 87.36 0.084 87.384 ;
    +        RECT  0 87.072 0.084 87.096 ;
       END guide_tdata[0]

The SoC floorplan holds release 1.0's abstract, and every derivative in that outline copies its pins from it. Release
1.0's settings now copy the pins from the released abstract too (``pin_abstract``), the abstract was restored, and
release 1.0, release 1.1 and the 1.2 GHz grade, whose floorplans had read the written abstract, were laid out again.
Every abstract is now byte for byte as released.

The compact derivative's chains
-------------------------------

With the restart's clear in the netlist the compact derivative's stitch stage stopped::

    Error: scan_stitch.tcl, 232 no cuts of 7839 flops into 8 chains keep them within 1.0%

and a try at 2% stopped the same way. The ring_clk branches take no chain cut among their flops, and where the
serpentine met them first their run covered every cut that the 1% window allows. The stitch now moves them to the
nearest boundary between clk branches at which the cuts hold (boundary 28 in place of 25), and the chains are 979 to
980 flops. Release 2.3 and the two-bank derivative keep their first place and their chains.

Shift hold at the restart's flush
---------------------------------

The first sign-off timing of release 1.0, release 1.1 and the grade failed hold in shift only::

    fail hold/shift/FF: -0.028151 ns (at least 0), u_cfifo.entry[7][0]$_DFFE_PP_/QN to u_config.flush$_SDFF_PP0_/D;
         1 of 16551 endpoints miss, by 0.02815 ns in all

``u_config.flush`` now takes the restart word from the crossing FIFO's ``ring_clk`` entries. The shift constraints
already except the hold of every such D pin of the configuration, since a scan flop loads SI while ``scan_en`` is
high, so ``u_config.flush*/D`` joins that list in every configuration's shift constraints. No layout changed.

The compact derivative's clock-path slew
----------------------------------------

The project's clock-path slew check failed the compact derivative's first routed layout::

    clock_slew_func_ss_ps 78.3
    clock_slew_limit_ps 70
    clock_slew_over_limit 3
    worst clock pin u_wmem0.u_gate.u_icg/CLK

Its tree gave three feeds for the eight SRAM gates, so one feed took ``u_wmem1``'s, ``u_wmem0``'s and ``u_feat0``'s
gates across the MAC channel, the case that the two-bank derivative met in its second layout. The derivative's
settings now set ``macro_feed_buffer`` as the two-bank derivative's do: each gate stands by its macro and is driven
from its feed's driver through a buffer of its own. The slew is 55.5 ps at SS (55.1 ps in release 2.3, which shares
the settings), with insertion 260.1 ps and skew 36.2 ps. The figures of the two layouts in the table below are those
after this change.

Layouts
-------

Figures are the flow's own at its last stage (setup and hold at SS and FF from its own report, hold buffers from the
repair stages, overflow from global route's last report, DRC from the router). The sign-off figures are in run record
``halt sign-off``.

==================  ==========  =========  ============  ===============  ===========
configuration       setup (ps)  hold (ps)  hold buffers  overflow tracks  router DRC
==================  ==========  =========  ============  ===============  ===========
release 1.0         +25.6       +10.4      2,474         31               0
release 1.1         +34.3       +9.2       2,296         34               0
1.2 GHz grade       +15.8       +7.8       2,433         42               0
low-power build     +40.1       +8.9       5,196         38               0
compact derivative  +20.9       +5.7       3,281         66               0
release 2.3         +24.5       +10.1      3,093         41               0
two-bank            +20.7       +6.5       3,608         0                0
==================  ==========  =========  ============  ===============  ===========
