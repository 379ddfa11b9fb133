.. ============================================================================
.. power_breakdown.rst        Area and power of revision B1 before C0
.. ============================================================================

=====================================
Run Record: B1 Area and Power (b1p)
=====================================

Revision C0 recovers area, power and timing margin from B1, so this record
gives where B1's area and power go, and ranks the changes that C0 makes.
Every C0 change names its line in the ranking below.

1 Database and Runs
===================

The released databases were rebuilt from an empty build folder, starting at
commit 850f085, whose B0 and B1 stage inputs (RTL, stage scripts, settings,
constraints, patches and the sourced scripts) are byte for byte those of
release 1.0.1 (commit 690384b), so every stage stamp is that of the release.
``make final`` and ``make b1`` ran on eight threads. In a clean clone of
commit 690384b with a copy of that build folder, ``make final`` and ``make
b1`` then rebuilt nothing (0.97 s and 15 s, the latter writing only the B1
sources and cases), since every stage stamp that release computes was equal.
The final files have the following SHA-256 sums.

==========================  ==================================================================
File                        SHA-256
==========================  ==================================================================
B0 ``final/sre.def``        76a5a4b81bc5f05df8fadd246ef4582226a0e67d41d669093fa5b41b272b5ed9
B1 ``final/sre.def``        d126b55ddef5d1c98fe923fb6c781c7452ef040f97c1512bc1f453d916907fe6
B0 ``final/sre.gds``        7cf25199f364d6bdae9d945146d8a3a191f6fe686c12a8e0c40c31fe69ce36b1
B1 ``final/sre.gds``        8209a18850e405f70736e4ee4fb94fad6d0fe5d8b3a2d0fe02f859c2827417bb
==========================  ==================================================================

Power comes from two sign-off runs of the power check on B1's database, each
with its own output folder. The workload run used the released configuration
(``signoff run signoff/sre_b1.toml --only power``). The resize run used the
study configuration ``signoff/sre_b1_study.toml``, which is the released one
with the power taken from another bench run (``-D run=test=resize``). Both
are at the typical corner with extracted parasitics and the activity of the
final netlist's simulation, without glitches.

=============  ==========  ===========  ==============  ===============
Run            Power (mW)  Length (us)  Energy (uJ)     Output blocks
=============  ==========  ===========  ==============  ===============
workload       85.30       570.2        48.6            scale 1, rotation 90
resize         74.03       1,910.2      141.4           scale 2 x 2
=============  ==========  ===========  ==============  ===============

The workload figure equals release 1.0.1's (85.3 mW).

2 Power by Class
================

The classes are those of the sign-off check. Clock holds the tree buffers
and the clock gates, sequential the flip-flops, and macro the ten SRAMs.

===============  ==============  ============
Class            Workload (mW)   Resize (mW)
===============  ==============  ============
clock            39.70           39.35
sequential       29.16           27.86
combinational    7.92            4.99
macro            8.49            1.80
leakage          0.02            0.02
total            85.30           74.03
===============  ==============  ============

The clock tree and the flip-flops take 81% of the workload power, and their
share hardly changes between the two runs. Most of it is the clock itself:
a flip-flop whose data stays still still burns its clock pin's internal
power every cycle, and so does the leaf buffer that feeds it.

3 Power by Unit
===============

``scripts/power_breakdown.py`` splits the sign-off check's instance list
(``power/instances.tsv``) by the unit groups of the specification's size
table (section 11.1). Flip-flops, gates and macros keep their RTL names.
Every other cell, the tree buffers and repair buffers included, joins the
unit that most of the cells it drives belong to. Its class totals equal the
sign-off check's to 0.01 mW. The workload run gives the following table.

=================================  =====  ==========  =============  =====  =====
Units (mW)                         Clock  Sequential  Combinational  Macro  Total
=================================  =====  ==========  =============  =====  =====
stream input, decoder, tables      5.97   6.09        1.98           0.66   14.70
dequantizer, fill writer           2.25   2.40        0.79           0.00   5.44
tile buffer, read sequencer        2.60   2.63        1.20           5.15   11.58
resizer                            10.60  6.38        2.08           0.00   19.07
rotator                            4.98   2.27        0.68           0.00   7.94
requantizer, QT                    1.85   1.81        0.38           1.63   5.67
encoder, EC, packer, output band   5.61   5.61        0.69           1.05   12.96
registers, control, resets, ports  5.85   1.97        0.13           0.00   7.95
Total                              39.70  29.16       7.92           8.49   85.30
=================================  =====  ==========  =============  =====  =====

The resize run gives the following table.

