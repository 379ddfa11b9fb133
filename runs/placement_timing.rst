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
