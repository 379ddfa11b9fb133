.. ============================================================================
.. closure.rst        Bank channel, clock tree and synthesis runs
.. ============================================================================

=========================================
Run Record: Bank Channel and Clock Trees
=========================================

The first full pass (f01, runs/first_pass.rst) lost 6.6 ns at the slow
corner on nets that went round the inner macro row, since a third of the
rotator and a quarter of the resizer were placed south of it. The runs
below redesigned the floorplan, the clock tree steps and the synthesis
script. Each was made in the flow's own build folder with eight threads.

p09: bank channel
=================

The placed area of every unit and its share on each side of the inner row
are written by ``scripts/unit_report.py``. The columns give the share south
of the row, the part of it under the row (east of the passage, where wires
to the channel go round the row's ends), the share at the row's height (the
passage) and the share north of it. The f02 database before the change
gives these lines:

::

   unit                      area um2   south   under     row   north
   u_transform.u_resizer       409559   22.0%   10.1%   16.7%   61.2%
   u_transform.u_rotator       254617   41.4%   41.4%   -0.0%   58.6%

The channel was 350 um high, 0.77 mm2 over the core width, for 0.66 mm2 of
channel units, a local density of 0.86, so the placer spilled them south.
The channel is now sized in the floorplan from the scan-replaced area of
the transform units and the fill writer and their spare groups, at a local
density of 0.60 over the core width less two halos, which gives 500 um
(macro stage: ``bank channel 1161976 um2 for 657892 um2 of units and 17690
um2 of spares, density 0.581``). The inner row moved 157 um south, and the
south band keeps about 30% density.

Three ways of keeping the channel units in the channel were tried.

* The placer's regions (an exclusive region over the channel, a group of
  the channel cells) stop with ``GPL-0305 RePlAce diverged``. The region is
  reported with ``Fixed instances area: 1225912`` against ``Region area:
  1161975``, a utilization of ``-1294.914 %``, whatever the box, so the
  fixed area is not clipped to the region.
* A second placement of the channel cells alone, with the other cells held
  and blockages over the rest of the core, first overcounted (``GPL-0301
  Utilization 104.749 % exceeds 100%``, held cells under the blockages
  counted twice) and, with per-tile blockages sized to the free row area,
  stayed at an overflow of 0.366 for 2,000 iterations and diverged.
* After one global placement with the 500 um channel, only 4.6% of the
  resizer and 7.1% of the rotator lay south of the row. Those cells under
  the row are mirrored into the channel above it, which keeps their
  clusters together (1,368 cells, 25,483 um2), and legalized with the spare
  groups. A first try that spread them at random over the channel's lower
  half split a multiplier of resizer lane 3 over 400 um and left -0.81 ns
  at placement.

The detailed placement of the mirrored run gives:

::

   unit                      area um2   south   under     row   north
   u_transform.u_resizer       377477    1.9%    0.0%   12.6%   85.5%
   u_transform.u_rotator       236260    0.1%    0.1%    0.0%   99.9%
   u_transform.u_read_seq       13120    0.0%    0.0%    0.2%   99.8%
   u_front.u_fill_writer        41214   59.0%    0.1%   30.2%   10.8%

``scripts/check_floorplan.py`` now fails where a register of a channel unit
lies under the inner row (2,000 on f02) and passes on p09. The placed WNS
is -0.252 ns on 9 endpoints (p08: -0.336 ns), the worst the decoder's
second cycle into the DT1 address.

A third setup repair round after removing chains of ``rebuffer`` cells,
which ``signoff help closing`` reports as a cure, made the decoder path
worse (-1.14 ns against -0.25 ns) and was dropped.

g09: global route of c04
========================

Global routing of c04 ended with no overflow (Metal2 40.6%, Metal3 41.6%
used) in under two minutes, against 25 minutes for f01. The stage's own
report after repair and antenna diodes read -4.922 ns, but the saved
database with its guides read again gives -0.110 ns on 3 endpoints of
resizer lane 3 and the write register, within the -0.2 ns at which
detailed routing may start. (That session had no routes in memory, so its
figure was a placement estimate and the stage's own report was the right
one; see f04 below.) The stage's report of the clock reads 0.661 ns
of skew (2.195 to 2.855 ns) where placement parasitics read 0.404 ns, and
the session that reads the guides again 0.806 ns, with the earliest sinks
on clock nets that have no guides of their own. The trees are therefore
judged again on the extracted layout, where the ECO stage delays early
leaves once more. The run was stopped in detailed routing when the netlist
changed.

p10 and p11: frozen netlist with named flops
============================================

The synthesis of ``flow/synth.tcl`` was changed for the ``rtl`` check
(section below), which added 1,142 cells and 2.4% of area. With the 500 um
channel this gave a channel density of 0.598 (limit 0.60). The setup repair
met -0.935 ns, but the legalization after it moved cells by up to 167 um
and the placed WNS was -2.463 ns, on chains of ``rebuffer`` cells through
the read sequencer (p10). The channel was widened to 540 um, a density of
0.551, with the south band still at about 30%. In p11 the repair met
+0.043 ns and the legalization after it moved cells by up to 66 um, for a
placed WNS of -0.594 ns on 9 endpoints of the read sequencer and the tile
buffer's bank state, which the repairs after the tree take on.

Spare groups are now seeded in each of the 310 tiles that have a tenth or
more of their area in rows, legalized once and then held FIRM. None left its
tile.

