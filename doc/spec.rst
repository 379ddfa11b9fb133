.. ============================================================================
.. spec.rst        Cloudberry-SRE specification
.. ============================================================================

==============================
Cloudberry-SRE Specification
==============================

1 Design
========

Cloudberry-SRE is the transform-domain scale-and-rotate engine of the color
press front-end ASIC. It receives baseline JPEG-style tiles on a 32-bit
AXI4-Stream input, decodes and dequantizes them, scales each axis by 1/2, 1
or 2 and rotates by 0, 90, 180 or 270 degrees in the DCT domain, requantizes,
and returns re-encoded tiles on a 32-bit AXI4-Stream output. Tables and
settings load through AXI4-Lite, and one interrupt output flags errors. The
block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAM
macros. Revision B0 is closed with spare cells, and revision B1 changes metal
and vias only.

The units, from west to east, are listed in the following table.

=================  ==========================================================
Unit               Function
=================  ==========================================================
stream input       port register, skid buffer, header parse, unstuffing,
                   prefetch of the next tile's header and first bits
Huffman decoder    9-bit first-level lookup, long codes by canonical compare,
                   DC prediction per tile, one symbol every two cycles
dequantizer        coefficient times step, saturation to 12 bits signed
tile buffer        two banks of 64 blocks, swapped at tile boundaries, with
                   the drain-side read sequencer
resizer            ``LANES`` multiply-accumulate lanes, fixed conversion
                   matrices
rotator            block store, transpose, sign flip, zigzag emission
requantizer        reciprocal multiply, rounding point, clamp
Huffman encoder    DC prediction per tile, run length, code lookup
packer             bit packing, byte stuffing, padding, packet framing
output band        ping-pong of two 2 KB halves, port register
register file      AXI4-Lite, settings, table windows, errors, interrupt
=================  ==========================================================

Ports and registers are given in the Cloudberry-SRE Interface, which also
states the outcome of every access that can meet another request on one
address or resource.

2 Tiles and Streams
===================

2.1 Tile
--------

A tile holds 8 x 8 blocks of one color plane, and each block holds 8 x 8 DCT
coefficients. Blocks are numbered in raster order within the tile (block
``b`` lies in block row ``b / 8`` and block column ``b % 8``). Coefficient
``X[v][u]`` has vertical frequency ``v`` and horizontal frequency ``u``.
Coefficients are coded in the usual JPEG zigzag order, in which zigzag index 0
is ``X[0][0]``, index 1 is ``X[0][1]`` and index 2 is ``X[1][0]``.

2.2 Byte order
--------------

A stream word carries four bytes, the first in ``tdata[7:0]`` and the last in
``tdata[31:24]``. Entropy-coded bits are packed into bytes most significant
bit first. Wherever a byte 0xFF occurs in entropy-coded data, a byte 0x00
follows it (byte stuffing), so a 0xFF followed by a non-zero byte is always a
marker.

2.3 Input packet
----------------

Each input packet carries one tile. Its first word is the header, and its
entropy-coded data starts in the next word. ``tlast`` marks the last word,
whose ``tkeep`` gives the valid bytes (4'b0001, 4'b0011, 4'b0111 or 4'b1111).
``tkeep`` is 4'b1111 on every other word.

The header word is given in the following table.

=============  =========  ==================================================
Bits           Value      Meaning
=============  =========  ==================================================
``[7:0]``      0xFF       marker prefix
``[15:8]``     0xD0 + p   marker, with plane ``p`` (0 to 3)
``[31:16]``    any        ignored on input
=============  =========  ==================================================

A word is a header exactly when its first byte is 0xFF and its second byte
is 0xD0 to 0xD3. The entropy-coded data holds the 64 blocks in order. Bits
after the last block, up to ``tlast``, are padding and are ignored.

2.4 Output packet
-----------------

Each output packet carries one tile. The header word has 0xFF in
``[7:0]``, 0xD0 + p in ``[15:8]``, the output tile width in blocks in
``[23:16]`` and its height in blocks in ``[31:24]``. The entropy-coded data
follows, four bytes a word, and is padded with 1 bits to a byte boundary
after the last block, the padding byte being stuffed like any other. The
last word carries ``tlast`` and a ``tkeep`` of its valid bytes, filled from
lane 0 upwards, and the bytes outside ``tkeep`` carry no data. Every other
word has ``tkeep`` of 4'b1111. A packet none of whose symbols has a code ends
with a word of ``tkeep`` 4'b0000 and ``tlast``.

A packet cut by a clk-domain reset ends without ``tlast``. The receiver
finds the next packet by its header word and discards the cut one.

3 Huffman Decoding
==================

3.1 Symbols
-----------

Each block starts with a DC symbol, coded with the DC table, followed by AC
symbols coded with the AC table, as in baseline JPEG. The DC symbol is a
size ``s`` from 0 to 11, followed by ``s`` extra bits that give the DC
difference (JPEG EXTEND: a leading 0 bit means a negative value). An AC
symbol is ``RS = 16 R + S``: ``R`` zeros are skipped and a coefficient of
``S`` extra bits (1 to 10) follows. 0x00 ends the block (EOB), and 0xF0
skips 16 zeros (ZRL). A block also ends after its coefficient at zigzag
index 63, or after a ZRL that reaches it.

The DC predictor is a 16-bit two's complement value that wraps. It is
cleared at the start of every tile, and each DC difference is added to it.

3.2 Decode tables
-----------------

Two SRAM macros hold the decode tables. DT0 holds the AC first-level table,
indexed by the next 9 bits of the stream. DT1 holds the DC first-level table
at addresses 0 to 255, indexed by the next 8 bits, and the long-code symbol
list at addresses 256 to 511. A first-level entry is given in the following
table.

=============  ============================================================
Bits           Meaning
=============  ============================================================
``[15:12]``    code length ``L`` (1 to 9 for DT0, 1 to 8 for DT1)
``[11:8]``     reserved, written as 0
``[7:0]``      symbol
=============  ============================================================

Every entry whose index starts with a short code holds that code, so a code
of length ``L`` fills ``2^(9-L)`` (AC) or ``2^(8-L)`` (DC) entries. A long
code is longer than the first-level index. It is resolved by a canonical
compare of the next 16 stream bits ``W`` (as an unsigned number) with the
limit registers of the table (Interface, section 2). For each length ``L``,
``LIMIT_L`` is the largest 16-bit value whose code is ``L`` bits long or
shorter, that is the last code of length up to ``L``, shifted left by
``16 - L``, with 1 bits filled in below it.

