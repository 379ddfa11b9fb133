.. ============================================================================
.. layouts.rst        Layouts of the present RTL: runs f17 to f19, c09, d18 and d19
.. ============================================================================

===============================
Layouts of the Present RTL
===============================

This record gives the runs that lay out the RTL with the stream input,
reset crossing and held-pair mends (runs/mends.rst, runs/crossings.rst),
and the flow and RTL changes that they led to. Timing is the flow's own
report at the slow corner; hold is at the fast corner.

1 Changes
=========

B0's placement and D0's clip flag
---------------------------------

B0's detailed placement on the RTL of commit 84067d8 (the inputs of run
f16, which repeated exactly here) stopped at -0.610 ns on the resizer's
write register. Setup repair had strung 40 single-load rebuffer cells in
one spot, 27 x 23 um, on that path:

::

   _059861_/Y (sg13g2_o21ai_1)                  2.599
   rebuffer37212 ... rebuffer37172, 40 cells     7.196
   u_write.value[140]$_DFF_P_/D                  8.182   slack -0.610

C0's placement takes such chains out after each repair and repairs again
(``c0/flow/05_rebuffer_chains.patch``); B0's did not. B0's detailed
placement now does the same with the procedure of
``scripts/rebuffer_chains.tcl`` (commit ebfe419). The C0 and D0 stage
scripts come out byte for byte as before.

D0's detailed placement (run d17's inputs) missed by 1.261 ns at the
resizer's ``write_clipped`` flop, its only failing end point. The flag
ORs the clip compares of all eight output positions, which lie across the
resizer from x = 480 um to x = 2470 um, and the cone crossed 0.7 mm wires
behind single-size gates (a ``nand3b_1`` at 1.55 ns with 1.95 ns of
slew). A D0 flow patch that buffered every wire over 600 um in placement
repair (run d18) left it at -1.251 ns, and was dropped. D0's RTL now takes
one clip flag a position, each cleared by ``rst_n`` as before, and ORs the
eight into ``clipped_taken``, so the saturation flag reaches the register
file at the same ``clk`` edge (commit 3b9d3ff). On this RTL sign-off's
lock, design, bench (15 of 15), coverage and mutants checks passed on D0
with ``wait_valid`` the one surviving mutant, and the reset sampling check
listed no register on any level. B0 and C0 keep the single flag flop,
which met timing on their placements.

B0's decoder loop
-----------------

Run f17 reached global route at -0.506 ns, every failing end point on
DT1's address, with DT1's read into its capture registers at +0.471 ns.
The cone into DT1's address is built of single-size gates (``a221oi_1``,
``nand4_1``, ``o21ai_1``) that repair cannot size, as C0's was before
section 16.4 of the specification. Commit 9957fb0 mapped that cone
without them in B0's synthesis, as C0's does. Trial run f18 ran that
synthesis and the stages to detailed placement at two threads in a
scratch folder: every path met with 0.170 ns to spare, DT1's address at
+0.17 ns against -0.148 ns on f17, with 62,863 cells (f17: 62,362). Run
f19 started the same at five threads and was stopped in detailed
placement when f17's first ECO round met the loop (section 3). Commit
9b21acd takes the mapping out again, so B0's stages are those of f17.

2 Runs
======

Runs f17 (B0, ``make final THREADS=5``), c09 (C0, ``make c0-final
THREADS=4``, the stage inputs of c08) and d19 (D0, ``make d0-final
THREADS=5``) ran side by side on a new machine. c09's stages repeated
c08's figures. The following table gives their stage figures.