=================================  =====  ==========  =============  =====  =====
Units (mW)                         Clock  Sequential  Combinational  Macro  Total
=================================  =====  ==========  =============  =====  =====
stream input, decoder, tables      5.97   5.90        0.31           0.03   12.21
dequantizer, fill writer           2.25   2.16        0.14           0.00   4.55
tile buffer, read sequencer        2.60   2.75        0.29           1.01   6.65
resizer                            10.61  6.45        3.11           0.00   20.18
rotator                            4.97   2.12        0.46           0.00   7.55
requantizer, QT                    1.85   1.68        0.35           0.48   4.35
encoder, EC, packer, output band   5.57   4.94        0.24           0.29   11.05
registers, control, resets, ports  5.53   1.87        0.08           0.00   7.49
Total                              39.35  27.86       4.99           1.80   74.03
=================================  =====  ==========  =============  =====  =====

Leakage is 0.02 mW in both and is left out of the unit tables. The resizer
takes 19.1 mW at scale 1, where it only passes blocks through, against
20.2 mW when it resizes, so its clock and registers run whether or not it
has work.

4 Area
======

``scripts/unit_cells.py`` counts the cells of B1's synthesized netlist by
unit and class, and with ``--area`` sums their Liberty area. The netlist is
that of the patched RTL, before scan replacement and repair. The following
table gives the area.

=================================  =======  =======  =====  ========  =======  =======  =========
Units (um2)                        Logic    Flops    Gates  Tie-high  Tie-low  Buffers  Total
=================================  =======  =======  =====  ========  =======  =======  =========
stream input, decoder, tables      77,394   58,101   0      6,655     726      4,688    147,564
dequantizer, fill writer           20,109   23,074   0      3,048     0        1,314    47,544
tile buffer, read sequencer        15,583   26,699   0      2,344     4,122    624      49,372
resizer                            170,313  157,156  648    22,949    152      7,577    358,794
rotator                            40,043   128,988  802    18,623    0        2,555    191,010
requantizer, QT                    14,679   14,501   0      1,996     559      479      32,214
encoder, EC, packer, output band   45,051   69,221   370    9,145     2,214    2,990    128,991
registers, control, resets, ports  13,577   21,702   0      1,931     58       1,176    38,444
Total                              396,747  499,441  1,820  66,690    7,831    21,403   993,932
=================================  =======  =======  =====  ========  =======  =======  =========

The ten macros add 993,137 um2. The 9,189 tie-high and 1,079 tie-low cells
take 74,521 um2, 7.5% of the standard-cell area, and 9,110 of the tie-high
cells each hold the reset pin of one flip-flop that has no reset. Scan
replacement raises each flip-flop from 49.0 to 63.5 um2, and the tree and
repair add the rest of the 1,486,525 um2 of placed cells of B0 (f10).

5 Ranked Changes
================

RTL simulation of the C0 bench (Verilator, workload and resize runs, joined
with the flip-flop list of the RTL) gave each register bank the share of
``clk`` edges at which it loads a new value. B1 clocks 5,235 flip-flop
clock pins a cycle in the workload run, 4,903 of them on ungated banks, and
most of those banks load in under 5% of the cycles. The saving of each
change below is estimated from that count. In the workload run B1 spends
29.16 mW on 5,235 clocked flip-flops, about 5.6 uW each, and the leaf
buffers that feed them a further share of the 39.70 mW of clock.

====  ==============================================  ==============  ===============  =========
Line  Change                                          Clock pins      Estimated (mW)   In C0
                                                      removed a cycle
====  ==============================================  ==============  ===============  =========
P1    Clock gates on banks that load seldom: decoder  2,281           12.8 (at        yes
      limits and next-packet buffer, encoder store,                   5.6 uW a pin)
      fill, packer, stream-input and rotator
      queues, resizer accumulators and store row,
      SRAM capture registers, control snapshots,
      register-file data
P2    Resizer lane operands and partial products      260             1.5             yes
      held still while no lane issues (every cycle
      at scale 1)
P3    Shared tie cells (area; no power of their own)  0               0               yes
P4    Fewer tree buffers over the smaller outline     0               under 0.5       by the
                                                                                       outline
P5    Downsizing on paths with setup slack            0               under 0.8       no
====  ==============================================  ==============  ===============  =========

P1 and P2 together remove 2,541 of the 5,235 clocked pins a cycle in the
workload run (2,388 of 5,201 in the resize run). At 5.6 uW a pin that is
14.2 mW of sequential power. The gates themselves, about 350 clones after
the tree builder's cloning per eight sinks, stay clocked and add back part
of what their leaves save, so the estimate keeps only the sequential part.
The C0 goal on ``power_mw`` is set from it at 71.1 mW (85.3 - 14.2).

P5 is ranked last. Combinational power is 7.92 mW in all, and only the
cells that repair sized up on paths with slack can give some of it back,
while each downsized cell moves a path toward its limit. C0 makes no
downsizing change. Its DT1 loop keeps its margin by mapping and placement
alone (specification, section 16).
