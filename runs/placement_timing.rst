.. ============================================================================
.. placement_timing.rst        Setup timing at placement, runs p01 to p03
.. ============================================================================

=====================================
Run Record: Setup Timing at Placement
=====================================

The first complete placement of the full RTL (p01) missed setup by 9.33 ns
at the slow corner. The worst path ran from a row index of the rotator's
slot stores to the rotator's read register:

::

   0.301    0.301 ^ u_transform.store_read_row[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.162    1.463 ^ fanout30968/X (sg13g2_buf_1)
   ...
   1.959   12.143 ^ _64928_/Y (sg13g2_a221oi_1)
   1.489   15.071 ^ _64941_/Y (sg13g2_a21oi_1)
  -7.681   slack (VIOLATED)

Most of the delay sat in chains of ``sg13g2_buf_1`` that design repair had
put on nets of several hundred loads, and in weak gates driving long wires,
so the cause was the missing setup repair more than logic depth. Setup repair
on the same database (p02) left -2.62 ns and 3,665 failing endpoints,
spread over the stream input, the decoder, the resizer and the rotator, and
there the paths were long in logic. Synthesis had mapped every adder as a
ripple carry chain, and two ABC passes had mapped for area first.

The flow was changed in two places for p03. Synthesis now maps carries to
Kogge-Stone prefix adders and runs one ABC pass against the slow library for
delay, which moved the unplaced worst slack from +0.34 to +1.05 ns with 2%
less cell area. The placement stage now runs ``repair_timing`` after design
repair. The following table gives the result.

=====  ========  ==========  ==================================
Run    WNS (ns)  TNS (ns)    Worst endpoint
=====  ========  ==========  ==================================
p01    -9.330    -11,909     rotator read register
p02    -2.622    -3,895      stream input word register
p03    -1.704    -687        decoder bit count
=====  ========  ==========  ==================================

In p03 the decoder's bit count is 1 ns worse than anything else. Its path
leaves the DT1 capture register and then crosses the core through a chain of
about 30 ``sg13g2_buf_1`` cells, so the decoder's registers are placed far
from the macro that starts its recurrence. Every other unit lies between
-0.72 ns (rotator queue and slot stores) and 0 ns. The fixes that follow are
in the RTL of the stream input, the decoder and the transform, and they are
recorded with the next runs. The run met neither the 5% target (-0.42 ns)
nor zero, and nothing beyond detailed placement was run.

Rounding bit of revision B1
===========================

The static timer propagates the constant of the tie-low cell in
``u_round_bit``, so B0's timing reports leave out the carry that the rounding
bit starts in B1 (a set_case_analysis of 1 on the tie output is overridden by
the propagated 0, STA-1521). On the p03 database the tie cell was removed in
a scratch session, its seven loads were held at 0 and then at 1 by case
analysis, and the slack was read at every register in their fan-out cone
(15 registers of ``u_back.u_requant``, found by walking the netlist). The
following table gives the result.

===========  ==========================  ==============================
Rounding     Worst slack in the cone     Register
===========  ==========================  ==============================
0 (B0)       +3.37 ns                    ``sum_fraction[12]``
1 (B1)       +2.61 ns                    ``sum_fraction[13]``
===========  ==========================  ==============================

One register of the cone (``sum_fraction[9]``) could not be looked up by
name in the timer, so 14 of the 15 were read. The reading was made by hand
and is not yet a script of the flow; it has to be repeated on the routed
database before the base layers are frozen.

RTL round and placement density, runs p04 to p06
================================================

The stream input, the decoder and the transform were then reworked for
timing (registered release signals, a one-hot window select in the decoder's
cycle B, registered one-hot store selects and a write-back stage in the
resizer). Each unit's author measured its own endpoints near -0.2 ns in
runs of their own, but the whole chip at commit 7b88e9c (p04) still read
-1.50 ns, with the worst paths in a resizer lane's operand register and the
DT1 address. Those paths were long in wire, not in logic: the placer spread
the 57,000 cells over the free core at a target density of 0.62, so each
unit lay far from the macro pins it serves.

The same netlist was placed at target densities of 0.74 (p05) and 0.82
(p06). The following table gives the result.

=====  ========  ========  ==========  =============================
Run    Density   WNS (ns)  TNS (ns)    Worst endpoint
=====  ========  ========  ==========  =============================
p04    0.62      -1.495    -279        resizer lane operand register
p05    0.74      -0.906    -14.3       DT1 address (decoder cycle B)
p06    0.82      -0.936    -14.0       DT1 address (decoder cycle B)
=====  ========  ========  ==========  =============================

The flow now places at 0.74, since 0.82 gained nothing and leaves less room
for routing. The decoder's recurrence into the DT1 address is the worst path
left, and its fix is in the RTL.

Second RTL round and repair after legalizing, runs p07 and p08
==============================================================

A second round on the decoder (long-code state computed in cycle A from a
held window) and the transform (a coefficient register next to each rotator
slot, registered row-pending flags, lane operands and side sums staged a
cycle ahead) brought the whole chip to -0.439 ns (p07, TNS -7.6 ns), just
outside the 5% target of -0.42 ns. Legalization after setup repair moved the
upsized cells and cost part of the repair, so the placement stage now runs
a second ``repair_timing`` with a 0.2 ns margin after legalizing, followed by
another legalization (p08). The following table gives the result.

=====  ========  ==========  ===========  ==========================
Run    WNS (ns)  TNS (ns)    Shift (ns)   Worst endpoint
=====  ========  ==========  ===========  ==========================
p07    -0.439    -7.6        not read     DT1 address
p08    -0.336    -1.73       +19.84       DT1 address
=====  ========  ==========  ===========  ==========================

In p08 only the DT1 address pins (-0.34 to -0.22 ns) and a few resizer
registers remain negative, within 5% of the period in the ``func`` mode.
The ``shift`` mode (40 ns) has +19.84 ns of setup. Hold with ideal clocks
reads -0.32 ns in both modes; it is repaired after the clock tree.
