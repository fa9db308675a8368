Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete
cases through it and kept only the faults they could show. A second reading of the plan later added R19 and R20. The
table keeps each failing case, its severity, the fix that the plan and the specification now carry, and the bench run
or flow run that covers it. Bench runs are named by their plusargs (``test=ring``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A guide source that sends tiles back to back overwrote ``u_feat0`` during ``L2`` to ``L4``, and a registered
       ready let the first beat of the next tile meet an ``L1`` read.
     - high
     - ``u_feat0`` full flag from the last guide beat until ``L1``'s last read; ``guide_tready`` low while full;
       ``L1`` starts only on a full buffer.
     - ``test=lead``
   * - R2
     - After reset, layer tile 0 was blended from ``u_map0`` long before ``L4`` wrote it, and a leading layer stream
       read the map of two tiles earlier.
     - high
     - Map buffer full flags. ``layer_tready`` stays low at a tile start until that tile's map is full.
     - ``test=lead``
   * - R3
     - A control write right after a weight packet overwrote the single held ring word while its handshake was open.
     - high
     - Every ring write word crosses by an eight-entry Gray-pointer FIFO, and the core assembles words itself.
     - ``test=ring``
   * - R4
     - A ring reset in mid-packet turned a passing packet's data words into idle words, and the decoder could take a
       data word for a header after release.
     - high
     - Forwarding register without reset. After a ring reset the decoder waits for an idle word.
     - ``test=resets``
   * - R5
     - A clock gate closed by reset kept the registers behind it from seeing the reset, and stale valid bits pushed
       extra beats.
     - high
     - Every clock gate's enable is ORed with its domain's synchronised reset.
     - four-state check (``make xcheck``), gate-level runs of ``signoff`` from random starts
   * - R6
     - A core reset in mid-tile, or one stray ``tlast``, misaligned both streams for good.
     - high
     - Framing by count with realignment on ``tlast``. Early ``tlast`` ends the tile. A missing ``tlast`` halts the
       block (see R19).
     - ``test=framing``
   * - R7
     - A status read's placeholder passed before any handshake into the core could answer.
     - medium
     - A status copy in the ring domain, refreshed continuously. Its age is stated in the specification.
     - ``test=ring``
   * - R8
     - The shipped models of two macro types OR a write into the old word.
     - medium
     - The project's own model for all four macro types, in which a write replaces the word.
     - every bench run, against the reference model
   * - R9
     - Three MAC columns need 164 weight words against the 128 held.
     - medium
     - ``COLUMNS`` is 4. The planned size follows the trial count.
     - trial synthesis record in ``runs/``
   * - R10
     - Two loop orders in the plan. Output group outermost would write half words without a write mask.
     - medium
     - One order: layer, pixel, output group, input group, tap.
     - every bench run, against the reference model
   * - R11
     - Streams still transferred at the first two or three edges after ``rst_n`` fell.
     - medium
     - Ports follow the synchronised reset combinationally, from the third edge on.
     - ``test=resets``
   * - R12
     - A guide tile started ``L1`` just before a weight packet landed, after software had read idle.
     - medium
     - Weights and parameters are loaded with ``ENABLE`` low. A stream starts a tile only while ``ENABLE`` is high.
     - ``test=weights``
   * - R13
     - The north macro row filled 174.7 um of a 182 um core, with bare short rows in 10 um channels.
     - medium
     - Outline checked against the row at trial, taps by script, ``u_skip`` and ``u_level2`` moved to the east edge
       where the row doesn't fit.
     - first floorplan through ``signoff --early`` and the floorplan check
   * - R14
     - A hand-built trunk with per-tap trees left gated branches unbalanced.
     - medium
     - Gates at the trunk's end, one balanced tree run below it over all sinks.
     - the insertion and skew check on the built tree
   * - R15
     - The map channel had too few rows for the fetch, interpolation and hold buffers.
     - low
     - Only map read registers and hold buffers in the channel, interpolation north of the maps.
     - density map of the first placement
   * - R16
     - ``macro_mw`` adds to the macros' own Liberty power, so SRAM power counts twice.
     - low
     - ``macro_mw`` set to the requirements' figures, and the result called conservative.
     - ``signoff`` power and drop checks
   * - R17
     - Sources in lockstep get one tile in about 55,000 cycles by the plan's estimate (37,720 measured).
     - medium
     - The specification states the guide stream's lead. The workload run drives the two sources independently.
     - ``test=workload``, ``test=lead``
   * - R18
     - A flow SDC that holds ``scan_en`` leaves shift paths unrepaired, and a chain ending on a synchroniser's first
       stage fails the crossing check.
     - low
     - ``scan_en`` free in the flow SDC. No chain ends on a first stage.
     - scan shift simulation, ``signoff`` crossings and slack in ``shift``
   * - R19
     - With the guide stream ahead, a core reset alone discarded guide tiles 11 to 13 while layer tile 10 was half
       done, so layer tile 10 was paired with guide tile 14 from then on. A guide tile without ``tlast`` shifted the
       pairing in the same way, because the whole next tile was dropped.
     - high
     - ``ENABLE`` is cleared by a core reset and by a missing ``tlast``, which halts the block and discards every held
       tile. No stream starts a tile while ``ENABLE`` is low. Software restarts both sources at the same tile and then
       sets ``ENABLE``.
     - ``test=framing``
   * - R20
     - A ring reset alone rewound the FIFO write pointer below the core's read pointer, and the core popped fourteen
       stale configuration words.
     - high
     - Each reset is synchronised into the other domain. While either side is in reset, both pointers and both
       pointer synchronisers are held at zero, and no push or pop takes place.
     - ``test=resets``

ECO 1
-----

The start-of-tile flag of ECO 1 was reviewed in the same way, by a reader who had only the change and the interface
specification, and who looked for faults at resets, halts, short tiles and output backpressure. E1 to E3 were
serious. Each fix is in the interface specification, and each case has a self-checking scenario in the ECO's
patched bench, which fails the run when the case's precondition does not arise. Writing those scenarios showed one
more gap in the specification, E9.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A layer beat held after an early ``tlast``, then a halt or a core reset. The specification did not say whether
       the held beat survives, so a restarted source could resend it and shift every pixel of the next tile by one
       against bit 30.
     - high
     - Halt and core reset both discard the held beat (as the RTL does). The source restarts each tile from its
       first beat.
     - ``test=tile_start`` (held beat, then a halt; held beat, then a core reset)
   * - E2
     - An early ``tlast`` whose held extra beat also carries ``tlast`` (a one-beat tile), with ``layer_tvalid`` high
       throughout. Read literally, the extra-beat rule applied again and a second beat could overwrite the held one.
     - high
     - The ready stays low while a beat is held, also when that beat carries ``tlast`` (as the RTL does).
     - ``test=tile_start`` (one-beat held tile), ``test=lead``
   * - E3
     - A halt while the ``out_tlast`` beat of tile ``n`` waits unaccepted. "The same tile" and "completed" were
       undefined, so the sink could not tell whether the next beat with bit 30 opens tile ``n`` or ``n+1``.
     - high
     - The restart tile is the oldest whose ``out_tlast`` beat the sink has not taken, and ``TILES`` counts taken
       ``out_tlast`` beats, the one taken in the cycle after the halt's edge included (row H2).
     - ``test=tile_start`` (halt under a waiting ``out_tlast``, ``TILES`` read back)
   * - E4
     - A core reset with a full output FIFO under ``out_tready`` low. The reset text did not list the blender or the
       output FIFO, so stale beats could be presented after the restart, the first one flagged.
     - medium
     - The core reset's list names the blender, the output FIFO, the waiting beat and a held layer beat.
     - ``test=tile_start`` (core resets with the output stalled), ``test=resets``
   * - E5
     - A halt with ``out_tready`` high. The specification gave no cycle for the withdrawal, so a design that set its
       start state on the halt's edge could flag a mid-tile beat taken in the next cycle.
     - medium
     - The halt section gives the cycle in which a beat can still be taken and says that it keeps bit 30 by its
       place in the tile. The flag register is set by the flush, one edge after the halt.
     - ``test=tile_start`` (halt with the output always ready; fails if no beat is taken in that cycle)
   * - E6
     - ``rst_n`` falls at an arbitrary phase. "During a core reset" did not say from which edge bit 30 is low.
     - low
     - Bit 30 is low whenever ``out_tvalid`` is low. The reset section already gives the third ``clk`` edge.
     - every run of the patched bench: bit 30 low whenever ``out_tvalid`` is low, checked in every cycle
   * - E7
     - Three overlapping rules described first beats, and "a tile that has started always runs to its end"
       contradicted tiles cut short by a halt or reset.
     - low
     - One rule: bit 30 is high exactly when no beat has been taken since the last core reset, halt or taken
       ``out_tlast`` beat. The run-to-end rule names its exceptions.
     - every bench run of the patched bench
   * - E8
     - After a halt on a missing layer ``tlast`` the sink sees bit 30 with no ``out_tlast`` before it.
     - note
     - The specification says so, and that the tile before it is incomplete.
     - ``test=tile_start`` (halt on a missing layer ``tlast``)
   * - E9
     - A halt with both input streams flowing. The specification said that both input readies are low once halted,
       but in the cycle after the halt's edge a layer beat was still accepted (and then discarded).
     - low
     - The Halt section gives that cycle for all three streams and says that an input beat accepted then is
       discarded and sent again after the restart. Release 1.0's behaviour, unchanged by the ECO.
     - seen at the ports in a probe of ``test=tile_start`` (halt with the output always ready); no bench check
       asserts it

Speed grade 1.2 GHz
-------------------

The grade's plan section was reviewed by one reader who had only the plan, the interface specification and the
locked limits of both levels, and who recomputed its budgets and worked cases at 833 ps (V1 to V12). The first five
rows are the faults found in the grade's first limits and budget table before the plan section was written, named
by their case. Each fix is in the plan's grade section, its constraints or the interface specification; the run
``full sign-off 2.0`` is ``make signoff`` from a clean checkout, which signs off all three levels.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - port budgets
     - Port budgets scaled with the period (417, 334 and 376 ps) were 30 to 38 ps looser than release 1.0's, although
       the SoC wires and the neighbours' drivers are no faster. At 833 ps release 1.0's budgets still leave +32 ps on
       ``out_tready`` and +92 ps on the layer inputs.
     - high
     - The grade keeps 455, 364 and 410 ps and 2.0 ns on the ring; the plan's budget table is recomputed from them.
     - sign-off ``sdc`` and ``slack`` on the grade, run ``full sign-off 2.0``
   * - crossing bound
     - The SDCs write the crossing and reset bound as 909 ps apart from ``create_clock``, so a grade SDC that changed
       only the period would keep 909 ps, 76 ps looser than one period, and still pass.
     - medium
     - Every ``set_max_delay`` of the grade's SDCs is 833 ps, in both modes (``constraints/hayward_bru_1g2_*.sdc``).
     - sign-off ``sdc`` and ``crossings``; the grade's record figure ``max_delays_ns``, run ``full sign-off 2.0``
   * - cell ceiling
     - The ``cells`` limit of 96,000 lets synthesis reach four times the measured count.
     - low
     - None: every level's ceiling is twice its planned 48,000 placed cells, the same for release 1.0, ECO 1 and the
       grade. The README gives the grade's own counts.
     - sign-off ``size``; README
   * - data slew
     - The data-slew limit of 180 ps is a fifth of 909 ps; a fifth of 833 ps is 167 ps.
     - low
     - The grade's SDCs and ``[timing]`` use 167 ps. The plan derives its setup cost (about 24 ps at SS).
     - sign-off ``electrical`` on the grade; the project's slew check at every corner and mode
   * - output budget
     - The output row counted 250 ps of insertion ahead of the register, where the budgets count from the mean clock
       arrival (216.5 ps at SS), so it gave 430 ps where a register late in the tree has about 392 ps.
     - low
     - The plan's rows count from the mean arrival and say how an early or late register differs.
     - the grade's interface table in ``doc/handoff_tables_1g2.rst`` (24 arcs against their limits)
   * - V1
     - The plan gave 254.4 ps of insertion with 32.6 ps of skew and a mean arrival of 216.5 ps, which no set of
       arrivals satisfies, so the output budget of the latest register could not be worked out.
     - medium
     - The plan says that the clock check counts the clock port's driver (18.0 ps) and the budgets do not: from the pin
       the registers lie between 203.8 and 236.4 ps. The grade's own mean comes from its hand-off tables.
     - ``doc/handoff_tables_1g2.rst``; the grade's clock check
   * - V2
     - The starting gap was timed on release 1.0's layout, where ``out_tdata[30]`` is tied low, so the ECO's flag
       paths and their slew at 167 ps were not in it.
     - medium
     - The gap was also timed on ECO 1's layout (ports +30.8 ps there, the flag register's input from
       ``out_tready``), and the worst data slew of both is 122.6 ps against 167 ps.
     - run ``grade starting gap``
   * - V3
     - Hold at FF starts at +8.6 ps. Useful skew or a faster launch cell of 9 ps on a short path gives a miss, and the
       section named no hold repair.
     - medium
     - The plan names the hold repair at SS and FF after the tree, after global route and in the ECO stage, with the
       flow's 10 ps margin, and keeps useful skew off port registers.
     - sign-off ``slack`` at FF, run ``full sign-off 2.0``
   * - V4
     - The plan's own areas give 52.9% for release 1.0, not 53.3%, and a ceiling of 56% at the floorplan would end
       near 59% after repair, where nothing had been routed.
     - medium
     - The plan says that the check counts taps (53.3%) and cites the grade's measured 53.8%, which ended at 57% and
       routed with no router violations.
     - the grade's floorplan check in CI
   * - V5
     - A layer input register clocked 80 ps before the mean has about 271 ps, not 351 ps.
     - low
     - The plan states how each register's own arrival moves its budget; sign-off times each port register at its
       arrival.
     - sign-off ``slack``
   * - V6
     - The table left out the three ready outputs, gave the shift budget without the uncertainty and the scan-port row
       as the outside budget rather than the remainder.
     - low
     - The rows are added and corrected (351, 442, 396, 389.5 ps, 7.97 and 7.85 ns).
     - sign-off ``sdc`` and ``slack``
   * - V7
     - The crossing bound's reason, one period, would give 10 ns in shift mode, where 0.833 ns is used.
     - low
     - The plan says that in shift mode the bound covers only the reset inputs and keeps the functional period,
       because a reset can come in either mode.
     - sign-off ``sdc``, ``crossings``
   * - V8
     - The plan put a lockup latch only where a chain passes from ``ring_clk`` to ``clk``; the interface and the
       stitch put one at every change of clock. "``scan_out`` sampled within 2.0 ns of the rising edge" could be read
       as after that edge.
     - low
     - The plan names both directions. The interface says that ``scan_out`` is sampled 2.0 ns before the next rising
       edge.
     - the scan shift simulation through every chain
   * - V9
     - The section gave no pixel rate, and the interface still gave ``clk`` as 909 ps.
     - low
     - The plan gives 600 Mpixel/s at the 32,768-cycle bound and up to 934 Mpixel/s at 21,057 cycles a tile, and
       lockstep sources at 521 Mpixel/s; the interface names the grade's period.
     - ``test=workload`` (``tile_cycles``), ``test=lockstep``
   * - V10
     - The power prediction scaled with the frequency alone and left out the area growth that the section predicted.
     - low
     - The plan gives 64 to 67 mW at TT, with SLVT leakage on top.
     - sign-off ``power`` on the grade, run ``full sign-off 2.0``
   * - V11
     - Release 1.0's row said that a BUFx4 reaches 180 ps at 48 fF, where its table gives 59.3 fF.
     - low
     - Release 1.0's row now gives the basis that holds (147 ps at 48 fF); the limit stays. Release 1.0's constraint
       files keep their old comment, since they are not edited after release.
     - none needed
   * - V12
     - The section did not say where the grade's RTL comes from, what its equivalence reference is, or which slice
       site table it hands off.
     - low
     - The plan names the patched copy, its synthesis as the reference, and the grade's own views.
     - ``make 1g2-equiv`` in CI; sign-off ``rebuilt``

