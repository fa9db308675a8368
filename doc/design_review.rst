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
       ``out_tlast`` beats. A beat with ``out_tlast`` taken in the one cycle after the halt's edge is not counted in
       ``TILES`` (release 1.0 behaviour, now stated).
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
