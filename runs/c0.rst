.. ============================================================================
.. c0.rst        Revision C0 flow runs c01 to c04
.. ============================================================================

==============================
Run Record: Revision C0 (c0x)
==============================

Revision C0 is built by ``make c0-final`` into ``build/c0/flow`` from the
RTL in ``c0/rtl`` and the shared stage scripts with the patches in
``c0/flow`` (specification, section 16). Every run below used eight
threads. Timing is at the slow corner with the flow's own estimates, as in
runs/index.rst.

c01: first run, stopped in the clock tree stage
===============================================

Run c01 synthesized the gated RTL from the working tree, ahead of its
commit 92a5f29, into 52,834 cells with
1,219 tie-high and 156 tie-low cells, against 61,543 cells with 9,189 and
1,079 in B1. The core came out at 2514.24 x 1572.48 um, exactly the 416
rows that the bank channel needs, and the ties stage regrouped the ties by
tile (1,278 tie-high and 176 tie-low cells, none farther than 117 um from a
load).

Detailed placement read -1.479 ns on the resizer's write register, behind a
chain of 60 single-load ``rebuffer`` cells that setup repair had strung in
one spot. The clock tree stage then failed. Its sinks arrived at 4.6 ns in
the mean, 1.7 ns later than in B0, the early-leaf step added 6,672 buffers,
and detailed placement could not legalize them (DPL-0036). The run was
stopped.

A trial of the tree stage on a placement from the ungated RTL gave the same
late tree, so the gating was not the cause. The tree builder's log showed
the cause. Its sink region for ``clk_north`` reached x = 2543.8 um and
y = 1602.4 um, 20 um beyond the core's east and north edges, which is the
outline of the macro halos. The spare stage blocks every 100 um tile whose
rows are slivers, 25 tiles at the C0 outline against 3 in B0, and these
blockages joined the halos of the north, inner and output macros into two
regions. The tree builder counted 2 blockages where it counts 5 in B0, and
spread its grid over their outline. Three trials of the tree stage, each
stopped after the tree, gave the following median and 99th-percentile
sink arrivals. The C0 placement is that of the ungated RTL, whose full tree
stage had put the mean arrivals of both bands at 4.27 and 4.24 ns.

===========================================  ===========  =========
Trial                                        Median (ns)  99% (ns)
===========================================  ===========  =========
B0 placement, as released                    3.060        3.252
C0 placement, macro halos lifted             4.087        5.080
C0 placement, sliver-tile blockages lifted   2.884        3.027
===========================================  ===========  =========

c02: rebuffer chains
====================

Patch ``05_rebuffer_chains.patch`` takes chains of six or more single-load
``rebuffer`` cells out after each setup repair of detailed placement and
repairs again. Run c02 removed 51, 37 and 22 such buffers in its three
rounds. Its tree stage, still with the blockages, failed as in c01, and the
run was stopped there.

c03: sliver blockages lifted for the tree
=========================================

Patch ``06_tree_blockages.patch`` lifts the spare stage's sliver-tile
blockages while ``clock_tree_synthesis`` runs and restores them before the
tree is legalized. Run c03 repeated the stages from the spare groups on.
The tree stage gave the following insertion delays on placement parasitics.

==========  ======  =====  ======  ========  =====  ======  ========
Revision    Clock   Sinks  Min     Mean      Max    Skew    Macros
==========  ======  =====  ======  ========  =====  ======  ========
B0 (f11)    clk     10343  2.799   2.928     3.147  0.348   2.879 to 3.061
C0 (c03)    clk     10336  2.677   2.839     3.127  0.449   2.780 to 2.953
B0 (f11)    axil    174    2.891   2.976     3.066  0.175
C0 (c03)    axil    174    2.841   2.921     3.286  0.445
==========  ======  =====  ======  ========  =====  ======  ========