The decoder takes the first-level entry when ``W <= LIMIT_9`` (AC) or
``W <= LIMIT_8`` (DC). Otherwise the code length is the smallest ``L`` for
which ``W <= LIMIT_L``, and the symbol is DT1 entry
``256 + ((W >> (16 - L)) + OFFSET_L) mod 256``, bits ``[7:0]``. The host
chooses each ``OFFSET_L`` so that the long codes of both tables map to
distinct entries. A value of ``W`` above ``LIMIT_16`` is not a code.

3.3 Decode errors
-----------------

The following are decode errors:

* a header with no tile data, or a first word of a packet that is not a header
* a first-level entry with ``L`` of 0 that is selected, or ``W`` above ``LIMIT_16``
* a DC size above 11, an AC size above 10, or an AC symbol with ``S`` of 0
  other than EOB and ZRL
* a run that passes zigzag index 63
* a symbol that needs bits beyond the end of the packet
* a marker (0xFF followed by a non-zero byte) inside entropy-coded data

On a decode error the tile is dropped, no output packet is made for it,
``ERROR.DECODE`` is set, and the input discards words up to the next header.
A header word that raised the error counts as that next header. Words
discarded while the input looks for a header set no error. After the 64th
block of a tile the input discards the rest of the packet up to and
including ``tlast``, and this is not an error. A header word there ends
the packet and starts the next tile.

4 Quantization
==============

4.1 Table layout
----------------

The QT macro holds four quantization sets of 64 words. Set ``q`` starts at
word ``64 q``. Words 0 to 31 hold steps and words 32 to 63 hold their
reciprocals. Word ``i`` holds the step of zigzag index ``2i`` in ``[15:0]``
and that of ``2i + 1`` in ``[31:16]``, and word ``32 + i`` holds their
reciprocals in the same halves. A step is 1 to 255 in bits ``[7:0]`` of its
half, and bits ``[15:8]`` are ignored.

For a step ``s``, ``k = 12 + ceil(log2 s)`` and ``R = ceil(2^k / s)``. The
reciprocal half holds ``R - 4096`` in ``[11:0]`` and ``k - 12`` in
``[15:12]``. With ``|c|`` up to 2048 and every step from 1 to 255,
``(|c| R) >> k`` equals ``|c| / s`` truncated, and ``(|c| R + 2^(k-1)) >> k``
equals ``|c| / s`` rounded to nearest with ties away from zero. Both
statements were checked by exhaustive arithmetic over that range.

4.2 Dequantization
------------------

Each plane has an input set ``QIN`` and an output set ``QOUT``. A decoded
coefficient (for DC, the predictor) is multiplied by the step of its zigzag
index in set ``QIN`` and saturated to the range -2048 to 2047. A step of 0
gives 0.

4.3 Requantization
------------------

Each coefficient ``c`` leaving the rotator is requantized with the step of
its output zigzag index in set ``QOUT``:

``q = sign(c) ((|c| R + b 2^(k-1)) >> k)``

where ``b`` is the rounding bit. Revision B0 has ``b = 0`` (truncation
toward zero), and revision B1 has ``b = 1`` (rounding to nearest, ties away
from zero). ``q`` is then clamped to -1024 to 1023 for DC and -1023 to 1023
for AC, so that every DC difference fits size 11 and every AC value fits size
10. The requantizer reads only the reciprocals, so an output set must hold
steps of 1 to 255, and a reciprocal half of zero stands for step 1.

5 Resizing
==========

5.1 Conversion matrices
-----------------------

Resizing works on lines of 8 coefficients, a row (fixed ``v``) for the
horizontal axis and a column (fixed ``u``) for the vertical axis. With
``C8`` and ``C16`` the orthonormal DCT-II matrices of 8 and 16 points, the
real matrices are:

* doubling, first half: ``A = C8 (C16^T)[0:8, 0:8] sqrt(2)``
* doubling, second half: ``B[k][j] = (-1)^(k+j) A[k][j]``
* halving, first input: ``D1 = C16[0:8, 0:8] C8^T / sqrt(2)``
* halving, second input: ``D2 = C16[0:8, 8:16] C8^T / sqrt(2)``

Doubling replaces a line by the first and second halves of its 16-point
interpolation. Halving replaces two neighbouring lines (first, then second in
the direction of the axis) by the 8 lowest coefficients of their 16-point
transform. Each matrix is used as integers ``M = round(4096 m)``, rounded
half away from zero. The entries of ``A`` at ``(i, 2i)`` are exactly 4096,
the entries of ``D1`` and ``D2`` at ``(2i, i)`` are exactly 2048 or -2048,
and the other entries of their rows or columns are exactly 0, so these terms
need no multiplier.

A line operation computes, for each output index ``k``,

``y[k] = sat12((sum over j of M[k][j] x[j] + 2048) >> 12)``

where ``>>`` is an arithmetic shift and ``sat12`` saturates to -2048 to 2047.
Halving sums over both inputs. An axis at scale 1 is left alone.

5.2 Tile geometry
-----------------

The resized tile is ``8 sh`` blocks wide and ``8 sv`` blocks high, where
``sh`` and ``sv`` are the horizontal and vertical scales. Resized block
``(R, C)`` is taken from the input as follows, shown for the horizontal axis
(the vertical axis is alike, with rows):

* ``sh = 1``: input block column ``C``
* ``sh = 2``: input block column ``C / 2``, first half for even ``C``,
  second half for odd ``C``
* ``sh = 1/2``: input block columns ``2C`` (first input) and ``2C + 1``
  (second input)

5.3 Pass order
--------------

A resized block is made in two passes, each along one axis over all 8 lines
of a block. The first pass runs along the halved axis, or, where both or
neither axis is halved, along the axis that is vertical in the output tile
(the input vertical axis at rotation 0 and 180 degrees, the input horizontal
axis at 90 and 270 degrees). The second pass runs along the other axis. Its
input is the first pass's result, already rounded and saturated. The order
is part of the result, since each pass rounds and saturates.

One pass makes both halves of a doubled axis where it is the second pass,
or where the axis is horizontal in the output, and every product serves
both. Where the axis is horizontal in the output, the halves are neighbours
in output order and go straight to rotator slots.

