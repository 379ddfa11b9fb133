.. ============================================================================
.. d0.rst        Revision D0 baseline and flow runs
.. ============================================================================

==============================
Run Record: Revision D0 (d0x)
==============================

Revision D0 is built by ``make d0-final`` into ``build/d0/flow`` from the
RTL in ``d0/rtl`` and the C0 stage scripts with the patches of ``c0/flow``
and then ``d0/flow`` (specification, section 17). Placement figures are at
the slow corner with the flow's own estimates and ideal clocks, as in
runs/index.rst, on six threads unless a run says otherwise.

d00: release 1.1 timed at 125 MHz
=================================

Before any D0 change, C0's released routed database (run c04, final DEF
sha256 bbc97621…51fe9d) was timed with the D0 functional SDC (8.0 and
16.0 ns) on release 1.1's sign-off extraction at the slow corner, by
``make d0-baseline`` (``scripts/d0_baseline.tcl``). The following table
gives each macro's read slack (macro clock to its capture flops), the
setup slack of its address and data pins, its clock pin against the mean
arrival of all sinks (2.493 ns), and the mean and largest distance of its
capture flops from its pin edge.

======  ======  ==========  ============  ==========  ==========  ==============
Macro   Orient  Read (ns)   Address (ns)  Data (ns)   Clock       Captures (um)
======  ======  ==========  ============  ==========  ==========  ==============
TB0a    R0      +0.493      +0.704        +2.696      +0.019      34.6 / 41.6
TB0b    R0      +0.485      +0.794        +2.450      +0.007      35.6 / 41.6
TB1a    MX      +0.468      +0.397        +2.490      +0.008      26.0 / 31.7
TB1b    MX      +0.533      +0.857        +2.180      +0.009      26.6 / 35.5
DT0     MX      +0.326      +1.662        +3.606      -0.028      50.1 / 114.8
DT1     MX      +0.059      -0.173        +4.206      +0.350      84.8 / 130.0
QT      MX      +1.794      +1.760        +4.274      -0.033      26.5 / 36.2
EC      MX      +1.674      +3.041        +4.988      -0.022      26.9 / 40.0
OB0     MX      +0.656      +1.641        +5.957      -0.118      23.6 / 43.0
OB1     R0      +0.584      +1.530        +6.014      +0.023      37.0 / 45.4
======  ======  ==========  ============  ==========  ==========  ==============

Every read keeps more than 0.10 ns but DT1's, whose clock C0 aims 0.35 ns
late. With both table clocks moved to the mean, the loop stages become the
following.

=====  ===============  ===============  ===============
Table  Address (ns)     Read (ns)        Both (ns)
=====  ===============  ===============  ===============
DT0    +1.690           +0.298           1.988
DT1    -0.523           +0.409           -0.114
=====  ===============  ===============  ===============

So DT1's address stage must gain about 0.62 ns, and the two DT1 stages
together about 0.46 ns, while the read stages stay as they are. The DT0 and
DT1 capture flops sat up to 115 and 130 um from their pins, drawn toward the
decoder, where every other macro's sat within 46 um.

The failing ``clk`` end points are given by unit in the following table
(worst slack and count of end points under zero). No ``axil_clk`` path or
port holds less than 0.10 ns, so none fails at 16.0 ns.

==========================================  ============  =====  ==============================
End point                                   Worst (ns)    Count  Start of the worst path
==========================================  ============  =====  ==============================
resizer ``addend_a``                        -0.190        2      lane ``partial_low``
DT1 address (``u_dt1.u_macro/A_ADDR``)      -0.173        9      decoder ``short_from_dt0``
resizer lane ``operand_q``                  -0.168        4      resizer ``head_select``
resizer accumulator clock-gate enables      -0.142        10     resizer ``first_q``
resizer lane ``partial_high``               -0.085        2      lane ``operand_q``
control ``answer_data``                     -0.065        3      ``host_limit_index``
output band skid clock-gate enables         -0.041        3      port ``m_axis_tready``
resizer ``side_final``                      -0.036        1      resizer ``u_side.value``
decoder ``prefetch_address``                -0.034        3      decoder ``first_window``
==========================================  ============  =====  ==============================

Two groups are clock-gate enables: the resizer's accumulator gate, whose
enable came from ``first_q``, which also drives all 224 accumulator
selects, and the output band's skid gate, whose enable came straight from
``m_axis_tready`` behind its 4.2 ns input delay. Each D0 change of section
17.4 of the specification answers one line of this table.

