Hayward-BRU verification
========================

The testbench checks the block at its ports against a reference model. Both were written from the interface
specification, apart from the RTL. The model (``tb/bru_model_pkg.sv``) computes the network and the blender bit for bit
from the specification's formulas, and checks itself on hand-worked cases at the start of every run. The bench
(``tb/bru_tb.sv``) drives the three streams and the ring, compares every output beat with the model, checks ring
forwarding in every ring cycle, holds the output stream to the AXI4-Stream rules, and checks every status reply
against the window of values that the specification allows.

Results in release 3.1
----------------------

In run ``release 3.1`` every configuration's bench passed on the RTL and, from three random starts and from all ones,
on the synthesized and the final netlists. Coverage is of the RTL's lines and branches, mutants are caught over all
modules and in control logic, and planted faults are those that the configuration lists. The survivors are the ones
named in the sections below: ``bru_map_fetch.sv:98`` (``:99`` in the clock-gated copies, answered by
``make proof-map-fetch``), ``bru_sram_256x32.sv:18`` (``make proof-sram-gate``), the grade's ``bru_param_table.sv:24``
and the two-bank derivative's inverted clock at one parameter entry's gate.

.. list-table::
   :header-rows: 1

   * - configuration
     - coverage, lines / branches
     - mutants, all / control
     - bench
     - planted faults
   * - release 1.0
     - 99.3% / 98.8%
     - 29 of 30 / 20 of 20
     - pass, 15 items
     - n/a
   * - release 1.1
     - 99.3% / 98.8%
     - 29 of 30 / 20 of 20
     - pass, 16 items
     - n/a
   * - 1.2 GHz grade
     - 99.3% / 98.8%
     - 30 of 30 / 19 of 20
     - pass, 16 items
     - n/a
   * - low-power build
     - 99.3% / 98.7%
     - 28 of 30 / 20 of 20
     - pass, 16 items
     - n/a
   * - compact derivative
     - 99.3% / 98.7%
     - 28 of 30 / 20 of 20
     - pass, 16 items
     - n/a
   * - release 2.3
     - 99.3% / 98.7%
     - 28 of 30 / 20 of 20
     - pass, 16 items
     - pass (3)
   * - two-bank derivative
     - 100.0% / 100.0%
     - 27 of 30 / 20 of 20
     - pass, 16 items
     - pass (4)

Bench runs
----------

