.. ============================================================================
.. bench_faults.rst        Bench runs for the stream, rate and reset faults
.. ============================================================================

=====================================================
Run Record: Bench for Stream, Rate and Reset Faults
=====================================================

Three faults of the RTL at commit 3a2babb were not caught by the bench. A
pause in the input stream near the end of a tile (Cloudberry-SRE
Specification, section 3.3) lost the next tile or gave it wrong data. Blocks
of 32 long symbols with many stuffed bytes, and a block 0 coded in rows 4 to
7, cost the decoder a few cycles a tile against the rate of section 8, which
the figures hid behind two decimals. A reset in the cycle of a header
acceptance or of a waiting access was not swept at all. The bench now has
the pauses run, the rated case timed in the scales run, four-decimal figures
checked in integers, and reset sweeps in the resets run (tb/README.rst).

The runs were made with Verilator 5.046 on the present RTL, on the RTL of
commit d19c428 (stream input, decoder and fill writer) and on that RTL with
the register file, control and reset crossings of commit 8c12237. The last
is marked mended in the following table, which gives each run's result.

==========  ======================  ==============  ===============  ==============
Run         B0, present RTL         B0, mended      B1, present RTL  B1, mended
==========  ======================  ==============  ===============  ==============
workload    PASS, 64.0000           PASS, 64.0000   PASS             PASS
resize      PASS, 64.0000           PASS, 64.0000   PASS             PASS
scales      FAIL, worst 64.1250     PASS, 64.0000   FAIL             PASS
codes       PASS                    PASS            PASS             PASS
malformed   PASS                    PASS            PASS             PASS
races       PASS                    PASS            PASS             PASS
resets      PASS                    PASS            PASS             PASS
slots       PASS                    PASS            PASS             PASS
b1          not run                 not run         PASS             PASS
pauses      FAIL, 4 segments        PASS            FAIL             PASS
==========  ======================  ==============  ===============  ==============

On the present RTL the rated tiles take 4102 or 4104 cycles over 64 counted
blocks wherever the decoder sets the rate, which is 24 of the 36 scale
pairs and rotations, the held pairs among them. The pairs that double an
axis without halving the other take 8192 or 16384 cycles and pass. The
pauses run on the present RTL reports:

::

   header 0 to 48 cycles after tlast: 49 of 50 tiles out, ERROR 00000001
   data word 1 to 48 cycles after the header: 47 of 48 tiles out, ERROR 00000001
   1 to 3 padding words 100 to 400 cycles late: 8 of 10 tiles out, ERROR 00000001
   header 0 to 48 cycles after a dropped tile: 47 of 49 tiles out, ERROR 00000001

With the RTL of d19c428 alone, scales and pauses pass. The reset sweeps
pass on both RTLs in this zero-delay simulation, and on the mended RTL they
report:

::

   SCALE_ROT write with rst_n at offsets 0 to 15: 12 OKAY, 4 cut
   QT read with axil_rst_n at offsets 0 to 15: 5 OKAY, 11 cut
   axil_rst_n at a header, phase 0: 2 with reset settings, 6 with their snapshot

``signoff run signoff/sre.toml --only lock,design,bench`` passed on the
mended B0 (lock not applicable, as no lock file was present), and
``signoff run signoff/sre_b1.toml --only design,bench`` on the mended B1.
On the present RTL the same B0 run fails in scales and pauses alone.

Run Time
========

The runs take longer than the 40 s that sign-off advises, as they did before
these changes. The following table gives the wall time of the runs in the
sign-off bench check on the mended RTL, with the machine shared.

============  ==============  ==============
Run           B0              B1
============  ==============  ==============
scales        36.3 s          41.7 s
pauses        17.4 s          20.0 s
races         11.1 s          11.9 s
resets        7.3 s           7.7 s
resize        5.0 s           5.6 s
other runs    7.2 s           10.7 s
all runs      82 s            95 s
============  ==============  ==============

The eight runs took 54 s in the B0 bench check before these changes. The
pauses run needs a tile of 4096 cycles for each pause, and the rated tiles
and the reset sweeps add about 5 s each.