Where it is vertical in the output (2 x 1/2 at 90 and 270 degrees, 1/2 x 2
at 0 and 180 degrees), the two halves lie one output row (4 blocks) apart.
Both are then held in the bank being drained, each in the place of one of
the two input blocks that the job's first pass has just read, and each is
read back into a free rotator slot when it is due in output order. A held
row write takes the bank's port ahead of the pass reads, and a read-back
takes it only when neither a pass read nor the fill writer needs it. In the
last row pair of a tile, an input block ``b`` below block 32 is replaced by
block ``63 - b``, which the first row pair has freed, so every block still
held when the bank is released lies at rows 256 to 511. The bank is
released once the read-back has reached the tile's last row pair. The fill
writer of the next tile pauses for each cycle that a held row write needs
the port. It clears no row from the start of its tile until the first block
still held in that bank has been read back, since that block is due
soonest. While a held block is read back, the writer needs the port for
each coefficient, and for a row clear only while the group of 8 rows being
cleared is not past the group of the last coefficient written, while the
next coefficient lies in that group or beyond it, or while the tile's end
waits for the clears. Other clears wait for the read-back. The writer
clears rows 256 to 511 only after the last of them has been read back.
Neither the order of the passes nor their rounding changes.

The rotator holds three output blocks, one in each of its slots. The last
pass of a job whose blocks are not held starts as soon as the resizer can
take a pass and a slot is free for each block it makes. A slot is free once
the emission of its block has started, and the pass writes each row of it
only after the emission has read that row. The three slots are alike, so the
slot that a block takes never changes the cycle at which a pass starts.

5.4 Product count
-----------------

A pass that doubles or halves takes 32 products a line, so 256 for a block.
The following table gives the products for each output block and the lane
cycles with ``LANES = 4``. Where an axis is halved, the rate is counted per
input block, and the output block holds 2 or 4 input blocks.

=========  ==========  ===============  ==========  =========================
sh         sv          rotation         products    cycles per counted block
=========  ==========  ===============  ==========  =========================
1          1           any              0           64
2          1           0, 180           128         64
2          1           90, 270          256         64
1          2           0, 180           256         64
1          2           90, 270          128         64
2          2           any              256         64
1/2        1           any              256         64 (per input block)
1          1/2         any              256         64 (per input block)
1/2        1/2         any              768         48, held to 64 by the
                                                    decoder (per input block)
2          1/2         0, 180           256         64
2          1/2         90, 270          256         64
1/2        2           0, 180           256         64
1/2        2           90, 270          256         64
=========  ==========  ===============  ==========  =========================

The engine has ``LANES = 4``. A pass takes ``8 ceil(32 / LANES)`` cycles,
and with ``LANES = 4`` every scale pair at every rotation takes 64 cycles a
counted block.

The resizer flags a saturation whenever a pass output is clipped by
``sat12``. The flag is the net ``resize_saturated``, held high for at least two
``clk`` cycles after each clipped output so that an ``axil_clk`` flip-flop
sees it. Revision B0 reads it nowhere, and revision B1 taps it for its
sticky flag.

6 Rotation
==========

Rotation is clockwise and is applied after resizing. The output tile of a
resized tile ``Wr`` blocks wide and ``Hr`` blocks high is ``Wr x Hr`` at 0
and 180 degrees and ``Hr x Wr`` at 90 and 270 degrees. The following table
gives the source of output block ``(r, c)`` and of its coefficients.

=========  ==============================  ============================
Rotation   Resized block                   Coefficient ``Y[v][u]``
=========  ==============================  ============================
0          ``(r, c)``                      ``X[v][u]``
90         ``(Hr - 1 - c, r)``             ``(-1)^u X[u][v]``
180        ``(Hr - 1 - r, Wr - 1 - c)``    ``(-1)^(u+v) X[v][u]``
270        ``(c, Wr - 1 - r)``             ``(-1)^v X[u][v]``
=========  ==============================  ============================

A sign flip of -2048 gives 2047. Output blocks leave in raster order of the
output tile, and their coefficients in zigzag order.

7 Huffman Encoding
==================

The encoder codes each output block as baseline JPEG. The DC difference is
taken against a predictor that is cleared at the start of every tile. AC
zeros are counted, 16 zeros before a non-zero coefficient give a ZRL, and
trailing zeros give one EOB. No ZRL comes before an EOB. The extra bits of a
value ``x`` of size ``s`` are ``x`` for positive ``x`` and ``x - 1`` (its
low ``s`` bits) for negative ``x``.

The EC macro holds the codes. Entry ``e`` (64 bits) is given in the
following table.

=============  ============================================================
Bits           Meaning
=============  ============================================================
``[15:0]``     code of AC symbol ``e``, right-aligned, bits above its length
               ignored
``[20:16]``    its length, 1 to 16, or 0 for no code
``[47:32]``    code of DC size ``e`` (``e`` up to 11), right-aligned, bits
               above its length ignored
``[52:48]``    its length, 1 to 16, or 0 for no code
=============  ============================================================

A symbol whose length is 0 is emitted as no bits, its extra bits included,
and sets ``ERROR.ENCODE``. The output is still framed.

8 Throughput
============

With ``m_axis_tready`` high, at scale 1 on both axes and any rotation, the
engine returns one output block every 64 cycles for input blocks of up to 32
coded symbols, with no gap at tile boundaries. The decoder retires one
symbol every two cycles. Its bit buffer of 76 bits takes a queued word in
either cycle of a symbol whenever the word fits, and it holds at least 43
bits whenever a symbol is decoded, so a 27-bit symbol followed by a 16-bit
code never waits for a refill. This holds because every word but a
packet's last carries at least two bytes after unstuffing, so two words
bring more than the 27 bits that a symbol can use, and a word is turned
away only while the buffer holds more than 44 bits. The stream input
prefetches the next header and at least 43 bits, and it queues the packet's
next word at the switch, so the decoder moves to the next tile without an
idle cycle. A coefficient in the group of eight rows that the fill writer is
clearing is written as a full row, with zeros in the other lanes, so the
first block of a tile never waits for the clear of its bank. The back end
emits one coefficient a cycle and the encoder one symbol a cycle. A tile's
header goes out with its first DC symbol and the padding that ends the tile
with its last symbol, so neither costs the encoder a cycle, whatever zeros
the output blocks hold. A ZRL takes a cycle with no coefficient. Where the
encoder has fallen behind after a ZRL or while the packer held it back, it
takes a zero together with the coefficient after it in one cycle: two zeros
at any run length, or a zero and a nonzero coefficient while the run is
below 15.

