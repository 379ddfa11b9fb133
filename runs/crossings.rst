.. ============================================================================
.. crossings.rst        Reset crossing and held-pair mends, new layouts
.. ============================================================================

==============================================================
Run Record: Reset Crossing and Held-Pair Mends (f16, c08, d17)
==============================================================

Two more faults of every revision's RTL were mended in B0's RTL (and so
B1's), C0's and D0's, and every revision was laid out again from synthesis
on the RTL that carries them and the stream input mend of runs/mends.rst.
The layouts of runs/mends.rst, section 5 (f15, c07, d16), did not reach
GDS, and their databases are not kept.

1 Reset Crossings
=================

A reset asserted a few hundred picoseconds before an edge that sent a
request or an answer could reach the crossing flops' inputs inside the
edge's setup and hold window, since those flops have no clear pin while the
flops behind their inputs are cleared at once. A table write could then
leave with the address of the last read, or a refused access be answered
OKAY. A zero-delay simulation cannot show it. The reset sampling check now
lists such flops where the other domain reads them, and it listed 11 to 12
registers on every revision before the mend and none after it
(runs/reset_sampling.rst, section 5, with the listing).

Each event is now taken into a flop at one edge and sent at the next. The
payload loads from flops there, and the toggle flips only while the
sending domain's reset port is high, so nothing leaves once the reset has
begun. The same rule covers the error toggles, ``STATUS.BUSY``, the settings
write and the saturation flag. The clk side's table entry, kind and select
follow the request while no access runs, since a glitch of the grant could
otherwise pair a write pulse with a stale entry. A request now reaches the
clk domain one ``axil_clk`` cycle later and an answer leaves one ``clk``
cycle later, and the settings load one ``axil_clk`` cycle after the answer,
so a header after a grant waits 6 ``clk`` cycles in place of 3. The sign-off
bench passed 14 of 14 runs on B0 with the mend alone (the resets run
included, with its cuts at every offset of a granted access).

2 Held Pairs
============

The held run's rated tiles (16-bit codes, block 0 filled only in rows 4 to
7) hid a loss at 1/2 x 2. The heldcodes case holds 13 tiles for each held
pair with random canonical codes of 1 to 16 bits, random sets, and every
block at exactly 32 symbols, two thirds of its coefficients at the next
zigzag index (tests/cases/heldcodes). On the RTL of commit dc7d9ec the held
run printed these lines for the new groups, and failed:

::

   heldcodes 1/2 x 2 at 0 degrees, 13 tiles: 45062 cycles over 704 counted blocks, 64.0085 cycles per counted block
   heldcodes 1/2 x 2 at 180 degrees, 13 tiles: 45058 cycles over 704 counted blocks, 64.0028 cycles per counted block

The first held block read back after a tile switch is due soonest. The
clears of the new tile's first two groups of rows, which the fill writer
counted as wanted, shared the port with it, so its read-back took 37 to 45
cycles depending on the data, and every switch slower than the first cost
the difference. The fill writer now clears no row from a tile's start until
that block is read back, which then takes 19 to 20 cycles at every switch,
and a clear is wanted only while its group is not past the last coefficient
written (specification, section 5.3). The trials ran in a copy of the tree
outside the repository, with a trace of the port and the decoder, on an
earlier version of the case timed at the rotator's emission. Their cycles
for the four held pairs (2 x 1/2 at 90 and 270 degrees, 1/2 x 2 at 0 and
180 degrees) are given in the following table.

=========================================  ==========================  ==========================
Trial                                      Rated tiles                 Random-code tiles
=========================================  ==========================  ==========================
RTL of dc7d9ec                             45056 at all four           45056, 45056, 45056, 45062
without the one-group allowance            45056 at all four           45056, 45056, 45056, 45062
read-back pauses the whole writer          45300, 45300, 45279, 45279  45268, 45268, 45271, 45271
writer yields every other cycle            45056, 45056, 45076, 45076  45056, 45056, 45056, 45057
allowance kept, no clear before the first  45056 at all four           45056 at all four
read-back
no clear before the first read-back, no    45056 at all four           45056 at all four
allowance (the mend)
the mend without the written-group term    45056, 45056, 45072, 45072  45056 at all four
=========================================  ==========================  ==========================

On the RTL of commit eaec08b the held run gave 45,056 cycles (64.0000) at
all eight groups on B0 and B1, and sign-off's bench check passed every run
on B0 (14), C0 (15) and D0 (15). The bench's runs now take 99 s on B0 and
128 s on D0 against the 40 s that keeps gate-level simulation and mutants
quick, since the held run streams 104 tiles.

