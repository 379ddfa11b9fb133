.. ============================================================================
.. encoder_rate.rst        Header and end cycles of the encoder
.. ============================================================================

=================================
Header and End Cycles of Encoder
=================================

1 Fault
=======

The encoder spent one issue cycle on a tile's header and one on its end
symbol, with no coefficient taken in either. The back end delivers one
coefficient a cycle, and only a zero at the head of the coefficient queue
let the encoder take two in one cycle. A tile whose output blocks hold no
zero, or only a zero in the last position (taken alone as its EOB), gave it
no such cycle, so the queue filled and the back end waited 2 cycles a tile.

The held run's dense groups (commit 0f899e9) show it. Each sends 16 tiles
of planes 0 to 3 in turn under a step of 1 everywhere, every output block
holding 64 non-zero values, and times the last 14 tile switches. The
following table gives the held run on the RTL of commit 54bffd1, before the
mend, and on that of commit 882e210.

=====================  ==============================  ==============================
Group                  RTL 54bffd1 (B0, B1, C0, D0)    RTL 882e210 (B0, C0, D0)
=====================  ==============================  ==============================
dense 2 x 1/2, 0 deg   57,368 cycles, 64.0268 a        57,344 cycles, 64.0000 a
                       block, intervals 4096 4096      block, every interval 4096
                       then 4098
dense 1/2 x 2, 0 deg   57,367 cycles, 64.0257          57,344 cycles, 64.0000
=====================  ==============================  ==============================

Both columns count 896 blocks. The figures of commit 882e210 come from
sign-off's bench check on each level with the B1 cases rewritten by ``make
b1_rtl`` (the C0 and D0 benches read them).

2 Mend
======

The header now travels with the tile's DC symbol and the end of the tile
with its last symbol, as two flags on the symbol (commit 882e210, the same
change in ``rtl/``, ``c0/rtl/`` and ``d0/rtl/``). The packer adds the
header word ahead of the DC symbol's bytes and pads after the last symbol
in the same cycle. Its window grows from 34 to 40 bits, stuffing from eight
to ten slots, and the byte queue from 16 to 32 bytes, held back above 16
waiting bytes, since a symbol can now add 13 bytes (ten stuffed and three
of alignment at a packet end). The header fields are taken when the header
symbol enters the packer.

The cost is shown in the following table, from the synthesis stage of each
level's flow (``stat.txt``).

=====  ==================  ==================
Level  Cells before        Cells after
=====  ==================  ==================
B0     62,362 (f20)        64,158 (f21)
C0     53,618 (c10)        55,112 (c11)
D0     54,152 (d21)        55,601 (d22)
=====  ==================  ==================

A rotation of the new bytes by bytes within a word and then by whole words
was tried in place of the shift onto the write pointer. Yosys alone, with
the typical library, gave the packer 4,301 cells against 3,366 for the same
area, so it was not kept.

3 Catch-up after the Mend
=========================

The spaced tiles of the rated case were added to catch a fault in the
encoder's catch-up (a zero no longer joining the nonzero after it), which
then cost the header and end cycles. Those cycles no longer exist. With
that fault put into the mended B0 RTL, the held run at ``+scale_rot=06``
passed (64.0000 on the spaced tiles), so the spaced tiles no longer test
the catch-up. The catch-up now wins back ZRL cycles and cycles in which the
packer held the encoder back (specification, section 8).

The held run's catch-up group (commit effd336) sends the spaced tiles 32
times and holds ``m_axis_tready`` low once in every odd packet, long enough
that the packer holds the encoder for four or five cycles while its queue
of 16 still has room. The following table gives the group on the RTL of
commit 882e210 and on copies with the fault, over 1,920 counted blocks.

=====  ======================  ======================
Level  RTL 882e210             With the fault
=====  ======================  ======================
B0     122,880 cycles,         122,900 cycles,
       64.0000, pass           64.0104, fail
C0     122,880, 64.0000, pass  122,895, 64.0078, fail
D0     122,880, 64.0000, pass  122,895, 64.0078, fail
=====  ======================  ======================

Its margins are narrow. The stall ends 13 cycles before the cycle at which
word 1028 of the same tile left without a stall. In sweeps of 24 tiles the
RTL of 882e210 lost cycles with the stall ending 10 cycles before on B0 and
11 on C0 and D0, and the faulty copy passed with 15 on B0.