When resizing, an output block takes ``max(64, 8 ceil(32 / LANES))``
cycles, counted as in section 5.4.

The packer takes at most one symbol (up to 27 bits) a cycle, together with
the header ahead of a DC symbol or the padding after a tile's last symbol,
and writes at most one word a cycle. One symbol adds at most 13 bytes to
its byte queue of 32: ten stuffed bytes, and three of alignment at a packet
end. It holds a symbol back only while more than 16 stuffed bytes wait for
the output band. A block can stall only when its stuffed stream exceeds four
bytes a cycle, which needs more than one stuffed byte in a word on average,
since 27 coded bits are at most 3.4 bytes.

The bench measures ``cycles_per_block`` as the clk cycles from the header of
the second output packet to the header of the last, over the blocks of the
packets in between, in a run of at least three tiles of every plane at scale
1 with rotation 90, every block holding exactly 32 coded symbols. It measures
``resize_cycles_per_block`` alike at scale 2 on both axes.

A header leaves after the last word of the packet before it, so the count
between two headers varies with the output data of the packets before them,
by up to a few hundred cycles at 2 x 1/2; the rate holds over a long run,
not between any two headers.

9 Settings, Snapshot and Access Rules
=====================================

Each plane has its own quantization sets (``PLANEp``), and the scales and
rotation (``SCALE_ROT``) are common. When the clk domain accepts a header it
takes a snapshot of the plane named in the header, that plane's sets, the
scales and the rotation. The tile keeps its snapshot to the end of its output
packet.

A tile is in flight from the acceptance of its header to the last word of
its output packet, or to its drop on a decode error. The engine is idle when
no tile is in flight. Writes of ``SCALE_ROT`` and ``PLANEp``, and every read
or write of a table (limit registers, DT0, DT1, EC and QT), need a grant from
the clk domain. The clk domain decides a grant at a clk edge. It grants only
when the engine is idle, the clk domain is out of reset and no header is
accepted at the same edge. A header waits while a granted access is pending,
which lasts 6 clk cycles from the grant. An access that is not granted
completes with SLVERR, changes nothing and sets ``ERROR.REFUSED``. A granted
write is answered after it is performed, and a granted read with its data.

10 Clocks and Resets
====================

10.1 Clocks
-----------

``clk`` runs at 120 MHz (8.333 ns). ``axil_clk`` is ``clk`` divided by two,
and its rising edges coincide with every other rising edge of ``clk`` at the
block's pins. The two are timed together as synchronous clocks, and no
synchronizer sits between them. Every event from ``axil_clk`` to ``clk`` is a
toggle. Every event from ``clk`` to ``axil_clk`` is a toggle or a level held
for at least two ``clk`` cycles.

10.2 Resets
-----------

``rst_n`` and ``axil_rst_n`` are active low and asynchronous. Each clears
the flops of its own domain at once and releases them through a two-stage
synchronizer in that domain. The stream ports, the engine and the snapshots
are cleared at once by ``rst_n``, and the AXI4-Lite handshakes, ``ERROR``,
``IRQ_MASK`` and ``irq`` by ``axil_rst_n``.

The other domain sees each reset only as a level, taken from the port by two
``clk`` flops without a clear and held in one ``axil_clk`` flop, so it
asserts and releases at an ``axil_clk`` edge, the third to fifth ``clk``
edge after the port changes. Once ``rst_n`` is asserted the clk domain
sends no answer, so every access still open is answered SLVERR when the
register file sees the level. The level of ``rst_n`` is the register
file's view of the clk domain in reset (``STATUS.CORE_RESET``). The level of
``axil_rst_n`` holds headers at the input and clears the settings
(``SCALE_ROT`` and ``PLANEp``). Every flop at either end of a crossing
between the domains has no clear pin and is cleared at the clock edges at
which either level is asserted. The flops that the other domain reads
sample only flops without a clear and the reset port itself. Each event is
taken into a flop at one edge and sent at the next, where its payload loads
from flops and its toggle flips only while the sending domain's reset port
is high, so a clear that reaches the event's sources between edges can't
split an event from its payload, and no event leaves once that reset has
begun. An event that has not left when the port falls is lost. The
receiving domain takes an event at its first clock edge after the one at
which the event leaves. A settings write is taken into a flop in the same way before the
settings load. ``STATUS.BUSY`` has no clear pin either, follows the engine's
busy flag one ``clk`` edge later, and falls at the first ``clk`` edge of
``rst_n``. The two ends of a
crossing clear at different edges, so toggle events are masked while
either level is asserted. A reset of one domain alone therefore invents no
event, and loses only those that have not left its domain. ``test_mode`` bypasses all four synchronizers.

Each reset must stay asserted for at least 4 ``clk`` cycles (2 ``axil_clk``
cycles), which keeps its level asserted until both ends of every crossing
are cleared. A port accepts no transfer while the logic behind it is in
reset, and accepts one again within 8 ``clk`` cycles of the release, the two
synchronizer stages of its slower domain. Words that reach the stream input
during ``axil_rst_n`` alone wait behind the header that it holds, and the
input takes its next word by the ninth ``clk`` edge after the release. The
effect of each reset alone is given in the following table.

==============  ============================================================
Reset           Clears alone
==============  ============================================================
``rst_n``       the stream input, decoder, tile buffer state, resizer,
                rotator, requantizer, encoder, packer, output band and the
                snapshots, so every tile in flight is lost. An output packet
                that is cut ends without ``tlast``, and the input discards
                words up to the next header. A granted access in flight
                completes with SLVERR, and an access that needs a grant is
                refused while the reset lasts. Register values and table
                contents are kept.
``axil_rst_n``  the register file (settings, ``ERROR``, ``IRQ_MASK``) and
                the AXI4-Lite handshakes. ``irq`` is low. Headers wait at
                the input until the register file is out of reset, and a
                tile already accepted completes with its snapshot. An error
                raised during the reset is not recorded.
==============  ============================================================

Table contents, the limit registers included, are never cleared by a reset.

11 Floorplan and Clocking
=========================

11.1 Core
---------

