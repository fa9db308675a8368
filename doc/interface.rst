Hayward-BRU interface
=====================

Hayward-BRU refines the bokeh of one 128x128 tile of a camera frame at a time. A small convolutional network runs
on a 16x16 guide tile at one-eighth resolution and writes a four-channel blend map. The blender interpolates the
map to full resolution and mixes the sharp image and three blur layers into each output pixel. This document gives
what is seen at the ports and in the registers, fully enough to build a reference model and a testbench from it.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.

==================  =====  =====  ===============================================================
port                dir    bits   function
==================  =====  =====  ===============================================================
``clk``             in     1      core clock, 909 ps (1.1 GHz), 833 ps in the 1.2 GHz grade
``rst_n``           in     1      core reset, active low, asynchronous to both clocks
``guide_tdata``     in     32     guide pixel, bytes 0 to 3: luma, depth, blur difference 1 and 2
``guide_tvalid``    in     1      guide beat valid
``guide_tready``    out    1      guide beat accepted when high together with ``guide_tvalid``
``guide_tlast``     in     1      last beat of a guide tile
``layer_tdata``     in     128    full-resolution pixel, twelve 10-bit samples, bits 127:120 ignored
``layer_tvalid``    in     1      layer beat valid
``layer_tready``    out    1      layer beat accepted
``layer_tlast``     in     1      last beat of a layer tile
``out_tdata``       out    32     output pixel, red 9:0, green 19:10, blue 29:20, bit 30 start of tile (ECO 1), bit 31 tile parity (ECO 2)
``out_tvalid``      out    1      output beat valid
``out_tready``      in     1      output beat taken
``out_tlast``       out    1      last beat of an output tile
``ring_clk``        in     1      register ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      ring reset, active low, asynchronous to both clocks
``ring_in_data``    in     16     ring word in, on ``ring_clk``
``ring_in_valid``   in     1      ring word valid, on ``ring_clk``
``ring_out_data``   out    16     ring word out, on ``ring_clk``
``ring_out_valid``  out    1      ring word valid out, on ``ring_clk``
``scan_en``         in     1      scan shift enable, low in functional mode
``scan_in``         in     8      scan chain inputs
``scan_out``        out    8      scan chain outputs
==================  =====  =====  ===============================================================

The three streams follow AXI4-Stream. A beat is transferred on a rising ``clk`` edge where ``tvalid`` and
``tready`` are both high. Once the block raises ``out_tvalid`` it keeps it high, with ``out_tdata`` and ``out_tlast``
unchanged, until the beat is taken, a halt included. Only a core reset withdraws a waiting beat. The block may hold
``guide_tready`` and ``layer_tready`` low for any number of cycles.

Number formats
--------------

All network activations and weights are signed INT8 in two's complement. Guide bytes are taken as signed INT8 as
they arrive. Layer samples and output samples are unsigned 10-bit. ``>>>`` is an arithmetic shift right, so it rounds
toward minus infinity. ``clamp(v, lo, hi)`` limits ``v`` to the closed range.

Streams and tile framing
------------------------

Guide tile
   256 beats, one 1/8-resolution pixel each, in raster order. Beat ``n`` is pixel ``(y, x) = (n / 16, n % 16)``.
   Channel ``k`` of the pixel is byte ``k`` of ``guide_tdata`` for ``k`` = 0 to 3. Channels 4 to 7 are zero.

Layer tile
   16,384 beats, one full-resolution pixel each, in raster order. Beat ``n`` is pixel ``(Y, X) = (n / 128, n % 128)``.
   The sample of layer ``L`` and colour ``C`` is ``layer_tdata[10*(3L+C) +: 10]``, with ``L`` = 0 sharp, 1 to 3 the
   blur radii from small to large, and ``C`` = 0 red, 1 green, 2 blue.

Output tile
   One output beat for each accepted layer beat, in the same order. ``out_tlast`` is high on the output beat of the
   layer beat that ended the layer tile.

The block counts the beats of each input stream and realigns on ``tlast``.

* A tile ends at its full count (256 or 16,384) or at an earlier ``tlast``, whichever comes first.
* Early ``tlast``. The tile ends there and is used as it stands. Guide pixels past the last beat of a short guide
  tile read as zero. The output tile is short and carries ``out_tlast`` on its last pixel. The sticky status flag
  ``GUIDE_EARLY`` or ``LAYER_EARLY`` is set on the second ``clk`` edge after the beat with ``tlast``.
* Missing ``tlast``. A tile that reaches its full count without ``tlast`` ends there. On the second ``clk`` edge
  after that beat the status flag ``GUIDE_MISSING`` or ``LAYER_MISSING`` is set and the block halts (see Halt below),
  because the source and the block no longer agree on where the next tile starts.