Placement wire estimate
=======================

``scripts/rc_correlation.tcl`` compares the wire capacitance of the placement
estimate with the extraction on the longest nets. On the f02 database, 22
of the 40 longest nets had 1.5 to 2.7 times the estimated capacitance after
extraction, and the straight ones 0.6 to 1.0 times:

::

   net                                 span_um  cap_place   cap_extr  ratio
   _00116_                                1998    345.8fF    200.6fF   0.58
   u_front.u_fill_writer.fill_value[9]    1443    249.7fF    491.2fF   1.97
   net32710                               1375    249.8fF    670.3fF   2.68
   worst setup slack, slow corner: placement estimate -1.165 ns, extracted -6.614 ns

The estimate per micrometre is at or above the extraction for straight
nets, and the error came from routes that detour round the inner row. The
wire resistance and capacitance of the estimate are therefore left at the
platform's values, and the floorplan removes the detours.

c04: clock tree
===============

The tree steps of c03 ran away on the p09 placement:

::

   early leaves, round 0: 2083 buffers, floor 2.733 ns
   early leaves, round 1: 4223 buffers, floor 2.972 ns
   early leaves, round 2: 3730 buffers, floor 3.160 ns

Each early leaf got a fixed count of buffers at 0.1 ns each, but a buffer
adds 0.1 to 0.2 ns, so padded leaves overshot and raised the latest sink.
The latest sinks were the south-row macros (QT 2.941 ns, EC 2.954 ns), which
the tree builder pads with chains of delay buffers. The stage now removes
the delay buffer nearest to a macro clock pin that arrives more than
0.02 ns after the 99th percentile of all sinks, while all sinks below that
buffer are late, and then gives each leaf whose sinks arrive more than
0.30 ns before the 99th percentile one buffer a round. The table gives the
tree at the slow corner on placement parasitics.

===========================  =========  =========  =========  =========
Point                        Min (ns)   Mean (ns)  Max (ns)   Skew (ns)
===========================  =========  =========  =========  =========
after the tree builder       2.372      2.635      2.941      0.569
after the tree steps         2.483      2.653      2.905      0.421
after post-tree repair       2.460      2.624      2.864      0.404
===========================  =========  =========  =========  =========

The band means were 2.601 and 2.657 ns, so no band padding was needed; the
``axil_clk`` tree took 11 buffers at its port, and 2 delay buffers and 18
leaf buffers were changed. After the post-tree repair the WNS was -0.208 ns
and hold +0.085 ns.

f03: routed layout of p11
=========================

Run f03 took p11 through the tree (c05), global routing, detailed routing
(0 violations after eight rounds), three antenna rounds (48, then 5, then
1 net, then none) and the ECO stage. Global routing, with its guides read
again, gave -0.187 ns at the slow corner (a placement estimate, see f04), but the extraction in the ECO
stage read -4.893 ns on 951 endpoints:

::

   worst slack max -4.893
   tns max -1202.399
   worst slack min -0.472

The worst path, into the resizer's operand mode register, loses 3.9 ns in
one ``sg13g2_nand2_1`` whose net (two pins 172 um apart) was routed over
1,977 um with 0.477 pF. Of 71,682 routed nets, 35 are longer than 300 um and
more than four times their half perimeter, and 29 of those lie between
y = 890 and 1,000 um and x = 1,400 and 1,700 um, just above the pin edge of
TB1a, where the bank's buses and the channel logic meet. One of them is a
leaf clock net of the north band (2,652 um for a half perimeter of 265 um).

::

   routed  hpwl  net                        y um        x um
     2970   628  _00034_                    297-920     1419-1423
     2744   167  _05751_                    913-920     1490-1649
     2652   265  clknet_4_10_0_clk_north_regs  913-943  1406-1641
     2574   210  _37569_                    913-936     1469-1656

A session that reads the saved global route again does not see these
detours, since it has no routes in memory. The guides hold them, so they
were made by global routing (see f04).

A first ECO stage of f03 also delayed early clock leaves on the extracted
parasitics, since the extracted trees spread wider than the estimated ones
(99th percentile 2.606 ns, and leaves below 2.306 ns). It added 1,157 and
then 621 buffers, and after the repair the legalization moved cells by up
to 358 um, so the fresh global route stopped with ``GRT-0116 Global routing
finished with congestion``. The step was taken out again and the ECO stage
rerun as in f02. The cause is the pin access of the
inner row's pin edge under the densest part of the channel. The next
floorplan step is a keep-out band above the TB1 pin edges wider than the
20 um halo, or a partial placement blockage there, judged by the routed
length of the nets along that edge.

The sign-off run on the GDS of f03, made from the antenna-repaired database
without the ECO stage, gives the following.

=======================================  ==================  ==================
Check                                    f01                 f03
=======================================  ==================  ==================
setup, slow corner (func)                -6.61 ns, 310       -5.94 ns, 922
setup, typical corner                    -0.15 ns, 2         -0.028 ns, 5
hold, fast corner                        met                 -0.42 ns, 34
slew / capacitance pins over (slow)      463 / 97            1,079 / 68
antenna                                  1 net               pass
rtl                                      fail                pass
clock skew / insertion (slow, own)       0.734 / 2.718 ns    1.189 / 3.006 ns
spare groups (own)                       256 of 282 tiles    282 of 287 tiles
channel registers under the inner row    2,000               0
=======================================  ==================  ==================