Register-file clock power
-------------------------

In runs/c0.rst the clock power of the group "registers, control, resets,
ports" rose from 5.85 mW (B1) to 7.68 mW (C0). The cause is in
``scripts/unit_cells.py``, not in the design. The tree builder names the
buffers under each clock gate after the gated net (``clkbuf_0_u_back...``),
so their names gave units that belong to no group, and they fell into the
last one. C0's new gates (1,034 gate cells against 670) brought more such
buffers. The script now strips that prefix, so the buffers join the unit of
the gated net. On run c04's sign-off instance list the group then holds
1.68 mW of clock power against 2.02 mW in B1, and every group's clock power
falls from B1 to C0 (resizer 11.77 to 8.16 mW, encoder group 7.36 to
7.16 mW). Totals and classes are unchanged, and the B1 table of
runs/power_breakdown.rst overstated the group by 3.83 mW in the same way.
The figures of B1 and C0 in their records were left as they were written.

D0 placement rounds
===================

Each round ran the flow to detailed placement and then
``scripts/check_placed_gate.tcl``, which gives the placed setup slack and
the time that each table's address stage takes (7.75 ns less its slack).
The gate of specification section 17.5 asks for zero slack everywhere and
at most 6.2 ns in each address stage.

=====  ==========================================  ========  ======  ======
Run    Change                                      WNS (ns)  DT0     DT1
=====  ==========================================  ========  ======  ======
d01    C0's RTL at 8.0 ns, capture rows            +0.128    5.820   7.551
d02    D0 RTL round 1 (section 17.3, 17.4), limit  -0.043    5.211   7.623
       registers held above the window shifter
d03    D0 RTL round 1, no limit band               -0.014    5.271   7.520
d04    d03 with the loop cone drawn into a box     +0.025    5.635   7.725
d05    d04 with the loop repaired toward 6.2 ns    +0.140    5.495   7.422
d05n   d05 without the box                         -0.057    5.084   7.218
d06    d05 with the loop cone mapped at 3.0 ns     -0.044    5.393   7.427
d08    d05n on eight threads (the run to GDS)      -0.057    5.084   7.218
=====  ==========================================  ========  ======  ======

