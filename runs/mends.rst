.. ============================================================================
.. mends.rst        Stream, rate and reset mends and the new layouts
.. ============================================================================

=========================================================================
Run Record: Stream, Rate and Reset Mends (f13 to f15, c06, c07, d15, d16)
=========================================================================

Three faults of the RTL of every revision were mended in B0's RTL (and so
B1's), C0's and D0's. The bench runs that show them are recorded in
runs/bench_faults.rst, and the reset sampling check in
runs/reset_sampling.rst. This record gives the mends, the flow changes they
needed, and the layouts of the mended RTL.

1 Mends
=======

A word of the next packet that the decoder took at the release edge of a
tile stayed in the stream input's parse register, because ``parse_done``
ignored ``next_word_take`` while ``release_seen`` or ``switch_seen`` was
high, and it was taken again. The parse word now also ends on
``next_word_take`` there. Probes with the next header 0 to 40 cycles after
``tlast``, the first data word 0 to 40 cycles after its header, a packet
tail held back 100 to 400 cycles, and the next packet 0 to 50 cycles after a
dropped one failed at 26 to 27, 23 to 24 and 19 to 29 cycles before the mend
and passed 144 of 144 and 153 of 153 after it, on B0, C0 and D0.

The decoder lost cycles at the rated load in two places. The bit buffer now
takes a queue word in either cycle of a symbol, and at a tile switch the
stream input puts the next packet's word from its parse register into the
emptied queue. The fill writer writes a coefficient of the row group that
it is clearing as a full row with zeros in the other lanes, in place of
waiting for the clear. Thirteen rated tiles at scale 1 went from 64.006 to
64.011 cycles a block to 64.0000 at every rotation. The decoder's address
stage was compared with Yosys's equivalence passes, registers as cut
points: every bit of both table addresses and the window is unchanged. The
fill writer costs 281 cells and 8 flops in C0. A third cause remained: at
the held pairs the drained bank's read-back held the fill writer, and 13
tiles took 64.3466 cycles a counted block at 2 x 1/2 and 64.3168 at 1/2 x 2.
Section 5 gives its mend.

The other domain's reset indications were asynchronous synchronizer
outputs that fed combinational logic sampled by flops of the receiving
domain, and the crossing ends were cleared through their clear pins by
either reset. Each reset now reaches the other domain and the crossings
only as a level taken by two clk flops from the port and held in an
``axil_clk`` flop (``sre_reset_level``), both ends of every crossing, the
settings, ``engine_busy`` and the resizer's saturation hold lose their
clear pins and clear through their data inputs, and toggle events are
masked while a crossing clears. The reset sampling check listed 47, 49, 50
and 51 registers on B0, B1, C0 and D0 before and lists none after. The
change was read by a reviewer (doc/design_review.rst, section 8), who found
that the clk side still granted and answered for up to four edges after
``rst_n`` (F1, mended: no answer leaves while ``rst_n`` is asserted) and
that a reset inside an edge's window can split a request from its payload
(F2, open).

2 Trials
========

The first level synchronizer held its level in a clk flop. A trial
placement of D0 on that RTL read ``irq`` at -1.225 ns when repair began,
since the register file's paths from the level had one clk cycle:

::

   0* | ... | -1.225 | -60.4 | -88.8 | 637 | irq$_DFF_PN0_/D

The level is now held in an ``axil_clk`` flop, and D0's detailed
placement ends at +0.215 ns with ``irq`` at +2.46 ns.

A trial of B0's flow on the same RTL stopped twice in the global-route
stage's timing repair, once with the repair in an incremental session
started after the first one, and once with it started from a full route:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (57, 206) usage=65535 limit=2800

The timing repair now runs on a full route outside any incremental session
and is routed again in full after it, which passed on the trial's
database. D0's first run d15 then stopped in the same stage when the
antenna diodes were legalized with the default reach (DPL-0036 on a buffer
in the full output band channel); the stage now places them again with
the wider reach, as the hold repair does.