* A stream starts a new tile only while ``CTRL.ENABLE`` is high. A tile that has started runs to its end, unless a
  halt or a core reset discards it.
* ``guide_tready`` and ``layer_tready`` are registers. After an early ``tlast`` the block may accept one more beat
  before the next tile may start, and only on the ``clk`` edge right after the beat with ``tlast``. That beat is the
  first beat of the next tile and is held until the tile starts. The ready stays low while it is held, also when the
  held beat carries ``tlast`` itself (a one-beat tile). Otherwise the ready stays low until the tile may start.

Start-of-tile flag (ECO 1)
   ``out_tdata[30]`` marks the first beat of each output tile, so that the sink can find the first pixel of a tile
   without counting beats from ``out_tlast``. Release 1.0 drives the bit low on every beat. From ECO 1 on, bit 30 of a
   beat is high exactly when the beat before it carried ``out_tlast``, or when it is the first beat after a core reset
   or the first beat built after a halt or a restart word. A one-beat output tile therefore carries both
   ``out_tdata[30]`` and ``out_tlast``.

   The flag belongs to the beat. It does not change while ``out_tvalid`` is high and ``out_tready`` low, however long
   the beat waits and whether or not a halt comes meanwhile, and it is low whenever ``out_tvalid`` is low. A beat that
   waits through a halt keeps its flag, and the beat after it carries bit 30. After a halt or a core reset the sink
   can see a beat with bit 30 that follows no ``out_tlast``: the tile before it was cut short and is incomplete.

Tile parity (ECO 2)
   ``out_tdata[31]`` carries the parity of the output tile's index, so that a sink that numbers tiles on its own
   side sees a dropped or doubled tile at the first beat of the next tile. Releases up to 2.2 drive the bit low on
   every beat; ECO 2 (release 2.3, on the compact derivative) defines it. Bit 31 of a presented beat is the parity of
   the number of beats with ``out_tlast`` that the sink has taken since the core reset. It is low on every beat of
   the first tile after a core reset and changes only after a taken beat with ``out_tlast``: the first beat of tile
   ``n`` carries ``n`` modulo 2, counting from zero at the core reset.

   Neither a halt nor a restart word clears it. Software restarts both sources at the oldest tile whose ``out_tlast``
   beat the sink has not taken, so the restarted tile keeps its index and its parity. A beat that waits at the output through a halt is
   a normal beat and counts once the sink takes it. Like bit 30 the parity belongs to the beat: it does not change
   while ``out_tvalid`` is high and ``out_tready`` low, it is low whenever ``out_tvalid`` is low, and a beat that a
   core reset withdraws does not count.

   Relation to ``STATUS.TILES``: ``TILES`` counts the same taken ``out_tlast`` beats, modulo 256. Bit 31 therefore
   equals ``TILES[0]`` of a status sample taken between the taken ``out_tlast`` beat of tile ``n - 1`` and the first
   taken beat of tile ``n``. A read qualifies only if it leaves the block at least 14 ``ring_clk`` cycles after
   that ``out_tlast`` beat was taken (see Registers) and the sink has taken no beat of tile ``n`` by then. A core
   reset clears both; a ring reset changes neither.

   A core reset clears the parity, so the first tile after it carries bit 31 low whatever its index in the frame.
   The port shows a core reset and a halt alike (a beat with bit 30 that follows no ``out_tlast``), so software must
   clear the sink's own tile count with every core reset, as it restarts the sources.

Pairing and the guide lead
--------------------------

Guide tile ``n`` and layer tile ``n`` form one pair. The network computes the blend map of tile ``n`` from guide tile
``n``, and the blender mixes layer tile ``n`` with that map. Pairing holds because both streams count tiles from the
same start (a reset or a restart after a halt), and because each short tile still counts as one tile.

* ``guide_tready`` is low while ``u_feat0`` holds a guide tile that the first network layer has not finished reading.
  The next guide tile can enter as soon as ``L1`` of the previous tile has issued its last read.
* ``layer_tready`` stays low at the start of layer tile ``n`` until the blend map of tile ``n`` is complete.
* The guide stream must therefore run ahead of the layer stream. For the period of 32,768 cycles a tile, guide tile
  ``n+1`` must be complete within 10,000 cycles of the first beat of layer tile ``n``. A source pair that sends each
  tile's guide and layer data in lockstep (both sources start a tile together once the sink has taken the previous
  output tile's ``out_tlast`` beat) gets one tile in about 37,700 cycles, which misses the period.

Throughput
   The network takes about 22,000 cycles a tile. The blender takes up to one layer beat a cycle. With independent
   sources that never stall and an output that is always ready, the block completes one tile per at most 32,768
   cycles in steady state. The testbench measures this as ``tile_cycles``, the mean number of cycles between the
   ends of consecutive output tiles.