The rtl check now proves all 10,013 registers. Routing, LVS, equivalence,
crossings, placement, grid, power and the constraint checks pass. Without
repair after detailed routing, the detours above TB1a set the setup, slew,
hold and clock figures. On the extraction the clock sinks span 1.969 to
2.606 ns from the 1st to the 99th percentile; the latest, up to 3.006 ns,
are read sequencer registers on a detoured leaf net, and the earliest DT0's
clock pin (1.817 ns) and encoder registers.

f04: density caps in the bank channel
=====================================

The detours of f03 were made by global routing, not by detailed routing.
The guides in the global-route database already ran 2 to 3 mm for the nets
above TB1a (``_05751_``, two pins 167 um apart, has guides over 1,130 to
2,074 um in x and 878 to 1,375 um in y), so they came from the router's
congestion rounds (15 extra rounds on f03). The stage's own report after
routing (-1.199 ns, and -2.963 ns after repair and antenna diodes) was
right. The -0.187 ns of g09, read from the saved database in a new session,
had no routes in memory and was a placement estimate; it is withdrawn.

A density map of f03 after the tree shows the cause. The channel over TB0a
and TB1a was packed to 0.84 to 0.99, with 20 to 25 signal pins per
100 um2 along the TB1a pin edge, against 0.34 to 0.74 over TB1b and about
0.30 in the band under the inner row. The placer's target density of 0.74
let the channel units gather near the bank pins and the mirrored cells
landed in the same place, so the pin access there used up Metal2 and
Metal3.

Each variant below started from the same synthesis and floorplan. Global
route gives the stage's report right after routing and after its repair
and antenna diodes.

==========  ==============================================  ===========  ================
Variant     Global placement                                Placed WNS   Global route
==========  ==============================================  ===========  ================
f03         target density 0.74                             -0.594 ns    -1.199 / -2.963
f04a        pin-edge bands capped at 0.60                   -0.217 ns    -1.069 / -5.481
f04b        f04a and the channel capped at 0.66             not run      not run
f04c        f04a at target density 0.66                     -0.940 ns    not run
f04d        f04a, ``-critical_nets_percentage 10``          as f04a      -1.069
f04e        f04a, mirrored cells placed again               not run      not run
f04         bands, channel at 0.66, under-row band at 0.35  -0.350 ns    -1.942 / -0.132
f04h        bands and under-row band only                   -0.787 ns    not run
==========  ==============================================  ===========  ================

The bands alone (f04a) moved the crowding up into the channel and over to
the TB0a pin edge, where 25 nets still detoured. The channel cap alone
(f04b) pushed 80,841 um2 of channel cells under the inner row, which the
mirroring then put back over TB1a at 0.83. The global router's critical
nets (f04d) changed nothing (``GRT-0300 Timing is not available``). An
incremental placement of the mirrored cells (f04e) started them at the core
centre and left 64,320 um2 under the row again. With the band under the row
capped as well, only 37,522 um2 was mirrored, and after legalization the
channel lies between 0.41 and 0.53 everywhere. The global route of f04 has
no net whose guides span more than three times its pins plus 100 um (f03:
16), and detailed routing ended with no violation after five rounds in 19
minutes (f03: eight rounds).

Two scan-enable nets of clock-gate clones broke the antenna rule after the
three rounds (ratios 206.95 and 351.39, against 200). A fourth round with
three repair passes and a 50% margin cleared them. In f04 that round ran
in a session of its own on four threads (the database after three rounds
as input), and the antenna stage now holds it.

The ECO stage was tried again on the f03 database, as an incremental route
of the touched nets only (e01, e02). In e01 the extraction in the same
session rewrote the wires, and the router stopped on them:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 624.96)
   end=(0.96, 624.54), layer Metal4 on net s_axis_tready

In e02 the extraction ran in a stage of its own. Over the extracted
parasitics the repair can only resize cells and add hold buffers
(``RSZ-0075 makeBufferedNet failed``, ``EST-0027``). It changed 762 cells,
1,443 nets lost their wires, and the router's first pass left 53,569
violations after 30 minutes on four threads, so the run was stopped. The
stage stays out of the chain.

f05: enable nets of the clock-gate clones
=========================================

The slew misses of f04 (835 pins at the slow corner, worst 6.72 ns) sit on
the test-enable nets of the clock-gate clones and their antenna diodes. The
gate cloning in the tree stage gives each clone the enables of its gate,
and the clones of one gate lie up to 1.7 mm apart. Run f05 bounded the wire
length of the repair after the cloning at 600 um. The repair buffered 705
long nets (1,053 buffers), but the test-enable nets kept their slew (811
pins, worst 6.68 ns): one ``sg13g2_buf_1`` still drives 49 gate enables and
18 diodes over 4,461 um. The test enables are held at 0 by the case
analysis of the functional mode, and the repair skips constant nets. The
next run lifts the case analysis for that repair.

The whole sign-off run on the GDS of each run gives the following. The own
checks ran on the same final databases.

