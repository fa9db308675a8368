Hayward-BRU verification
========================

The testbench checks the block at its ports against a reference model. Both were written from the interface
specification, apart from the RTL. The model (``tb/bru_model_pkg.sv``) computes the network and the blender bit for bit
from the specification's formulas, and checks itself on hand-worked cases at the start of every run. The bench
(``tb/bru_tb.sv``) drives the three streams and the ring, compares every output beat with the model, checks ring
forwarding in every ring cycle, holds the output stream to the AXI4-Stream rules, and checks every status reply
against the window of values that the specification allows.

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
     - early, late and missing ``tlast`` on both streams, the halt and the restart, a core reset in mid-tile and a restart with pairing checked (R6, R19)
     - 225k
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
* the four-state check and the scan shift check, as above.
* ``make sim`` runs every bench run in the project's simulator as well as in Verilator.

What is not simulated
---------------------

* Timing is not simulated. Gate-level runs have no cell delays, so glitches are not seen.
* Scan capture is not simulated, and no ATPG pattern set exists.
* The crossings between ``clk`` and ``ring_clk`` are checked for structure by the sign-off command and in behaviour
  by the bench at the specified clock ratio. Metastability is not modelled.