Network
-------

The network has four layers. Each output is computed as

.. code-block:: text

   acc[o]   = sum over taps t and input channels i of W[o][i][t] * A(y + dy(t), x + dx(t), i)
   out[o]   = requant(acc[o], P[o])

where ``dy(t) = t / 3 - 1`` and ``dx(t) = t % 3 - 1`` for a 3x3 layer (taps 0 to 8) and ``dy = dx = 0`` for the 1x1
layer. ``A`` is zero for a position outside the layer's map (zero padding at the tile edge).

=====  ===============================  =======================  ========  ======  ==============  =================
layer  input channels                   output channels          size      taps    weight words    parameter entries
=====  ===============================  =======================  ========  ======  ==============  =================
L1     guide, 8 (4 to 7 zero)           8                        16x16     9       0 to 17         0 to 7
L2     L1 pooled, 8                     16                       8x8       9       18 to 53        8 to 23
L3     L2 upsampled 16, then L1 8       8                        16x16     9       54 to 107       24 to 31
L4     L3, 8                            4 (the blend map)        16x16     1       108             32 to 35
=====  ===============================  =======================  ========  ======  ==============  =================

Pooling and upsampling
   The input of ``L2`` at ``(y, x)`` with ``y, x`` in 0 to 7 is, for each channel, the maximum of the four ``L1``
   outputs at ``(2y + a, 2x + b)`` with ``a, b`` in 0 and 1. The input of ``L3`` at ``(y, x)`` is channel ``i`` of
   ``L2`` at ``(y / 2, x / 2)`` for ``i`` = 0 to 15 and channel ``i - 16`` of ``L1`` at ``(y, x)`` for ``i`` = 16 to 23.
   Zero padding applies at the 16x16 edge before upsampling.

Weight words
   A weight word is 256 bits and serves one output group of four channels, one input group of eight channels and one
   tap. Its address is ``base + (g * NI + j) * T + t``, with ``g`` the output group, ``j`` the input group, ``NI``
   the layer's input groups (1, 1, 3, 1), ``T`` its taps (9, 9, 9, 1) and ``base`` 0, 18, 54 and 108. Bits
   ``64c + 8k + 7 : 64c + 8k`` hold the weight from input channel ``8j + k`` to output channel ``4g + c``. Words 0 to 63
   are stored in ``u_wmem0`` and 64 to 127 in ``u_wmem1``. Words 109 to 127 can be written and are never read. The
   two-bank derivative holds two such sets of words, one a bank, in ``u_wmem`` (see Weight banks).

Accumulator
   The sum is formed in 24-bit two's complement. With INT8 inputs it cannot overflow (at most 27 x 8 x 16,384).

Requantizer
   Each output channel has a parameter entry ``P`` with a signed 24-bit ``bias``, an unsigned 16-bit ``scale``, a
   5-bit ``shift`` and a ``relu`` flag.

   .. code-block:: text

      s = acc + bias                                   (25-bit signed, exact)
      p = s * scale                                    (41-bit signed, exact)
      r = shift == 0 ? p : (p + 2^(shift-1)) >>> shift (round half up)
      r = relu && r < 0 ? 0 : r
      out = clamp(r, -128, 127)

Blend map
   ``L4`` writes the map of a tile as 256 words of 32 bits, word ``16y + x`` for map pixel ``(y, x)``, with channel
   ``k`` in byte ``k``. Channels 0 to 2 are the blend weights of blur layers 1 to 3 and channel 3 is the residual
   gain. Tiles alternate between ``u_map0`` (even tiles after a reset or restart) and ``u_map1`` (odd tiles).

Blender
-------

For output pixel ``(Y, X)`` the map is read at ``((Y - 4) / 8, (X - 4) / 8)`` in eighths of a map pixel.

.. code-block:: text

   ux = X - 4            ix = ux >>> 3        fx = ux & 7
   x0 = clamp(ix, 0, 15) x1 = clamp(ix + 1, 0, 15)
   (the same for Y gives y0, y1 and fy)

   m[k] = ( (8-fy)*(8-fx)*M[y0][x0][k] + (8-fy)*fx*M[y0][x1][k]
          + fy*(8-fx)*M[y1][x0][k]     + fy*fx*M[y1][x1][k] + 32 ) >>> 6

``m[k]`` lies in -128 to 127. The weights are ``w1 = max(m[0], 0)``, ``w2 = max(m[1], 0)`` and ``w3 = max(m[2], 0)``,
read as ``w / 128``. The gain is ``g = m[3]``, signed and read as ``g / 64``. For each colour, with ``s`` the sharp
sample and ``b1`` to ``b3`` the blur samples:

