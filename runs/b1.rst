.. ============================================================================
.. b1.rst        Revision B1 built from the f05 and f07 databases
.. ============================================================================

===========================================
Run Record: Revision B1 (f05-b1, f07-b1)
===========================================

Revision B1 was built by ``make b1`` from the final database of run f05
(flow commit 863f6b5, B1 stage of commit 43a1153). The stage
``flow/b1_eco.tcl`` takes the spare cells by query, reconnects them,
reroutes only the touched nets and writes the B1 database and GDS. Its
record (``build/b1/final/b1_eco.rpt``) gives:

::

   rounding group  spare_11_1
   flag group      spare_7_14
   enable group    spare_7_15
   reset           net26557
   round       1 cells  spare_11_1_tiehi0 (sg13g2_tiehi)
   saturate   13 cells  6 inverters, 2 nand2, 2 mux2, 2 scan flops, 1 tiehi
   rerouted nets   26
   router markers  0
   antenna nets    none of the rerouted nets

Both changes stay within 30 gates. The six inverters carry write data bit 8
and ``resize_saturated`` to the flag in steps of at most 170 um, since the
direct wires broke the antenna rule (452 and 271 against 200) on the first
trial. On f03 the flag flops took their reset from the buffer beside the
register file, which then drove 10 loads against the Liberty limit of 8.
The stage now takes the nearest copy of that reset with 6 loads or fewer,
and ``net26557`` drives 7.

Sign-off of B1
==============

The sign-off run of ``signoff/sre_b1.toml`` on the B1 GDS of f05 ends in
SIGNOFF FAIL with 22 checks passed. It passes frozen (no cell added, moved,
resized or removed; base layers, pins and outline of B0), equiv and rtl
against the patched RTL, DRC, LVS, IR drop, antenna, routing, power and the
constraint checks. The bench passes the b1 run and every run but scales,
which misses the resize rate as for B0, and so do the gate-level runs.
Slack, slew and capacitance carry the misses of the B0 layout (setup
-1.117 ns, hold -0.020 ns, 811 and 6 pins), and the fanout miss of f03 is
gone. Its two failures were a stale pending row for parasitics, which now
pass, and the record of figures, which was renewed with ``--record`` after
this run.

Rounding carry
==============

``scripts/b1_round_timing.tcl`` timed the cone of the rounding bit on the
extracted B0 database (the sign-off SPEFs of f05), with the tie cell taken
out and the bit held at 0 and at 1:

::

   pass  bit 1: 15 endpoints read and 0 constant, of 15
   pass  bit 1: worst setup slack 2.299 ns, required 0.2 ns
   pass  bit 1: worst hold slack 0.363 ns, required 0.05 ns

The check fails with a required hold slack of 5 ns on the f02 database.

Base-layer XOR
==============

``make xor`` (``scripts/xor_base_layers.py``) compared the B0 and B1 GDS
layer by layer. Every layer below Metal1 is the same, and the metal layers
differ only where nets were rerouted:

::

   layer dtype  name               group     shapes A     shapes B        XOR um2 XOR polys  result
       1     0  Activ.drawing      base      16731256     16731256         0.0000         0  same
       5     0  GatPoly.drawing    base      13338287     13338287         0.0000         0  same
       6     0  Cont.drawing       base      26518549     26518549         0.0000         0  same
      14     0  pSD.drawing        base       3017401      3017401         0.0000         0  same
      31     0  NWell.drawing      base       2555412      2555412         0.0000         0  same
      10     0  Metal2.drawing     metal     12884271     12884310       157.3698       157  info
      50     0  Metal4.drawing     metal       489672       489726       257.9928        24  info
   XOR PASS: 0 of 11 base layers differ, 9 metal layers differ (information)

The script fails on a copy of the f02 GDS with one ``sg13g2_nand2_1`` moved
by 0.48 um (Activ, GatPoly, Cont and pSD differ).

f07-b1
======

Revision B1 was built again by ``make b1`` from the final database of run
f07 (flow commit 79fd84c). The stage took the same kinds of cells from the
groups nearest to their loads:

::

   rounding group  spare_11_1
   flag group      spare_8_14
   enable group    spare_7_15
   reset           net27481
   round       1 cells  spare_11_1_tiehi0 (sg13g2_tiehi)
   saturate   13 cells  6 inverters, 2 nand2, 2 mux2, 2 scan flops, 1 tiehi
   rerouted nets: 26
   router violations 0

``make xor`` on the f07 pair gives ``XOR PASS: 0 of 11 base layers differ,
9 metal layers differ (information)``. The rounding carry on the sign-off
extraction of f07 reads +2.320 ns of setup and +0.407 ns of hold with the
bit at 1.