The ECO stage also buffers SRAM outputs loaded over 62 fF, 2 fF under the
macros' 64 fF limit, since C0's rebuild c05 signed off EC's
``A_DOUT[47]`` at 64.22 fF.

3 Layouts
=========

The layouts of the mended RTL are run f13 (B0), c06 (C0) and d15 (D0), each
from an empty build folder at five threads (C0 at four), side by side on
the machine. Their stage figures (flow's own timing) are given in the
following table.

=======================  ============  ============  ============
Stage                    f13 (B0)      c06 (C0)      d15 (D0)
=======================  ============  ============  ============
detailed placement       not read      -1.601 ns     +0.215 ns
post-tree repair         -0.353 ns     -1.661 ns     not read
global route, repaired   -0.719 ns     -0.907 ns     -0.308 ns
extraction, before ECO   -0.675 ns     -1.961 ns     not reached
=======================  ============  ============  ============

C0's extraction before its ECO stage read -1.961 ns. D0's run d15 was
stopped in its detailed routing to give the machine to B0 and C0. The
placement gate of D0 (``scripts/check_placed_gate.tcl`` on d15's detailed
placement) reads:

::

   pass  worst setup slack 0.215 ns, 0 end points below zero
   pass  dt0 address stage takes 5.045 ns, at most 6.20
   FAIL  dt1 address stage takes 6.703 ns, at most 6.20

The worst path of C0 before its ECO stage is the resizer's clip flag
(``write_clipped``), as in c03. B0's worst path after extraction is DT1's
address stage (-0.458 ns), which its ECO stage repairs with buffers on DT1's
clock as in release 1.0.1.

B0's first ECO round took f13 from -0.675 ns to -0.302 ns (hold -0.025 ns
on DT1's address pins after the buffers on DT1's clock). The worst path
runs from ``entry_from_dt1`` to ``record_size[1]`` in the decoder through a
chain of 50 ``rebuffer`` cells, most of one load, which the global-route
stage's timing repair left on a side path:

::

   u_front.u_huff_dec.entry_from_dt1$_DFFE_PN1P_/Q   2.887
   ... 50 rebuffer cells, 0.10 to 0.19 ns each
   u_front.u_huff_dec.record_size[1]$_DFFE_PP_/D    10.50   slack -0.302