.. code-block:: text

   v0  = s
   v1  = v0 + ((w1 * (b1 - v0) + 64) >>> 7)
   v2  = v1 + ((w2 * (b2 - v1) + 64) >>> 7)
   v3  = v2 + ((w3 * (b3 - v2) + 64) >>> 7)
   out = clamp(v3 + ((g * (s - b1) + 32) >>> 6), 0, 1023)

Each ``v`` stays in 0 to 1023 because a weight is below 128. The blender uses the map buffer of its tile's parity,
and frees it after the last beat of the tile.

Register ring
-------------

The ring is a 16-bit daisy chain on ``ring_clk`` without backpressure. A word is valid when ``ring_in_valid`` is high.
Every word that arrives is sent on one ``ring_clk`` cycle later, with its valid bit. The forwarding register has no
reset, so a ring reset never cuts a packet that passes through to other blocks. The only word that the block changes
is the placeholder of a status read addressed to it.

A packet is a header, an address word and ``N`` data words, all valid in consecutive cycles. Packets are separated by
at least one idle word (valid low).

=====  ===========  =================================================================
word   bits         field
=====  ===========  =================================================================
0      15:12        block identifier, ``0xB`` for this block (others are forwarded only)
0      11:8         command
0      7:0          ``N``, the number of data words
1      15:0         address
2..    15:0         data
=====  ===========  =================================================================

=========  ==============  ====================================================================================
command    name            data
=========  ==============  ====================================================================================
``0x1``    weight write    ``N = 16 k``. Weight word ``address[6:0] + m`` gets data words ``16m`` to ``16m + 15``,
                           word ``16m + q`` holding bits ``16q + 15 : 16q``.
``0x2``    parameter       ``N = 3 k``. Entry ``address[5:0] + m`` gets words ``3m`` to ``3m + 2``: bias bits
           write           15:0; then relu in bit 15, shift in bits 12:8 and bias bits 23:16 in bits 7:0; then scale.
                           Entries 36 and above are ignored.
``0x3``    control write   ``N = 1``. The data word is written to ``CTRL``.
``0x4``    status read     ``N = 1``. The data word is a placeholder, which leaves the block as ``STATUS``. The
                           two-bank derivative also answers ``N`` = 2 (see Weight banks).
other      none            forwarded and otherwise ignored
=========  ==============  ====================================================================================

Packet edge cases are settled as follows.

* Words left over at the end of a packet that do not fill a whole weight word or parameter entry are dropped.
* A weight word address of 128 or more (``address[6:0] + m``) and a parameter entry of 36 or more are ignored, not
  wrapped.
* A packet ends at its first idle word, even before ``N`` data words. Valid words after the ``N``-th are ignored up to
  the next idle word.
* A status read replaces only its first data word, and in the two-bank derivative its first two when ``N`` is 2 or
  more (see Weight banks). With ``N = 0`` nothing is replaced. Every data word of a control
  write is written to ``CTRL``, so the last one wins.
* After a ring reset the block takes no header until it has seen an idle word, so it never takes a data word of a
  passing packet for a header.
* A write packet that loses a word (see Resets) is dropped from that word to its end, so the core never takes data
  without its address.

The address word and every data word of a write packet for this block cross to ``clk`` through an eight-entry
asynchronous FIFO with Gray-coded pointers. Each entry is ``{kind[1:0], address flag, word[15:0]}``, with kind 1 for a
weight write, 2 for a parameter write and 3 for a control write. The core side takes one word a cycle and
assembles weight words and parameter entries. A weight word is written into ``u_wmem0`` or ``u_wmem1`` (``u_wmem`` in
the two-bank derivative) within 8 ``clk`` cycles of its last ring word reaching the core, and a parameter entry
within 2 cycles. A control word reaches ``CTRL`` on the third or fourth ``clk`` edge after the ``ring_clk`` edge that
follows the one that samples it, once every word ahead of it in the FIFO has been taken.

Registers
---------

``CTRL`` (core domain, reset value 0)

=====  ==============  ============================================================================================
bit    name            function
=====  ==============  ============================================================================================
0      ``ENABLE``      The streams may start new tiles, and the network may start ``L1``, only while it is high.
                       A halt clears it.
1      ``CLEAR``       Writing 1 clears the sticky flags of ``STATUS``. With ``ENABLE`` = 0 it also ends a halt
                       and clears the block (see Halt). Reads as 0.
2      ``WBANK``       Two-bank derivative only: the bank of weights and parameters that the next tile reads (see
                       Weight banks). Other releases ignore the bit.
=====  ==============  ============================================================================================

``STATUS`` (copy in the ring domain)