The tree builder now counts 5 blockages, as in B0. Its first ECO round
stopped on ODB-0372: setup repair swapped the pins of a gate on one of the
DT1 loop's held nets. The ECO patch now holds those nets only around design
and hold repair (commit 06107b9), and the ECO stage ran again on the same
extraction. The stages gave the following figures.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  TNS (ns)    Hold (ns)
=================================  ==========  ==========  ==========
detailed placement                 -1.342      -1.34       n/a
post-tree repair                   -0.636      -0.77       +0.083
global route, after repair         -0.947      -1.00       +0.079
extraction of the routed block     -0.820      -4.42       +0.034
ECO, first round                   -0.136      -0.18       -0.001
ECO, second round                  +0.029      0           +0.053
=================================  ==========  ==========  ==========

The worst path of detailed placement and global route is the resizer's
clip flag (``write_clipped``), whose long nets lost their rebuffer chains
and were buffered again by the ECO stage's long-net rule. After the first
ECO round only DT1's address pins fail. The loop check on the flow's own
extraction before the ECO stage gave the following.

::

   FAIL  address stage -0.082 ns, at least 0.10
   pass  read stage 0.691 ns, at least 0.10
   pass  both stages 0.609 ns, at least 0.35
   pass  2930 loop cells and 31 clock cells stand before the ECO stage

The two stages together hold 0.609 ns, against 0.245 ns in release 1.0.1,
but the read stage keeps most of it. DT1's clock pin arrives at the mean of
all sinks, as the tree stage aims it. After the second ECO round, which
sized the cells of the loop, the same check on the flow's extraction gave
the following.

::

   FAIL  address stage 0.029 ns, at least 0.10
   pass  read stage 0.843 ns, at least 0.10
   pass  both stages 0.872 ns, at least 0.35
   FAIL  2930 loop cells and 32 clock cells stand before the ECO stage,
         added: eco_clock_040563 (sg13g2_buf_2)

The loop now holds 0.872 ns in all, 3.6 times release 1.0.1's, and no ECO
buffer stands on it or on DT1's clock. One early-leaf buffer of the ECO
stage stands on the capture registers' clock path. The ECO stage holds a
leaf back only where a net of the loop's registers hangs on it directly,
and this buffer sits two levels above such a net, ahead of
``clkbuf_5_6_0_clk_south_regs``. Both misses are listed in
``signoff/pending``.

The final databases of c03 are those that commit 06107b9 builds. In a
clean clone of that commit with a copy of the build folder, ``make
c0-final`` rebuilt nothing, since every stage stamp was equal. The final
files have the following SHA-256 sums.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
C0 ``final/sre.def``        7e135df5f9bfdc262d1483705bd1d429fe16e7436bc644e184e22336cd2ae5da
C0 ``final/sre.gds``        b596a8a041400597799b48432d0fabdb66e3b9217835c158604179434d9c2499
==========================  ==================================================================

Trial c03s: DT1's clock pin after the mean
==========================================

The tree stage aims both table clock pins at the mean arrival of all sinks.
Trial c03s, in a folder of its own, repeated c03 from the tree stage with
DT1's pin aimed 0.3 ns after the mean, which moves that much slack from the
read stage to the address stage. The tree stage put the pin at 3.192 ns
against a mean of 2.836 ns with two buffers. The trial stopped after its
extraction, before the ECO stage. The loop check on that extraction gave
the following.

::

   pass  address stage 0.151 ns, at least 0.10
   pass  read stage 0.399 ns, at least 0.10
   pass  both stages 0.550 ns, at least 0.35
   pass  2929 loop cells and 33 clock cells stand before the ECO stage

Hold at DT1's address held +0.085 ns at the fast corner on the same
extraction. The change was made in a copy of the tree stage only. Run c04
below took it into ``c0/flow``, together with a leaf rule in the ECO stage
that holds every tree buffer above the loop's registers.

Sign-off of c03
===============