=======================  ============  ============  ============
Stage                    f17 (B0)      c09 (C0)      d19 (D0)
=======================  ============  ============  ============
commit (stage inputs)    ebfe419       84067d8       3b9d3ff
synthesized cells        62,362        53,618        54,152
detailed placement       -0.148 ns     +0.220 ns     +0.183 ns
after the tree           -1.484 ns     -2.281 ns     -1.927 ns
post-tree repair         -0.310 ns     +0.064 ns     -0.319 ns
global route, repaired   -0.506 ns     -0.104 ns     -0.222 ns
TNS at global route      -4.66 ns      -0.26 ns      -1.67 ns
hold at global route     -0.026 ns     +0.070 ns     +0.056 ns
global-route overflow    0             0             0
detailed routing         0 violations  0 violations  0 violations
=======================  ============  ============  ============

D0's placement gate (``scripts/check_placed_gate.tcl`` on d19's detailed
placement) read:

::

   pass  worst setup slack 0.183 ns, 0 end points below zero
   pass  dt0 address stage takes 4.552 ns, at most 6.20
   FAIL  dt1 address stage takes 6.951 ns, at most 6.20

d19's worst paths at global route end in resizer lane registers
(``g_lane[2].u_lane.partial_high[19]``, -0.22 ns).

3 ECO Stage and GDS
===================

The ECO stage's two rounds ran on the flow's own extraction. The following
table gives their figures (setup at the slow corner, hold at the fast,
``clk`` and ``axil_clk`` skew at the slow corner from the stage's clock
report).

=======================  ============  ============  ============
ECO stage                f17 (B0)      c09 (C0)      d19 (D0)
=======================  ============  ============  ============
extraction, setup        -0.773 ns     -0.415 ns     -0.580 ns
extraction, hold         -0.089 ns     +0.060 ns     +0.034 ns
skew before round 1      0.642 ns      0.536 ns      0.593 ns
after round 1, setup     +0.078 ns     +0.003 ns     not reached
after round 1, hold      +0.022 ns     +0.062 ns     not reached
after round 2, setup     +0.078 ns     +0.116 ns     not reached
after round 2, hold      +0.051 ns     +0.062 ns     not reached
skew after round 2       0.535 ns      0.542 ns      not reached
GDS                      written       written       not reached
=======================  ============  ============  ============

On f17 the first round took out two rebuffer chains (15 cells), delayed
15 early clock leaves, put two buffers on DT1's clock, buffered 121 long
nets and 5 drivers of SRAM inputs, and removed no late tree buffer. Its
printed decode table lines:

::

   eco dt0 clock: 0 buffers, 0 on its 10 capture registers, address slack 0.604 ns, read slack 0.342 ns
   eco dt1 clock: 2 buffers, 0 on its 13 capture registers, address slack -0.559 ns, read slack 0.472 ns

The second round started with DT1's address at +0.215 ns and its read at
+0.436 ns. On c09 the late clock branch section found the skew at
0.536 ns, under its 0.55 ns threshold, and removed nothing, so the
``c0_clock_skew`` item has still not been read on a sign-off extraction
of a layout that needed it. c09's routed GDS is drawn in
``doc/images/sre_c0_routed_c09.png`` (``scripts/gds_image.py``).

``make b1`` on f17's final database placed B1's metal changes in spare
groups ``spare_10_1`` (rounding), ``spare_7_15`` (flag) and
``spare_6_15`` (enable), with the saturation flag's 11 cells taken from
``spare_7_11`` to ``spare_7_15`` and ``spare_6_15``; its log names the
write data tap ``u_regfile.w_data[8]`` (``build/b1/final/b1_eco.log``). At
the last commit of this record its routing was not finished, and d19 was
in its ECO stage. No base-layer XOR, sign-off
run, own check after the layout or view has been made on f17, c09 or
d19; the figures above are the flow's, not sign-off's.

4 Landing Checks
================

``.ci/run`` ran on a clean clone of commit 9b21acd with an empty HOME,
beside the three layouts in their ECO stages, and passed its 13 checks in
1596 s. The bench's runs took 79 s on B0 and 85 to 86 s on C0 and D0, and
only the ``wait_valid`` mutant survived on B0 and on D0.