On the mended B0 the sign-off coverage check passed with 99.67% of lines and
99.17% of branches, and the mutant check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic. Its survivor is the ``wait_valid``
mutant of ``sre_dequant.sv:231`` given in the mutant record. Gate-level
simulation was not run with this bench, and neither were the C0 and D0
benches.

Accesses Cut by rst_n
=====================

The resets run took an OKAY from an access cut by ``rst_n`` wherever the
new value read back, so it passed on the RTL of commit 913546a, whose clk
side granted and answered for up to four clk edges after ``rst_n`` until
commit 180f9f6. The run now decides from the ports, at the moment ``rst_n``
is asserted, whether the response of the access has been given. An access
answered before keeps its OKAY. Every other access must get exactly one
response, SLVERR with ``ERROR.REFUSED`` set, and a cut ``SCALE_ROT`` or
``PLANE2`` write must leave the register as it was (Cloudberry-SRE
Interface, section 3). The ``rst_n`` sweeps also meet a ``PLANE2`` write and
a DT0 write and read now (Cloudberry-SRE Testbench, Resets).

The bench also failed on the present RTL before this change, because the
``axil_rst_n`` sweep at a header saw no tile with the reset settings at
phase 0. Since commit 9306f56 the level that holds headers is held in an
``axil_clk`` flop and changes one or two clk edges later than before, so a
header pushed at an ``axil_clk`` edge is accepted first at every offset from
0 to 7. That sweep now starts 2 clk cycles before the push and reports 2
tiles with the reset settings and 6 with their snapshot at phase 0, and 3
and 5 at phase 1. Its number of offsets is unchanged.

The runs were made with Verilator 5.046 on the RTL of commit 913546a, built
from its own archive for B0, and on the present RTL of B0 and B1. The
resets run gave the results in the following table.

===================  ========================  ========================  ========================
Bench                B0, commit 913546a        B0, present RTL           B1, present RTL
===================  ========================  ========================  ========================
before this change   FAIL, 1 check             FAIL, 1 check             FAIL, 1 check
after this change    FAIL, 56 checks           FAIL, 22 checks           FAIL, 22 checks
===================  ========================  ========================  ========================

The check that failed before is the header sweep above. The 56 checks on
commit 913546a were counted with ``+fail_limit=1000``, since the run stops
after 40 by default. The other runs of the bench pass on both RTLs. The
offsets at which the rst_n sweeps fail are given in the following table,
counted in clk cycles from the ``axil_clk`` edge at which the access starts,
with ``rst_n`` asserted a fifth of a cycle (1.67 ns) after the clk edge.

=================================  ==============  ======================  ==============
Access                             Response at     Commit 913546a          Present RTL
=================================  ==============  ======================  ==============
``SCALE_ROT`` or ``PLANE2`` write  edge 6          offsets 2 to 5          offset 5
QT or DT0 write                    edge 8          offsets 4 to 7          offsets 6, 7
QT or DT0 read                     edge 10         offsets 6 to 9          offsets 8, 9
=================================  ==============  ======================  ==============

The offsets that remain on the present RTL are those at which the control
unit has sent its answer at the clk edge before the assertion (edge 5, 6 or
8). The register file takes that answer at the next ``axil_clk`` edge, since
its level of ``rst_n`` is not yet asserted, and answers OKAY after ``rst_n``
at the port. A settings write then changes the register. The run reports:

::

   SCALE_ROT write with rst_n at offset 5, open at rst_n: answered OKAY, expected SLVERR
   SCALE_ROT write with rst_n at offset 5, open at rst_n: ERROR.REFUSED not set (ERROR 00000000)
   SCALE_ROT write with rst_n at offset 5, open at rst_n: register reads 00000010, expected 00000000 as before
   QT read with rst_n at offset 8, open at rst_n: answered OKAY, expected SLVERR
   SCALE_ROT write with rst_n at offsets 0 to 15: 10 answered before, 4 open, 2 accepted during the reset