``signoff run signoff/sre_c0.toml -j 8 --record`` ran on the final
databases of c03 at commit 06107b9. The following lines are from its
output.

::

   FAIL  slack        39 of 42 items passed, 295 s
         fail removal/shift/slow_1p08V_125C: -0.18978 ns (at least 0),
              rst_n to u_axil_core_reset.stage2$_DFF_PN0_/RESET_B; 2 of 1086 endpoints miss
   PASS  lvs          14 of 14 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1482 s
   PASS  routing      6 of 6 items passed, 1713 s
   PASS  ir           2 of 2 items passed, 3106 s
   PASS  gatesim      18 of 18 items passed, 3291 s
   PASS  mutants      2 of 2 items passed, 3548 s
   PASS  drc          3 of 3 items passed, 4159 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL sre_c0 (not signed off): 28 passed; failed: slack;
         not applicable: frozen, rebuilt, levels, faults, record

The run read ``signoff/pending`` before its rows were written, so the
slack check failed rather than stood open. ``signoff run
signoff/sre_c0.toml --only slack`` with the pending list then gave
``SIGNOFF PARTIAL sre_c0 (not signed off): 0 passed; open: slack``. The
run wrote its 19 figures to runs/signoff.csv (``--record``). The only
mutant survivor is the one of release 1.0.1 (runs/mutants.rst).

Setup at the slow corner holds +0.029 ns in the functional mode, at DT1's
address, and hold +0.053 ns at the fast corner. The removal miss lies in
the shift mode only, where ``rst_n`` has an input delay from the mean
arrival of ``clk`` (2.27 ns) and the ``axil_clk`` copy of its synchronizer
is clocked at 2.92 ns. In the functional mode the reset ports are bounded
by a maximum delay instead. Power is 65.00 mW in the workload run. The
study configuration (``signoff/sre_c0_study.toml -D run=test=resize --only
power``) gave 56.33 mW in the resize run. The static drop is 1.97 mV (0.16%)
on VDD and 1.62 mV on VSS at the 528 and 510 feed points of the C0 outline.

The breakdown of the workload power by unit gives the following table
(``scripts/power_breakdown.py``), against B1's in runs/power_breakdown.rst.

=================================  =====  ==========  =============  =====  =====
Units (mW)                         Clock  Sequential  Combinational  Macro  Total
=================================  =====  ==========  =============  =====  =====
stream input, decoder, tables      3.51   2.83        2.00           0.66   9.00
dequantizer, fill writer           1.51   1.74        0.88           0.00   4.13
tile buffer, read sequencer        1.92   1.54        1.17           5.15   9.79
resizer                            6.72   2.43        1.16           0.00   10.32
rotator                            4.70   1.67        0.64           0.00   7.01
requantizer, QT                    1.56   1.78        0.38           1.63   5.34
encoder, EC, packer, output band   4.61   3.75        0.70           1.05   10.11
registers, control, resets, ports  7.68   1.46        0.16           0.00   9.30
Total                              32.21  17.19       7.10           8.48   65.00
=================================  =====  ==========  =============  =====  =====

Sequential power fell by 12.0 mW, close to the 14.2 mW that lines P1 and P2
predicted, and the clock by 7.5 mW, which the estimate left out. Only the
clock of the register file's group rose, from 5.85 to 7.68 mW; the cause
of that was not looked into.

The project's own checks on c03 gave the following.

=========================  ===================================================
Check                      Result
=========================  ===================================================
scan shift                 chain 0 174 flops, chains 1 to 7 1,475 or 1,476,
                           no mismatch
reset X                    no control output unknown after reset (C0 RTL)
spare groups               283 of 283 tiles with logic hold a complete group
TopMetal2                  nothing drawn
clocks (sign-off SPEF)     2.777 / 0.559 ns slow, 1.198 / 0.233 ns fast
floorplan (scan stage)     416 rows, both row widths met, 52.92%
views                      func and shift SDC at both corners equal to the
                           block's own constraints