The core is rectangular, 1.6 times as wide as it is high. Its starting
utilization is the standard-cell area of the scan-replaced netlist with the
spare groups, plus the macro area of 0.993 mm2, over the core area, and it is
53%. The first synthesis gives the cell area and with it the core size, which
is recorded with the run.

At ``LANES = 4`` revision B0 synthesizes to 62,221 standard cells (run
f13), of which 48,834 are logic cells (every cell but buffers and ties).
That is 221 cells over the 62,000 planned as twice the first estimate, and
far under sign-off's size bar of 1.5 times 62,000 logic cells. Release
1.0.1 held 61,408. The flip-flops set the size. The engine holds 10,203 of
them, and the library's only flip-flop has an asynchronous reset, so each flip-flop
without a reset needs its own tie-high cell on ``RESET_B``. The following table gives the cells of each
group of units in the synthesized netlist. Flip-flops (Flops) and clock gates
(Gates) count in the unit that names them, and every other cell counts in the
unit whose cells it mostly drives.

================================  ======  ======  =====  ========  =======  =======  ======
Units                             Logic   Flops   Gates  Tie-high  Tie-low  Buffers  Total
================================  ======  ======  =====  ========  =======  =======  ======
stream input, decoder, tables     7,565   1,186   0      917       100      669      10,437
dequantizer, fill writer          1,955   479     0      420       0        179      3,033
tile buffer, read sequencer       1,806   545     0      323       568      124      3,366
resizer                           16,443  3,208   21     3,164     21       1,040    23,897
rotator                           4,094   2,633   26     2,566     0        350      9,669
requantizer, QT                   1,458   296     0      275       77       67       2,173
encoder, EC, packer, output band  3,873   1,413   12     1,260     305      414      7,277
registers, control, resets        1,378   443     0      365       11       172      2,369
Total                             38,572  10,203  59     9,290     1,082    3,015    62,221
================================  ======  ======  =====  ========  =======  =======  ======

Logic cells are the first three columns, 48,834 in all. The 9,290 tie-high
cells are the reset ties, 74 macro inputs (``A_DLY`` and bit masks) and
four constant flip-flop inputs.
The table is written by ``scripts/unit_cells.py`` from the netlist of
``make synth``. The first estimate of the engine, made before its RTL, was
about 31,000 cells. The run record of the first synthesis compares the
synthesized counts of each ``LANES`` value with it.

11.2 Macros
-----------

Every macro is a single-port IHP SRAM with its output captured in a flop at
its pins. ``A_DLY`` is tied to 1 and the BIST inputs are tied inactive. The
macros and their places are given in the following table (R0 pins face south,
MX pins face north).

======================  ================================  =================  ===========
Instance                Macro                             Place              Orientation
======================  ================================  =================  ===========
TB0a, TB0b              RM_IHPSG13_1P_512x64_c2_bm_bist   north row, east    R0
TB1a, TB1b              RM_IHPSG13_1P_512x64_c2_bm_bist   inner row, east    MX
DT0, DT1, QT, EC        512x16, 512x16, 256x32, 256x64    south row, west    MX
OB0                     RM_IHPSG13_1P_512x32_c2_bm_bist   south row, east    MX
OB1                     RM_IHPSG13_1P_512x32_c2_bm_bist   above OB0          R0
======================  ================================  =================  ===========

The channel between the two tile-buffer banks holds their buses, the
capture registers, the read sequencer, the resizer lanes, the rotator and
the fill writer. It is sized from the scan-replaced area of those units,
0.70 mm2 in the synthesis of the RTL with the held pairs (section 5.3), and
of their spare groups, 0.02 mm2. At a local density of 0.50, taken over
the core width and the channel height less its two halos, this gives a
channel of 600 um, whose 1.44 mm2 leave room for the clock tree and repair
buffers. At 540 um (density 0.565) the
held pairs' multiplexers on the 128-bit buses congested the channel, and
run f08 needed 12 rounds of detailed routing and read -2.45 ns on the
resizer lanes. The floorplan stage stops if the density exceeds 0.60. The
inner row sits 600 um below the north row, and no unit of the channel is
split by it.

Global placement runs with partial placement blockages that hold the local
density of three regions and are removed before legalization. Without them
the channel units gathered over TB0a and TB1a at 0.84 to 0.99 after repair,
and global routing sent nets round detours of up to 3 mm there. After global
placement, the few channel cells left under the inner row are mirrored into
the channel above it.

The following table gives the density caps of global placement.

=================================================  ===========  =========
Region                                             Depth        Cap
=================================================  ===========  =========
each tile-buffer pin edge, outside its halo        80 um        0.60
bank channel between the pin-edge bands            rest         0.66
band under the inner row, east of the passage      250 um       0.35
=================================================  ===========  =========

DT0 and DT1 stand side by side at the west end of the south row, so that
the decoder's second cycle, which starts at the capture registers of both
and ends at both address inputs, has one area above their pin edges. With
DT0 at the west end of the inner row, 474 um from DT1, the decoder spread
between the two pin edges and run f07 missed setup by 0.389 ns at DT1's
address. In run f09 its cells still spread over about 480 um, and the path
missed setup by 0.255 ns (f09b). The ECO stage buffers the single-size
gates that drive long wires on that path, and run f10 meets it with
0.041 ns to spare. The decoder and dequantizer sit above DT0 and
DT1, near the west pins.
The requantizer, encoder and packer sit over QT and EC, and the output
stage sits in the 160 um channel between OB0 and OB1, near the east pins. The
register file sits in the northwest corner. The passage west of TB1a, at
least 150 um wide, carries both clock trunks. Halos are 20 um.

11.3 Pins
---------

The input stream is on the west edge, the output stream on the east edge,
AXI4-Lite and ``irq`` on the north edge, and clocks, resets, scan and test on
the south edge, clocks and resets at its west end. Signals route on Metal1 to
Metal5. The power grid uses Metal1 rails, Metal5 straps over rows and macros
and TopMetal1 straps, which are the block's supply pins. Nothing is drawn on
TopMetal2.

11.4 Clock trees
----------------