Low-power build
---------------

The build's plan section was reviewed by one reader who had only the requirements, the interface specification and
that section, and who recomputed its figures and worked cases through it (L1 to L7). The first four rows are the
faults found in the build's first plan before the section was written, named by their case. Each fix is in the plan's
section "Low-power build at 1.1 GHz", the build's constraints or its scripts. The run ``low-power first layout`` is
the build's first layout with the macro, parameter-table, FIFO and weight-word gates; ``low-power layout`` is the
final one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - macro gate without a buffer
     - ``u_wmem0`` gated on its ``ce``: the gated net has one sink, so the tree builder leaves it alone, and the ICGx1
       drives the 25 fF macro clock pin directly, about 185 ps with a 357 ps edge at SS. The macro pins land near 375
       to 395 ps, over the 350 ps insertion cap, 140 ps after the earliest register and far over the 70 ps clock-slew
       limit. The tree script found macro pins on the root net only, so its buffer step and the 28 ps hold uncertainty
       on the macro inputs would have done nothing.
     - high
     - Each macro's gate drives its pin through one BUFx8 and takes the place of the tree buffer above the nearest
       leaf; ``flow/cts.tcl`` (``gated_macros``) finds the macro pins through their gates for the buffer step and the
       hold margin.
     - the project's clock check (insertion and skew at every sink, macro pins included) and clock-slew check; sign-off
       ``slack`` and ``electrical``; runs ``low-power first layout`` and ``low-power layout``
   * - enable from the ring clock in shift
     - The weight-word gate's enable is decoded from the crossing FIFO's ``ring_clk`` entries. In ``shift`` the two
       clocks are one synchronous pair with hold excepted only at listed pins, and the flow's constraints false-path
       hold between the clocks, so the enable pin is never repaired: at FF the ``ring_clk`` sinks at 31 to 33 ps and
       the ``clk`` sinks at 130 to 152 ps give about -40 to -60 ps with the gate at leaf depth.
     - medium
     - ``constraints/hayward_bru_lp_shift.sdc`` adds ``u_config.u_word_gate.u_icg/ENA`` to the shift hold exceptions,
       with the reason: ``scan_en`` holds every gate open in shift, so the pin captures nothing. No other gate's
       enable comes from ``ring_clk``.
     - sign-off ``slack`` in ``shift`` at FF; the scan shift simulation through every chain
   * - standard-cell target unchecked
     - Gating only the eight macros saves about 17 mW in the fakeram model, about 41.9 mW in all, so the locked
       47.0 mW passes with no register gated, while in silicon a compiled SRAM gates its own clock and the saving is
       a few tenths of a mW. The standard-cell target stood in no check.
     - medium
     - ``checks/std_cell_power.py`` holds ``power_mw`` less ``macro_power_mw`` of the build's sign-off report to
       16.6 mW in ``make signoff`` (``make lp-check-power``), and fails on release 1.1's figures and on a report
       without the macro figure (``make lp-check-power-fails`` in CI). The macro figures are reported apart, as
       estimates.
     - ``make lp-check-power`` on the build's sign-off report
   * - guessed macro duties
     - The first budget's macro saving of 12 to 16 mW used the full-tap schedule and guessed the map reads. Padded
       taps read nothing, and the map fetch reads 4,096 words a tile.
     - low
     - The duties are measured on the workload (``make lp-duty``), and the plan's saving uses the run's duties, 6.5 to
       43.0%, which give 18.7 mW.
     - run ``low-power starting point``
   * - L1
     - The section said that a macro's gate is fed from "the net one level above the nearest ungated leaf buffer" and
       also that it "stands in for the tree buffer above the leaf". Read the first way, the macro pin lands one buffer
       (30 to 40 ps) after the registers, which with 60 ps of skew is over the 80 ps cap and takes the time from the
       weight macros' read paths; read the second way, the gate's enable has two buffers less of the period, which
       the enable budget did not say.
     - medium
     - The plan names the tap as the input net of the tree buffer that drives the nearest leaf (the second reading,
       which ``flow/cts.tcl`` builds), and gives the macro gate's enable two buffers, about 40 to 50 ps, less than
       the macro pin.
     - the clock check at the macro pins; sign-off ``slack`` on the macro gates' enable pins at SS and hold on the
       macro inputs at FF, run ``low-power layout``
   * - L2
     - With ``rst`` ORed into the weight-word gate, ``wt_data`` loads the crossing FIFO's head on every edge of a core
       reset, while the ring side, whose reset arrives 2 to 3 ring clocks later, may still write that entry. 256 clk
       flops then sample a word that changes asynchronously.
     - low
     - None to the gate: every new gate's enable is ORed with its domain's reset, so that a bank behind it takes its
       reset. ``wt_data`` has no reset and leaves the register only as a whole word after 16 shifts that follow an
       address entry, or a parameter entry after 3 shifts that replace every bit it uses, so a value caught during
       reset never reaches a port, and a flop that settles late settles long before it is used.
     - sign-off ``crossings`` and ``bench`` (``test=resets`` and ``test=ring``), run ``low-power layout``
   * - L3
     - The weight-word lever claimed 0.35 mW, more than its 256 flops' clock power at the section's own 1.3 uW a flop
       (0.33 mW).
     - low
     - The plan gives 0.33 mW.
     - the lever's figure at global route in run ``low-power layout``
   * - L4
     - The counts did not follow from the gate table: 3,247 gated flops against "about 3,100" and "about 2,400 hold
       muxes fewer", and a cell prediction "near" release 1.1's count although 2,400 fewer cells are 5.3% fewer.
     - low
     - The plan counts 4,131 gated flops with the requantizer's stages, one hold mux fewer for each, and predicts
       4,000 to 5,000 fewer cells and a lower utilization; it says that ``wt_data`` is a shift register.
     - synthesis of the build against release 1.1's, run ``low-power layout``
   * - L5
     - The standard-cell split (10.57 + 3.50 + 4.37 mW) did not add up to 18.455 mW.
     - low
     - The plan gives sign-off's groups, 3.512 + 10.569 + 4.374 = 18.455 mW.
     - run ``low-power starting point``
   * - L6
     - The macro saving of 18.7 mW could not be recomputed, since the section gave only the extreme duties.
     - low
     - The plan lists the eight run duties.
     - run ``low-power starting point``
   * - L7
     - ``rst`` joins every gate's enable, and at a trunk-end gate it must arrive 60 to 80 ps before it reaches the leaf
       flops. Late at one gate, the gate would pass the first edge after reset while its bank's flops see ``rst`` low,
       and a parameter entry would load bus data instead of keeping zero.
     - low
     - The plan puts ``rst`` into the enable budget: it leaves a register and is timed like any other enable.
     - sign-off ``slack`` at SS and FF on every gate's enable pin, run ``low-power layout``