DT1 loop                   FAIL, address stage +0.029 ns, one ECO clock
                           buffer above the capture registers
=========================  ===================================================

c04: DT1's clock aim, the tree rule and shift-mode removal
==========================================================

Run c04 repeated c03 from the tree stage at commit 396170b with three
changes, one for each open item of c03.

* Patch 07 of the tree stage aims DT1's clock pin 0.3 ns after the mean
  arrival of all sinks, as trial c03s did. The tree stage put two buffers
  ahead of the pin, which arrived at 3.192 ns against a target of 3.136 ns.
* Patch 03 of the ECO stage now traces the clock tree from every clock net
  of the loop's registers back to the port, and gives no early-leaf buffer
  to any of those 96 cells. In c03 the rule looked only at the leaf that
  drives a loop register's clock net.
* Patch 08 of the ECO stage repairs reset removal in the shift mode. The
  flow SDC has no hold check on the reset ports, so after the usual hold
  repair the stage sets the shift mode, removes that false path, sets the
  shift SDC's zero input delays at the mean clock arrival, repairs hold
  again and restores the false path. In each round one hold buffer went on
  ``rst_n`` ahead of ``u_axil_core_reset``. The reports before and after
  are ``eco/round1/removal_before.rpt`` and ``eco/round1/removal.rpt``.

Before the removal step was written, the shift mode was set up this way on
c03's final database with the sign-off extraction. That gave the sign-off
figure of -0.190 ns for ``rst_n`` to ``u_axil_core_reset.stage2``, and after
the false path was set again it gave no path. Global route read -0.568 ns
against -0.947 ns in c03. The ECO stage ended at +0.143 ns setup and
+0.062 ns hold on the flow's extraction, with 108 early-leaf buffers in the
first round and 2 in the second. The loop check gave the following on the
flow's extraction before the ECO stage and, after it, on the sign-off
extraction.

=====================  ==================  ==================  ==================
Figure                 c03, sign-off       c04, before ECO     c04, sign-off
=====================  ==================  ==================  ==================
address stage          +0.029 ns           +0.235 ns           +0.160 ns
read stage             +0.843 ns           +0.393 ns           +0.392 ns
both stages            0.872 ns            0.628 ns            0.552 ns
ECO cells on the loop  1 (clock path)      n/a                 0
setup, slow            +0.029 ns           n/a                 +0.143 ns
hold, fast             +0.053 ns           n/a                 +0.062 ns
shift-mode removal     -0.190 ns           n/a                 passes
clock skew, slow       0.559 ns            n/a                 0.539 ns
=====================  ==================  ==================  ==================

The two stages hold less in all than in c03. DT1's pin (2.844 ns) is now
the latest sink of ``clk``, 0.09 ns after the next register, so the ECO
stage raised the early leaves toward it, and the read stage lost more than
the address stage gained. Both stages and
their sum still clear the targets of specification section 16.4.

Sign-off of c04
===============

``make c0-signoff`` with ``RECORD=1`` and eight threads ran at commit
20e7988, which changes only the pending list and the specification. It
found every C0 stage stamp equal, so it rebuilt nothing, and
then ran the sign-off command with ``--record`` and the own checks. The
following lines are from its output.

::

   PASS  slack        42 of 42 items passed, 260 s
   PASS  lvs          14 of 14 items passed, 1608 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  ir           2 of 2 items passed, 3680 s
   PASS  gatesim      18 of 18 items passed, 3749 s
   PASS  mutants      2 of 2 items passed, 3850 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   11 passed, 0 failed

Power is 64.94 mW in the workload run (goal 71.1 mW) and 56.29 mW in the
resize run (``signoff/sre_c0_study.toml -D run=test=resize --only power``
on the same databases), and the static drop
is 1.98 mV (0.165%) on VDD and 1.62 mV (0.135%) on VSS. The mutant
survivor is still only the one of release 1.0.1. The own checks gave the
following.

