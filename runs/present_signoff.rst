.. ============================================================================
.. present_signoff.rst        Sign-off of the present RTL: f20, c10, d20, d21
.. ============================================================================

=================================
Sign-off of the Present RTL
=================================

Runs f20 (B0), c10 (C0) and d20 (D0) lay out the present RTL from a clean
build folder at six threads, the thread count that ``make signoff`` gives
every flow, three side by side. f20 and c10 repeat the stage figures of f17
and c09 (runs/layouts.rst) to the last digit. D0's ECO stage missed on d20,
and run d21 redoes that stage with a second round of its own (section 3).
``make b1`` ran on f20's final database. Each level then had its whole
sign-off run with ``--record``, and B0, B1 and C0 the own checks of ``make
signoff``. B1's and D0's whole runs had not finished at the last commit of
this record (section 4).

1 Crossings of the Reset Ports
==============================

The crossings check of sign-off 1.6d found five crossings without an
entry on every level:

::

   fail unlisted/func: 5 crossings with no [[crossing]] entry: axil_rst_n (asynchronous) to request_toggle (clk), rst_n (asynchronous) to engine_busy (clk)

They are the data pins through which the event flops take their own reset
port since the reset crossing mends (runs/crossings.rst): ``axil_rst_n``
into the request toggle, and ``rst_n`` into the answer toggle, the two
error toggles and the busy flag. No scheme of the check describes a port
sampled in its own domain, so each configuration lists them as ``other``
with a reason (commit 6f3c047), and the check prints them as not verified.
A port change inside such a flop's aperture can leave it metastable. The
flop then has one clk period, less its path's delay, to settle before any
other flop samples it, and either value is an allowed outcome. Neither the
check nor the bench exercises that case, since the bench changes inputs
only between clock edges. The crossings check passed on the global-place
databases of B0, C0 and D0 (10 of 10 items) and in every sign-off run
below.

2 The Encoder's Catch-up
========================

An encoder fault that keeps only zero pairs below run 15 for its catch-up
(``second_joins`` in ``rtl/sre_huff_enc.sv`` with ``&`` for ``|``) passed
every run of the bench. The held run now sends six spaced tiles at
2 x 1/2, whose output blocks hold no two zeros in a row, and times the
last four tile switches (tb/README.rst, commit 01a9188). On copies of the
RTL with the fault the held run failed on B0, C0 and D0:

::

   CHECK FAILED [held] 2326150000 ps, cycle 279116: spaced 2 x 1/2 at 0 degrees: 16388 cycles over 256 counted blocks, above 64 a block, intervals 4096 4096 4098 4098

The unchanged RTL gives 16,384 cycles (64.0000) on B0, B1, C0 and D0. The
held run grew by 29,598 clk cycles. The Cloudberry-SRE Specification,
section 8, now gives the catch-up rule.

3 D0's Second ECO Round
=======================

On d20 the first ECO round took setup from -0.598 ns to -0.042 ns on the
flow's extraction, and the second, with the same settings (0.05 ns margin,
four passes, sizes and pin swaps), took it to -0.097 ns on the same end
point. Its changes to the XOR cells of resizer lane 2 cost 0.055 ns once
rerouted:

::

   _053245_/Y (sg13g2_xnor2_1)    0.363 -> 0.389
   _053246_/X (sg13g2_xor2_1)     0.365 -> 0.385
   u_transform.u_resizer.g_lane[2].u_lane.partial_high[19]$_DFF_P_/D   slack -0.042 -> -0.097

Sign-off's slack check on d20 read -0.0967 ns at that end point, 2 of
23,123 end points missing by 0.1254 ns in all. The second round now sizes
up to a margin of 0.1 ns over ten passes, and the first is unchanged
(``d0/flow/12_eco_second_round.patch``). A second round with this setting
on a copy of d20's first round, at four threads, ended at +0.028 ns, and
d21 repeated that at six threads. The following table gives both runs.

=======================  ============  ============
ECO stage (D0)           d20           d21
=======================  ============  ============
extraction, setup        -0.598 ns     -0.598 ns
extraction, hold         +0.029 ns     +0.029 ns
after round 1, setup     -0.042 ns     -0.042 ns
after round 1, hold      +0.009 ns     +0.009 ns
after round 2, setup     -0.097 ns     +0.028 ns
after round 2, hold      +0.053 ns     +0.053 ns
skew after round 1       0.591 ns      0.591 ns
skew after round 2       not kept      0.592 ns
=======================  ============  ============