Both clocks enter at the southwest corner. Since the inner row blocks every
vertical routing layer, the ``clk`` sinks are split at the middle of the
inner row into a south and a north band, each below a ``sg13g2_buf_16``
root of its own in the passage, and no clock net below a root crosses the
row. Each clock gate is cloned once for every group of at most 8
neighbouring sinks of one band and placed amid them, and the enable nets
that now reach several clones are rebuffered with wires of at most 600 um.
The tree builder
balances each band, with buffers 400 um apart on the upper levels and leaf
clusters of 8. It balances on its own delay estimate and put three to seven
delay buffers ahead of most sinks, so that they arrived up to 0.3 ns after
the latest sink with none. A delay buffer is therefore removed while some
sink below it arrives more than 0.12 ns after that sink and none more than
0.28 ns before it. The earlier band root then gets buffers ahead of it until
the mean arrivals of the two bands meet, the ``axil_clk`` tree is padded at
its port to the mean arrival of ``clk``, and every leaf driver whose sinks
arrive more than 0.30 ns before the 99th percentile of all sinks is
delayed. The DT0 and DT1 clock pins get buffers of their own up to the mean
arrival, since the decoder's second cycle ends at their address inputs and
their reads have time to spare. Insertion delay
is at most 3.0 ns and skew at most 0.6 ns, macro clock pins included and
across both trees.

The extracted trees spread wider than the estimated ones, so the ECO stage
adjusts them twice more on the extraction of the routed block. A leaf
driver with a sink more than 0.54 ns before the latest sink gets a buffer
ahead of it, and a DT clock pin whose address inputs still miss setup is
delayed by up to four buffers, while it stays before the latest sink. Where
the read into the capture registers would keep less than 0.3 ns, those
registers are delayed by a buffer as well, so the read keeps its slack.

11.5 Parasitic estimates
------------------------

The flow's estimates and its extraction use the same RC as the sign-off
extraction, as listed in the following table. The platform's own figures
take 2 ohm a via and nominal capacitance at every corner, and with them
run f06 read -0.43 ns of setup slack at global route against -1.74 ns at
sign-off.

