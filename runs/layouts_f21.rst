.. ============================================================================
.. layouts_f21.rst        Layouts f21, c11, d22 and d23 and their sign-off
.. ============================================================================

=====================================
Layouts f21, c11, d22 and d23
=====================================

Runs f21 (B0), c11 (C0) and d22 (D0) lay out the RTL with the header and
end mend (runs/encoder_rate.rst) and the spare-group packing of commit
2dc531a, from the synthesis stage, at six threads and three side by side.
``make b1`` ran on f21's final database inside ``make signoff``. Run d23
redoes D0's ECO stage with the slow clock pin step (section 3).

1 Stage Figures
===============

The following table gives the flow's own figures (slow corner, setup and
hold in ns). Placement and global route use estimated parasitics, and the
ECO columns the flow's extraction.

======  ==========  ============  ===============  ===============  ===============
Run     Placement   Global route  Extraction       ECO round 1      ECO round 2
======  ==========  ============  ===============  ===============  ===============
f21     +0.191      -1.604        -0.981 / +0.017  +0.008 / -0.067  +0.035 / +0.051
c11     -0.172      -1.735        -4.451 / +0.048  -1.608 / +0.053  +0.072 / +0.053
d22     +0.197      -0.209        -0.691 / +0.015  +0.063 / +0.057  +0.131 / +0.057
d23     as d22      as d22        as d22           +0.033 / +0.057  +0.109 / +0.057
======  ==========  ============  ===============  ===============  ===============

Global routing had no overflow on any level, and detailed routing ended
with no violation.

At global route f21's worst path ran through a chain of 43 single-load
``sg13g2_buf_1`` rebuffer cells on the resizer's ``direct_q[72]`` input,
which the global route stage's setup repair had strung, and which the ECO
stage takes out before it repairs. c11's worst paths ended at
``m_axis_tvalid`` and the output band's port clock gate. Cells of those
cones had been placed beside ``m_axis_tvalid`` at (2350, 310) and were moved
by the legalizations of the tree and route stages, which may move a cell
100 rows, to (2483, 575) above OB1, so a ``sg13g2_nor2_1`` drove 266 fF.
The channel between OB0 and OB1 held 67.3% of its area in cells after
global route, against 62.4% on c10, since the packer's byte queue and
stuffing grew. The ECO's long-net buffering and sizing met both paths.

2 Spare Groups
==============

The spare stage now packs every group whose tile's widest row piece is
under twice the 20 um seed margin, and fails on a stray. It packed B0's
tiles 21,0, 21,1 and 21,4 beside OB0, and the core-edge slivers of column
25 on C0 (7 tiles) and D0 (8 tiles), and left no spare cell outside its
tile on any level.

3 Clock Pin Slew on D0
======================

d22's sign-off run failed its clocks check:

::

   fail slew/func/typ_1p20V_25C: 162.21 ps (at most 150), request_write$_SDFFE_PP0P_/CLK; 4 of 10919 pins over

The four pins (``request_write``, ``request_toggle``, ``u_core_level.level``
and ``u_regfile.answer_seen``) sit 800 um from the ``sg13g2_buf_16`` of
their ``axil_clk`` leaf, whose other three sinks lie near it, and read
0.216 ns at the slow corner on the flow's extraction. The next pin read
0.160 ns. D0's ECO stage now gives every register clock pin over 0.18 ns at
the slow corner, with the other registers of its net within 250 um, one
``sg13g2_buf_4`` at their centre (d0/flow/13_slow_clock_pins.patch). On
d22's ECO database that took the four pins to 0.135 ns on the placement
estimate. d23 redoes D0's ECO stage with it.

4 Sign-off Runs
===============

``RECORD=1 make signoff`` ran from a clean clone of commit 68f66ef with
``build/`` linked to the build cache, so the flows of f21, c11 and d22
were taken from it and ``make b1`` built B1 on f21. The following table
gives each level's whole sign-off run.

=====  ============  ==============  ======================================
Level  Layout        Run at          Verdict
=====  ============  ==============  ======================================
B0     f21           68f66ef         SIGNOFF FAIL: 28 checks passed, goals
                                     failed on die area (below)
B1     f21 and       68f66ef         SIGNOFF FAIL: 29 checks passed, goals
       ``make b1``                   failed on die area