=======================================  ==================  ==================  ==================
Check                                    f03                 f04                 f05
=======================================  ==================  ==================  ==================
setup, slow corner (func)                -5.94 ns, 922       -1.187 ns, 171      -1.117 ns, 123
setup, typical corner                    -0.028 ns, 5        met                 met
hold, fast corner                        -0.42 ns, 34        -0.041 ns, 4        -0.020 ns, 4
slew / capacitance pins over (slow)      1,079 / 68          835 / 22            811 / 6
antenna                                  pass                pass (4th round)    pass
parasitics                               2 tie nets          pass                pass
DRC, LVS, IR                             pass                pass                pass
clock skew / insertion (slow, own)       1.189 / 3.006 ns    0.730 / 2.595 ns    0.735 / 2.574 ns
spare groups (own)                       282 of 287 tiles    306 of 307 tiles    312 of 313 tiles
B1 rounding carry, setup / hold (own)    +2.182 / +0.355 ns  +2.337 / +0.365 ns  +2.299 / +0.363 ns
=======================================  ==================  ==================  ==================

The f04 and f05 setup misses lie in the front end: the fill writer's read
pointer into its head entry, the dequantizer's product into the fill writer
queue, and the decoder's second cycle into DT1's address. On the f04
extraction the DT1 path spends 9.2 ns in 45 cells from
``entry_from_dt1`` to ``A_ADDR[6]``, and DT1's clock pin arrives 0.35 ns
before the launching register's; DT1's read output has 1.03 ns to spare,
so a later DT1 clock would recover part of the path. The hold misses are
four TB0b data inputs, fed by the fill writer, that the hold margin of
0.05 ns at global route left 0.02 to 0.04 ns short. The clock spread grows
from 0.36 ns on placement parasitics after the tree to 0.73 ns on the
extraction. The earliest sinks are encoder symbol registers behind one gate
clone (1.865 ns on f04) and DT0's clock pin (1.924 ns), the latest rotator
store rows (2.595 ns), and the 1st to 99th percentile spans 2.00 to
2.56 ns. The spare check now takes a spare flop of any drive strength,
since repair upsized the flop of tile 0,0 on f04; tile 21,1 beside OB0
holds five cells of the netlist but under a tenth of its area in rows, and
the spare stage seeds no group there.

In the sign-off run of f05 the final netlist's scales run of the gate-level
check had no verdict after 20 minutes, on a machine loaded with two other
runs, so its resets run was not started (both fall under the pending gate
simulation row, which the scales run fails anyway).

f06: test enables repaired, hold margin
=======================================

Run f06 lifts the functional case analysis for the repair after the gate
cloning, so that the test-enable nets of the clones are buffered too (1,270
buffers in 760 nets), and raises the hold margin of the repair at global
route from 0.05 to 0.1 ns. It was built from the tree stage on the f05
placement, on six threads, and signed off as B0 only; no B1 was built from
it in this session.

The sign-off run on its GDS ends in SIGNOFF FAIL with 22 checks passed,
one more than f05: hold is met at every corner and mode (+0.016 ns), and
slew is over on 10 pins at the slow corner only (f05: 811), capacitance on
3 (worst 322.2 fF at ``bank_snapshot[7]``). DRC, LVS, IR drop (0.17%),
antenna and parasitics pass. Setup at the slow corner got worse, -1.738 ns
on 144 endpoints against -1.117 ns on 123. The five worst endpoints all
start at one register of the tile buffer's bank state:

::

   Cap(fF)  Slew   Delay    Time   Description
    224.3   1.412  1.281   3.796 ^ u_transform.u_tile_buf.bank_state[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    270.8   3.993  3.223   7.697 ^ _80835_/Y (sg13g2_o21ai_1)
     48.7   1.289  2.031   9.729 v _80838_/Y (sg13g2_nand3_1)
   -1.7382  slack (VIOLATED), at u_transform.u_read_seq.out_row[3]$_DFFE_PN0P_/D

A weak gate drives 271 fF, which is also the worst of the 10 slew pins.
The repair at global route leaves ``repair_design`` out (it ran over 20
minutes on the incremental routes), so a net that grows after the tree is
not buffered again; a post-route repair would take it, but the ECO stage
is not usable yet (e02). The own checks, B1 and the views were not run on
f06 in this session; the release figures stay those of f05.
Estimate and extraction against sign-off
========================================

Run f06 read -0.425 ns at the slow corner at the end of global route and
-1.738 ns at sign-off, through the same net of 271 fF. The flow's own
extraction of the same layout read -0.794 ns. Two settings made the
difference. The platform's wire file sets 2 ohm a via with
``set_layer_rc -via``, which also writes that value into the database's cut
layers, so the flow's estimates and its extraction took 2 ohm where the
kit's technology LEF gives 20 (22 for contacts). The sign-off extraction
sets the LEF's figures and scales the capacitance by corner, as its SPEF
header shows:

::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The own extraction of the f06 antenna-repaired database, read again with
each change, gives the following.

================================================  ==============  ==============
Own extraction of f06                             Setup (slow)    Hold (fast)
================================================  ==============  ==============
as in the flow (2 ohm a via, nominal C)           -0.794 ns       not read
cuts at the LEF's resistance                      -0.947 ns       not read
and capacitance 1.12 slow, 0.88 fast              -1.738 ns       +0.022 ns
sign-off run of f06                               -1.738 ns       +0.016 ns
================================================  ==============  ==============

The estimates of every stage now take the LEF's cut resistance and the
scaled capacitance of each corner (specification, section 11.5), and the
extraction stage writes one SPEF a corner.

e03 and e04: ECO on the f06 extraction
======================================

With parasitics that match sign-off, the ECO stage was rewritten around
small changes. A round reads the routed database and its SPEF files, adds a
buffer ahead of each clock leaf driver with a sink more than 0.54 ns before
the latest sink, delays a DT clock pin whose address inputs miss setup
(added after e04), buffers each net whose driver's slew is over 1 ns on a
failing path or over 2 ns on any, and then resizes cells, swaps pins and
adds hold buffers. Only new and resized cells move, only their nets lose
their wires, and the router reroutes them. Run e02 had changed 762 cells
with buffer moves over a placement estimate; e03 changed 288.

=============================  ==============  ==============  ==============
Figure (own extraction)        f06             e03 (round 1)   e04 (round 2)
=============================  ==============  ==============  ==============
setup, slow (func)             -1.738 ns       -1.018 ns       -0.855 ns
TNS, slow                      -52.49 ns       -7.78 ns        -6.25 ns
hold, fast                     +0.022 ns       +0.034 ns       +0.051 ns
clock skew, slow               0.758 ns        0.608 ns        0.545 ns
cells changed                  n/a             288             37
nets rerouted                  n/a             651             181
router violations at the end   0               0               0
=============================  ==============  ==============  ==============

In e03 the detailed router ended its first pass with 5 violations and
none after three minutes, and one antenna round cleared 11 nets. The worst
endpoint left is DT1's address (the decoder's second cycle), whose read
into its capture register has 0.68 ns to spare. The stage now runs two
rounds.