==========================  ==============================================
Item                        Value
==========================  ==============================================
Cut resistance              the technology LEF's, 20 ohm a via on Via1 to
                            Via4 (2 ohm in the platform's estimate)
Capacitance, slow corner    1.12 times nominal
Capacitance, fast corner    0.88 times nominal
Wire resistance             nominal at both corners
==========================  ==============================================

12 Test
=======

All flip-flops are scan flip-flops in eight chains. Chains 1 to 7 hold the
``clk`` domain, balanced within 10%, and chain 0 holds the ``axil_clk``
domain and is no longer than the others. No chain ends on a synchronizer's
first stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the
test enable on ``scan_en``. In scan shift both clock ports carry the 25 MHz
scan clock and ``scan_en`` and ``test_mode`` are 1. In functional mode both
are 0. The scan ports stand in the RTL, with ``scan_out`` driven low, and the
flow stitches the chains.

13 Revision B1
==============

Revision B1 changes metal and vias only, using spare cells and tie
connections. No cell is added, moved, resized or removed, and ports, pins,
supply straps and register addresses are those of B0. The differences are
given in the following table.

=========================  ===================================  ======================================
Item                       B0                                   B1
=========================  ===================================  ======================================
rounding bit ``b`` (4.3)   0, from a kept tie-low cell          1, from a spare tie-high cell
requantized value          truncated toward zero                rounded to nearest, ties away from zero
``ERROR[8]``               reserved, reads 0                    ``SATURATE``, sticky, write 1 to clear
``IRQ_MASK[8]``            reserved, reads 0, writes ignored    ``SATURATE`` enable, read and write
``irq``                    ``ERROR & IRQ_MASK``, bits 0 to 2    adds ``ERROR[8] & IRQ_MASK[8]``, one
                                                                ``axil_clk`` cycle later
=========================  ===================================  ======================================

13.1 Rounding
-------------

B1 requantizes with ``b = 1`` in the formula of section 4.3, so ``q`` is
``|c| / s`` rounded to nearest with ties away from zero, with the sign of
``c``. The clamp of section 4.3 follows the rounding unchanged. An output
value of B1 differs from that of B0 wherever the fraction of ``|c| / s`` is
one half or more.

13.2 Saturation flag
--------------------

``ERROR.SATURATE`` and ``IRQ_MASK.SATURATE`` are two flip-flops on
``axil_clk`` beside the register file. At each rising edge of ``axil_clk``
they take the values given in the following table, and both read back at
bit 8 of their registers.

=======================  ==================================================
Flip-flop                Next value
=======================  ==================================================
``ERROR.SATURATE``       1 if ``resize_saturated`` (section 5.4) is high.
                         Otherwise 0 if a write of ``ERROR`` with bit 8 set
                         completes with OKAY at this edge, else unchanged.
``IRQ_MASK.SATURATE``    bit 8 of the data if a write of ``IRQ_MASK``
                         completes with OKAY at this edge, else unchanged
=======================  ==================================================

A set therefore wins over a clear at the same edge, as for the other error
bits. A write that completes with SLVERR changes neither bit. Since
``resize_saturated`` is high for at least two ``clk`` cycles after every
clipped pass output, every clipped output sets the flag.

``irq`` is registered from the flag and the enable as they read before the
edge, while bits 0 to 2 enter it with their next values. ``irq`` is thus
high in every ``axil_clk`` cycle that follows a cycle in which both bit 8
flags read 1. It rises one cycle after the later of the two is set, and
falls one cycle after either is cleared, unless another enabled error bit
holds it.

Both flip-flops are cleared by ``axil_rst_n`` through the register file's
synchronizer, together with the other ``ERROR`` and ``IRQ_MASK`` bits, and
both read 0 after it. ``rst_n`` does not clear them. It clears the resizer,
so no new saturation is flagged while it lasts.

13.3 Spare cells
----------------

One spare group is placed in every 100 x 100 um tile of which a tenth or
more is standard-cell rows, so that a tile that first gets logic from the
clock tree or from repair has one too. A tile whose rows are narrower than
the group's flip-flop (16.8 um) cannot hold a group, so it gets a placement
blockage and no logic. The groups are legalized once and
then held fixed. A group holds two NAND2, two NOR2, two inverters, one mux2, one scan
flip-flop and one tie-low and one tie-high cell. Inputs of unused cells are
tied, and the flip-flop is on the clock of its nearest register and in a
scan chain. B1 takes the tie-high cell of the group nearest to the rounding
bit's loads, and the flip-flops and gates of the two groups nearest to the
register file whose flip-flops are on ``axil_clk``. Write data bit 8 and
``resize_saturated`` reach the flag through an even number of spare
inverters at most 170 um apart, which keeps each new wire within the
antenna rule. The spare flip-flops keep their scan connections.

14 Known Limitations
====================

The event flops of the crossings take their own domain's reset port at
their data pins, so that no event leaves once the port is low (section
10.2). A change of the port inside such a flop's aperture can leave it
metastable, with one clk period to settle before another flop samples it.
Sign-off lists these five crossings as ``other`` and does not verify them,
and the testbench, which changes inputs only between clock edges, does not
exercise the case. No other limitation of the present RTL is known.

15 RTL Freeze
=============

The RTL is frozen at commit b23ff91, whose last change gave the output
port word a reset. The frozen design has a die of 2544.48 x 1602.72 um and
a core of 2525.28 x 1580.04 um. From the freeze on, a change to the RTL
needs a reason from a report, a review or a failing test, and the commit
that makes it states that reason.

The changes made after the freeze are given in the following table.

===========================  ==================================================
Change                       Reason
===========================  ==================================================
held pairs (section 5.3) in  Review case S1. The mixed scales 2 x 1/2 at 90
the read sequencer,          and 270 degrees and 1/2 x 2 at 0 and 180 degrees
resizer, rotator, tile       took 128 cycles a counted block against the 64
buffer and fill writer       of section 8, so the scales run of the
                             testbench failed on them. The results are
                             unchanged, and no macro or slot is added.
one canonical compare for    Sign-off report of run f07, whose setup miss
DT1's address in the         (-0.389 ns) ends at DT1's address after the
decoder                      decoder's second cycle. The AC and DC compares of
                             the next window become one, with the limits
                             chosen ahead of the window, which takes a
                             multiplexer level and half the window's loads
                             off the path and 446 cells off the netlist. A
                             SAT proof (Yosys) of the address against the two
                             compares for every window and limit value was
                             run once at this change.
===========================  ==================================================

16 Revision C0
==============

Revision C0 is a base-layer stepping of the engine with the function of
B1. It shares ties, gates the clocks of registers that load seldom, closes
the decoder loop through DT1 at its cause and shrinks the outline. Ports,
pins, registers, clocks, modes and every value at an output are those of
B1, cycle for cycle. B0 and B1 stay as released. C0's RTL, settings and
flow patches are kept apart from theirs (``c0/rtl``, ``c0/flow``), so that
their stage inputs are unchanged.

16.1 Function
-------------

The rounding bit of section 4.3 is the constant 1, written as logic, so the
requantizer rounds to nearest with ties away from zero as in section 13.1.
``ERROR.SATURATE`` and ``IRQ_MASK.SATURATE`` behave as section 13.2 states.
C0 is tested by B1's testbench, built by the same patches, with all of its
runs.

16.2 Ties
---------

The library's only flip-flop has an asynchronous reset, so each of the
9,110 flip-flops without a reset ties its reset pin high. In C0 one tie
cell drives at most eight pins, the Liberty fanout limit. Synthesis groups
the pins by register, the bits of one register together in bit order, and
shares the tie-low cells and the constant macro inputs in the same way.
After global placement the loads are regrouped by 100 x 100 um tile under
the same rule, and each tie is placed at the centre of its loads. The spare
groups keep their own tie cells. The synthesized netlist then holds 1,219
tie-high and 156 tie-low cells, against 9,188 and 1,082 in B0.

16.3 Clock gating
-----------------

C0 adds the clock gates of the following table. Each enable is the load
condition of its registers, or a condition under which no reader takes
them, so no output changes. Gates use the wrapper of section 12 with the
test enable on ``scan_en``, so every flip-flop still shifts.

==================================  =====  ====================================
Registers                           Flops  Enable
==================================  =====  ====================================
decoder limit registers             408    limit register write
decoder next-packet bit buffer      85     packet switch or word taken
encoder coefficient store           304    store write, one gate a quarter
fill writer item queue              224    queue write, one gate a half
resizer accumulators and addends    433    product in this or the last cycle
resizer store row                   96     store read
resizer lane operands               104    a lane issues
resizer lane partial products       156    a lane issued in the last cycle
packer byte queue                   256    byte enable of the word
stream input skid, queue, parser    283    pop or push of each
rotator emission queue              104    push
SRAM captures (TB, EC, OB)          391    read in the last cycle
control answer and snapshot         44     read answer, header acceptance
tile buffer bank snapshots          24     fill start
register file read and write data   65     read answered, write data taken
==================================  =====  ====================================

A capture register held by its gate keeps the last word read, where B1
took the macro's output in every cycle. Every reader takes the capture only
in the cycle after a read, so the words seen at the ports are those of B1.
The lane registers hold their last operands at scale 1, where no lane
issues.

16.4 Decoder loop
-----------------

The loop through DT1 has two stages: DT1's read into its capture registers,
and the decode from them through the window shifter back to DT1's address.
In C0 the cone into DT1's address, enable and write pins is mapped without
the kit's single-size gates (``a221oi``, ``a22oi``, ``mux4``, ``nand3``,
``nand3b``, ``nand4``, ``o21ai``, ``xnor2``, ``xor2``), so that repair can
size every gate on it. The decoder's bit buffer, which both table addresses
are cut from, is held in four rows just above DT1's address pins while the
rest of the block is placed. The clock tree stage aims DT1's clock pin
0.3 ns after the mean arrival of all sinks, which moves slack from the read
stage to the address stage once the two together hold enough. The ECO stage
adds no buffer on the loop, on DT1's clock, on its capture registers or
anywhere in the tree above them. At the slow corner each stage must hold at
least 0.10 ns of setup slack and the two together at least 0.35 ns, on the
sign-off extraction.

16.5 Outline
------------

The core follows the rule of section 11.1 from the C0 netlist: 53%
starting utilization at 1.6:1, with the macro rows and channels of section
11.2. The following table gives the figures of the C0 floorplan, from the
floorplan report and the floorplan check of run c03.

==============================  ====================================
Item                            C0 (run c03)
==============================  ====================================
cell area, scan-replaced        1,057,619 um2
spare groups                    310, 42,185 um2
core                            2513.76 x 1572.48 um (416 rows)
die                             2532.96 x 1595.16 um, 4,040,476 um2
starting utilization            52.95%
inner row, width needed         1,759.68 um
south row, width needed         2,372.16 um
==============================  ====================================