C0     c11           c76bdb1         26 checks passed, none failed; not
                                     finished
D0     d23           c76bdb1         26 checks passed, none failed; not
                                     finished
=====  ============  ==============  ======================================

``make signoff`` itself ended with 13 steps passed and 4 failed: B0's and
B1's runs on the die area, and C0's and D0's pipelines, which were stopped
by hand. D0's run had failed its clocks check on d22 (section 3). C0's run
lost its slots run because ``make b1_rtl`` was run in another checkout
during the run and rewrote the B1 cases that C0's bench reads, so it
found no smoke case:

::

   fail run/test=slots: BENCH FAIL (1 failed checks), after: CHECK FAILED [slots] 131000 ps, cycle 16: case smoke is empty or missing under build/b1/tests/cases

Both pipelines were then stopped to keep the machine's memory for B0's
and B1's runs, and run again alone with ``make c0-signoff`` and ``make
d0-signoff`` (``BENCH_SOURCES=written``, so they read the B1 cases of
68f66ef).

B0's die is 2592.00 x 1632.96 um, 4,232,632 um2 against the goal of
4,200,000. The floorplan sizes the core from 53% starting utilization of
the netlist, and the mend's 1,800 cells (22,600 um2 in synthesis) grew it
from f20's 4,178,331 um2. About 53.45% would meet the goal, while the
plan's floorplan and its own check hold 53%. B0 was not laid out again in
this stop, and ``signoff/pending`` lists the miss for B0 and B1. C0's die
is 4,099,274 um2 against 4,100,000, and D0's 4,119,740 against 4,200,000.

The own checks of ``make signoff`` on f21 and B1 all passed: scan shift,
four-state reset, reset sampling (design.json and design_b1.json), layout
(306 of 306 tiles with logic hold a complete spare group), clocks (2.658 ns
insertion, 0.534 ns skew, slow), the rounding carry, the base-layer XOR of
B1 against B0 (35 layers), and the hand-off views with their SDC check.
B1's change took the spare groups 10_2 (rounding), 7_15 (flag) and 6_15
(enable).

C0's and D0's runs were in gate-level simulation at the last commit, so
runs/signoff.csv still holds their figures of runs c10 and d21, and B0's
and B1's those of f21.

The testbench commits that followed 68f66ef (effd336, c76bdb1) add the
catch-up group. B0's bench check on c76bdb1 passed (14 of 14, catch-up
64.0000), and so did C0's and D0's bench checks on c76bdb1 with the B1
cases written from it in a separate build folder (15 of 15 each). The
sign-off runs of this section did not run the catch-up group, and their
gate-level simulation, coverage and mutants were not run again on it.

5 Own Checks of C0 and D0
=========================

C0's and D0's own checks ran by hand on c11 and d23 with sign-off's
extraction, with the commands of ``make c0-signoff`` and ``make
d0-signoff``, while their sign-off runs were still going. The following
table gives them.

===================  ===========================  ===========================
Check                C0 (c11)                     D0 (d23)
===================  ===========================  ===========================
scan shift           pass, 8 chains               pass, 8 chains
four-state reset     pass                         pass
reset sampling       pass                         pass
layout               289 of 289 tiles with        296 of 296 tiles with
                     logic hold a spare group     logic hold a spare group
clocks (func slow)   2.759 ns, skew 0.540 ns      2.689 ns, skew 0.521 ns
DT1 address / read   +0.170 / +0.533 ns           +0.485 / +0.499 ns
DT0 address / read   n/a                          +2.235 / +0.520 ns
table clock pins     n/a                          FAIL: DT0 +0.136 ns, DT1
                                                  +0.131 ns from the mean
                                                  (at most 0.10)
loop probes          n/a                          decoder side named; host
                                                  side fails on the clock
                                                  pins alone
views, view SDC      pass                         pass
===================  ===========================  ===========================

Run side by side, the two levels' scan shift and clock checks wrote the
same folders, and D0's scan shift failed on C0's files. The checks now
take a folder for each database (scripts/scan_shift.py,
scripts/check_clocks.tcl), and both were run again alone with the figures
above. ``make signoff`` runs C0's and D0's checks side by side, so it had
the same hazard.

D0's placement gate gives 7.108 ns for DT1's address stage on d22's
placement (d23 keeps it), against the budget of 6.2 ns
(``d0_placed_loop``).