The reader also listed what the section left unchecked: the enables' slack (given in the run record
``low-power layout``), the clock-slew limit's value (70 ps, now in the section), how far each bank gate is from its
registers, the SLVT share over fewer cells and hold at FF at the macro pins. Each is measured on the final layout.

Compact derivative
------------------

The derivative's plan section was reviewed by one reader who had only the requirements in ``doc/``, the interface
specification and that section, with the kit's LEFs to recompute from (D1 to D8). The first five rows are the faults
found in the derivative's first plan before the section was written, named by their case. The last two were found
while the pin step and the spare islands were written and run. Each fix is in the plan's section "Compact derivative
at 1.1 GHz", the derivative's settings or the shared scripts. The run ``compact first floorplan`` judged the outline
at global route, and ``compact layout`` is the final one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - channels at release 1.0's widths
     - Release 1.0 ran a 22.4 um feature channel and a 50.4 um MAC channel in a 174.7 um row. In a 156.5 um core the
       floorplan script would split the room to spare and leave a MAC channel of 41.3 um, where the slice script finds
       14 register slots between the M5 straps, and columns 1 and 3 need 15, so it stops. With luckier straps the
       read-data band still goes from 54% to about 66% dense, near the 74% that overflowed in run ``MAC channel``.
     - high
     - The feature channel at its 10 um minimum (setting ``feature_channel``) and the rest of the row to the MAC
       channel, 46.24 um, on a core of 158.166 x 115.29 um.
     - the slice script on the first floorplan (16 slots, columns need 12, 15, 15 and 14); placement-stage overflow 15
       tracks and band density 51.9%, run ``compact first floorplan``
   * - die over the limit
     - The draft's die of 158.6 x 119.0 um is 18,873 um2, over the locked 18,870 um2, and its core of 156.5 x
       116.8 um is no whole number of sites or rows.
     - medium
     - The core in whole sites and rows (2,929 by 427) and the die from the flow's 1.08 um margin: 18,830.3 um2.
     - sign-off ``goals`` on ``die_area_um2``; the project's floorplan check (aspect 1.372)
   * - u_skip beside u_level2
     - ``u_skip`` and ``u_level2`` side by side below ``u_wmem0`` take 35.4 um with halos against its 33.25 um, and
       with both pin edges west, ``u_skip``'s pins face ``u_level2``'s back 2 um away, with no rows for the hold
       buffers of its 75 inputs. The east edge's lower third was not free either.
     - medium
     - ``u_skip`` alone below ``u_wmem0``, ending 24.5 um above the core floor, with the output pins below it;
       ``u_level2`` on the south edge east of ``u_map1``, pins west across a 10 um channel (setting ``level2_edge``).
     - the first floorplan's picture; hold repair at the macro inputs, run ``compact layout``
   * - scaled pin positions
     - Scaling release 1.0's pin positions by 0.892 puts guide pins behind ``u_feat0``'s blockage and two layer bits
       on one row, and both ``pin_order`` and the floorplan check pass it. Placing the pins again by rule lets the pin
       placer reorder them, and ``pin_order`` fails.
     - medium
     - The pin step (``flow/ordered_pins.tcl``) reads each edge's order from release 1.0's abstract and places the
       pins by the derivative's rules on free tracks, and stops if an edge's order changes.
     - sign-off ``frozen`` (``ports``, ``pin_order``); ``make compact-check-pins``, which fails on the scaled pins
       (32 pins behind a macro, 13 layer bits out of their row, ``make compact-check-pins-fails``)
   * - standard-cell power at 16.6 mW
     - With the standard cells' power locked at release 2.1's target of 16.6 mW, a derivative that added 4.5 mW
       (37%) of standard-cell power from hold buffers or a larger tree would pass while the documents claimed release
       2.1's power.
     - low
     - The locked goal at 12.6 mW, release 2.1's 12.03 mW with 5% for the new placement.
     - sign-off ``goals`` on ``std_cell_power_mw``
   * - D1
     - The plan kept every other implementation target of release 1.0, which includes the starting utilization of
       53%. The netlist fills 64.6% of this core, and at 53% it would need a core of 22,231 um2, a die of about
       22,860 um2 against the locked 18,870.
     - high
     - The plan says that the die limit sets the derivative's starting utilization, and the floorplan check holds it
       to 62.5 to 66.5% (setting ``utilization_range``).
     - the floorplan check in CI (64.6%)
   * - D2
     - The pin table gave 34 ring pins, so ``ring_clk`` and ``ring_rst_n`` had no rule.
     - medium
     - The ring group is all 36 ``ring_*`` pins, placed at release 1.0's distance from the map pair's middle.
     - sign-off ``frozen`` (``pin_order``); ``make compact-check-pins``
   * - D3
     - On a 20 um grid with points over a macro moved out, the map channel got no island, and a map read register at
       (80.16, 20.3) lay 17.3 um from the nearest one. The plan did not say how the reach is measured.
     - medium
     - The island script adds an island wherever free room lies more than 14 um from every island, on a grid of
       18 um. The reach is measured from a cell's centre to the nearest island's box in a straight line, as the
       requirement's 15 um reads. The worst Manhattan distance stays over 15 um (17.2 um, run ``compact layout``):
       a Manhattan bound would need a grid of about 15 um and about 1.5% of the cells' area.
     - ``make compact-check-spares`` on the placed and final databases (12.2 um at most)
   * - D4
     - A tie-low cell on every spare input would add 23 cells an island and take 48 islands to 1.5% of the
       standard-cell area.
     - low
     - One TIELOx1 an island drives every input of that island.
     - ``make compact-check-spares`` (50 islands, 60.5 um2, 1.06% at placement)
   * - D5
     - The interface says that two chains pass from ``clk`` flops to ``ring_clk`` flops and back. Stitching by branch
       keeps the ``ring_clk`` flops in one branch, so the derivative has one such chain.
     - medium
     - The interface specification's scan section gives the derivative's structure: one chain passes to ``ring_clk``
       and back, through two lockup latches.
     - the scan shift simulation through every chain; sign-off ``crossings`` and ``slack`` in ``shift``
   * - D6
     - The slot count depends on the M5 straps' phase, which the plan did not state: with another phase the channel
       holds 14 slots.
     - low
     - The plan gives the straps' width, pitch and offset. The slice script prints each column's slots and stops the
       floorplan where a column has too few.
     - the slice script's log in every floorplan (16 slots)
   * - D7
     - The backs of ``u_feat1`` and ``u_wmem1`` stand 1.964 um apart and ``u_skip`` 1.968 um under ``u_wmem0``, less
       than two halos, and the north row's sum (111.94 + 46.24 um) exceeded the core.
     - low
     - The plan restates the row and says that backs that meet may share halo by up to one grid step, where neither
       edge has pins, since macros stand on whole sites and M4 tracks.
     - the floorplan check (no row or cell inside a halo)
   * - D8
     - Area figures did not reproduce: the core is 18,235.0 um2, the 64.6% includes the taps, and the rows outside
       the macros hold about 11,250 um2 (56% standard-cell density, not 55%).
     - low
     - The plan gives the corrected figures.
     - the floorplan check and sign-off ``placement``, run ``compact layout``
   * - scan_in beyond the die
     - The plan's first pin rule kept the ring and scan pins at release 1.0's distance from the map pair. For
       ``scan_in`` that distance is 80.5 um, which in the smaller die puts the pins at x 160.6 um, beyond the die.
     - medium
     - ``scan_in`` keeps its distance from the core's east end (setting ``south_pin_anchors``).
     - the pin step's order guard; sign-off ``frozen`` (``pin_order``)
   * - macro gates sharing one tree net
     - With spare islands in release 2.1's outline, the tree script fed six macro gates from one leaf's parent net,
       a BUFx6f with nine loads over about 100 um, and the clock-path slew reached 116.1 ps at SS against 70 ps.
     - medium
     - With ``macro_gates_per_feed`` at 2 a macro gate takes the nearest leaf whose feed carries fewer than two
       macro gates. The released layouts keep the old rule and are unchanged.
     - the project's clock-slew check at every corner and mode (61.0 ps at SS, run ``compact layout``)