The runs are listed in ``design.json``. Each ends with ``BENCH PASS`` or ``BENCH FAIL``, and all of them together take
about 6 seconds of simulation in Verilator (run ``full sign-off 3``). In that run coverage reached 99.3% of the RTL's
lines and 98.5% of its branches, and the runs caught 30 of 30 mutants drawn over all modules and 20 of 20 in control
logic (22 further draws were set aside by the sign-off command's rule and redrawn).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - clk cycles
   * - ``test=workload``
     - five full tiles from independent sources that never stall, output always ready. Prints ``tile_cycles``, and gives the activity for the power analysis
     - 134k
   * - ``test=stalls``
     - random stalls on all three streams, output FIFO backpressure, a layer stream a tile ahead of a late guide tile (two seeds)
     - 120k
   * - ``test=ring``
     - every weight word and parameter entry in back-to-back shortest packets with commands between them, leftover words, entries past 36, empty packets, packets for other blocks, a status read right after each flag changes (R3, R7), and an overrun of the crossing FIFO with ``clk`` slowed to 40 ns
     - 97k
   * - ``test=resets``
     - each reset alone in mid-traffic at its minimum length, the core reset stepped one clock at a time across a ring-to-core transfer, the ring reset at every word of a passing and an own packet, an access in the first cycle after each reset, the stale-word case of R20, both resets together (R4, R5, R11, R20; two seeds)
     - 213k
   * - ``test=framing``
     - early, late and missing ``tlast`` on both streams, the halt and the restart, a core reset in mid-tile and a restart with pairing checked (R6, R19); then the halt cases: control words with ``ENABLE`` set swept a cycle at a time across the halt's edge and sent thousands of cycles into a halt, routine ``CLEAR`` writes across a halt, a stale guide tile behind a missing layer ``tlast``, a beat in mid-tile or an ``out_tlast`` beat that waits through the halt or is taken 2, 3 or 4 edges after the beat that missed its ``tlast``, and the restart word's clear (below)
     - 1,004k
   * - ``test=lead``
     - layer stream offered before the guide stream after reset and in steady state,      1 guide source two tiles ahead, ``L4`` waiting on a full map buffer, one-beat layer tiles behind an early ``tlast`` (R1, R2)
     - 24k
   * - ``test=lockstep``
     - a lockstep source pair; prints ``lockstep_tile_cycles`` (R17)
     - 125k
   * - ``test=weights``
     - weight writes with ``ENABLE`` low (exact results) and high (only the overlapping tile unchecked), no tile start while ``ENABLE`` is low (R12)
     - 167k
   * - ``test=extremes``
     - all -128 and +127 weights and inputs, shift 0 and 31, bias extremes, exact halves, INT8 and blend saturation, negative gains and map weights, edge clamping
     - 190k

A control word with ``CLEAR`` set and ``ENABLE`` clear clears the block as a halt does, in a halt and outside one.
The bench takes such a word outside a halt as a clear at an unknown edge before the word has surely landed. Output
beats taken until then are compared in order, so the sink may see any prefix of the tile in flight, and from then on
both readies must stay low and only a beat that was presented may still leave, until ``ENABLE`` is sent. Three halt
cases exercise it, each also alone with ``+test=halt +case=NAME``:

* ``repeat``: a halt, the restart, and while the restarted tile streams with output stalls a second restart as on a
  stale status read (sources reset, ``0x0002``, sources started at the oldest tile whose ``out_tlast`` beat was not
  taken, ``0x0001``). The two tiles after it are compared.
* ``stop``: first ``0x0000`` while layer tile 0 streams, which must keep every held tile, then ``0x0002`` while
  guide tile 2 is in the network and layer tile 1 streams, with a beat of tile 1 held at
  the output. ``ENABLE`` must read 0 and ``BUSY`` 1 while the beat waits, ``BUSY`` 0 once it is taken, and the two
  tiles after the restart at tile 1 are compared.
* ``clear_edge``: ``0x0002`` aimed so that it lands 1 or 2, 2 or 3, and 3 or 4 edges after the beat that missed its
  ``tlast``, whose halt's edge is 2 edges after it. ``HALTED`` must stay set in the first step and be cleared in the
  last. The landing edges follow the specification's crossing latency. The word is sent on a ring edge that puts
  the beat on an edge with ``guide_tready`` high, since the ready is high only on every other edge while the last
  beat of a guide tile is held back, and the step fails if the beat is taken on another edge.

On the RTL without the restart's clear, ``repeat`` and ``stop`` fail (a layer ready high, and beats leaving the
output, after the word has landed) in the base bench and in the benches of ECO 1, the low-power build, ECO 2 and the
two-bank derivative. ``clear_edge`` passes there too, because the halt alone already keeps ``HALTED`` on those edges.
The first step of ``stop`` fails on a restart clear that ignores ``CLEAR`` (a pixel of tile 0 differs), which neither
the framing nor the ring run saw before.

Where the specification leaves the order free (a weight write against a running tile), the bench checks only what
it fixes. The sign-off command also runs the bench on the synthesized and the final netlists from three random start
states and from all ones, measures coverage of the RTL's lines and branches, and draws mutants.

Other simulations
-----------------

* ``make xcheck`` runs a short four-state simulation in which no handshake output, ``out_tlast`` or
  ``ring_out_valid`` may be unknown once the resets have acted. It was seen to fail on a copy of the design that
  leaves ``out_tlast`` without a reset.
* ``make check-scan`` shifts a pattern through each of the eight scan chains of the final netlist in Verilator, with
  cell models made from the kit's Liberty, and compares what comes out. Both clocks come from one waveform, as in
  shift, and every functional input, both resets among them, takes a new random value each cycle: no flop may load
  its D pin while ``scan_en`` is high. That is the claim behind the shift mode's hold exceptions at the D pins that
  take data across the clocks. The check was seen to fail when ``scan_en`` drops for one cycle (``+scan_en_drop=600``:
  all eight chains mismatch).

Project checks seen to fail
---------------------------

Each of the project's own checks was run once on a bad input and failed:

