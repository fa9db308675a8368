Runs
====

One row a run that reached a stage and decided something. Figures are at SS in functional mode unless the record
says otherwise. WNS and TNS are in ps, hold is the worst hold slack in ps, overflow is global-route overflow in
tracks, DRC counts the router's markers, and area is standard-cell area in um2 with taps aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - ``9d7c9c4``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,107.6
     - ``01_first_synthesis.rst``
   * - first floorplan
     - ``18cac5a``
     - placement
     - -22.1
     - -73.1
     - not run
     - 32
     - not run
     - n/a
     - ``02_first_floorplan.rst``
   * - first placement
     - ``b67fabb``
     - placement
     - -12.7
     - -34.0
     - not run
     - 31
     - not run
     - 6,015.5
     - ``04_first_placement.rst``
   * - macro grid
     - ``cb59f0d``
     - placement
     - n/a
     - n/a
     - not run
     - 31
     - not run
     - n/a
     - ``05_macro_grid.rst``
   * - MAC channel
     - ``183e726``
     - placement
     - 0.0
     - 0
     - not run
     - 10
     - not run
     - n/a
     - ``06_mac_channel.rst``
   * - hold room at the macros
     - ``5533412``
     - placement
     - 0.0
     - 0
     - not run
     - 17
     - not run
     - n/a
     - ``07_hold_room.rst``
   * - back end r1
     - ``5ec1589``
     - GDS
     - +35.5 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 6,182
     - ``10_hold_buffer_slew.rst``
   * - back end r2
     - ``5ec1589``
     - GDS
     - +26.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 6,379
     - ``11_first_routed_signoff.rst``
   * - back end r4
     - ``a6458c5``
     - GDS
     - -8.4
     - -1,223.7
     - +6.0
     - 0
     - 0
     - 6,346
     - ``08_clock_trunk_spans.rst``
   * - back end r5
     - ``6bf48ec``
     - GDS
     - +39.4 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 6,341
     - ``12_routed_signoff_r5.rst``
   * - full sign-off 1
     - ``ed077ed``
     - sign-off
     - +39.4
     - 0
     - +7.2
     - 0
     - 0
     - 6,257.5
     - ``13_full_signoff_1.rst``
   * - full sign-off 2
     - ``e365096``
     - sign-off, SIGNOFF PASS
     - +39.4
     - 0
     - +7.2
     - 0
     - 0
     - 6,257.5
     - ``14_full_signoff_2.rst``
   * - clean checkout
     - ``c37b847``
     - sign-off, SIGNOFF PASS
     - +39.4
     - 0
     - +7.2
     - 0
     - 0
     - 6,257.5
     - ``15_clean_checkout_signoff.rst``
   * - limits and views
     - ``f3b21c0``
     - sign-off, SIGNOFF FAIL (crossings, record)
     - +31.9
     - 0
     - +5.0
     - 0
     - 0
     - 6,448.9
     - ``16_closing_signoff.rst``
   * - stitch fix, timing only
     - ``dc4108c``
     - sign-off timing, FAIL (hold at FF)
     - +27.7
     - 0
     - -0.2
     - 0
     - 0
     - n/a
     - ``16_closing_signoff.rst``
   * - full sign-off 3
     - ``cd6002b``
     - sign-off, SIGNOFF PASS
     - +31.8
     - 0
     - +8.6
     - 0
     - 0
     - 6,470.1
     - ``16_closing_signoff.rst``
   * - release 1.0
     - ``92671ba``
     - clean checkout, sign-off with release bars, SIGNOFF PASS
     - +31.8
     - 0
     - +8.6
     - 0
     - 0
     - 6,470.1
     - ``17_release_1_0.rst``
   * - ECO 1 layout
     - ``98b262f``
     - ECO stage and sign-off without the bench groups, PASS but ``goals`` (no bench figure)
     - +31.8
     - 0
     - +8.6
     - not reported
     - 0
     - 6,471.2
     - ``18_eco1.rst``
   * - full sign-off ECO 1
     - ``d110f37``
     - clean checkout, ``make signoff`` of release 1.0 and ECO 1, both SIGNOFF PASS
     - +31.8
     - 0
     - +8.6
     - not reported
     - 0
     - 6,471.2
     - ``18_eco1.rst``
   * - release 1.1
     - ``bd2aaea``
     - clean checkout, ``make release`` of release 1.0 and ECO 1, both SIGNOFF PASS under the release bars
     - +31.8
     - 0
     - +8.6
     - not reported
     - 0
     - 6,471.2
     - ``19_release_1_1.rst``
   * - grade starting gap
     - ``bd2aaea``
     - release 1.0's and 1.1's routed layouts timed under the grade's constraints at 833 ps, FAIL (setup at SS)
     - -44.3
     - -2,571.7
     - +8.6
     - not re-run
     - not re-run
     - 6,470.1
     - ``20_grade_gap.rst``
   * - grade first layout
     - ``2981633``
     - the grade's first layout to GDS and the whole sign-off, FAIL (``record`` only: no recorded figures yet)
     - +27.1
     - 0
     - +9.9
     - 0 (14 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,679.0
     - ``21_grade_first_layout.rst``
   * - grade mutants
     - ``8b6570d``
     - bench, coverage and mutants of the grade with the extra run, PASS (control mutants 20 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``21_grade_first_layout.rst``
   * - full sign-off 2.0
     - ``8fb57d5``
     - clean checkout, ``make signoff`` of release 1.0, ECO 1 and the grade, all three SIGNOFF PASS, grade record
       written
     - +27.1
     - 0
     - +9.9
     - 0 (14 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,679.0
     - ``22_full_signoff_2_0.rst``
   * - release 2.0
     - ``d646ab1``
     - clean checkout, ``make release`` of release 1.0, ECO 1 and the grade, all three SIGNOFF PASS under the release
       bars, every record compared and unchanged
     - +27.1
     - 0
     - +9.9
     - 0 (14 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,679.0
     - ``23_release_2_0.rst``
   * - low-power starting point
     - ``d5718ad``
     - sign-off power check on release 1.1's final layout
     - +31.8
     - 0
     - +8.6
     - 0
     - 0
     - 6,471.2
     - ``24_lp_starting_point.rst``
   * - low-power first layout
     - patch's first part, before ``e697995``
     - GDS, sign-off ``power``, ``slack``, ``electrical``
     - +30.8
     - 0
     - +10.2
     - not read
     - 0
     - not read
     - ``25_lp_layouts.rst``
   * - low-power second layout
     - ``e697995``
     - GDS, sign-off ``power``, ``slack``, ``electrical``; project checks (skew 70.9 ps)
     - +44.4
     - 0
     - +10.7
     - not read
     - not read
     - not read
     - ``25_lp_layouts.rst``
   * - low-power layout
     - ``f4aad05``
     - GDS, sign-off ``power``, ``slack``, ``electrical``, ``crossings``; project checks
     - +23.9
     - 0
     - +10.4
     - 0 (17 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,237.8
     - ``25_lp_layouts.rst``
   * - full sign-off 2.1
     - ``2e2d7f4``
     - the build's sign-off with ``--record``, SIGNOFF PASS; ``make signoff`` from a clean checkout, all four levels
     - +23.9
     - 0
     - +10.4
     - 0 (17 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,237.8
     - ``26_full_signoff_2_1.rst``
   * - release 2.1
     - ``c17766a``
     - clean checkout, ``make release`` of release 1.0, ECO 1, the grade and the low-power build, all four SIGNOFF PASS under the release bars, every record compared and unchanged
     - +23.9
     - 0
     - +10.4
     - 0 (17 gcell edges at one track over the adjusted capacity, with free tracks)
     - 0
     - 6,237.8
     - ``27_release_2_1.rst``
   * - compact first floorplan
     - ``d30e18e``
     - placement with global route; slice script, band density, picture
     - -12.5 (placement)
     - -24.8 (placement)
     - n/a
     - 15 (3 at most on an edge), all in the MAC read-data band
     - n/a
     - n/a
     - ``28_compact_floorplan.rst``
   * - compact first layout
     - ``d30e18e``
     - GDS, whole sign-off without views or record (29 passed, ``rebuilt`` and ``record`` failed)
     - +25.1
     - 0
     - +9.7
     - n/a
     - 0
     - 6,160.0
     - ``28_compact_floorplan.rst``
   * - compact layouts
     - ``712eb64``
     - routed layouts with branch stitching, spare islands and the SRAM gates' feed; project checks
     - +19.0 (global route)
     - 0
     - +10.9 (global route)
     - n/a
     - 0
     - n/a
     - ``29_compact_layouts.rst``
   * - compact layout
     - ``4335e72``
     - GDS, whole sign-off with its record written, SIGNOFF PASS; project checks
     - +28.0
     - 0
     - +10.3
     - 57 first pass (3 at most), 18 gcell edges at one track after repair, with free tracks
     - 0
     - 6,207.5
     - ``30_compact_signoff.rst``
   * - release 2.2
     - ``4ad18f3``
     - clean checkout, ``make release`` of release 1.0, ECO 1, the grade, the low-power build and the compact derivative, all five SIGNOFF PASS under the release bars, every record compared and unchanged
     - +28.0
     - 0
     - +10.3
     - 57 first pass, 18 gcell edges at one track after repair, with free tracks
     - 0
     - 6,207.5
     - ``31_release_2_2.rst``
   * - eco2 trial
     - ``a267db0``
     - ECO 2's metal-only stage on the compact derivative's routed layout; ``--only frozen,equiv,structure,timing`` passed; decided island 7, the pin shape on the tapped net's own wire, the splice's cut of pieces along old wires and the final step's encoding into the patched database
     - +28.0
     - 0
     - +10.3
     - n/a (no global route)
     - 0 (whole die)
     - 6,207.5
     - ``32_eco2_layouts.rst``
   * - eco2 sign-off
     - ``be76b68``
     - ECO 2's whole sign-off with its record written, SIGNOFF PASS (31 passed), and the project's checks on its layout
     - +28.0
     - 0
     - +10.3
     - n/a (no global route)
     - 0 (whole die)
     - 6,207.5
     - ``33_eco2_signoff.rst``
   * - release 2.3
     - ``8692a0c``
     - clean checkout, ``make release`` of release 1.0, ECO 1, the grade, the low-power build, the compact derivative and ECO 2, all six SIGNOFF PASS under the release bars, every record compared and unchanged
     - +28.0
     - 0
     - +10.3
     - 57 first pass, 18 gcell edges at one track after repair (the compact derivative's); none for ECO 2
     - 0
     - 6,207.5
     - ``34_release_2_3.rst``
   * - wbank first floorplan
     - ``0d3f287``
     - placement with global route; slice script, band densities, picture, output FIFO fence
     - -13.2 (placement)
     - -22.5 (placement)
     - n/a
     - 2 after repair (3,570 first pass), against 12 for release 2.1
     - n/a
     - n/a
     - ``35_wbank_floorplan.rst``
   * - wbank first layout
     - before ``0d3f287`` (RTL without the ``STATUS1`` hold)
     - routed; ``signoff --only slack,electrical``: hold failed in shift on two new configuration registers
     - +34.6
     - 0
     - -58.1 (shift, FF)
     - n/a
     - 0
     - n/a
     - ``36_wbank_layouts.rst``
   * - wbank second layout
     - ``0d3f287``
     - routed; ``signoff --only slack,electrical,clocks`` passed, then a whole sign-off (31 passed); the project's clock-path slew check failed (86.2 ps)
     - +24.0
     - 0
     - +10.5
     - 1 track after global route's repair
     - 0
     - 7,044.7
     - ``36_wbank_layouts.rst``
   * - wbank third layout
     - ``0e83c93``
     - routed; project clock checks: slew 57.7 ps at SS (second layout 86.2 ps on 9 pins), insertion 289.5, skew 43.0
     - +15.4 (flow)
     - 0
     - +10.8 (flow)
     - 1 track after global route's repair
     - 0
     - 6,952.9
     - ``36_wbank_layouts.rst``
   * - wbank sign-off
     - ``0e83c93``
     - clean checkout, sign-off command's figure checks with ``--record`` (15 passed, frozen 4 of 4); the rest in release 3.0
     - +31.0
     - 0
     - +10.8
     - 1 track after global route's repair
     - 0
     - 6,952.9
     - ``37_wbank_signoff.rst``
   * - release 3.0
     - ``cf38185``
     - clean checkout, ``make release`` of the seven levels, three side by side: all seven SIGNOFF PASS under the release bars, every record compared and unchanged
     - +31.0 (the two-bank derivative's)
     - 0
     - +10.8
     - 1 track after global route's repair (the two-bank derivative's)
     - 0
     - 6,952.9
     - ``38_release_3_0.rst``
   * - halt layouts
     - ``80b3a4e``
     - routed, all seven configurations; release 1.0's pins from its abstract, compact stitch and clock feed mended
     - +20.9 to +40.1 (flow)
     - 0
     - +5.7 to +10.4 (flow)
     - 0 to 74 tracks at global route's last report
     - 0
     - 6,143.3 to 6,944.2
     - ``39_halt_layouts.rst``
   * - halt sign-off
     - ``e8448ec``
     - sign-off command with ``--record`` in three parts a configuration (coverage, mutants, gate-level runs and faults left to the release)
     - +22.9 to +53.0
     - 0
     - +9.4 to +11.2
     - as above
     - 0
     - 6,143.3 to 6,944.2
     - ``40_halt_signoff.rst``
   * - release 3.1
     - ``9f9bd3c``, ``4944031``
     - clean checkout, ``make release`` of the seven levels, three side by side: five SIGNOFF PASS; the grade (killed by the out-of-memory handler) and the two-bank derivative (a fault patch without its first line) passed when run again in the same clone
     - +22.9 to +53.0
     - 0
     - +9.4 to +11.2
     - as ``halt layouts``
     - 0
     - 6,143.3 to 6,944.2
     - ``41_release_3_1.rst``