With the 600 um bank channel, TB1b clears OB1's halo only while the core is
at least 416 rows (1572.48 um) high, and the C0 core is exactly that high.
A C0 netlist some 4,700 um2 smaller would lose a row. The macros stage
would then stop on the overlapping halos, and the bank channel would have
to narrow by that row. The chip's TopMetal2
straps cross the C0 outline at its own feed points, which the integration
notes give.

17 Revision D0
==============

Revision D0 is the 125 MHz grade of the engine, a base-layer stepping with
the function of C0, which is that of B1. Ports, pins, registers, modes and
every value at an output are those of C0, cycle for cycle, and throughput is
counted in the same cycles (section 8). B0, B1 and C0 stay as released. D0's
RTL, constraints, settings and flow patches are kept in ``d0/``, so that the
stage inputs of the released revisions are unchanged.

17.1 Clocks
-----------

The clocks and port delays of D0 are given in the following table. The
port delays belong to the chip's side and keep their values in
nanoseconds, so the block keeps less of each cycle than at 120 MHz.

=====================  ==============  ==========================  ==============
Item                   D0              Left inside the block       Against 120 MHz
=====================  ==============  ==========================  ==============
``clk``                8.0 ns                                      -0.333 ns
``axil_clk``           16.0 ns         ``clk`` divided by two      -0.666 ns
input stream           3.8 ns in       3.95 ns after uncertainty   -0.333 ns
output stream          4.2 ns out      3.55 ns after uncertainty   -0.333 ns
AXI4-Lite, ``irq``     7.5 ns          8.25 ns after uncertainty   -0.666 ns
scan shift             40 ns           unchanged                   none
=====================  ==============  ==========================  ==============

Uncertainty, derates, corners, the insertion delay and skew limits, the
IR-drop limit, the routing layers, scan and the spare groups are those of
sections 10 to 13.

17.2 Grade
----------

The SRAM reads set the grade. At the slow corner and at the design's
operating points (about 0.19 ns of clock slew and 10 to 64 fF on each
output) the access is 6.33 ns for DT0 and DT1, 6.46 ns for OB and 6.50 to
6.61 ns for TB. The read into a capture flop beside the pins also pays the
capture's setup, the wire and the clock skew, about 0.75 ns in all as
measured on DT1. A TB read then keeps 8.0 - 0.25 - 1.05 x 6.50 - 0.75 =
0.18 ns at 125 MHz and -0.13 ns at 130 MHz. A faster grade would need
every macro clock aimed ahead of its captures, which the skew limit does
not leave room for, so the grade is 125 MHz with the macros of section 6.

17.3 Decoder loop
-----------------

The decoder's second cycle runs from the capture registers of DT0 and DT1
and the decoder's symbol flags to the address pins of both tables. In D0
it is built as follows, with the same result as in C0 for every entry that
is not a decode error.

* The consume (code length plus extra-bit size) is added for a short DT0
  entry, a short DT1 entry and a long code, each straight from its capture
  register, and the symbol flags pick one sum. Exactly one of the three
  flags is set in every state.
* The next window is cut from the bit buffer by a logarithmic shifter that
  takes the low consume bits first, since the carry settles last.
* The AC and DC tables each have their own canonical compare on their own
  limit registers, and the next-symbol kind picks one address at the end.
* Each compare selects its address one-hot within the lower and the upper
  half of the lengths, and the lower half wins when it matches.

For each table, the address stage and the read stage must each hold at
least 0.10 ns of setup slack at the slow corner on the sign-off
extraction, and the two together at least 0.35 ns. Both table clock pins
are aimed at the mean arrival of all sinks and may lie at most 0.10 ns from
it, so that no stage is met by moving slack from the other. No cell that
the ECO stage adds may stand on either loop, on either table's clock or in
the tree above their capture registers.

Each loop ends at the decoder's input of its table's address select. The
host's table-write registers (``host_active``, ``host_table_address`` and
the host read and write strobes) drive the other input of the select, so
they and every cell that only they drive are off the loop. The ECO stage
repairs the hold of that write path with its usual margin of 0.05 ns.

The tree stage aims the table pins after the tree is built. A pin more
than 0.05 ns before the mean gets a buffer of its own, and a pin more than
0.05 ns after it loses the delay buffer that drives it alone.

17.4 Other paths
----------------

The other paths that held less than 0.333 ns (``clk``) or 0.666 ns
(``axil_clk``) on release 1.1's layout, and the resizer's clip flag,
which missed by 1.251 ns at D0's placement of the present RTL (run d18),
are restructured as given in the following table. No latency at a port
changes.

==================================  ==============================================
Path                                Change
==================================  ==============================================
resizer lane operands               the head select has one copy for each half row
                                    of the two row multiplexers, columns are held
                                    one-hot, and halving uses one adder
resizer accumulator gate            its enable is registered a cycle ahead from the
                                    terms that make it
resizer addends                     each accumulator position sums the two half
                                    products of its own lane after the select
resizer side store                  the form of each output is decoded before the
                                    capture, so no single flop steers the sum
control limit read                  the limit word is taken a cycle ahead of the
                                    answer, since limits change only by a granted
                                    write
output band skid gate               its enable comes from registered state, since
                                    the skid word is read only while it is valid
resizer clip flag                   one flag flop for each output position, ORed
                                    into the flop that takes the flag before it
                                    crosses, at the same edge as in C0
==================================  ==============================================

17.5 Placement
--------------

Every macro's capture flops are placed in front of their output pins in
the first rows beyond the halo. Detailed placement repairs the decoder's
second cycle toward its placement budget rather than toward the clock, so
that it is sized and buffered for the wire that routing adds. The clock
tree is built only once placed setup slack is at least zero on every path
and the decoder's second cycle takes at most 6.2 ns at placement, which is
80% of the 7.75 ns left after the setup uncertainty.

The D0 core is 2519.52 um wide, so the east column of spare tiles is only
19.5 um wide. Spare groups are seeded 20 um inside their tile, and
legalization cannot keep a group inside a tile that an edge of the core
cuts to less than 40 um. The cells of such a group are therefore packed
into the tile's rows from the core's edge inward, nearest the seed, and
held fixed before the other cells are legalized around them. The spare
stage stops with an error if any spare cell ends up outside its tile.