* the clock-path slew check (``make check-clock-slew``), with the clock-path limit cut from 70 to 50 ps: 1,838 clock
  pins over it, exit 1;
* the hand-off table script (``flow/view_tables.py``), on a timing model in ns, a model without the ring input
  pins, an insertion file with a malformed header and a constraint form it does not read: each exits 2;
* the timing excerpt script (``runs/timing_excerpt.py``), on a run folder without timing reports: exit 1;
* the four-state check and the scan shift check, as above;
* the ECO stage's hold step (``flow/eco1.tcl``), run once with a 40 ps margin in place of 10: it put hold buffers on
  the three endpoints that the ECO made or rewired, which then routed clean;
* the mutant proof (``make proof-map-fetch``), whose wrong twin fails in every run;
* the low-power build's standard-cell power check (``checks/std_cell_power.py``), on release 1.1's sign-off figures
  (18.455 mW against 16.6) and on a report without ``macro_power_mw``: each exits 1 (``make lp-check-power-fails``
  in CI);
* the low-power build's mutant proof (``make proof-sram-gate``), whose wrong twin, a macro that reads on every edge,
  fails in every run;
* the duty run (``make lp-duty``), on a bench run that ends in ``BENCH FAIL``, on a monitor that leaves out one item's
  line, and on a wrong signal name: each stops the target.
* the side-by-side simulation (``make lp-compare-fails``), on the build's RTL with one requantizer gate's enable
  dropped: both runs end on a port difference;
* the compact derivative's pin check (``make compact-check-pins-fails``), on release 1.0's pins scaled into the die
  by 0.892 along each edge: 32 pins behind a macro and 13 layer bits out of their row, exit 1;
* the spare check (``make compact-check-spares-fails``), on the placed database with one island deleted, with one
  island's AOI22 deleted and with a spare output connected: each exits 1 with its fault;
* the placed-design check (``flow/check_global.tcl``), on release 2.1's placement with spare islands in a scratch
  folder, before it counted the spare flops' tied clock pins apart: 52 findings, exit 1.
* ``make sim`` runs every bench run in the project's simulator as well as in Verilator.

ECO 1
-----

The ECO's model and bench changes are a patch (``eco/eco1_bench.patch``) that ``make eco1-src`` applies, with the RTL
patch, to a copy under ``build/eco1/src``; the committed bench still holds bits 31:30 at zero on release 1.0's RTL.
The patched model keeps the start-of-tile flag from the specification's rule, and the patched bench checks
``out_tdata[30]`` in every cycle: low while ``out_tvalid`` is low, equal to the model and to the beat's place in its
tile on every presented beat, so it cannot change while a beat waits. ``out_tdata[31]`` must be low in every cycle.
Every run of the patched bench makes these checks, and one run is added:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - clk cycles
   * - ``test=tile_start``
     - one-beat tiles with the flag and ``out_tlast`` on one beat, a first beat held 2,500 cycles under ``out_tready``
       low, a first beat, a later beat and a one-beat tile that each wait through a halt with their flag, the flagged
       first beat after each restart, core resets with the output stalled, and the review cases of ECO 1: a held
       layer beat before a halt and before a core reset (E1), a held one-beat tile with ``layer_tvalid`` high
       throughout (E2), an ``out_tlast`` beat that waits through a halt and is then taken, with ``TILES`` read back (E3),
       a halt with the output always ready (E5) and a halt on a missing layer ``tlast`` (E8). Each scenario fails the
       run when its precondition does not arise.
     - 560k

In the run ``full sign-off ECO 1`` (bench of ``d110f37``, before the review scenarios) the ECO's configuration passed
the bench, gate-level runs, coverage (99.3% of lines, 98.5% of branches) and mutants (29 of 30 over all modules, 20 of
20 in control logic). With the review scenarios the twelve runs take 8.3 s of simulation together, coverage and
mutants give the same figures, and the four-state run of the patched copy holds ``out_tdata[30]`` known once the
resets have acted (``make eco1-xcheck``).

Each of eighteen wrong copies of the patched RTL failed the patched bench. Among them: the flag not gated by
``out_tvalid``, set only by reset or only by a halt, cleared instead of set, stepped by ``out_tvalid`` instead of a
taken beat, not set by the halt's flush, forced high in the cycle after the halt's edge, not reopened by a one-beat
tile, a held layer beat that survives a halt or a core reset, a ready that rises behind a held one-beat tile,
``TILES`` counting a withdrawn ``out_tlast`` beat, and a flag register without reset (which also fails the four-state
run). These copies lived under ``build/`` and are not committed.