A first version of the case had output steps of 1 to 4, so its output
streams were dense, and there even 2 x 1/2 took 64.03 to 64.08 cycles a
counted block with header intervals of 3,986 to 4,222 cycles, under every
version of the fill writer. The same dense tiles at scale 1 took 64.0000.
The output side was not traced further. The specification lets a block
stall where its stuffed stream exceeds four bytes a cycle (section 8), and
whether these tiles did so was not measured. The case now uses output steps
of 16 to 40, as the rated case does.

3 Layouts
=========

Runs f16 (B0), c08 (C0) and d17 (D0) lay out the RTL of commit 84067d8
from synthesis with ``make final THREADS=5``, ``make c0-final THREADS=4``
and ``make d0-final THREADS=5``, started together. Their stage figures, the
flow's own timing reports, are given in the following table.

=======================  ============  ============  ============
Stage                    f16 (B0)      c08 (C0)      d17 (D0)
=======================  ============  ============  ============
synthesized cells        62,362        53,618        54,099
detailed placement       -0.610 ns     +0.220 ns     -1.261 ns
post-tree repair         -0.542 ns     +0.064 ns     -1.914 ns
global route, repaired   -1.216 ns     -0.104 ns     -0.637 ns
TNS at global route      -8.18 ns      -0.26 ns      -1.94 ns
hold at global route     +0.013 ns     +0.070 ns     +0.022 ns
global-route overflow    0             0             0
=======================  ============  ============  ============

The worst paths at global route end in the resizer's write register
(``u_write.value``, -1.22 ns on f16) and its ``write_clipped`` flop, and in
DT1's address pins (-0.74 ns on f16), where f15 stood at -0.173 ns. D0's
placement gate (``scripts/check_placed_gate.tcl`` on d17's detailed
placement) read these lines:

::

   FAIL  worst setup slack -1.261 ns, 1 end points below zero
   pass  dt0 address stage takes 4.796 ns, at most 6.20
   FAIL  dt1 address stage takes 7.392 ns, at most 6.20

Detailed routing ended with no violation on all three runs, after
about 3 h 20 min beside each other and beside two local CI runs. On f16's
extraction, before the ECO stage, the flow read -0.828 ns of setup and
-0.117 ns of hold, and DT1's address stage had -0.614 ns of slack. At the
last commit of this record f16 was in its first ECO round and c08 and d17
in their antenna and extraction stages. None had reached GDS, and no
``make b1``, base-layer XOR, sign-off run, own check on the layout or view
has been made on them.

The one failing end point at D0's placement was ``write_clipped``. The
reset ports reach the flops that now sample them well within their 4.0 ns
bound, ``answer_toggle`` with 1.458 ns to spare on d17's placement.

4 Landing Checks
================

``.ci/run`` ran on a clean clone of commit eaec08b with an empty HOME,
beside the three layouts, and passed its 13 checks in 2028 s. Sign-off's
bench check took 157 s on B0 (96 s of runs), coverage 192 s and mutants
923 s; on D0 182 s, 231 s and 1044 s. Two mutants survived on both
levels:

::

   survivor 16 (all): rtl/sre_pulse_toggle.sv:32: u_ctrl.u_decode_error.port_rst_n stuck at 1 in 'event_due & !recent & port_rst_n', in the logic of u_ctrl.u_decode_error.toggle
   survivor 92 (control): rtl/sre_dequant.sv:231: u_front.u_dequant.wait_valid stuck at 0 as the condition of 'if (wait_valid) begin', in the logic of u_front.u_dequant.step_coef

The first is new. Without the port's gate the decode error toggle still
flips in the clk cycle after ``rst_n`` falls, and the register file records
the error, since it sees the reset only as its level some edges later. No
run of the bench asserted ``rst_n`` in that cycle. The resets run now
times a decode error without reset, twice alike, at both clk phases, and
requires that ``rst_n`` falling after edge A-3, where irq rises at edge A,
leaves ``ERROR`` at 0 and irq low, and that after edge A the error is
recorded (commit a4917c8). B0 and D0 pass with A at 14 and 13. With the
gate taken out of ``rtl/sre_pulse_toggle.sv`` in a copy of the tree the
run failed at phase 0 with these lines:

::

   CHECK FAILED [resets] 3473134000 ps, cycle 416743: decode error at rst_n, phase 0: rst_n after edge A-3 (A = 14), ERROR 00000001, expected 0
   CHECK FAILED [resets] 3473134000 ps, cycle 416743: decode error at rst_n, phase 0: rst_n after edge A-3 (A = 14), irq rose at edge 14

``.ci/run`` on a clean clone of commit 06a9f60, which carries the check,
passed its 13 checks in 2387 s, beside the three layouts in detailed
routing. Its mutants took 1363 s on B0 and 1481 s on D0, and only the
``wait_valid`` mutant survived on each level.