The second round ended at -0.172 ns on the same endpoint, with every other
endpoint at +0.06 ns or more. C0 removes such chains after its placement
repair (``c0/flow/05_rebuffer_chains.patch``), and B0's stages do not. The
ECO stage now takes chains of six or more rebuffer cells out at the start
of each round (``scripts/rebuffer_chains.tcl``). The cells are removed by
hand, because ``remove_buffers`` inside the incremental global route
stopped on the first merged net:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run f14 is B0's ECO stage again on f13's extraction. Its first round took
out six chains (123 cells), and its figures are given in the following
table (flow's own extraction, slow corner for setup, fast for hold).

=======================  ============  ============
ECO stage of B0          f13           f14
=======================  ============  ============
before the first round   -0.675 ns     -0.675 ns
after the first round    -0.302 ns     -0.022 ns
after the second round   -0.172 ns     +0.087 ns
hold after the second    +0.054 ns     +0.054 ns
=======================  ============  ============

C0's extraction of c06 holds no chain of six, and the rounds' repair only
sizes and swaps cells, so the section changes nothing in C0's ECO stage. D0's first round removed two chains (16 cells).


4 Sign-off Runs
===============

Runs f14 (B0, with ``make b1`` on it), c06 (C0) and d15 (D0) reached GDS
with the flow stages of commit bccb9e3, except C0's ECO stage, which ran
before the rebuffer section was added and finds no chain in C0 (section 3).
Every revision's RTL is that of the present tree. C0's sign-off run
and own checks ran from ``make c0-signoff`` at four threads. The runs of B0,
B1 and D0 started two to three hours later beside it, with four cores each,
and were stopped before their DRC, IR, macro, gate-level and mutant checks
had finished. No run was given ``--record``. The routed GDS of c06, drawn by
``scripts/gds_image.py``, is doc/images/sre_c0_routed_c06.png. The
following table gives what each run reached.

===================  =========================  ==========================  =========================  ==========================
Item                 B0 (f14)                   B1 (``make b1`` on f14)     C0 (c06)                   D0 (d15)
===================  =========================  ==========================  =========================  ==========================
flow's last figures  +0.087 / +0.054 ns         not read                    +0.031 / +0.053 ns         +0.045 / +0.057 ns
checks passed        22, none failed            24, none failed             29                         20
checks failed        stopped before the rest    stopped before the rest     record                     electrical
setup, slow          passed                     passed                      +0.031 ns                  passed
hold, fast           passed                     passed                      +0.053 ns                  passed
LVS, antenna         pass                       pass                        pass                       pass
DRC, IR drop         not reached                not reached                 pass, 0.14 %               not reached
power, workload      not read                   not read                    64.65 mW                   not read
verdict              none (stopped)             none (stopped)              SIGNOFF FAIL               none (stopped)
===================  =========================  ==========================  =========================  ==========================

C0's run failed only its record check, whose excepted end points fell from
24 to 20, since the reset mend replaced the reset crossing's flops:

::

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 20, recorded as 24 (within 0.02)

``signoff run signoff/sre_c0.toml --only exceptions --record`` on the same
layout then wrote the new figures into runs/signoff.csv (exceptions 4,
excepted end points 20, max delays 4). No full run has read them yet. C0's own checks passed the scan shift, four-state reset,
reset sampling, layout, DT1 loop (address +0.126 ns, read +0.452 ns, both
+0.578 ns) and view writing steps. Two failed, besides the held-pair run
(``held_pair_rate``). The clock check read a skew of 0.616 ns at the slow
corner against 0.6 ns (``c0_clock_skew``), and the views' own SDC leaves
the first flop of each reset level unconstrained (``views_reset_level``):

::

   unchecked u_axil_level.stage1$_DFF_P_/D: Warning: There are 2 unconstrained endpoints. FAIL
   unchecked u_core_level.stage1$_DFF_P_/D: Warning: There are 2 unconstrained endpoints. FAIL

D0's run failed its electrical check on eight mask pins of TB1b:

::

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_transform.u_tile_buf.u_tb1b.u_macro/A_BM[34] 0.6343 ns (at most 0.5952)

``make b1`` built B1 from f14's final database without a stop in its
ECO script, and B1's run passed its frozen-layout check (8 of 8). The
base-layer XOR, the own checks of B0, B1 and D0 and the hand-off views of
B0 and D0 were not run. No revision is signed off on the mended RTL. The
next work renews the record of B0, B1 and D0 in the same way, mends the
three misses above, and runs ``make signoff`` once with ``RECORD=1``.

5 Held Pairs and the Next Layouts
=================================

The held run (tb/README.rst) timed 13 rated tiles at each held pair. The
drained bank's read-back held the whole fill writer (``fill_hold``) for
each block it read back, 7 to 10 cycles at a time, although the read-back
already gave way to every fill write; the item queue filled and the
decoder waited about 21 cycles a tile. Three versions of the mend were
tried on B0's RTL with a trace of the decoder's and the fill writer's
waits, in a copy of the tree outside the repository:

* The read-back pauses only the row clears (``fill_clear_hold``), not the
  coefficient writes. 2 x 1/2 at 90 and 270 degrees reached 64.0000;
  1/2 x 2 at 0 and 180 degrees took 45,080 cycles (64.0341), since the
  clears of the new tile stood still for about 60 cycles after each
  switch and the first coefficient of row 8 waited for them.
* Clears went on when the head coefficient waited for its row. 45,072
  cycles (64.0227): the seven clears then came one a cycle while the
  queue filled, and the decoder still waited 2 to 3 cycles a tile.
* Clears go on while the group being cleared is at most one group of 8
  rows past the last coefficient written, or the head coefficient lies in
  that group or beyond it, or the tile's last item waits for the clears
  to end; other clears wait while a held block is read back. 45,056
  cycles (64.0000) at all four held pairs, and the trace showed no decoder
  wait in the held run.

The third is the present RTL (commit 7ddbc10, B1's patches moved by
2c9dc87), written into section 5.3 of the specification. Sign-off's bench
check with the held run in every level's run list (``--only bench``):

=======  =====  ==================  ================
Level    Runs   Held, 4 pairs       Bench time
=======  =====  ==================  ================
B0       14     64.0000 each        75 s
B1       15     64.0000 each        81 s
C0       15     64.0000 each        91 s
D0       15     64.0000 each        89 s
=======  =====  ==================  ================

The ECO stage gained two sections for the misses of section 4. An SRAM
input over 0.5 ns in the flow's extraction gets a buffer at its driver,
for d15's mask pins (0.634 ns there, as in sign-off's extraction). Where
the clk skew exceeds 0.55 ns, a delay buffer of the tree stage whose sinks
all lie within 0.1 ns of the latest sink, and would stay 0.3 ns after the
earliest without it, is taken out. On c06 the earliest sinks, 2.280 ns,
are leaves of the decoder loop, which no ECO cell may delay, and the
latest, 2.896 ns, a gated output band branch behind ``clk_delay_158``. The
first ECO round on a copy of c06's extraction, with both sections, took
three delay buffers out and buffered one SRAM input driver; its clock
report read 0.512 ns of skew, and its setup slack -0.089 ns against
-0.068 ns in c06's own first round. The second round was not run there.