In both rounds the repair's worst end point is ``u_ctrl.engine_active``
(-0.554 ns at the end of the first round's repair, -0.663 ns at the start
of the second), which the extraction after each round does not show. The
repair times the nets that the round's own long-net and fanout steps add on
wire-load estimates (EST-0027). That was not changed.

d21's routed GDS is drawn in ``doc/images/sre_d0_routed_d21.png``
(``scripts/gds_image.py``, Metal1 to TopMetal1).

4 Sign-off Runs
===============

The following table gives the sign-off runs. B0's and C0's whole runs
wrote their figures to runs/signoff.csv. B1's and D0's whole runs had
passed 26 checks each, with none failed, and were still in gate-level
simulation and mutants at the last commit of this record. Their excepted
end points, and D0's power, were recorded by runs of those checks alone
(``--only exceptions --record``, and ``--only exceptions,power --record``
for D0). D0's slack is that of its whole run's timing tables.

=======================  ============  ============  ============  ============
Figure                   B0 (f20)      B1 (f20)      C0 (c10)      D0 (d21)
=======================  ============  ============  ============  ============
verdict                  SIGNOFF PASS  not reached   SIGNOFF PASS  not reached
checks passed            29            26 so far     29            26 so far
setup, slow corner       +0.078 ns     not read      +0.116 ns     +0.028 ns
hold, fast corner        +0.051 ns     not read      +0.062 ns     +0.053 ns
power, workload          83.54 mW      not read      62.92 mW      67.44 mW
static IR drop, worst    0.162%        not read      0.124%        not read
synthesized cells        62,352        not read      53,608        not read
die area (um2)           4,178,331     not read      4,058,493     not read
excepted end points      30            30            32            32
=======================  ============  ============  ============  ============

The recorded figures before these runs came from the release runs, whose
RTL predates the mends. Against them the runs changed excepted end points
(B0 and B1 26 to 30, C0 20 to 32, D0 26 to 32) and power (B0 85.20 to
83.54 mW, C0 64.94 to 62.92 mW, D0 69.06 to 67.44 mW) by more than the
record's tolerance. Which end points make up the new exceptions was not
read. B1's first whole run was stopped by the kernel for memory, with
three other sign-off runs and the landing checks on the machine, and was
started again with two runs beside it.

5 Own Checks
============

The following table gives the own checks of ``make signoff`` on B0, B1
and C0. D0's own checks follow its sign-off run in ``make d0-signoff`` and
had not run at the last commit of this record, except the placement gate,
which was run by hand.

=====================  =====================  =====================
Check                  B0 and B1 (f20)        C0 (c10)
=====================  =====================  =====================
floorplan              pass                   pass
scan shift             pass                   pass
reset four-state       pass                   pass
reset sampling         pass                   pass
layout                 FAIL, 302 of 303       FAIL, 286 of 287
                       spare tiles            spare tiles
clocks (slow)          2.611 / 0.535 ns       2.688 / 0.542 ns
B1 rounding cone       +2.508 / +0.350 ns     n/a
DT1 address / read     n/a                    +0.217 / +0.648 ns
base-layer XOR         0 of 11 layers         n/a
views and their SDC    pass                   pass
=====================  =====================  =====================

In each failing tile the spare group's gates are in place and its flop lies
in the next tile (``signoff/pending``, ``b0_spare_tile`` and
``c0_spare_tile``). C0's is the 25 um sliver at the core's east edge,
which D0's placement handles and C0's does not. B0's tile 21,1 is not a
sliver, and the cause there was not traced. C0's skew of 0.542 ns on
sign-off's extraction is within 0.6 ns, so the ``c0_clock_skew`` item is
closed. D0's placement gate read 6.951 ns for DT1's address stage on d21's
placement, which d20 and d19 share, against 6.2 ns (``d0_placed_loop``).

6 Landing Checks
================

``.ci/run`` ran on a clean clone of commit 4bb563d with an empty HOME,
beside D0's ECO stage and three sign-off runs, and passed its 13 checks in
1092 s.