The Cloudberry-SRE Specification, section 10.2, holds at these offsets, as
no answer leaves the clk domain once ``rst_n`` is asserted. The Interface,
section 3, asks for SLVERR from a granted access cut before it completes,
and the bench takes the response at the port as its completion. These
offsets stay in the run as misses until the register file drops an answer
that arrives after ``rst_n`` is asserted, or the Interface lets such an
access keep its OKAY. The RTL and the documents are not changed here.

Each new check was seen to fail once. The SLVERR, ``ERROR.REFUSED`` and
unchanged-register checks fail on commit 913546a. The check of exactly one
response failed on a register file altered to answer a cut write twice
(``2 responses, expected exactly one``). The check that an access answered
before ``rst_n`` keeps its OKAY failed on one altered to refuse a
``SCALE_ROT`` write of bit 4. The check that each sweep sees both cases
failed with the sweeps cut to offsets 0 to 3 (``the sweep did not cross the
response (0 answered before rst_n, 2 open)``). The altered copies were built
outside the repository and are not kept.

``signoff run signoff/sre.toml --only design,bench`` passed design and
failed bench in the resets run alone, with 22 failed checks, as did
``signoff run signoff/sre_b1.toml --only design,bench`` after ``make
b1_rtl``. Before this change the same B0 run failed in resets alone with the
header sweep. The B1 bench before this change was run for resets alone,
outside sign-off. Coverage, mutants and gate-level simulation were not run.

The resets run now takes 340347 clk cycles, 4840 more than before. In the
sign-off bench check on B0, with the machine shared, it took 7.4 s against
8.0 s before, and all runs took 86 s against 91 s, so the difference is
within the spread of a shared machine. On B1 the runs took 64 s, the resets
run 4.3 s.

Responses at the Assertion of rst_n
===================================

The Cloudberry-SRE Interface, section 3, now states that an access which the
clk domain answered before ``rst_n`` was asserted keeps its outcome, with its
response at the ports by the second clk edge after the assertion. The
resets run took the ports at the assertion as the limit instead, so it
failed on the present RTL at the offsets given in the section above. It now
decides from the clk edge at which the response appears. A response given
before the assertion must be OKAY. One that appears at the first or second
clk edge after it may be OKAY, and a write must then show its new value, or
SLVERR. Every later one must be SLVERR with ``ERROR.REFUSED`` set, and a
``SCALE_ROT`` or ``PLANE2`` write must leave the register unchanged. The
resets run gave the results in the following table, with
``+fail_limit=1000`` on commit 913546a.

===================  ========================  ========================  ========================
Bench                B0, commit 913546a        B0, present RTL           B1, present RTL
===================  ========================  ========================  ========================
before this change   FAIL, 56 checks           FAIL, 22 checks           FAIL, 22 checks
after this change    FAIL, 12 checks           PASS                      PASS
===================  ========================  ========================  ========================

On commit 913546a the 12 checks are the late OKAY responses at offsets 2
and 3 of each settings write, 4 and 5 of each table write and 6 and 7 of
each table read, which appear at the third or fourth clk edge after the
assertion. The present RTL answers OKAY at the first or second edge at the
offsets that failed before, and the sweeps report:

::

   SCALE_ROT write with rst_n at offset 3, open at rst_n, response at clk edge 3 of rst_n: answered OKAY, expected SLVERR
   SCALE_ROT write with rst_n at offsets 0 to 15: 10 answered before, 1 at the first two clk edges (1 OKAY), 3 later, 2 accepted during the reset
   QT read with rst_n at offsets 0 to 15: 6 answered before, 2 at the first two clk edges (2 OKAY), 6 later, 2 accepted during the reset

The first line is from commit 913546a and the others from the present B0.
Each check of the new window was seen to fail on a copy of the register
file altered outside the repository. An OKAY at the first two edges whose
settings write did not take effect gave ``read 0010 returned 00000000,
expected 00000010``. A SLVERR at those edges that still wrote the register
and left ``ERROR.REFUSED`` clear gave ``register reads 00000010, expected
00000000 as before`` and ``ERROR.REFUSED not set``. A response code of 1
there gave ``answered response 1, expected OKAY or SLVERR``. With the
sweeps cut to offsets 0 to 3, every sweep failed with ``the sweep did not
cross the response (0 answered by the second clk edge, 2 later)``.