The reader found the outline's arithmetic, the macro areas and places, the hold room at every macro's inputs, the
pins' clearances from the macros, the layer pins' rows and the clock and IR expectations consistent. It could not
check the ring and scan pins' order against release 1.0's positions, which the plan does not give.

ECO 2
-----

ECO 2's plan section was reviewed by one reader who had only the requirements in ``doc/``, the interface
specification and that section (Y1 to Y8). The first three rows are the faults found in ECO 2's first plan, named by
their case. Each fix is in the plan's section "ECO 2: tile parity, metal-only, on the compact derivative", the ECO's
scripts or its bench. The run ``eco2 trial`` judged the first layout, and ``eco2 sign-off`` is the final one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - tapped nets routed whole
     - The register's clock joins a ``clk`` leaf and its inputs tap ``taken``, ``last``, ``run`` and ``valid``. The
       first draft routed every net whose pins change whole, as ECO 1's stage did. The leaf's wiring runs on M6 and
       M7, so its M5 to M7 wires and V4 to V6 stacks are drawn again: the held upper masks change, ``[frozen]``
       ``layers`` fails and the leaf's delay moves.
     - high
     - Every existing net keeps its wiring. Each new connection to an existing net is routed alone, from the new pin
       to a piece of that net's own M2 to M4 wire, and spliced in; only the new nets and the island's tie net are
       routed whole.
     - sign-off ``frozen`` (``base_layers``, ``layers`` V4 to M7); the mask table (M2 to M4 and V1 to V3 changed);
       the tapped leaf's slew and arrival spread before and after (``make eco2-timing``)
   * - parity cleared by the halt
     - Output tiles 0 to 4 are taken, guide tile 6 misses its ``tlast`` and the block halts. Software restarts both
       sources at tile 5, the oldest whose ``out_tlast`` beat was not taken. The draft cleared the parity on the
       halt's flush, so tile 5 carries bit 31 low and every later tile until a core reset has the opposite parity to
       its index, while bit 30 shows no cut tile.
     - high
     - The core reset alone clears the parity, and every taken beat with ``out_tlast`` toggles it, the beat taken in
       the cycle after the halt's edge included. ``TILES`` counts the same beats, so bit 31 equals ``TILES[0]``.
     - the bench's ``test=tile_parity`` (this case, and the last beat taken 1 to 3 edges after the halt's beat); the
       planted fault ``parity_cleared_by_halt``, which the bench catches
   * - spare check on used spares
     - After the ECO the used spares have inputs off their tie net, connected outputs and a clocked flop, so the
       project's spare check fails on them and ``make signoff`` stops. Marking the used cells in the spare table's
       script would also rewrite the compact derivative's table, which its sign-off compares as a rebuilt view.
     - medium
     - The ECO writes its own spare table with a column of the net that each used spare drives (setting
       ``SPARE_CHANGES``, whose default leaves the compact derivative's table as it was), and the spare check takes
       the ECO's change list: each used spare's pins against it, every other spare as before, and every free spare
       gate still ``dont_touch``.
     - ``make eco2-check-spares``; ``make eco2-check-spares-fails`` (``spare_7_inv_1`` left off the list: three
       faults); the compact derivative's ``rebuilt`` spare table unchanged
   * - Y1
     - The register's SE and SI stay tied, so no chain loads or reads it. In a capture pattern with ``out_valid_q`` and
       the reset synchronizer at 1, ``out_tdata[31]`` shows the register's state, set by the last shift clock's
       capture, where the compact derivative's patterns expect the tie's 0. A good die could fail such a pattern, and
       the faults of the cone are not tested.
     - medium
     - None in the layout: stitching the register in metal would break a chain link of the released chains. The plan
       and the integration notes state that a pattern set for ECO 2 treats it as a non-scan flop and masks
       ``out_tdata[31]`` in capture, and that its cone is not covered by scan. The scan check names it.
     - ``make eco2-checks`` (scan: ``non-scan register ... spare_7_sdfh_1``, 8 chains of 979 to 981 flops shifted
       clean); no pattern set exists (listed under the limits)
   * - Y2
     - The island's tie net, routed again whole, and the port bit's old tie net, which loses its wire, give up wiring
       on layers that the plan did not name. A removed M1 jog or a V4 hop would change a held mask.
     - medium
     - The stage lists the layers of every removed wire and stops if one lies above M4 (removed: M2 to M4 and V1 to V3
       of ``spare_7_tie``, M2 and V1 of ``net5730``).
     - the stage log; sign-off ``frozen`` (``layers`` V4 to M7); the mask table (M1 and V4 up the same)
   * - Y3
     - Only nets near the island were said to be held while the scratch session routes, but ``eco2_bit31_n`` runs 37 um
       to the inverter at x = 156.4 um; unheld wiring in that corridor would look free to the router.
     - medium
     - The held window is 6 um beyond every new pin, tap and the inverter, so it holds the whole corridor, and the
       final layout gets the router's rule check and the wiring check over the whole die.
     - ``make eco2`` (rule check 0, wiring check 0 over the die); sign-off ``drc``, ``lvs``
   * - Y4
     - With two halts, each with an ``out_tlast`` beat taken in the cycle after the halt's edge, the parity counts two
       beats more than ``TILES`` and ``TILES[0]`` equals bit 31 again, so "differ by one until the next core reset"
       is wrong.
     - low
     - ``TILES`` counts every taken ``out_tlast`` beat, the one taken in the cycle after a halt's edge included, so
       bit 31 equals ``TILES[0]``.
     - ``test=tile_parity`` compares bit 31 of each tile's first beat after a ``STATUS.TILES`` read with ``TILES[0]``
       (at least 8 such tiles, the halt cases included, with one beat taken in the cycle after a halt's edge), so
       two halts with such a beat are not exercised
   * - Y5
     - A status read returns a sample up to 12 ``ring_clk`` cycles (about 66 ``clk`` cycles) old. A read that leaves
       between tile ``n - 1``'s last beat and tile ``n``'s first beat can return a sample from before that last beat.
     - medium
     - The specification ties the relation to the sample: a read qualifies only if it leaves at least 14 ``ring_clk``
       cycles after the last beat and before tile ``n``'s first beat is taken.
     - the bench reads ``STATUS`` only while the output is quiet
   * - Y6
     - After a core reset in the middle of tile 5, the sources restart at tile 5 and its first beat carries bit 31
       low. A sink that keeps counting flags a dropped tile, and the port shows a core reset and a halt alike.
     - medium
     - The specification says that a core reset clears the parity and that software must clear the sink's tile
       count with every core reset.
     - the bench's core-reset cases in ``test=tile_parity`` (bit 31 low after each)
   * - Y7
     - The hold argument named only the port and the register as start points, and skipped the paths from
       ``out_last_q``, ``out_valid_q`` and the reset synchronizer on other leaves, and the register's own loop.
     - low
     - The plan takes hold over every path into D at FF and keeps the island's buffer free for a hold fix.
     - ``make eco2-timing`` (worst hold into D at FF over all paths, from ``out_tready``); sign-off ``slack``
   * - Y8
     - The compact derivative's spare table and the checks that count spare flops apart would still show the used
       spares as free, and a later fix could pick ``spare_7_nand2_1``.
     - low
     - ECO 2's own spare table marks each used spare with the net it drives (the compact derivative's stays as
       released, row "spare check on used spares"). The clock, slice and scan checks count only free spare flops
       apart and name the one in use.
     - ``views/eco2/hayward_bru_spares.csv`` under sign-off ``rebuilt``; ``make eco2-checks`` (49 free spare flops)

The reader also worked through and found holding: the cone's truth table (the one row that differs, reset with
``taken`` and ``last`` high, cannot occur since ``taken`` holds the reset), the reset alone, a ring reset alone, the
halt and the beat after its edge, a waiting beat, ``out_tvalid`` low, the port bit's polarity through the tie-high,
inverter and buffer, the net count, the island's place, the clock stub's effect and the output net's slew.