=====  ==================  ===========================================================================================
bit    name                function
=====  ==================  ===========================================================================================
0      ``ENABLE``          ``CTRL.ENABLE``
1      ``BUSY``            a tile is held in the block or a beat waits for the sink (see below)
2      ``GUIDE_EARLY``     sticky, a guide tile ended on an early ``tlast``
3      ``GUIDE_MISSING``   sticky, a guide tile reached its count without ``tlast``
4      ``LAYER_EARLY``     sticky, a layer tile ended on an early ``tlast``
5      ``LAYER_MISSING``   sticky, a layer tile reached its count without ``tlast``
6      ``RING_DROPPED``    sticky, ring write words for this block arrived while the core was in reset and were lost
7      ``HALTED``          sticky, the block halted on a missing ``tlast``, cleared only by the restart (see Halt)
15:8   ``TILES``           output tiles whose ``out_tlast`` beat was taken since the core reset, modulo 256
=====  ==================  ===========================================================================================

``BUSY`` is the OR of the ``u_feat0`` full flag, a tile in ``L1`` to ``L4``, both map full flags, a started layer
tile, a layer beat held after an early ``tlast``, and pixels that the sink has not taken. It falls on the ``clk`` edge
after the one on which the sink takes the last beat, when nothing else is held. A guide tile that has begun counts
only from its last beat, which sets the ``u_feat0`` full flag. The core keeps the status and the ring side keeps a copy, which a handshake
across the two clocks refreshes every 3 to 4 ``ring_clk`` cycles. The value that a status read returns was sampled by
the core at most 12 ``ring_clk`` cycles before the placeholder word leaves the block. ``RING_DROPPED`` is the ring
side's own and is read as it stands when the placeholder leaves. While the core is in reset every field but
``RING_DROPPED`` reads as zero. A status read therefore shows the effect of a control write if it leaves the block
at least 14 ``ring_clk`` cycles after the write's data word passed it, with no other write for the block still in
the crossing FIFO, and the effect of a beat taken at a stream port if it leaves the block at least 14 ``ring_clk``
cycles after the beat was taken. A core reset clears the sticky flags 2 to 5 and 7, and a ring reset clears flag 6.

A control word that the core takes with ``CLEAR`` = 1 clears flags 2 to 5 and 7 that are set when it reaches
``CTRL``, including one set after the status read that software acted on. Flag 6 is cleared on the ring side when a
control word with ``CLEAR`` = 1 passes the decoder, also one that the core then ignores in a halt. An event in the same
cycle as the clear leaves its flag set. From a halt's edge until a control word with ``CLEAR`` = 1 and ``ENABLE`` =
0 is taken, the core ignores every control word with ``ENABLE`` = 1, whole (see Halt).

Shared resources
----------------

=======================================  ==========================================================================
resource and requesters                  outcome
=======================================  ==========================================================================
weight port: ring weight write and       The network leaves a one-cycle gap for the write. A write that lands while
network read                             a tile runs changes that tile's result from some tap on, in an order that
                                         is free. Weights are loaded with ``ENABLE`` low for a defined result,
                                         except in the two-bank derivative (see Weight banks).
``u_feat0``: guide write and ``L1``      Never in the same cycle. The full flag gives the port to ``L1`` from the last
read                                     guide beat of a tile until ``L1``'s last read, and to the guide stream
                                         otherwise.
map buffer: ``L4`` write and blender     Never in the same cycle. A buffer is full from the end of ``L4`` until the
read                                     blender has taken the last pixel of the tile, and ``L4`` waits while it is.
parameter table: ring write and          A write takes effect on the next cycle. A requantizer lane that reads the
requantizer read                         entry in the same cycle gets the old or the new value, which is free.
=======================================  ==========================================================================

Weight banks (two-bank derivative)
----------------------------------

The two-bank derivative (``hayward_bru_wbank``, release 3.0) holds two complete networks, each of 109 weight words
and 36 parameter entries, in two banks. The weights of both banks are in one memory, ``u_wmem``, where word ``w`` of
bank ``b`` is word ``128b + w``. The parameter table holds two sets of 36 entries, one a bank. Software loads the
next network into the bank that no tile reads while tiles stream, and switches banks with one control write, so a
network change needs no halt and drops no tile. Everything else is as in release 2.3, the tile parity in
``out_tdata[31]`` included.