f07: flow at the sign-off RC
============================

Run f07 is the flow of commit 79fd84c from synthesis to GDS on eight
threads in one build folder: the estimates at the sign-off RC, a design
repair on the routed parasitics at global route, the DT clock pins brought
up to the mean arrival in the tree stage, the tiles with only slivers of
rows blocked (21,0, 21,1 and 21,4, beside OB0), and the two ECO rounds. The
post-tree and global-route stages ran while ``scripts/clock_report.tcl``
held a change to its early-leaf procedure, which those stages do not call;
the file was put back and their stamps were rewritten to it, so that make
kept their databases.

The stages report the following at the slow corner. Up to global route the
figures are estimates, and from the extraction on they come from the
flow's own extraction, which matched sign-off on f06.

=================================  ==============  ==============  ==========
Stage                              Setup (ns)      TNS (ns)        Hold (ns)
=================================  ==============  ==============  ==========
detailed placement                 -0.403          -2.85           n/a
after the tree                     -3.763          n/a             -2.685
post-tree repair                   -0.192          n/a             +0.078
global route, routed               -2.367          n/a             +0.021
global route, after repair         -0.276          n/a             +0.081
extraction of the routed block     -0.727          -11.76          +0.038
ECO round 1                        -0.527          -3.41           +0.053
ECO round 2                        -0.389          -1.81           +0.052
=================================  ==============  ==============  ==========

The global route's repair found 3 slew and 1 capacitance violations, and
the timing repair left -0.194 ns at DT1's address. Detailed routing ended
clean in 17 minutes, and two antenna rounds cleared the block. The first
ECO round added 59 clock leaf buffers, 3 buffers on DT1's clock pin and 39
on long nets, and changed 166 cells and 415 nets; the second changed 18
cells and 110 nets. The extracted clock spread after the second round is
0.539 ns at the slow corner (2.149 to 2.688 ns). DT1's clock pin then
arrives 0.045 ns before the latest sink, so the stage adds no more buffers
there, and its address path (the decoder's second cycle, about 9 ns in
some 40 cells from ``dt0_read_data``) sets the worst slack. The spare stage
seeded 334 groups, none outside its tile.

Moving the registers that capture the DT reads earlier was worked through
on the f07 database and not kept. DT0's capture registers already arrive
at 2.26 to 2.29 ns, 0.12 to 0.15 ns before the mean of all sinks, and DT1's
clock pin at 2.643 ns, so the path already has 0.36 ns of useful skew. One
more buffer level (about 0.18 ns) would put the earliest sink near 2.10 ns
and the spread at the 0.6 ns limit. The decoder's second cycle therefore
needs fewer levels of logic, which is a change of the RTL.

The whole sign-off run on the GDS of f07 ends in SIGNOFF FAIL. Its slack
matches the flow's own extraction to the picosecond (-0.38866 ns). The own
checks ran on the same final database, the clock check on the sign-off
run's SPEF files.

=======================================  ==================  ==================  ==================
Check                                    f05                 f06                 f07
=======================================  ==================  ==================  ==================
setup, slow corner (func)                -1.117 ns, 123      -1.738 ns, 144      -0.389 ns, 8
TNS, slow corner                         -37.18 ns           -52.49 ns           -1.81 ns
setup, typical corner                    met                 met                 +2.054 ns
hold, fast corner                        -0.020 ns, 4        +0.016 ns           +0.052 ns
slew / capacitance pins over (slow)      811 / 6             10 / 3              0 / 1
DRC, LVS, IR, antenna, parasitics        pass                pass                pass
clock skew / insertion (slow, own)       0.735 / 2.574 ns    not run             0.539 / 2.688 ns
spare groups (own)                       312 of 313 tiles    not run             312 of 312 tiles
scan shift, reset, TopMetal2 (own)       pass                not run             pass
B1 rounding carry, setup / hold (own)    +2.299 / +0.363 ns  not run             +2.320 / +0.407 ns
=======================================  ==================  ==================  ==================