The mutant that survives some runs, ``bru_map_fetch.sv:98`` (the fetch position's enable stuck high), changes no
output: the enable is ``map_full[parity]``, which is high whenever ``fetch_half`` is. ``make proof-map-fetch`` proves
that invariant by k-induction and requires a wrong twin of it to fail.

1.2 GHz grade
-------------

The grade's function is release 1.1's, so its bench is ECO 1's patched bench on a copy of the same patched RTL
(``build/1g2/src``, made by ``make 1g2-src``). The bench, the model and both patches are locked for the grade and were
not changed. The sign-off command runs the twelve runs with ``clk`` at 0.833 ns, the period of the grade's design
description, and the four-state run of the grade's copy runs at the same period (``make 1g2-xcheck``).

In the run ``grade first layout`` the grade's configuration passed the bench (12 runs), the gate-level runs on the
netlist at 833 ps and the final netlist, coverage (99.3% of lines, 98.5% of branches) and mutants (29 of 30 over all
modules, 19 of 20 in control logic). Its draw of control mutants differs from ECO 1's, and one survived: a select of
the parameter table's write (``bru_param_table.sv:24``) stuck high, which also writes one bit of lane 3's entry of a
row whenever another lane of that row is written. The bench's own test for such leaks, ``test=weights``, loads the
entries in a random order. With the listed seed 8 it passes on the mutant; with seeds 2, 4 and 5 it fails on the
output pixels, and without the mutant it passes (seen by running the sign-off command's mutated build with each
seed). The grade's
configuration therefore adds ``test=weights`` with seed 2 as an extra run (``[[extra_bench]]``). With it the run
``grade mutants`` catches 20 of 20 control mutants; the bench's own runs alone catch 19 of 20, which is what a release
counts and which passes the bar of 14. The other survivor, ``bru_map_fetch.sv:98``, is the equivalent mutant of
release 1.0, whose file the grade's copy keeps unchanged, so ``make proof-map-fetch`` covers it.

Low-power build
---------------

The build's function is release 1.1's, so its bench is ECO 1's patched bench, unchanged and locked, on the build's
copy of the RTL (``build/lp/src``: ``rtl/`` with ECO 1's patch and the clock-gating patch ``lp/clock_gating.patch``).
In the run ``full sign-off 2.1`` the build's configuration passed the bench (12 runs), the gate-level runs on the
synthesized and the final netlist from three random starts and from all ones, coverage (99.3% of lines, 98.3% of
branches), mutants (28 of 30 over all modules, 20 of 20 in control logic), the equivalence of both netlists to the
build's RTL and the four-state run (``make lp-xcheck``).

Two mutants of the build's draw survive, and both change no output. ``bru_map_fetch.sv:99`` is release 1.0's
equivalent mutant, one line lower in the build's copy, covered by ``make proof-map-fetch``. ``bru_sram_256x32.sv:18``
holds the reset term of a map macro's gate enable at 0, which only takes away clock edges on which the macro's
``ce_in`` is low: ``make proof-sram-gate`` proves the wrapper with and without the term equal in read data and memory
contents under any inputs, with the gate's latch taken as a clock enable sampled at the edge, so glitches on the
gated clock are not covered. Its wrong twin, a macro that reads on every edge, fails.

The gated requantizer stages hold their value between loads where release 1.1's recomputed the same value, and
``result`` is read only under its valid bit. That argument, the bench and the sign-off command's equivalence of the
netlists to the build's RTL cover the build. ``make lp-compare`` (in CI) runs release 1.1's RTL and the build's RTL
side by side under the bench, from the same reset and stimulus, and compares every output port with ``!==`` at every
edge of its clock: over the bench's twelve runs and six more seeds (workload, stalls, resets, ring, lockstep and
tile_start) it compared 3,577,251 ``clk`` and 651,691 ``ring_clk`` cycles and found no difference. ``make
lp-compare-fails`` drops the enable of the requantizer's stage 2 gate in a scratch copy, and both of its runs end on a
difference at ``out_tdata``. A formal comparison of the two RTLs did not finish and is not claimed. The compact
derivative carries the same RTL.

``make lp-duty`` runs the workload with ``lp/duty_monitor.sv`` bound into a copy's RTL and counts the cycles in which
each macro's ``ce`` and each register bank's load condition is high. On the build's copy it gives the same table as on
release 1.1's.

ECO 2
-----

ECO 2's bench is the compact derivative's with a patch (``eco/eco2_bench.patch``, applied by make to the ECO's copy).
Its model keeps the tile parity, and the bench compares ``out_tdata[31]`` with it on every presented beat, checks that
bits 31 and 30 are low whenever ``out_tvalid`` is low, and compares bit 31 of a tile's first beat with
``STATUS.TILES[0]`` read while the output is quiet. The run
``test=tile_parity`` (in place of the second ``test=resets`` run, since the sign-off command takes twelve runs) has
one-beat and short tiles under random stalls, stalls of 2,000 and 3,000 cycles on a beat with and without
``out_tlast`` in tiles of both parities, a last beat that waits through a halt with its bit 31 and counts once taken,
the waiting last beat released 1, 2, 3, 4 and 400 edges after the beat that missed its ``tlast`` (an ordinary beat
each time, counted in ``TILES``, with the restart at the next tile), a halt after tiles 0 to 4 with the restart at tile 5 (bit 31 high), a ring reset
and core resets mid-tile and under a waiting last beat with the parity high. The ECO's sign-off lists three planted
faults, each a patch of the RTL patch, and the bench fails on each: the parity cleared by a halt's flush, the parity
toggled by a last beat that is not taken, and bit 31 without ``out_tvalid``. Coverage is 99.3% of lines and 98.4% of
branches, and 28 of 30 drawn mutants and 20 of 20 in control logic are caught. No drawn mutant fell in the parity
register, so its logic rests on the checks and the planted faults.

``make eco2-compare`` (in CI) runs the compact derivative's RTL and ECO 2's side by side under ECO 2's bench from the
same reset and stimulus, and compares every output but ``out_tdata[31]`` with ``!==`` at every edge of its clock:
over the bench's twelve runs and six more seeds (tile_parity, tile_start, stalls, resets, framing and lead) it
compared 4,724,035 ``clk`` and 859,496 ``ring_clk`` cycles and found no difference. ``make eco2-compare-fails`` drives
``out_tdata[30]`` from the parity in a scratch copy, and both of its runs end on a difference at ``out_tdata``.

Two-bank weight derivative
--------------------------

The derivative's model and bench are release 2.3's with a patch (``wbank/wbank_bench.patch``, applied by make after
the RTL patch to the derivative's copy). The model holds 256 weight words (word ``w`` of bank ``b`` at ``128b + w``)
and 72 parameter entries, takes the bank from address bit 7 with the word and entry counted within it, and runs each
tile on one bank. The bench tracks ``CTRL`` as one value, so it knows the ``WBANK`` of every ``ENABLE``-high value,
brackets each tile's ``L1`` start between its last guide beat and the first sign of it at the ports, and compares the
tile against the model of every bank that the window allows; a tile that two banks allow must match one of them on
every beat. ``STATUS1`` is checked on every status read of two or more words, and words after the second must pass
unchanged.

``test=banks`` takes the place of the second ``test=stalls`` run (twelve runs at most), and holds:

* status reads of one, two and three words with ``WBANK`` 0 and 1 before any tile, and a control write of two words
  with two more valid words behind it;
* the bank-switch workload: six full tiles from independent sources, all 109 words and 36 entries of the idle bank
  loaded while tiles stream and the bank switched every two tiles to a new random network, with words at 0x7F or
  0xFF, entries at 0x23 or 0xA3 and entries at 0x7F or 0xFF (which write nothing) in each load, a ring reset that
  cuts the first load, and every tile compared against its own bank; it prints ``FIGURE switch_tile_cycles``;
* writes into the bank in use (that tile's result is free and not compared; the next tile starts on the other bank
  with one write that sets ``ENABLE`` and ``WBANK`` together);
* a sweep of the switch's arrival across the start of ``L1`` (bisected from -8 to +24 cycles before the tile's last
  guide beat, then one cycle a step across the change of outcome), each step ended by a halt, so halts with
  ``WBANK`` = 1 and restarts on bank 1 are among them;
* a core reset in mid-load, after which ``STATUS1`` reads 0, the cut words are written again, four entries of each
  set are left unwritten and must read as cleared, and a switch lands while a tile waits in ``L4`` for a map buffer;
* a halt on bank 0 in which ``0x0005`` and ``0x0007`` are ignored with their ``WBANK`` and ``0x0004`` is taken with
  it, the restart on bank 1 (``0x0006``, ``0x0005``) with two tiles compared against bank 1 alone, and a second halt
  that keeps ``WBANK`` 1 and ignores ``0x0001``, followed by the restart on bank 0.

The other eleven runs set no address bit 7, read no second status word and run the same cycles as release 2.3's. In
the sweep the outcome changes between leads of 5 and 6 cycles, and all 14 halting steps fell where the bench allows
either bank (7 read the old bank and 7 the new); a probe inside the design, not part of the bench, saw two steps
whose write reached ``CTRL`` on the edge that ends ``L1``'s start cycle, and both tiles read the old bank, as the
specification says.

The sign-off configuration lists four planted faults, each a patch of the RTL patch, and the bench fails on each in
``test=banks``: the tile's bank taken every cycle (``STATUS1`` then shows a bank outside the sampling window), the
parameters read by ``CTRL.WBANK`` (tile 1 differs), the word sum carried into the bank bit (tile 3 differs) and
``NET_BANK`` taken at the control write. Coverage is 100% of lines and 99.7% of branches. Of the default mutant draw
27 of 30 and 20 of 20 in control logic are caught. ``bru_map_fetch.sv:99`` and ``bru_sram_256x32.sv:18`` are release
2.1's survivors, answered by ``make proof-map-fetch`` and ``make proof-sram-gate``. The third, an inverted clock at
one parameter entry's gate, lands that entry's write half a cycle early, which shows only when a requantizer lane
reads the entry in the same cycle, an outcome that the specification leaves free; no bench can tell it apart, and no
proof was written for it. A second draw (seed 2) first caught 16 of 20 in control logic; tests of the map-wait state
and of words past ``N`` brought it to 28 of 30 and 18 of 20, and the four left are in release 2.3's logic (two SRAM
gates' reset term, the status copy refreshed more often, which the 12-cycle bound allows, and ``TILES[7]``, which
needs 128 tiles).

Weaknesses of the bench, found by its own reasoning:

* the window in which a write may land runs from the packet's start to 2 ``ring_clk`` and 16 ``clk`` cycles after its
  end, so the sweep accepts either bank on every step, and which step landed in ``L1``'s start cycle is seen only by
  the probe;
* the sweep's tiles show their bank through ``NET_BANK``, but for the one step run to the output;
* a tile whose bank is written while it runs is not compared at all;
* after a reset in mid-load every started packet is written again, so the landing of a cut packet's early words is
  not checked, and the core reset's clear of the parameter sets is checked on four entries a set;
* words 109 to 127 are never read, so writes there are not observable, and the 0x23 and 0xA3 entries cannot show a
  carry into the bank bit (the 0x7F and 0xFF words do);
* a switch at an arbitrary time while tiles stream is exercised only in the sweep, not in the workload.

``make wbank-compare`` (in CI) runs release 2.3's RTL and the derivative's side by side under the derivative's bench
from the same reset and stimulus, and compares every output, ``out_tdata[31]`` included, at every edge of its clock,
over the eleven runs that use no bank and seven more seeds it compared 4,385,785 ``clk`` and 798,682 ``ring_clk``
cycles and found no difference. The wrapper ends a run as excluded at the first packet that sets address bit 7, sets
``WBANK`` or reads a second status word. ``test=banks`` is excluded for that reason.
``make wbank-compare-fails`` moves the tile parity to a tile's first beat in a scratch copy, and both of its runs end
on a difference at ``out_tdata``.

What is not simulated
---------------------

* Timing is not simulated. Gate-level runs have no cell delays, so glitches are not seen.
* Scan capture is not simulated, and no ATPG pattern set exists.
* The crossings between ``clk`` and ``ring_clk`` are checked for structure by the sign-off command and in behaviour
  by the bench at the specified clock ratio. Metastability is not modelled.