The view SDC check now accepts an end point that OpenSTA lists as
unconstrained only where a port's maximum-delay path reaches it with slack
of zero or more in both sessions. On c06's views it passed in func and
shift at both corners, with the reset levels' first flops at 2.943 ns
(``rst_n``) and 3.372 ns (``axil_rst_n``) of slack at the slow corner, and
it failed on the same views with the reset ports' bound taken out of the
SDC.

Runs f15 (B0), c07 (C0) and d16 (D0) lay out the present RTL from
synthesis, started together with ``make final THREADS=5``, ``make c0-final
THREADS=4`` and ``make d0-final THREADS=5`` at commit 7ddbc10's sources,
beside a local run of ``.ci/run`` on a clean clone of commit 2c9dc87, which
passed its 13 steps in 1418 s (mutants of B0 and D0 with the one known
survivor, ``wait_valid``). Their stage figures, the flow's own timing
reports, were these:

=======================  ============  ============  ============
Stage                    f15 (B0)      c07 (C0)      d16 (D0)
=======================  ============  ============  ============
synthesized cells        62,410        53,538        53,803
detailed placement       -0.561 ns     -0.266 ns     +0.184 ns
post-tree repair         -0.095 ns     -0.361 ns     -0.237 ns
global route, repaired   -0.173 ns     -0.620 ns     -0.213 ns
hold at global route     +0.034 ns     +0.076 ns     +0.058 ns
global-route overflow    0             0             0
=======================  ============  ============  ============

C0's worst paths at global route end in the resizer (``write_clipped``
-0.62 ns, ``addend_a`` -0.56 ns), where c06 stood at -0.907 ns before its
ECO stage reached +0.031 ns. D0's placement gate on d16 gave placed slack
+0.184 ns, DT0's address stage 4.898 ns, and DT1's 6.901 ns against the
6.2 ns budget (``d0_placed_loop``). At the last commit of this record all
three runs were in detailed routing; none had reached GDS, and no sign-off
run, own check, ``make b1``, base-layer XOR or view of them has been made.