The f05 and f06 clock figures came from the flow's own extraction with
2 ohm vias and nominal capacitance; those of f07 from the sign-off SPEF.
The bench, coverage, mutant and gate-level checks fail on the scales run
of the frozen RTL, as before. The one capacitance pin is a tile-buffer
snapshot flop at 318 fF, whose driver slew of 2.0 ns stayed under the ECO
stage's threshold of that run; the threshold is now 1.5 ns.

f08: the flow on the RTL of review case S1
==========================================

Run f08 is the flow of commit c36efd0 on the RTL with the held pairs of
review case S1 (2,652 more cells, 93 more registers, 2.4% more cell area),
from synthesis on eight threads, started beside the sign-off runs of f07.
It was stopped in the first ECO round and has no GDS. Its figures so far, at the slow
corner:

=================================  ==============  ==============  ==========
Stage                              Setup (ns)      TNS (ns)        Hold (ns)
=================================  ==============  ==============  ==========
detailed placement                 -0.586          -0.59           n/a
post-tree repair                   -0.982          -5.22           +0.070
global route, after repair         -1.496          -10.07          +0.096
extraction of the routed block     -2.452          -38.24          -0.012
=================================  ==============  ==============  ==========

The worst paths from the tree on are the multiplier of resizer lane 2
(``operand_q`` to ``partial_high``, some 25 cells), which f07 met. The tree
is longer than on f07 (2.97 to 3.32 ns on placement parasitics against
2.63 to 3.01 ns), and the extracted clock spread before the ECO rounds is
0.860 ns with the latest sink at 2.994 ns. Detailed routing took 12 rounds
and 38 minutes (f07: 5 rounds, 17 minutes). The first ECO round changed
277 cells, 125 of them long-net buffers, and its router left 18,619, 7,832,
7,142 and 5,541 violations after its first four passes (f07: 5, then
none); the run was stopped there after 77 minutes in that round. The held pairs add muxes on the tile buffer's
128-bit data and the rotator's copy path inside the bank channel, and the
unit report of the detailed placement shows where the area went: the fill
writer, which now takes two hold signals from the read sequencer, moved
from mostly south of the inner row into the channel, and parts of the
rotator and the resizer spilled to the passage and the south band.

::

   unit                      area um2   south   under     row   north
   f07 u_transform.u_resizer    403161    5.1%    0.0%   15.9%   79.1%
   f07 u_transform.u_rotator    241981    0.0%    0.0%    0.0%  100.0%
   f07 u_front.u_fill_writer     38852   52.4%    3.0%    9.9%   37.7%
   f08 u_transform.u_resizer    425575    6.9%    0.2%    6.5%   86.6%
   f08 u_transform.u_rotator    241357    0.9%    0.0%    9.1%   90.0%
   f08 u_front.u_fill_writer     33523    0.0%    0.0%    0.3%   99.7%

The channel's size and the fill writer's place are the next work on this
RTL.

f07b: the head's ECO stage on f07
=================================