The sign-off run of ``signoff/sre_b1.toml`` on the B1 GDS of f07 ends in
SIGNOFF OPEN with 23 checks passed, frozen, equiv, rtl, DRC, LVS, IR drop,
antenna and parasitics among them, and no check failed outside the pending
rows. Open are B0's setup miss (-0.389 ns on 8 endpoints at DT1's address)
and capacitance miss (317.8 fF at one flop), and the bench, coverage,
mutant, gate-level and goal checks on the frozen RTL's resize rate.

f09b-b1
=======

Revision B1 was built by ``make b1`` from the final database of run f09b,
on the RTL with the held pairs. The stage took these groups and cells:

::

   rounding group  spare_10_1
   flag group      spare_7_15
   enable group    spare_6_15
   reset           net30312
   round       1 cells  spare_10_1_tiehi0 (sg13g2_tiehi)
   saturate   19 cells  12 inverters, 2 nand2, 2 mux2, 2 scan flops, 1 tiehi
   rerouted nets   39
   router markers  0
   antenna nets    none of the rerouted nets

The flag takes twelve inverters, since ``resize_saturated`` now starts in
the bank channel about 990 um from the register file, and each step stays
within 170 um for the antenna rule. Both changes stay within 30 gates. The
rounding carry on the sign-off extraction of f09b reads +2.558 ns of setup
and +0.282 ns of hold with the bit at 1.

``make xor`` on the f09b pair gives:

::

   layer dtype  name               group     shapes A     shapes B        XOR um2 XOR polys  result
       1     0  Activ.drawing      base      16749040     16749040         0.0000         0  same
       5     0  GatPoly.drawing    base      13350096     13350096         0.0000         0  same
       6     0  Cont.drawing       base      26697565     26697565         0.0000         0  same
      10     0  Metal2.drawing     metal     12922006     12922129       242.6010       258  info
      50     0  Metal4.drawing     metal       506894       506986       386.6388        47  info
   XOR PASS: 0 of 11 base layers differ, 9 metal layers differ (information)

f10-b1
======

Revision B1 was built by ``make b1`` from the final database of run f10.
The stage took the same groups and cells as on f09b, since the placement
round the register file and the requantizer is the same:

::

   rounding group  spare_10_1
   flag group      spare_7_15
   enable group    spare_6_15
   reset           net30310
   round       1 cells  spare_10_1_tiehi0 (sg13g2_tiehi)
   saturate   19 cells  12 inverters, 2 nand2, 2 mux2, 2 scan flops, 1 tiehi
   rerouted nets   39
   router markers  0
   antenna nets    none of the rerouted nets

Its sign-off run (``signoff run signoff/sre_b1.toml -j 4 --record``, beside
that of B0) ended SIGNOFF PASS with 30 checks passed, frozen among them
(0 changes of placement, base layers, pins, outline, TopVia1, TopMetal1,
TopVia2 and TopMetal2), equiv and rtl against the patched RTL, all eight
bench runs with the b1 run, and the gate-level netlists. Setup reads
+0.043 ns at the slow corner, hold +0.052 ns at the fast corner, IR drop
0.145% (1.74 mV), power 85.3 mW and DRC 0. The rounding carry on the
sign-off extraction of f10 reads +2.630 ns of setup and +0.282 ns of hold
with the bit at 1.

``make xor`` on the f10 pair gives:

::

   layer dtype  name               group     shapes A     shapes B        XOR um2 XOR polys  result
       1     0  Activ.drawing      base      16748015     16748015         0.0000         0  same
       5     0  GatPoly.drawing    base      13349753     13349753         0.0000         0  same
       6     0  Cont.drawing       base      26701749     26701749         0.0000         0  same
      10     0  Metal2.drawing     metal     12922858     12922968       225.8637       249  info
      50     0  Metal4.drawing     metal       506877       506981       432.9663        55  info
   XOR PASS: 0 of 11 base layers differ, 9 metal layers differ (information)

Run f11 rebuilt B1 from the rebuilt f10 database with the same result
(1 cell for the rounding, 19 for the flag, 39 nets rerouted, 0 router
markers, final DEF equal to that of f10). Its sign-off run in ``make
signoff`` at commit 690384b, now with the slots run among its nine bench
runs, and its release run both ended SIGNOFF PASS with 31 checks passed
(setup +0.043 ns, hold +0.052 ns). ``make xor`` again found 0 of 11 base
layers different (runs/closure.rst, f11).