=========================  ===================================================
Check                      Result
=========================  ===================================================
scan shift                 chain 0 174 flops, chains 1 to 7 1,475 or 1,476,
                           no mismatch
reset X                    no control output unknown after reset (C0 RTL)
spare groups               283 of 283 tiles with logic hold a complete group
TopMetal2                  nothing drawn
clocks (sign-off SPEF)     2.845 / 0.539 ns slow, 1.230 / 0.235 ns fast
floorplan (scan stage)     416 rows, both row widths met, 52.92%
views                      func and shift SDC at both corners equal to the
                           block's own constraints
DT1 loop                   address +0.160 ns, read +0.392 ns, 0.552 ns in
                           all, no ECO cell on the loop or its clocks
=========================  ===================================================

With the figures committed in runs/signoff.csv (commit 4baa0c1),
``signoff run signoff/sre_c0.toml --release -j 8`` ran on the same
databases and ended as follows.

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sre_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit 4baa0c1 is release 1.1. The final files of c04 have the following
SHA-256 sums.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
C0 ``final/sre.def``        bbc97621857368ac2b9f7b2c6d8062d6115479ff150d745c4b2eb46ed751fe9d
C0 ``final/sre.gds``        36684d155aff3cdb3e4a1009e9819dfada2d7167f5fbf8926875afa0a0ea7a9a
==========================  ==================================================================

c05: C0 in the clean make signoff
=================================

Run c05 is C0 as ``make signoff`` rebuilt it from an empty build folder in
a fresh clone, on eight threads, with the flow inputs of release 1.1
(stages run at commit 322eb8b, ``make signoff`` at commit 3d7918e, which
rebuilt nothing). Every stage up to the clock tree gave c04's databases.
The post-tree stage did not. From the same tree database and scripts its
``optimize_mirroring`` mirrored 27,160 cells where c04's mirrored 27,159.
Two further runs of that stage alone on c04's tree database, both on
eight threads, mirrored 27,160 cells each, and they differ from each other
in the orientation of two flops (``u_transform.u_tile_buf.bank_state[2]``
and ``u_transform.u_resizer.u_intermediate.g_row[6].row_q[61]``). The
command does not repeat at a fixed thread count, a fault that OpenROAD's
pull request 10573 ("dpl: make optimize_mirroring deterministic") also
names. Every later stage follows from it, so c05's final DEF differs from
release 1.1's.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
C0 ``final/sre.def``        6f3aedab1b1feff509c45608f7f184951739d77f269dd45da657a97d4ccc59a7
C0 ``final/sre.gds``        9d1637edf363ae09d60a1b77a3df9289b8846307502d4616cdfcd5661c446485
==========================  ==================================================================

C0's sign-off run in ``make signoff`` (``-j 4 --record``, beside D0's)
ended SIGNOFF FAIL with 27 checks passed. One SRAM output is over its
load limit at the slow corner in both modes:

::

   FAIL  electrical   17 of 19 items passed, 350 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ec.u_macro/A_DOUT[47] 64.22 fF (at most 64)

Release 1.1's worst pin of that kind was EC's ``A_DOUT[63]`` at 63.83 fF,
0.17 fF under the limit. The ECO stage buffers a driver only where the
flow's own extraction already shows it over its limit, so c04 met the
limit by less than the difference between the two extractions. Setup is
+0.075 ns and hold +0.052 ns. Every own check of C0 passed (9 steps with
the sign-off run's failure as the tenth): scan shift, reset X, spare
groups, TopMetal2, the floorplan, both clock trees (2.863 / 0.538 ns slow,
1.223 / 0.222 ns fast), the DT1 loop (+0.182 / +0.392 ns) and the views.

C0 stays as released in 1.1. A margin on SRAM output loads in C0's ECO
stage, and a deterministic mirroring step, would each change C0's stage
scripts and stamps. They are listed in the README and were not made.