The RTL of round 1 takes about 1.0 ns off the address stage in a synthesis
of the decoder alone with no wires, and the resizer, control and output
band changes clear their paths there too. At placement the address stage
did not shorten (d03 against d01). Its worst path ran through 3.6 mm of
wire in d02, with cells spread from x = 260 to 1090 um, and the window
and compare nets had 0.08 to 0.17 pF. In d02 the compare logic settled
above the band of limit registers rather than below it, so the band was
dropped. A placer region for the cone (d04's first attempt) stopped the
global placer, which counts every fixed cell of the die into a region's
area (GPL-0302, a target density of -0.02), so d04 keeps the box at a low
density while the rest is placed and maps the cone into it afterwards.

Each of these runs repaired setup only down to zero slack, so the address
stage's 7.5 to 7.7 ns is what repair left once the path met 8.0 ns, and not
what the structure can reach. Patch 05 sets the loop's placement budget as
a maximum delay on both tables' address pins while detailed placement
repairs, and removes it before the report.

In d05 the repair of detailed placement took the loop to -0.96 ns against
the 6.2 ns budget before legalizing, and left it at 7.42 ns, with every
other path above zero. The path then stayed inside the box (y from 227 to
302 um) but still ran 2.1 mm, since the consume select sits between the
capture rows of DT0 (x from 126 to 347 um) and DT1 (x from 408 to 624 um)
and the window shifter lies over DT1. Without the box (d05n) the loop came
to 7.22 ns, but eight end points elsewhere fell below zero. The worst path
of d05 runs through the candidate address adders of the compares, mapped
as a chain of ``a21o_1`` cells, so d06 mapped the loop cone with a 3.0 ns
delay target in place of the block's 7.2 ns. That added 466 um2 and
changed nothing at placement, so it was taken out again.

Three different attempts (the RTL of round 1, the box with the repair
target, the delay mapping) left the DT1 address stage at 7.2 to 7.4 ns at
placement against the budget of 6.2 ns. The budget miss stands in
``signoff/pending``, and D0 went on to the clock tree, so that the
sign-off extraction shows what the loop holds against its own targets of
section 17.3.

d07: d05 past the clock tree, stopped in global routing
=======================================================

Run d07 repeated d05 on eight threads (its placement figures equal d05's)
and went on through the tree stage. The tree put DT1's pin 0.124 ns after
the mean with no pad buffer (DT0 0.046 ns), and the clock skew at the slow
corner at 0.596 ns with placement parasitics. The legalization after the
post-tree hold repair failed on three output band skid flops (DPL-0036),
and patch 06 lets such a legalization run again with a wider reach, which
moved one cell 371 um. After the tree, setup stood at -0.585 ns (resizer
write register) and DT1's address at -0.19 ns.

Global routing then read -4.901 ns before repair, against -1.512 ns in C0's
run c04, and -1.823 ns at DT1's address after it. On the post-tree database
the same DT1 path took 11.10 ns with placement parasitics and 15.71 ns with
global-route parasitics. Three ``nand2_1`` cells of the path drove 0.30,
0.22 and 0.11 pF on the router's wires, against a few tens of fF estimated
from placement, so those nets ran long detours. They are nets of the loop
cone inside the box, whose cells the box packs over the two tables' pin
edges, where Metal2 and Metal3 also carry the pin access. The stage's
hold-repair legalization then ran for over 30 minutes without end, and the
run was stopped there. The box was taken out of the flow (patch 04 is
gone), and the next run keeps the loop's repair target without it, as d05n
did.

d08: d05n to GDS
================

Run d08 is ``make d0-final`` on eight threads from synthesis to GDS, with
the d0/flow patches of commit dfec3f1 (the box taken out, the loop repaired
toward its budget in detailed placement, the wider second legalization).
Its placement equals d05n's. The tree put DT0's pin 0.036 ns and DT1's
0.056 ns after the mean with one pad buffer on DT1, and the clock skew at
the slow corner at 0.475 ns on placement parasitics. The stages gave the
following figures at the slow corner.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  TNS (ns)    Hold (ns)
=================================  ==========  ==========  ==========
detailed placement                 -0.057      -0.254      n/a
post-tree repair                   -0.064      -0.064      n/a
global route, before repair        -0.828      not read    -0.051
global route, after repair         -0.295      -0.742      +0.065
ECO, first round                   +0.013      0           +0.004
ECO, second round                  +0.034      0           +0.051
=================================  ==========  ==========  ==========

Global routing overflowed nowhere, detailed routing ended with no
violation, and the post-tree legalization again needed the wider reach
for the output band's skid flops. Before the ECO stage, on the flow's own
extraction, the loop check gave DT1's address stage +0.303 ns and its read
stage +0.617 ns, and DT0's +2.389 and +0.695 ns, so the loop held at
extraction although it missed its placement budget by 1.0 ns. Placement
to extraction cost the loop nothing here, where D3 of the review counted
on 0.8 ns: the placement estimate of its long nets was pessimistic once
the repair had sized them.

Sign-off of d08
---------------

``signoff run signoff/sre_d0.toml -j 8`` ran on d08's final databases at
commit 3609757. The following lines are from its output.

::

   PASS  slack        42 of 42 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  power        4 of 4 items passed, 697 s
   PASS  lvs          14 of 14 items passed, 990 s
   PASS  ir           2 of 2 items passed, 2652 s
   PASS  gatesim      18 of 18 items passed, 2734 s
   PASS  mutants      2 of 2 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 4122 s
   PASS  goals        6 of 6 items passed, 0 s
           error run: runs/signoff.csv has no row for sre_d0: run once with --record, and commit it
   SIGNOFF FAIL sre_d0 (not signed off): 29 passed; failed: record

Setup at the slow corner holds +0.034 ns (resizer ``write_clipped``) and
hold +0.051 ns at the fast corner. The figures are 53,348 synthesized
cells, 1,468,070 um2 of cells, a die of 4,059,260 um2 and 69.1 mW in the
workload run. The static drop is 1.42 mV (0.12%) on VDD and 1.29 mV on
VSS. The only mutant survivor is release 1.0.1's ``wait_valid``. The
resize-run power of D0 was not measured.

The workload power by unit group (``scripts/power_breakdown.py``) is given
in the following table, against C0's 64.94 mW, which is 67.65 mW at
125 MHz.

=================================  =====  ==========  =============  =====  =====
Units (mW)                         Clock  Sequential  Combinational  Macro  Total
=================================  =====  ==========  =============  =====  =====
stream input, decoder, tables      4.54   2.87        2.30           0.68   10.39
dequantizer, fill writer           2.49   1.77        0.88           0.00   5.14
tile buffer, read sequencer        2.51   1.62        1.21           5.37   10.70
resizer                            8.95   3.09        1.19           0.00   13.23
rotator                            5.59   1.82        0.64           0.00   8.05
requantizer, QT                    1.48   1.81        0.37           1.69   5.35
encoder, EC, packer, output band   7.14   3.89        0.75           1.09   12.87
registers, control, resets, ports  1.73   1.50        0.16           0.00   3.39
Total                              34.42  18.36       7.48           8.83   69.12
=================================  =====  ==========  =============  =====  =====

The resizer's copies of the head select, its one-hot columns and the lane
operand copies cost about 1.5 mW over C0 scaled to 125 MHz, the most of
the timing changes.

The own checks on d08, run by hand with the commands of
``scripts/run_signoff_d0.sh`` beside the sign-off run, gave the following.
Each macro's read slack on the sign-off extraction is also listed, by
``scripts/d0_baseline.tcl`` on d08's database.

=========================  ===================================================
Check                      Result
=========================  ===================================================
floorplan (scan stage)     417 rows, 52.92%, both row widths met
scan shift                 chain 0 174 flops, chains 1 to 7 1,498, no mismatch
reset X                    no control output unknown after reset (D0 RTL)
spare groups               FAIL, 287 of 288 tiles (tile 25,2, a 19.5 um
                           sliver whose group flop legalized into tile 24,2)
TopMetal2                  nothing drawn
clocks (sign-off SPEF)     2.675 / 0.539 ns slow, 1.121 / 0.186 ns fast
decoder loops              DT0 +2.389 / +0.695 ns, DT1 +0.302 / +0.617 ns,
                           clock pins -0.087 and -0.057 ns from the mean, no
                           ECO cell on either loop or its clocks
views                      ``make views-d0`` and ``make views-check-d0`` pass
                           in both modes at both corners
macro reads                TB0a +0.406, TB0b +0.481, TB1a +0.369, TB1b +0.475,
                           DT0 +0.695, DT1 +0.617, QT +1.923, EC +1.502,
                           OB0 +0.624, OB1 +0.470 ns; captures within 34 um
=========================  ===================================================

The same run with ``--record`` then ran on the same databases at commit
3609757, with a CI run beside it for its first 11 minutes, and ended as
follows.

::

   PASS  drc          3 of 3 items passed, 3447 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (``--release``), which compares against those figures, has
not been run. The final files of d08 have the following SHA-256 sums.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
D0 ``final/sre.def``        f649e8d5cae4bfd4400110337966366a801af7fc0a104077547cef453c32420c
D0 ``final/sre.gds``        2cde9cb283668957a6aaeadb91f7e432f033de421f419a54304a88536e46fcfe
==========================  ==================================================================


d09: the east sliver column blocked
===================================

The own layout check of d08 found one tile of 288 without a complete
spare group. The D0 core is 2519.52 um wide, so the east column of tiles
(column 25) is a 19.5 um strip. The spare stage seeds a group 20 um inside
its tile, which put the seeds of that column outside the core, and
legalization moved the flop and both ties of tile 25,2 into tile 24,2.
The stage printed these cells but went on.

Run d09 (commit 9cd3b7c) gave every tile that the core's edge cuts to less
than 40 um a placement blockage and no group, and made the stage stop on
any spare cell outside its tile. On d08's tie database the stage then
placed 297 groups with none outside. Detailed placement was unchanged
(setup -0.055 ns, DT1's address stage 7.218 ns at placement), but the tree
stage stopped in its legalization.

::

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  clkbuf_0_u_back.u_out_band.u_ob1.u_capture.gated_clk_clone3
   [INFO DPL-0035]  u_back.u_out_band.skid_word\[31\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Tile 25,2 lies at the east end of the output band channel between OB0 and
OB1, and holds the port and skid registers next to the output pins. That
channel was already full in d08, where the post-tree legalization needed
its wider reach. The blockage took another 1,771 um2 of rows from it, and
six tree cells of the output band found no site within the default reach.
The blockage was therefore replaced: the cells of a group in such a tile
are packed into the tile's rows from the core's edge inward, nearest the
seed, and held FIRM before the rest is legalized around them (commit
e817f70). On d08's tie database this placed all 304 groups inside their
tiles, seven of them packed, and ``check_placement`` passed.


d10: sliver groups packed
=========================

Run d10 (commit e817f70) ran the spare stage with the packed sliver groups
and went on through the tree. Detailed placement and the tree gave the
figures of d08 (setup -0.064 ns after the post-tree repair, DT1's address
stage 7.218 ns at placement). The tree put DT1's clock pin 0.116 ns after
the mean on placement parasitics, against 0.056 ns in d08. In the global
route stage, setup repair left -0.299 ns, as in d08, and hold repair then
stopped in its own first legalization.

::

   [INFO RSZ-0046] Found 244 endpoints with hold violations.
   [INFO DPL-0035]  u_back.u_out_band.g_entry\[0\].entry_word\[27\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 62 DPL-0036

Hold repair legalizes the setup repair's 142 buffers and 212 resized cells
before its first move, with the default reach of 500 sites and 100 rows.
In d08 that legalization passed and the explicit one after hold repair
needed the wider reach. The stage now legalizes after setup repair itself,
with the same fallback to the wider reach (patch 08, commit b912d91).


d11: hold repair retried with the wider reach
=============================================

A first try of patch 08 legalized the setup repair's buffers ahead of hold
repair, and the stage stopped again, since hold repair legalizes after its
first buffers (67,740 cells, 215 more than after setup repair). This time
the cell without a site was ``entry_word[29]``, and in d10 it was
``entry_word[27]``, from the same input database. Patch 08 (commit
c5fb48f) instead catches a hold repair that stops in its own legalization,
legalizes with the wider reach and runs the repair again, at most three
times. In run d11 the first try stopped on ``u_ob0.read_data[29]`` and the
second passed, with one cell moved 351 um. The stages gave the following
figures at the slow corner on the flow's own parasitics.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  TNS (ns)    Hold (ns)
=================================  ==========  ==========  ==========
detailed placement                 -0.057      -0.254      n/a
post-tree repair                   -0.064      -0.064      +0.088
global route, before repair        -0.679      not read    -0.014
global route, after repair         -0.129      -0.303      +0.095
ECO, first round                   +0.047      0           +0.011
ECO, second round                  +0.100      0           +0.023
=================================  ==========  ==========  ==========

Global routing overflowed nowhere and detailed routing ended with no
violation. The layout check then passed for all 289 tiles with logic (304
groups, 3,040 spare cells), and the resize-run power was 60.35 mW
(``signoff/sre_d0_study.toml -D run=test=resize --only power``).

The sign-off run was stopped after 13 groups had passed (slack 42 of 42,
clocks, electrical, corners, coverage, routing among them), because the
macro read script on its extraction put DT1's clock pin 0.146 ns after the
mean, against the 0.10 ns that the loop check allows. The loop itself held
(address +0.185 ns, read +0.458 ns). The tree builder had hung DT1's pin
behind a delay buffer of its own after DT0's, 0.116 ns late on placement
parasitics, and the tree stage only pads an early table pin. Patch 09
(commit 6930b78) removes the delay buffer that drives a table pin alone
while that pin is more than 0.05 ns late.


d12: late table clock pin
=========================

Run d12 is ``make d0-final`` on eight threads from the tree stage, with
the d0/flow patches of commit 6930b78, on d10's placement. The tree stage
removed DT1's own delay buffer, which put its pin 0.004 ns after the mean
on placement parasitics (DT0's 0.012 ns after it). Every hold repair
passed at its first try this time, and the legalizations after the post-
tree repair and after hold repair in global routing again needed the wider
reach. The stages gave the following figures at the slow corner on the
flow's own parasitics.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  TNS (ns)    Hold (ns)
=================================  ==========  ==========  ==========
detailed placement                 -0.057      -0.254      n/a
post-tree repair                   -0.064      -0.064      +0.088
global route, before repair        -0.778      not read    -0.011
global route, after repair         -0.063      -0.116      +0.092
ECO, first round                   +0.082      0           -0.002
ECO, second round                  +0.083      0           +0.010
=================================  ==========  ==========  ==========

The first ECO round started from -0.834 ns on the flow's extraction, with
one net extracted in part (the extractor's fault of runs/closure.rst),
and the second round found no such net. Global routing overflowed
nowhere and detailed routing ended with no violation.

Sign-off of d12
---------------

``make d0-signoff`` with ``RECORD=1`` ran at commit b8c786b. Its flow
and floorplan steps rebuilt nothing, and the sign-off run
(``signoff run signoff/sre_d0.toml -j 8 --record``) ended as follows.

::

   PASS  slack        42 of 42 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  power        4 of 4 items passed, 836 s
   PASS  lvs          14 of 14 items passed, 973 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  gatesim      18 of 18 items passed, 2896 s
   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 3241 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner holds +0.083 ns, from the resizer's
``select_a[5][0]`` to ``addend_a[5][25]``. Hold holds +0.010 ns at the
fast corner, from the host table-write address register
``host_table_address[7]`` to DT1's address. That path ends on the loop's
nets, which the ECO stage holds free of new cells, so it got no hold
buffer there. The figures are 53,348 synthesized cells, 1,466,837 um2 of
cells, a die of 4,059,261 um2 and 69.04 mW in the workload run (goal
70.0 mW). The static drop is 1.46 mV (0.12%) on the worst rail. The only
mutant survivor is release 1.0.1's ``wait_valid``. The unit breakdown of
d08's power above was not made again for d12, whose total is 0.08 mW
lower.

With those figures recorded, ``signoff run signoff/sre_d0.toml --release
-j 8`` ran on the same databases at commit a3ebf84, which changes only
records and documents after b8c786b, and ended as follows. Release 1.2 is
that commit. Its DRC leaves out the kit's extra rules, as a release of
over 10,000 cells does, and the main sign-off run above passed them.

::

   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 2325 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sre_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run does not judge the pending row of the placement gate,
which is the project's own check, so D0 is released with that row open.

The own checks ran by hand beside the sign-off run, on its extraction,
and again as the last steps of ``make d0-signoff``, which ended with all
11 of its steps passed. They gave the following, with the placement gate
of ``scripts/check_placed_gate.tcl`` on d10's placement, which d12 shares. The macro reads are those of
``scripts/d0_baseline.tcl`` on the same extraction.

=========================  ===================================================
Check                      Result
=========================  ===================================================
floorplan (scan stage)     417 rows, 52.92%, both row widths met
scan shift                 chain 0 174 flops, chains 1 to 7 1,498, no mismatch
reset X                    no control output unknown after reset (D0 RTL)
spare groups               289 of 289 tiles with logic hold a complete group
TopMetal2                  nothing drawn
clocks (sign-off SPEF)     2.623 / 0.525 ns slow, 1.138 / 0.200 ns fast
decoder loops              DT0 +2.366 / +0.596 ns, DT1 +0.318 / +0.586 ns,
                           clock pins +0.019 and +0.017 ns from the mean, no
                           ECO cell on either loop or its clocks
views                      ``make views-d0`` and ``make views-check-d0`` pass
                           in both modes at both corners
macro reads                TB0a +0.411, TB0b +0.478, TB1a +0.384, TB1b +0.463,
                           DT0 +0.596, DT1 +0.586, QT +1.959, EC +1.564,
                           OB0 +0.573, OB1 +0.464 ns; captures within 34 um
resize-run power           60.31 mW (``signoff/sre_d0_study.toml -D
                           run=test=resize --only power``)
placement gate             FAIL, DT1's address stage 7.218 ns against 6.2 ns
                           (pending), DT0's 5.084 ns, setup -0.057 ns
=========================  ===================================================

The final files of d12 have the following SHA-256 sums.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
D0 ``final/sre.def``        296d8ded7dc58993c35e51ca6b2d723dbb6d943dd25b43da09ad5778eeed362f
D0 ``final/sre.gds``        2741f33e1cbe89361b5df8469f9eb033dc4621ca019317b25e9d914b213c48ef
==========================  ==================================================================


d13: host address hold
======================

In d12 the fast-corner hold of +0.010 ns ran from the host table-write
address register ``host_table_address[7]`` into DT1's address. The loop's
cell set was walked back from each table's address, read and enable pins
through every input of the address select, so the host registers and the
cells between them and the select counted as loop cells, and the ECO stage
held their nets free of hold buffers.

D0's ECO stage now reads its loop set from ``d0/flow/decoder_loop.tcl``
(patch 10, stamped on the ECO stage alone). The set is the same walk with
the host side taken out: the ``host_*`` registers and every cell whose
driven inputs all come from them. On d12's extraction that removes 48 of
2,941 cells: the 14 host registers, 9 fan-out buffers, 18 gates (8
``nor2b``, 8 ``nand2``, 2 ``and2``), 5 delay cells of the global-route
hold repair and 2 wire buffers. The select
gates themselves, such as ``sg13g2_a21oi_2`` ``_051905_`` ahead of DT1's
``A_ADDR[0]``, stay on the loop.

Run d13 is ``make d0-final`` on eight threads at commit 4f077f0 in the
build folder of d12. Every stage up to extraction kept its stamp, so only
the ECO stage, fill and final ran, on d12's routed and extracted database.
The ECO stage added four ``sg13g2_dlygate4sd3_1`` delay cells on the host
side of DT1's select, and one long-net buffer on the host side of DT0's.

=====================  ==========================  =================================
Cell                   Place (um)                  Net
=====================  ==========================  =================================
``hold39594``          (838.1, 412.0)              ``host_table_address[7]`` into
                                                   ``_051478_`` (nor2b)
``hold39596``          (939.4, 404.5)              ``host_table_address[2]`` into
                                                   ``_051782_`` (nor2b)
``hold39597``          (969.1, 404.5)              ``host_table_address[4]`` into
                                                   ``_051656_`` (nor2b)
``hold39600``          (805.4, 294.8)              ``host_dt1_write`` into
                                                   ``_051932_`` (and2)
``eco_long_039521``    (955.7, 328.9)              ``_079786_`` (nand2, host side of
                                                   DT0's select), long net
=====================  ==========================  =================================

The hold from the host registers into each table's address, read and
enable pins, timed at the fast corner on the flow's own extraction, is
given in the following table.

=========  ==============================  ==============================
Table      d12 (extraction before ECO)     d13 (after ECO)
=========  ==============================  ==============================
DT1        +0.010 ns, address bit 7        +0.068 ns, address bit 3
DT0        +0.068 ns, address bit 8        +0.056 ns, address bit 8
=========  ==============================  ==============================

The flow's worst hold rose from +0.010 to +0.050 ns, and its worst setup
stayed at +0.082 ns. The sign-off figures of this ECO come from the clean
``make signoff`` below.

The loop check (``SETTINGS=d0/flow/decoder_loop.tcl``) on d13's final
database, timed on the flow's extraction, passes: DT0 +2.366 / +0.596 ns,
DT1 +0.264 / +0.586 ns, clock pins +0.019 and +0.017 ns from the mean,
and 2,901 loop cells and 37 clock cells that all stood before the ECO
stage. ``scripts/d0_loop_probe.tcl`` wrote two copies of that database
with one ``sg13g2_buf_1`` at DT1's ``A_ADDR[0]`` select. The check failed
on the buffer at the decoder's input (pin A2, driven by ``_051903_``)
and passed the one at the host's input (pin B1, driven by ``_051904_``).

::

   FAIL  2902 loop cells and 37 clock cells stand before the ECO stage, added: loop_probe_decoder39609 (sg13g2_buf_1)
   pass  2901 loop cells and 37 clock cells stand before the ECO stage

With release 1.2's loop set (``SETTINGS=d0/flow/settings.tcl``), the
same check fails on d13's database, since it counts the new host-side
cells as loop cells.

::

   FAIL  2954 loop cells and 37 clock cells stand before the ECO stage, added: eco_long_039521 (sg13g2_buf_8), hold39600 (sg13g2_dlygate4sd3_1), hold39594 (sg13g2_dlygate4sd3_1), hold39597 (sg13g2_dlygate4sd3_1), hold39596 (sg13g2_dlygate4sd3_1)

Both probes now run as steps of ``make d0-signoff``. d13's final DEF has
the SHA-256 sum 886354759c8d0434a73e170a0d413ecba3f4842eb55fa78fe34f9372494d5593.

d14: D0 in the clean make signoff
=================================

Run d14 is D0 as ``make signoff`` rebuilt it from an empty build folder in
a fresh clone (runs/releases.rst, section 5). Its stages up to extraction
ran at commit 322eb8b and its ECO stage, fill and final at commit f1def57,
all on eight threads; ``make signoff`` at commit 3d7918e then rebuilt
nothing.

The stages up to the tree stage repeated d12's databases: the detailed
placement database differs from d10's only in the orientation of one
buffer (``fanout32669``), and the tree stage's database is equal to d12's.
The global-route stage did not repeat. From the same post-tree database
the legalization after hold repair failed on one output band flop in d12
and on two in d14 (``u_back.u_out_band.g_entry[1].entry_word[30]`` and
``[31]``), and its retry with the wider reach then placed 46 cells at the
east end of the output band channel elsewhere. Two further runs of the
stage up to hold repair wrote identical databases, and that legalization
run alone on the written database failed the same way twice (on
``g_entry[3].entry_word[27]`` and ``[28]``). The difference therefore
comes from the state that the session carries into that legalization,
not from an input. A fix would change the global-route stage, which
this job keeps on its stamp, so it is listed. The final DEF differs from
d13's.

The ECO stage added 12 hold buffers in its first round and one in the
second. On the sign-off extraction at the fast corner, the host path
into DT1's address holds +0.066 ns (``host_table_address[3]``) and into
DT0's +0.056 ns (``host_table_address[8]``).

D0's part of ``make signoff`` passed all 12 of its steps (``make b1_rtl``
is run once for every level there). Its sign-off run
(``signoff run signoff/sre_d0.toml -j 4 --record``, beside C0's) ended
SIGNOFF PASS with 28 checks passed. The lock is not applicable in a clone
without the lock folder beside it, and the record was written.

=========================  ===================================================
Figure or check            d14
=========================  ===================================================
setup, slow corner         +0.074 ns
hold, fast corner          +0.050 ns (shift mode), +0.052 ns (func)
cell area                  1,466,984 um2
die area                   4,059,261 um2
power, workload            69.06 mW (goal 70.0)
static IR drop             1.46 mV (0.12%)
DRC                        0 violations
floorplan (scan stage)     417 rows, 52.92%, both row widths met
scan shift                 chain 0 174 flops, chains 1 to 7 1,498, no mismatch
reset X                    no control output unknown after reset (D0 RTL)
spare groups               289 of 289 tiles with logic hold a complete group
TopMetal2                  nothing drawn
clocks (sign-off SPEF)     2.632 / 0.533 ns slow, 1.137 / 0.197 ns fast
decoder loops              DT0 +2.412 / +0.588 ns, DT1 +0.319 / +0.580 ns,
                           clock pins +0.023 and +0.022 ns from the mean,
                           2,901 loop cells and 37 clock cells all before
                           the ECO stage
loop probes                fails on ``loop_probe_decoder`` at DT1's
                           ``A_ADDR[0]`` select, passes ``loop_probe_host``
views                      ``make views-d0`` and ``make views-check-d0`` pass
=========================  ===================================================

With d14's figures committed in runs/signoff.csv (commit ab37c7b),
``signoff run signoff/sre_d0.toml --release -j 8`` ran on d14's databases
in the same clone at that commit, beside a B1 sign-off run on four
threads, and ended as follows. Its DRC leaves out the kit's extra rules,
as a release of over 10,000 cells does, and the run in ``make signoff``
passed them.

::

   PASS  drc          3 of 3 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 2427 s
   PASS  gatesim      18 of 18 items passed, 2692 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sre_d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No release was made of d14, since the clean ``make signoff`` that it
belongs to did not pass at every level (runs/releases.rst, section 4).

The placement gate was not run again, since d14's placement equals d10's
but for one buffer's orientation (7.218 ns, pending). The resize-run power
and the macro read table were not run on d14.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
D0 ``final/sre.def``        bfdd66a258969a0393c5c5749310cf63026ebbbbb4a79c0dd62e79698671f794
D0 ``final/sre.gds``        1bc4c92a64a4b7c02816096374c2303920cb06f7d32c9ebaa4b97c0f0f7622c5
==========================  ==================================================================

The routed picture doc/images/sre_d0_routed.png is d14's GDS.

Released revisions
==================

D0 keeps its RTL, constraints, settings and patches in ``d0/`` and builds
under ``build/d0``, so no stage input of B0, B1 or C0 changed. At commit
6f95f5c, and again at commit 7b331e8 before run d09, ``make final``,
``make c0-final`` and ``make b1`` on the build
folder of releases 1.0.1 and 1.1 rebuilt nothing (at most 25 s, the last
writing only the B1 sources and cases), and the final DEF files have the
SHA-256 sums of those releases.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
B0 ``final/sre.def``        76a5a4b81bc5f05df8fadd246ef4582226a0e67d41d669093fa5b41b272b5ed9
B1 ``final/sre.def``        d126b55ddef5d1c98fe923fb6c781c7452ef040f97c1512bc1f453d916907fe6
C0 ``final/sre.def``        bbc97621857368ac2b9f7b2c6d8062d6115479ff150d745c4b2eb46ed751fe9d
==========================  ==================================================================
