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