Two-bank weight derivative
--------------------------

The derivative's plan section was reviewed by one reader who had only the requirements in ``doc/``, the interface
specification with its section "Weight banks (two-bank derivative)", that plan section and the new macro's abstract
and timing model (B1 to B16). The first four rows are the faults found in the derivative's first plan, named by
their case. Each fix is in the plan's section "Two-bank weight derivative at 1.1 GHz", the interface specification,
the derivative's RTL patch or its bench patch. The run ``wbank first floorplan`` judged the floorplan, and ``wbank
sign-off`` is the final layout's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - network change with one parameter table
     - Software changes from network A to network B. B's weights go into bank 1 while tiles stream, but the first
       draft kept one parameter table: B's biases, scales and shifts written before the switch change the tile that
       still runs A's weights, and written after it the first bank-1 tile runs with A's. No ring write can be aimed at
       the gap between ``L4`` and the next ``L1``, so a clean change would still need ``ENABLE`` low.
     - high
     - Each bank holds a whole network: two parameter sets of 36 entries, written by the packet's bank and read by
       the tile's sampled bank, clock-gated by entry. Keeping the parameters in the macro's free words was set aside,
       since the macro has no write mask.
     - the bench's network change while tiles stream, A's and B's weights and parameters differing, every tile
       checked against the model of its own bank; the planted fault ``parameters_from_ctrl``
   * - bank bit carried from the word sum
     - ``WBANK`` = 1 and ``NET_BANK`` = 1. Software loads bank 0 with five weight words from address 0x7C. The draft's
       word ``address[7:0] + m`` makes the fifth word 0x80, which is bank 1's word 0, ``L1``'s first taps, so the
       running tile and every later one change. Release 2.3 ignored that word.
     - high
     - The bank is ``address[7]``, held apart from the count, and the word ``address[6:0] + m`` (the entry
       ``address[5:0] + m``) within it. Words of 128 or more and entries of 36 or more are ignored, as in release 2.3.
     - the bench's address limits (two words at 0x7F and 0xFF, two entries at 0x23 and 0xA3); the planted fault
       ``word_sum_into_bank``
   * - macro power booked low
     - The draft booked 6.0 mW for the 256x256 macro. The requirements' own figures scale higher: 128 more rows cost
       0.0125 mW a bit of width, so the 64x256's 3.0 mW with 192 more rows gives 7.8 mW, and widening the 256x64
       gives 6.8 mW. The low figure would go into the power analysis and the drop at the macro.
     - medium
     - The limits take 7.8 mW, and the plan, the run records and the README mark it as an estimate with its
       derivation.
     - sign-off ``power`` and ``ir`` with the locked ``macro_mw``
   * - floorplan check from the final utilization
     - The draft gave about 53% at the floorplan from release 2.1's final cell area. Release 2.1 read 51.4% at its
       floorplan, so a check set from the draft's figure could fail a correct floorplan.
     - low
     - The plan gives the floorplan's figure (52.6% from the netlist, 53.0% with taps as the check counts) and the
       final one apart, and the check's range (50% to 55%) is set from the first.
     - ``make wbank-check-floorplan`` on the first floorplan
   * - B1
     - Standard-cell power: release 2.1's 12.03 mW plus the plan's 0.6 mW for the new placement and the second
       parameter set is 12.63 mW, over the derivative's limit of 12.6 mW, while the text said about 12.4 mW.
     - high
     - The plan now gives the estimate item by item with its uncertainty, and names the measured figure. The limit is
       locked and stays.
     - sign-off ``goals`` (``std_cell_power_mw``) on the workload
   * - B2
     - Software loads B into bank 1 and switches. Tile ``n`` still runs on bank 0, so a read returns ``NET_BANK`` = 0,
       and tile ``n+1`` then starts on bank 1. The first wording ("once a read returns ``NET_BANK`` equal to ``b``, no
       tile reads the other bank until software selects it again") let software write bank 1 while it was in use.
     - medium
     - The specification states the rule on ``WBANK`` and ``NET_BANK`` read together, with no later control write
       that selects the other bank.
     - the bench's network change (the status reads while a switch is pending); the planted fault
       ``net_bank_at_control_write``
   * - B3
     - After a core reset ``NET_BANK`` reads 0 before any tile has run. Software restores A in bank 1, switches to bank
       0 and polls ``NET_BANK`` alone: a sample taken before the first tile reads 0, and software loads bank 1 while
       that tile reads it.
     - medium
     - The network change ends on a read in which ``WBANK`` and ``NET_BANK`` both equal the new bank.
     - the bench's core reset in mid-load and the restore after it
   * - B4
     - A halt with ``WBANK`` = 1. The restart written as for release 2.3 (``ENABLE`` and ``CLEAR``, ``0x0003``) sets
       ``WBANK`` to 0, and the restarted tiles run on the other bank without a flag.
     - medium
     - The specification says that every control write writes every bit of ``CTRL`` and that software sends its
       selected bank in each, the restart and ``CLEAR`` writes included.
     - the bench's halt with ``WBANK`` = 1 and the restart
   * - B5
     - A core reset in mid-load: the last words of a load still in the crossing FIFO are lost without
       ``RING_DROPPED``, word 108 is never written, and a later switch runs every tile on a stale ``L4`` word.
     - medium
     - The specification says a load under way at a core reset is incomplete, and gives the rule by which software
       knows a load has completed.
     - the bench's core reset in mid-load (both banks keep what was written)
   * - B6
     - A ring reset in mid-load cuts a packet and empties the FIFO, and it clears ``RING_DROPPED`` too, so no status
       bit shows that words of bank 1 are stale.
     - medium
     - The specification says that software repeats a load that a ring reset may have cut. No flag was added.
     - the bench's ring reset in mid-load
   * - B7
     - A status read in the first ring cycles after a ring reset is answered from the cleared copy, so ``STATUS1``
       reads ``WBANK`` = ``NET_BANK`` = 0 and passes the network change's last step too early.
     - medium
     - The specification gives the window (10 ``ring_clk`` cycles after ``ring_rst_n`` rises) in which status reads
       can return zero, and software reads status only after it.
     - none in the bench beyond the ring reset cases; the window was derived from the RTL by reading
   * - B8
     - ``STATUS1`` leaves one word after ``STATUS``, so at the specification's 12 ``ring_clk`` bound for ``STATUS`` it
       is 13 old; and read from the copy as it stands, a refresh between the two words would give two samples.
     - low
     - The ring stop holds ``STATUS1`` from the sample that the read's first word took, and the specification gives 13
       ``ring_clk`` cycles.
     - the bench's status reads with ``N`` of 2 and 3 against the model
   * - B9
     - A halt and a control write of ``ENABLE`` and ``WBANK`` = 1 in the same cycle: whether ``WBANK`` takes the value
       was open.
     - low
     - The specification says the halt clears ``ENABLE`` and ``WBANK`` takes the written value.
     - by reading the RTL (the two registers have separate enables); not aimed at by the bench
   * - B10
     - The cycle in which ``L1`` starts was not defined, and if the first read were issued in it, word 0 could come
       from the previous tile's bank.
     - low
     - The specification defines ``L1``'s start as the edge on which the network leaves idle, with the first read on
       the new bank. The tile's bank register is outside the halt's clear.
     - the bench's control write in the cycle in which ``L1`` starts; the planted fault ``bank_every_cycle``
   * - B11
     - A model cannot tell which tile first runs network B, since the ring is asynchronous to ``clk``.
     - low
     - The specification says a switch takes effect at a tile boundary at or after the write, in order, each tile on
       one bank, and the bench accepts the first tile on the new bank anywhere in that window.
     - the bench's network change and bank-switch workload
   * - B12
     - A control write of two words holds the first value for a few cycles, and a tile can start on it.
     - low
     - The specification says each word acts in turn and that software sends ``N`` = 1.
     - by reading; not aimed at by the bench
   * - B13
     - The command table still gave the status read as ``N`` = 1 alone, and the weight port's row said weights are
       loaded with ``ENABLE`` low.
     - low
     - Both rows now point to the derivative's section.
     - by reading
   * - B14
     - The drop at ``u_wmem`` was given as near 1% without a derivation. Scaling release 2.1's 0.62% by 7.8 / 3.0
       gives about 1.6%.
     - low
     - The plan derives the figure from the higher current into one macro and names the measured drop.
     - sign-off ``ir``
   * - B15
     - The area text mixed figures with and without taps, and whether release 2.1's final area held spares.
     - low
     - The plan gives one basis for each figure.
     - by reading
   * - B16
     - "Release 1.1's RTL with ECO 1's patch" applies ECO 1 twice, since release 1.1 is release 1.0 with ECO 1.
     - low
     - The plan names the released RTL (release 1.0's) with ECO 1's, the clock-gating and ECO 2's patches.
     - by reading

The reader also worked through and found holding: the macro's size and pin bands against its abstract, the places
and channels, the read-data band at mid-height, the ``clk`` pin 274.5 um from the clock pin by Manhattan distance,
the areas and both utilization figures, the power derivation of 7.8 mW and 6.8 mW, the macro's timing against the
plan, 1,656 flops a parameter set, the address limits, status reads with ``N`` of 0 to 3, a whole load of 1,768 ring
cycles fitting in one tile period, and a halt with a pending switch restarting on the new bank.

Halt and restart
----------------

Two faults of the halt were found at the ports of release 1.1 and of the two-bank derivative, and both lay in files
that every configuration builds from. After the mend, one reader who had only the requirements, the interface
specification and the integration notes worked cases through the new halt and restart (R1 to R6 and A1 to A7 in that
reading, H3 to H15 here). Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The guide source runs ahead, layer tile 1 misses its ``tlast``, and a control write with ``ENABLE`` = 1 sent
       just before reaches ``CTRL`` 5 to 43 cycles after the halt. ``ENABLE`` rises again, a stale guide tile is
       taken, and after the restart the sink gets tiles with right framing and wrong pixels. With ``CLEAR`` in the
       same write ``HALTED`` is erased and the halt leaves no trace.
     - high
     - From the halt's edge every control word with ``ENABLE`` = 1 is ignored whole until a word with ``CLEAR`` = 1
       and ``ENABLE`` = 0 ends the halt. The restart is ``0x0002`` then ``0x0001``.
     - the bench's halt runs (``doc/verification.rst``)
   * - H2
     - The sink holds ``out_tready`` low with a beat waiting when the block halts, and ``out_tvalid`` falls without a
       handshake, which AXI4-Stream forbids.
     - high
     - The halt's flush keeps the output registers. The waiting beat stays with its data, ``out_tlast`` and bits 30
       and 31 until taken, and counts in ``TILES``, bit 31 and ``BUSY``. ``TILES`` counts every taken ``out_tlast``
       beat.
     - the bench's halt runs
   * - H3
     - Software restarts, then acts on a status read that is older than the restart (``HALTED`` = 1, ``BUSY`` = 0)
       and restarts again. The second ``0x0002`` only cleared the flags, and every later layer tile was blended with
       the previous tile's map.
     - high
     - A control word with ``CLEAR`` = 1 and ``ENABLE`` = 0 clears the block as a halt does, so a second restart is
       harmless. The specification gives the age at which a status read shows a control write, and the restart
       starts the sources only once a read shows the restart word's effect.
     - the bench's halt cases ``repeat`` and ``stop``
   * - H4
     - A guide source that lags sends guide tile ``n`` after layer tile ``n - 1`` has drained. ``BUSY`` reads 0, the
       reload writes ``ENABLE`` = 0 and loads, and tile ``n`` runs on the new weights. A read sent just after the
       guide tile's last beat can return a sample older than that beat, with the same result.
     - medium
     - The reload waits for the guide source's last beat, then polls ``BUSY`` with reads sent at least 14
       ``ring_clk`` cycles after that beat was taken, the age at which the specification says a read shows a beat
       taken at a stream port. A guide tile counts in ``BUSY`` only from its last beat.
     - by reading
   * - H5
     - A halt during the reload or during a bank switch: the sequences poll ``BUSY`` or ``STATUS1`` and never look at
       ``HALTED``, so they wait forever or start the sources on a halted block.
     - medium
     - Every status read in the software sequences is checked for ``HALTED`` first, and the bank switch's wait ends
       on ``HALTED``.
     - by reading
   * - H6
     - No control word clears the sticky flags while ``ENABLE`` stays low.
     - low
     - ``0x0002`` is defined at any time. Outside a halt it stops the block and discards every held tile.
     - the bench's halt case ``stop``
   * - H7
     - A ring reset during the restart cuts one of its two writes, and repeating the restart was the double restart
       of H3.
     - low
     - With H3's fix the restart may be sent again, and the specification says so.
     - by reading
   * - H8
     - A sink that never takes the waiting beat keeps the block halted until a core reset, which withdraws the beat,
       and the restart tile after a core reset was not defined.
     - low
     - The integration notes reset the sink with the block and restart at the oldest tile whose ``out_tlast`` beat
       the sink has not taken, as the sink counts.
     - by reading
   * - H9
     - An input beat accepted on the halt's edge is still framed and can set a flag or halt the block again, while
       one accepted in the next cycle sets nothing.
     - low
     - The Halt section says so.
     - by reading
   * - H10
     - A halt on the edge on which ``0x0002`` reaches ``CTRL``.
     - low
     - ``HALTED`` stays set and the halt goes on, as for any event in the cycle of a clear.
     - the bench's halt case ``clear_edge``
   * - H11
     - "Until the restart" could end at the first or at the second write of the restart.
     - low
     - The text names the word that ends the halt.
     - by reading
   * - H12
     - How many beats of the streaming tile reach the sink before a halt.
     - low
     - A prefix in order, its length left free to a model, and then any waiting beat.
     - the bench's halt runs
   * - H13
     - ``RING_DROPPED`` is read live while the other fields are up to 12 cycles old.
     - low
     - The ``STATUS`` text says so.
     - by reading
   * - H14
     - "The sources may be restarted before or after the first write" leaves open when a source's reset must end.
     - low
     - Each source is reset, offering no beat of the old tile, before the second write is sent.
     - by reading
   * - H15
     - The ``BUSY`` row of the table named fewer terms than the text below it.
     - low
     - The row points to the text, which lists every term.
     - by reading
   * - H16
     - A routine ``CLEAR`` with ``ENABLE`` = 1 while tiles stream also clears ``GUIDE_EARLY``, ``LAYER_EARLY`` and
       ``RING_DROPPED`` when the event came between software's status read and the clear.
     - low
     - None. A clear of only the flags that a read returned needs a mask in the control word, which is a new field.
       The specification says that ``CLEAR`` clears every flag set when it lands.
     - by reading