Bank of a tile
   ``L1`` starts on the ``clk`` edge on which the network leaves idle for a new tile, which needs ``ENABLE`` high and
   a guide tile in ``u_feat0`` in the cycle before the edge. On that edge the network takes the value of
   ``CTRL.WBANK`` of that cycle as the tile's bank and holds it until the tile's ``L4`` has written its last map word.
   Every weight word and parameter entry that the tile reads, its first included, comes from that bank, whatever is
   written to ``CTRL`` meanwhile.

   ``ENABLE`` must already be high in the cycle before ``L1`` starts, so a control write that sets ``ENABLE`` and
   ``WBANK`` together starts the next tile on the new bank. A control write that reaches ``CTRL`` on the same edge on
   which ``L1`` starts is not seen by that tile: the tile reads the bank that ``CTRL`` held before the write, and the
   next tile reads the new one. Either way a tile reads one bank only, and a switch takes effect at a tile boundary at
   or after the edge on which the write reaches ``CTRL``. The ring is asynchronous to ``clk``, so software cannot aim
   a write at a given tile, and a model must accept the first tile on the new bank being any tile whose ``L1`` starts
   after that edge, in order: once a tile has run on the new bank, every later tile does until the next switch.

   Every data word of a control write is written to ``CTRL`` in turn, each on its own edge, so a packet of two words
   holds the first value for a few cycles and a tile can start on it. Software sends control writes with ``N`` = 1.

   A halt clears ``ENABLE`` and keeps ``WBANK``. A control write with ``ENABLE`` = 1 that reaches ``CTRL`` on the
   halt's edge or later, before a control word with ``CLEAR`` = 1 and ``ENABLE`` = 0 is taken, is ignored with its
   ``WBANK`` (see Halt), so a bank switch sent while the block halts is lost. The tile that the sources send again after the restart is a new tile to the network, and
   it reads the bank that ``CTRL.WBANK`` holds when its ``L1`` starts, which is the bank selected at the restart.
   Every control write that the core takes writes every bit of ``CTRL``, both writes of the restart included, so
   software keeps a copy of the bank it selected and sends it in every control write. The restart is ``0x0002`` then
   ``0x0001`` for bank 0, and ``0x0006`` then ``0x0005`` for bank 1.

   A core reset clears ``CTRL`` (``ENABLE`` and ``WBANK``), ``NET_BANK`` and both parameter sets. ``u_wmem`` keeps
   the words that were written to it. Software therefore writes both parameter sets again and ``WBANK`` before it sets
   ``ENABLE``. A load that was under way at the reset is incomplete: its words still in the crossing FIFO, or arriving
   in the first ring cycles of the reset, are lost without ``RING_DROPPED`` (see Crossing FIFO), so software repeats
   every weight load that it has not seen completed. A load counts as completed once a status read returns the
   ``WBANK`` value of a control write that was sent after the load's last packet.

   A ring reset cuts the packet that the decoder holds and empties the crossing FIFO. The words of a load that were
   written before it stay, and the rest are lost, also without a flag, since the ring reset clears ``RING_DROPPED``.
   Software repeats a load that a ring reset may have cut.

Packets
   ``address[7]`` of a weight or parameter packet is its bank.

   * A weight write writes word ``address[6:0] + m`` of bank ``address[7]``. A word of 128 or more is ignored, so a
     packet never runs over from bank 0 into bank 1.
   * A parameter write writes entry ``address[5:0] + m`` of bank ``address[7]``. An entry of 36 or more is ignored.
     Address bit 6 is not read.
   * Release 2.3 and earlier did not read address bit 7. Software that set it (for example by writing weights from
     address ``0x80``) writes bank 1 on the derivative. Software that keeps the bit clear and leaves ``WBANK`` low
     sees release 2.3's behaviour.

   Writes keep their ring order through the crossing FIFO, and a control word is taken from the FIFO only after every
   weight word and parameter entry ahead of it has been written. A control write that follows a load therefore takes
   effect no earlier than the load's last write.

``STATUS1``
   A status read with ``N`` of 2 or more returns ``STATUS`` in its first data word and ``STATUS1`` in its second.
   Data words after the second pass unchanged, and a read with ``N`` of 1 returns ``STATUS`` alone, as in release
   2.3. Other releases pass the second data word unchanged.

   =====  ==============  ==========================================================================================
   bit    name            function
   =====  ==============  ==========================================================================================
   0      ``WBANK``       ``CTRL.WBANK``
   1      ``NET_BANK``    the bank of the tile that the network runs or last ran, 0 after a core reset
   15:2   none            zero
   =====  ==============  ==========================================================================================

   ``STATUS1`` comes from the same core sample as the read's ``STATUS``. Its word leaves the block one ``ring_clk``
   cycle after ``STATUS``, so its sample is at most 13 ``ring_clk`` cycles old then. While the core is in reset it
   reads as zero. ``NET_BANK`` changes on the edge on which ``L1`` starts, and a halt leaves it as it is.

   The network runs one tile at a time, and a tile's ``L1`` starts only after the previous tile's ``L4`` has ended.
   So once a read returns ``WBANK`` and ``NET_BANK`` both equal to ``b``, the tile in the network (if any) reads bank
   ``b``, every later tile reads bank ``b`` until ``CTRL.WBANK`` changes, and bank ``1 - b`` is idle, provided no
   control write that selects ``1 - b`` was sent after the one whose value the read shows. ``NET_BANK`` alone does
   not show this: while a switch is pending, ``NET_BANK`` still names the old bank and the next tile reads the new
   one.