The runs were made with Verilator 5.046, outside sign-off, and the C0 and
D0 benches were not run for this change. The resets run takes 340395 clk
cycles, 48 more than before, since the table writes answered OKAY at the
first two edges are now read back. The RTL and the documents are not
changed here.

The ``axil_rst_n`` sweep at a header now runs from 6 clk cycles before the
push to 5 after, 12 offsets in place of 8. The failure of that sweep on D0
with offsets 0 to 7 (``the sweep did not cross the header's acceptance``)
did not occur on the bench of the branch base, whose sweep already started
2 cycles before the push: there the D0 resets run failed only in the 22
cut-access checks above, with 2 tiles with reset settings and 6 with their
snapshot at phase 0. Those 2 offsets were all the margin on that side. The
widened sweep gave the same result on B0, B1, C0 and D0:

::

   axil_rst_n at a header, phase 0: 6 with reset settings, 6 with their snapshot over offsets -6 to 5
   axil_rst_n at a header, phase 1: 7 with reset settings, 5 with their snapshot over offsets -6 to 5

The outcome changes between offsets -1 and 0 at phase 0 and between 0 and
1 at phase 1, so offsets 0 to 7 would have seen no tile with reset settings
at phase 0 on any revision. The resets run passed on all four, with D0 run
at its clk period of 8.0 ns, and takes 380903 clk cycles, 40508 more than
before.

Held Pairs at a Sustained Rate
==============================

The scales run times the middle of three rated tiles, and at the held pairs
that tile takes exactly 4096 cycles. In longer streams the same tiles fall
behind by 20 to 22 cycles a tile on average. The new held run sends 13 rated
tiles back to back at each held pair, with ``m_axis_tready`` high, checks
every output word, and times the 11 tiles from the second output header to
the last over their 704 counted blocks against 64 cycles a counted block, in
integers. It prints its figures in lines of their own, not as ``FIGURE``
lines. The run gave the results in the following table on the present RTL of
every level, the same on each.

=====================  ==============  =========================  ==========
Held pair              Cycles          Cycles per counted block   Result
=====================  ==============  =========================  ==========
2 x 1/2 at 90          45300           64.3466                    FAIL
2 x 1/2 at 270         45300           64.3466                    FAIL
1/2 x 2 at 0           45279           64.3168                    FAIL
1/2 x 2 at 180         45279           64.3168                    FAIL
=====================  ==============  =========================  ==========

In each group a tile takes 4096 to 4130 cycles from header to header, and
every output word is exact. The run stays in the bench as a known miss of
the Cloudberry-SRE Specification, sections 5.4 and 8, and fails until the
RTL is mended. It was not added to the list of open items here.

The held run was also made with ``+scale_rot`` at each of the other 32
settings of the rated case, outside sign-off. Every one of them took exactly
64.0000 cycles a counted block over 13 tiles, and scale 1 on both axes gave
4096 cycles for every tile at 0, 90, 180 and 270 degrees, so the sustained
rate is missed at the four held pairs alone.

``signoff run --only design,bench`` on ``sre.toml``, ``sre_b1.toml``,
``sre_c0.toml`` and ``sre_d0.toml``, after ``make b1_rtl``, passed design
and failed bench in the held run alone, with the resets run passing on all
four. The held run takes 247457 clk cycles. The following table gives its
wall time and that of all runs in the sign-off bench check, with the
machine shared.

============  ==========  ==========  ==========  ==========
Run           B0          B1          C0          D0
============  ==========  ==========  ==========  ==========
held          4.0 s       3.4 s       3.8 s       6.2 s
resets        6.0 s       4.8 s       5.3 s       8.7 s
all runs      56 s        51 s        64 s        94 s
============  ==========  ==========  ==========  ==========

B0 now has 10 runs and B1, C0 and D0 have 11. Coverage, mutants and
gate-level simulation were not run.

The rated case is described in tb/README.rst. The case list in
tests/cases/README.rst is locked, so it does not name the rated folder, and
the file stays as locked (an edit made for the rated row was taken back
when the lock check failed on it).