The ECO stage at commit c36efd0 buffers every net whose driver's slew passes
1.5 ns (f07's stage took 2.0 ns on nets off the failing paths). Run f07b
repeated the two ECO rounds, fill and final of f07 with it, from f07's
extraction, on six threads. The first round buffered 117 long nets (f07:
39) and changed 244 cells and 569 nets, the second 24 cells and 112 nets,
and the router ended clean in both. A sign-off run of the slack and
electrical checks alone (``--only slack,electrical``, so no sign-off) on
its GDS gives:

=======================================  ==================  ==================
Check                                    f07                 f07b
=======================================  ==================  ==================
setup, slow corner (func)                -0.389 ns, 8        -0.309 ns, 8
TNS, slow corner                         -1.811 ns           -1.642 ns
hold, fast corner                        +0.052 ns           +0.053 ns
slew / capacitance pins over (slow)      0 / 1               0 / 0
=======================================  ==================  ==================

The worst path is the same decoder path into DT1's address. The other
checks were not run on f07b, and no B1 was built from it, so the release
figures stay those of f07.

e05 and e06: the bank channel and the decode tables
===================================================

Runs e05 and e06 took the RTL of review case S1 through global routing on
eight and seven threads, side by side. Run e05, the flow of b14917a with the
channel setting of 76cee73 alone, widened the bank channel from
540 to 600 um (density 0.504 against f08's 0.565), with DT0 still at the
west end of the inner row, which then stood 414 um above DT1. Run e06 added
two changes aimed at the decoder's second cycle: DT0 moved beside DT1 in the
south row, so that both pin edges face the decoder from 40 um apart, and the
decoder's two canonical compares for DT1's address became one (commit
76cee73). The figures at the slow corner:

=================================  ============  ============  ============
Stage                              f08           e05           e06
=================================  ============  ============  ============
detailed placement                 -0.586        -0.802        -0.106
post-tree repair                   -0.982        -0.463        -0.145
global route, before repair        -1.350        -1.153        -0.729
global route, after repair         -1.496        -0.390        -0.269
=================================  ============  ============  ============

The wider channel cleared the resizer lanes (no lane path among the worst
at global route in either run), and the routed wire fell from 7.26 m (f08)
to 7.12 m (e05) and 7.04 m (e06). All three runs needed a few extra rounds
of the global router to clear overflow, as f07 did. In e05 the worst path was again DT1's address, with the last
address gates 400 um east of DT1's pins over QT. In e06 the same path was
-0.106 ns at placement, but its cells still spread over 483 um and global
routing left -0.269 ns (TNS -1.71) on 8 of DT1's address bits. Of its 9 ns
on global-route parasitics, about 5.9 ns is logic (the same path on the
synthesized netlist with no wires) and the rest wire and fanout.

Both runs built longer trees than f07 (latest sink 3.42 and 3.32 ns on
placement parasitics at the tree stage, f07 3.01). In e06 most sinks had
three to seven of the tree builder's delay buffers above them (``CTS-0036
inserted 167 delay buffers``), and the latest clk sink with none above it
was at 2.895 ns. Trials of the tree stage on e06's placement, on placement
parasitics:

=========================================  ======  ======  ======  ======
Tree stage                                 min     mean    max     skew
=========================================  ======  ======  ======  ======
e06, as built                              2.933   3.084   3.315   0.382
c1, ``-no_insertion_delay``                2.596   3.018   3.724   1.128
c3, trim where all sinks are late          2.870   3.034   3.313   0.443
c4, trim where some are late, none early   2.799   2.928   3.147   0.348
c5, as c4 with a fixed reference           2.693   2.843   3.153   0.460
=========================================  ======  ======  ======  ======

Without the builder's balancing (c1) the gated branches came 0.5 ns after
the others and the early-leaf step needed some 2,500 buffers. A derate of
0.5 on the delay buffers (c2) gave the same 167 buffers and was stopped.
The trim of c4 removes 11 delay buffers near the band roots, and is the
latency trim of the flow since commit 76cee73. The latest sinks after it are
five registers of one gate clone of the rotator's read stage, whose sinks
lie far apart (an average sink wire of 237 um).

f09: the flow of the changed floorplan to GDS
=============================================

Run f09 is the flow of commit 473acdd. Its stages to detailed placement are
those of e06 (seven threads), and from the clock tree on they ran again on
eight threads with the latency trim and the ECO stage of that commit. The
figures at the slow corner:

=================================  ==============  ==============  ==========
Stage                              Setup (ns)      TNS (ns)        Hold (ns)
=================================  ==============  ==============  ==========
detailed placement                 -0.106          -0.24           n/a
post-tree repair                   -0.145          -0.60           +0.066
global route, after repair         -0.235          -1.48           +0.093
extraction of the routed block     -0.947          -8.04           -0.034
ECO, first round                   -0.513          -5.60           +0.052
ECO, second round                  -0.500          -3.16           +0.052
=================================  ==============  ==============  ==========

The clock tree reads 2.799 to 3.147 ns at the tree stage and 2.028 to 2.720
ns on the extraction, a skew of 0.692 ns that the two ECO rounds take to
0.529 ns (own extraction). Detailed routing ended clean after five rounds,
and antenna repair left no violation. The first ECO round put
three buffers on DT1's clock pin and one ahead of its 13 capture registers.

The unit report of its detailed placement (``scripts/unit_report.py``)
gives the share of each unit south of, under, at the height of and north
of the inner row. The channel units keep about 90% north of it, and the
rest stands in the passage west of TB1a, where nothing blocks the way up:

::

   unit                      area um2   south   under     row   north
   u_transform.u_resizer       415753    3.8%    0.0%    7.0%   89.2%
   u_transform.u_rotator       242968    0.6%    0.0%    8.3%   91.0%
   u_front.u_huff_dec          145598   96.3%    0.4%    3.6%    0.1%
   u_front.u_fill_writer        34818    0.0%    0.0%   34.0%   66.0%

The whole sign-off run on its GDS (``signoff run signoff/sre.toml -j 8
--record``) ended SIGNOFF FAIL on three checks:

* slack: setup -0.50011 ns on 12 of 22,285 endpoints (TNS -3.162 ns), all
  into DT1's address from the registers that capture a DT1 read, under its
  pending row;
* parasitics: two spare tie nets (``spare_20_13_low``, ``spare_18_2_low``)
  have partial parasitics, in the flow's own extraction as well, while LVS
  is clean;
* electrical: four pins over the fanout limit of 8, two of them buffers
  that drive ten SRAM mask pins each.

The testbench, coverage, both gate-level netlists, equivalence, the rtl
check, crossings, hold, slew, capacitance, LVS, IR, antenna, macros,
routing and power passed. The worst path starts at ``dt1_read_data[2]``,
so it closes the loop from DT1's clock through its read and the decoder to
its own address. That loop is short by about 0.24 ns (read +0.27 ns,
address -0.51 ns), so no skew of DT1's clock or its capture registers
closes it. On the first ECO round the path held seven ``sg13g2_buf_1``
rebuffers in a chain (0.96 ns) left by the setup repair of earlier stages.

::

   Startpoint: dt1_read_data[2]$_DFF_P_
      0.539    3.222 ^ dt1_read_data[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.143    4.649 ^ _75306_/Y (sg13g2_nand4_1)
      0.147    4.796 ^ rebuffer35978/X (sg13g2_buf_1)
      ...                six more sg13g2_buf_1
      0.258    5.609 ^ rebuffer35869/X (sg13g2_buf_1)
      0.874    8.339 v _76305_/Y (sg13g2_nand3b_1)
      0.613   11.496 ^ _77288_/Y (sg13g2_o21ai_1)
      0.362   11.858 ^ wire27194/X (sg13g2_buf_2)
     -0.513   slack (VIOLATED)

f09b: the ECO stage of commit 6446226 on f09
============================================

Run f09b repeated the ECO rounds, fill and final of f09 from its extraction,
in a copy of its folder on six threads, with the ECO stage of commit
6446226. That stage reroutes every net whose extraction is partial and
gives a net with more than 8 loads a second buffer for the eastern half of
them (13 nets on f09's extraction, the four of sign-off among them). A first
trial of it also took out every single-load rebuffer on a failing path
(8 on the first round). Each merged net then loaded its driver with the
rest of the path, a NAND4 took 0.92 ns, and the first round ended at
-1.565 ns (f09: -0.513), so that step was dropped.

=================================  ==============  ==============  ==========
Stage                              Setup (ns)      TNS (ns)        Hold (ns)
=================================  ==============  ==============  ==========
extraction of the routed block     -0.947          -8.04           -0.034
ECO, first round                   -0.493          -3.22           +0.052
ECO, second round                  -0.255          -0.93           +0.052
=================================  ==============  ==============  ==========

The rounds differ from f09's in the fanout buffers and the rerouted tie
nets, and the second round's sizing found a better solution on the same
paths, which is a run-to-run difference rather than a cause. The two spare
tie nets read partial parasitics again after both rounds, each time with
other pins cut off, so rerouting does not clear them. The clock tree after
the second round reads 2.190 to 2.720 ns with a skew of 0.530 ns on the
flow's own extraction. Its sign-off run follows.

The first sign-off run on the GDS of f09b ended SIGNOFF FAIL with 26
checks passed. Electrical now passes (no fanout, slew or capacitance pin
over), setup reads -0.255486 ns on 10 of 22,285 endpoints (TNS -0.928 ns)
and the two tie nets stay partial, both under their pending rows. The
failure was gatesim: the scales run on the final netlist gave no verdict
within the default 20 minutes, while the sign-off run of B1 shared the
machine, and the races and resets runs were then skipped. The same run on
f09's netlist passed alone. The configuration now doubles every time-out
(``patience = 2``), and the feed points were generated again for f09's
die, whose last VDD strap the old file did not feed. Other figures of that
run: hold +0.052 ns (fast), setup +1.677 ns at the typical corner, IR drop
0.153% (1.84 mV) with the old feed points, DRC 0, power 85.2 mW, cell area
1,484,306 um2 and die area 4,159,272 um2.

The sign-off run was then repeated on the same GDS at commit 0d258ee, with
``patience = 2`` and the regenerated feed points (``signoff run
signoff/sre.toml -j 8 --record``), while no other sign-off run shared the
machine. It ended SIGNOFF OPEN with 27 checks passed: gatesim passed all
14 items, IR drop read the same 0.153% (1.84 mV) with 544 feed points for
each rail, and setup and the two tie nets stayed open under their pending
rows with the figures above. These are the release figures of B0.

f09c: weak gates on the failing paths, and the tie nets
=======================================================

The worst path of f09b held four single-size gates (``sg13g2_o21ai_1``,
``sg13g2_a221oi_1``, ``sg13g2_nand3b_1``) that each drove 35 to 45 fF at
0.5 to 0.7 ns of slew, 2.5 ns of the 8.9 ns path. The kit has no larger
size of these gates, so sizing could not help, and the ECO stage buffered a
driver only from 1.0 ns of slew. On f09's extraction 16 endpoints failed,
and their paths held 41 drivers over 0.4 ns. Run f09c repeated f09b's two
ECO rounds from f09's extraction on eight threads, with a bound of 0.4 ns
on failing paths (commit d286ef0). The first round buffered 132 nets
(f09b: 45).

=================================  ==============  ==============  ==========
Stage                              Setup (ns)      TNS (ns)        Hold (ns)
=================================  ==============  ==============  ==========
extraction of the routed block     -0.947          -8.04           -0.034
ECO, first round                   +0.065          0               +0.050
ECO, second round                  +0.064          0               +0.050
=================================  ==============  ==============  ==========

DT1's address kept +0.132 ns and its read +0.268 ns after the first round.
That round's process ended after writing its parasitics and before its
report, and the figures above for it come from the start of the second
round, which read the same files. No slew or capacitance pin was over.

The two spare tie nets stayed partial after both rounds. A second round
that also moved each tie cell ten sites east, and so rerouted the nets,
cut the same pin off again (``spare_18_2_inv0/A``), since the knot of wires
round the group's mux came out as before. The same shapes were then
written back into the wire in other orders, and the block extracted again
in a session of its own:

==========================================  ============================
Order of the wire paths                     Nets with partial parasitics
==========================================  ============================
as routed, patches dropped                  2
reversed, patches dropped                   0
as routed, patches first                    2
reversed, patches last as routed            0
==========================================  ============================

Identical shapes give a whole or a split extraction by their order alone,
so the split is a fault of the extractor's wire ordering and not of the
layout, which LVS finds whole. Two further ECO rounds on f09c wrote the
wires in reverse order before their detailed routing, which wrote both
back in its own order (segments, then vias, then patches), and
``spare_18_2_low`` stayed partial. Written in reverse order after detailed
routing, as the ECO stage now does in place of routing the net again, the
wire of the fourth round's database extracted whole.