Shared resources
   ==========================================  =====================================================================
   resource and requesters                     outcome
   ==========================================  =====================================================================
   weight port: ring write into the bank that  The network leaves a one-cycle gap for the write. The tile's result
   the tile in the network reads, and the      changes from some tap on, in an order that is free, as in release 2.3.
   network read
   weight port: ring write into the other      The network leaves a one-cycle gap for the write. No tile's result
   bank, and the network read                  changes.
   parameter table: ring write into the set    A write takes effect on the next cycle. A requantizer lane that reads
   of the tile in the network, and the         the entry in the same cycle gets the old or the new value, which is
   requantizer read                            free.
   parameter table: ring write into the        No tile's result changes.
   other set, and the requantizer read
   ==========================================  =====================================================================

   The bank in use is ``NET_BANK`` while a tile is in the network. Between tiles no bank is in use, and the next
   tile's bank is decided when its ``L1`` starts.

Network change while tiles stream
   Network A runs in bank ``b``, so ``STATUS1`` reads ``WBANK = NET_BANK = b``.

   #. Write the 109 weight words and 36 parameter entries of network B into bank ``1 - b`` (address bit 7 equal to
      ``1 - b``). Tiles keep streaming on network A. Each weight word costs the network one cycle, about 109 cycles a
      load, and parameter entries cost none.
   #. Write ``CTRL`` with ``ENABLE`` = 1 and ``WBANK`` = ``1 - b``. A control write writes every bit of ``CTRL``, so
      ``ENABLE`` must be set in it. The tile in the network finishes on network A, and every tile whose ``L1``
      starts after the write takes effect runs network B.
   #. Read status with ``N`` = 2 until ``STATUS1`` returns both ``WBANK`` and ``NET_BANK`` equal to ``1 - b`` in one
      read. ``WBANK`` shows that the sample is newer than the switch, and ``NET_BANK`` that a tile has started on
      network B. A read that shows ``HALTED`` ends the wait: software restarts the block (see Halt), with ``WBANK``
      in both of the restart's writes, and no switch is pending then. From then on bank ``b`` is idle and may be loaded with the next network. ``NET_BANK`` alone can read
      ``1 - b`` too early, for example after a core reset, when it reads 0 before any tile has run.

   Loading the bank in use, or switching before a load has ended, gives a tile whose result mixes two networks in an
   order that is free. The sink sees no change in framing, and every tile is kept.

Resets
------

Each reset is synchronised in its own domain by a two-flop chain, and drives synchronous resets there. Both clocks
must run during a reset.

Core reset (``rst_n``)
   From the third ``clk`` edge after ``rst_n`` falls, which clears the output, no stream accepts or presents a beat:
   ``guide_tready``, ``layer_tready`` and ``out_tvalid`` are low. The network, the streams, the map and feature full
   flags, the blender, the output FIFO with any beat waiting at the output, a layer beat held after an early ``tlast``,
   ``CTRL`` and the parameter table (both sets in the two-bank derivative) are cleared. The weight memory keeps its
   contents. Write words (commands 1 to 3) for this block that the ring delivers while the core is in reset are
   dropped and set ``RING_DROPPED``. After the reset ``ENABLE`` is low, so
   no stream starts a tile until software sets it. The sources must then restart at the same tile. ``rst_n`` must stay
   low for at least 32 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer.

Ring reset (``ring_rst_n``)
   The decoder and the status copy are cleared, and the decoder waits for an idle word. Words keep passing through the
   forwarding register. ``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles.

   The decoder leaves the reset on the second or third ``ring_clk`` edge after ``ring_rst_n`` rises. A packet is
   decoded if the idle word before its header is sampled on that edge or later, and an earlier one passes unchanged.
   A status read that leaves the block within 10 ``ring_clk`` cycles of ``ring_rst_n`` rising can return zero in every
   core field (of ``STATUS``, and of ``STATUS1`` in the two-bank derivative), so software reads status only after
   that.

Crossing FIFO
   Each reset is also synchronised into the other domain. While either side is in reset, both FIFO pointers and both
   pointer synchronisers are held at zero, so no stale entry can be read after one side resets alone. Pushing and
   popping resume only when both sides are out of reset. Ring write words that arrive while the FIFO is held (from
   2 to 3 ``ring_clk`` cycles after ``rst_n`` falls until 2 to 3 after it rises) are dropped and set ``RING_DROPPED``.
   Words already in the FIFO, or arriving in the first 2 to 3 ``ring_clk`` cycles of a core reset, are lost without
   the flag.

   The core side pops one word a ``clk`` cycle, so at the specified clocks the FIFO never fills. If ``clk`` runs so
   slowly that it does fill, a write word that finds it full is dropped in the same way and sets ``RING_DROPPED``.

Halt
   A missing ``tlast`` on either input stream halts the block. ``CTRL.ENABLE`` is cleared and ``HALTED`` is set. Every
   tile held in the block is discarded (``u_feat0``, the network, both map buffers, the blender and the output FIFO),
   and both input streams hold ``tready`` low. A layer beat held after an early ``tlast`` is discarded too. Weights and
   parameters are kept. The beat that the output presents in the cycle after the halt's edge, if the sink does not
   take it then, stays presented with its data, ``out_tlast`` and bits 30 and 31 until the sink takes it. It is a
   normal beat: it counts in ``TILES`` and bit 31 when it carries ``out_tlast``, and the beat after it carries bit 30.
   ``BUSY`` stays high until it is taken. Before it the sink has taken, in order, the first beats of the output tile
   that was streaming, and how many is left free to a model.

   From the halt's edge the core ignores every control word with ``ENABLE`` = 1, whole, with its ``CLEAR`` and
   ``WBANK``. Software learns of a halt only from a status read and sends control writes with ``ENABLE`` = 1 while
   tiles stream, so none of those may restart the block or clear a flag. A control word with ``ENABLE`` = 0 is taken.
   One with ``CLEAR`` = 1 and ``ENABLE`` = 0 clears every sticky flag, ``HALTED`` included, ends the halt, and clears
   the block as a halt does (every held tile, while a waiting output beat stays), and ``ENABLE`` stays low until a
   later control write sets it. A halt on the same edge as that word keeps ``HALTED`` set, and the halt goes on. The
   same word outside a halt stops the block and discards every held tile, so software sends it only to restart or to
   give up the tiles in flight.

   Restart. Once a status read returns ``HALTED``, software restarts the block in five steps:

   #. Write ``CTRL`` = ``0x0002`` (``CLEAR`` with ``ENABLE`` = 0), the restart word.
   #. Reset both sources, so that neither offers a beat of the old tile.
   #. Read status until a read shows the restart word's effect (see Registers) with ``ENABLE`` = 0, ``HALTED`` = 0
      and ``BUSY`` = 0, so that the sink has taken any beat that waited.
   #. Start both sources at the same tile, the oldest tile whose ``out_tlast`` beat the sink has not taken, each from
      its first beat.
   #. Write ``CTRL`` = ``0x0001`` (``ENABLE``).

   From the restart word's edge both readies stay low until ``ENABLE`` is set, also outside a halt, so no beat of the
   restarted tiles is taken before the fifth step. A second restart, sent on an older read or because a ring reset may
   have cut one of the writes, clears the block again, and the same steps start the sources once more at the same
   tile. The restart word acts as a halt's edge does: an input beat accepted on the edge on which it reaches
   ``CTRL`` is still framed and can set a flag, one accepted in the next cycle is discarded without a flag, and the
   next edge clears the block.

   The halt acts on the second ``clk`` edge after the beat that reached the full count without ``tlast``, the edge
   that sets ``HALTED``. An input beat accepted on that edge is still framed: it can set an early or a missing flag,
   and a missing one halts the block again two edges later. In the cycle after the edge ``guide_tready`` and
   ``layer_tready`` can still be high, and an input beat accepted then is discarded without a flag. The restarted
   source sends both again. An output beat taken in that cycle is a normal beat. The next edge clears the block. From
   then on both input readies are low until the restart, and no new beat enters the output.

Scan
----

``scan_en`` high shifts the eight scan chains from ``scan_in`` to ``scan_out`` on both clocks at 100 MHz. The clock
gates pass the clock while ``scan_en`` is high. In functional mode ``scan_en`` is low and ``scan_in`` is ignored.

In shift, ``clk`` and ``ring_clk`` come from one tester waveform: both rise at 0 ns and fall at 5 ns of each 10 ns
period, with no offset between the two pins beyond the tester's own skew. Two chains pass from ``clk`` flops to
``ring_clk`` flops and back, each time through a lockup latch that is open while its launching clock is low, so the
capturing flop sees a bit held for half a period. The compact derivative, release 2.3 and the two-bank derivative
stitch their chains by clock branch, so one chain passes to ``ring_clk`` flops and back, through two such latches. The
shift timing is signed off with the two clocks related this way; driving them at another phase (a quarter period apart, for example) is outside it. ``scan_in`` is driven at most
2.0 ns after a rising edge, and ``scan_out`` is sampled 2.0 ns before the next one, as in the scan shift budget of the
plan.
