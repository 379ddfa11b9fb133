.. ============================================================================
.. index.rst        Table of flow runs
.. ============================================================================

==========
Flow Runs
==========

Every run of the flow that decided something is listed in the following
table. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks and
placement parasitics, 0.25 ns setup uncertainty and 5% derates, in the
``func`` mode. Hold is with ideal clocks and means little before the clock
tree. Overflow and DRC count only after global and detailed routing. Runs that
reached GDS give the figures of the whole sign-off run on it. Area is the design area that OpenROAD reports,
macros included.

=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
Run    Commit   Stage reached               WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC     Area (um2)     Record
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
p01    489ccc8  detailed placement,         -9.330    -11,909     -0.273     n/a       n/a     not recorded   placement_timing.rst
                design repair only
p02    489ccc8  p01 plus setup repair       -2.622    -3,895      n/a        n/a       n/a     2,092,881      placement_timing.rst
p03    ef024c0  detailed placement with     -1.704    -687        -0.289     n/a       n/a     2,119,016      placement_timing.rst
                prefix adders and repair
p04    7b88e9c  detailed placement after    -1.495    -279        -0.287     n/a       n/a     2,153,948      placement_timing.rst
                RTL timing round 1
p05    7b88e9c  p04 at placement density    -0.906    -14.3       -0.335     n/a       n/a     not recorded   placement_timing.rst
                0.74 (was 0.62)
p06    7b88e9c  p04 at placement density    -0.936    -14.0       -0.344     n/a       n/a     not recorded   placement_timing.rst
                0.82
p07    27eaefe  detailed placement after    -0.439    -7.6        -0.322     n/a       n/a     2,176,971      placement_timing.rst
                RTL timing round 2
p08    664b1d4  p07 with a second setup      -0.336    -1.73       -0.322     n/a       n/a     2,178,414      placement_timing.rst
                repair after legalizing
r01    9dea09d  GDS, trial of the stages     -3.859    -3,938      -0.753     0         0       not recorded   route_trial.rst
                after placement (global
                route parasitics)
c01    5b182bb  global route, gate clones   -4.659    not read    -2.773     0         n/a     not recorded   clock_tree.rst
                (global-route parasitics)
c02    5b182bb  global route, trees split   -4.913    not read    +0.001     0         n/a     not recorded   clock_tree.rst
                at the inner row
c03    8465851  tree with early leaves      -1.136    -32.3       -2.599     n/a       n/a     not recorded   clock_tree.rst
                delayed (before repair)
f01    5e5d7b6  GDS and whole sign-off run  -6.614    -192        +0.003     0         0       1,382,600      first_pass.rst
                (sign-off, extracted)                                                          (cells)
p09    86c88a4  detailed placement, 500 um  -0.252    -1.32       -0.318     n/a       n/a     not recorded   closure.rst
                channel, no channel unit
                under the inner row
c04    78ab779  tree on p09, late macros    -0.208    -4.36       +0.085     n/a       n/a     not recorded   closure.rst
                trimmed, leaves padded
                (after post-tree repair)
g09    78ab779  global route of c04         -0.11     not read    not read   0         n/a     not recorded   closure.rst
                (guides read again; a
                placement estimate)
p10    babdb3a  detailed placement, named   -2.463    -207        -0.326     n/a       n/a     not recorded   closure.rst
                flops, 500 um channel
p11    0efa3c4  detailed placement, named   -0.594    -1.88       -0.314     n/a       n/a     not recorded   closure.rst
                flops, 540 um channel
f03    babf6fa  GDS, no ECO stage, whole    -5.938    -1,782      -0.423     0         0       1,406,751      closure.rst, b1.rst
                sign-off run (extracted)                                                       (cells)
f04a   7d9ee69  global route, pin-edge      -5.481    -204        +0.040     0         n/a     not recorded   closure.rst
                bands only (after repair,
                global-route parasitics)
f04c   7d9ee69  detailed placement, f04a    -0.940    -5.79       -0.334     n/a       n/a     not recorded   closure.rst
                at target density 0.66
f04h   7d9ee69  detailed placement, bands   -0.787    -9.85       -0.322     n/a       n/a     not recorded   closure.rst
                and under-row band
f04    e210870  GDS, density caps, whole    -1.187    -50.45      -0.041     0         0       1,413,790      closure.rst
                sign-off run (extracted)                                                       (cells)
f05    863f6b5  GDS, enable nets bounded    -1.117    -37.18      -0.020     0         0       1,433,396      closure.rst, b1.rst
                to 600 um, whole sign-off                                                      (cells)
                run (extracted)
f06    7a63588  GDS, test enables           -1.738    -52.49      +0.016     0         0       1,437,943      closure.rst
                repaired, hold margin 0.1                                                      (cells)
                ns, whole B0 sign-off run
                (extracted)
e02    e210870  ECO on f03, touched nets    n/a       n/a         n/a        n/a       53,569  not recorded   closure.rst
                rerouted (stopped in the
                router's first pass)
e03    79fd84c  ECO round on f06, own       -1.018    -7.78       +0.034     n/a       0       not recorded   closure.rst
                extraction at the sign-off
                RC
e04    79fd84c  second ECO round on e03     -0.855    -6.25       +0.051     n/a       0       not recorded   closure.rst
f07    79fd84c  GDS, estimates at the       -0.389    -1.81       +0.052     0         0       1,447,499      closure.rst, b1.rst
                sign-off RC, two ECO                                                           (cells)
                rounds, whole sign-off run
                (extracted)
f07b   c36efd0  f07 with the head's ECO      -0.309    -1.64       +0.053     0         0       not recorded   closure.rst
                stage (slack and
                electrical checks of
                sign-off only)
f08    c36efd0  RTL of review case S1,      -2.452    -38.24      -0.012     0         n/a     not recorded   closure.rst
                extraction before the ECO
                rounds (stopped in the
                first ECO round's router)
e05    b14917a  f08's RTL with a 600 um     -0.390    -4.21       +0.088     0         n/a     not recorded   closure.rst
                bank channel, global route
                (global-route parasitics)
e06    76cee73  decode tables side by       -0.269    -1.71       +0.077     0         n/a     not recorded   closure.rst
                side, one compare, global
                route (global-route
                parasitics)
f09    473acdd  GDS from e06's placement    -0.500    -3.16       +0.052     0         0       1,484,352      closure.rst
                with the latency trim, two
                ECO rounds, whole sign-off
                run (extracted)
f09b   6446226  f09's extraction with the   -0.255    -0.93       +0.052     0         0       1,484,306      closure.rst, b1.rst
                ECO of 6446226, whole
                sign-off run (extracted)
f09c   d286ef0  f09's extraction with the   +0.064    0           +0.050     0         0       not recorded   closure.rst
                ECO of d286ef0 (weak gates
                buffered), flow's own
                extraction
f10    9abda75  make signoff in a clean     +0.041    0           +0.052     0         0       1,486,525      closure.rst, b1.rst
                clone (ECO of fef9427),
                both sign-off runs
                SIGNOFF PASS (extracted)
f11    690384b  rebuild of f10 from an      +0.041    0           +0.052     0         0       1,486,525      closure.rst, b1.rst,
                empty build folder, make                                                                                 views_sdc.rst
                signoff, both sign-off and
                release runs SIGNOFF PASS
                (extracted)
f12    3d7918e  B0 and B1 rebuilt in the    +0.041    0           +0.052     0         0       1,486,525      releases.rst
                clean make signoff, equal
                to f11; B0 SIGNOFF PASS,
                B1's run killed (memory)
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================

The DRC column of f01 counts the router's own markers; the sign-off
routing and DRC checks found the minimum-area markers of runs/first_pass.rst.
Its area is the cell area that sign-off reports, macros excluded.

Runs c01 and c02 used the placement of the current RTL, whose only change
after commit 5b182bb is the reset of the output port word.

Runs f04a, f04c and f04h used variants of the global placement script on
top of commit 7d9ee69 that were not committed; runs/closure.rst gives what
each changed. The antenna database of f04 took its fourth round in a
session of its own, with the settings that the antenna stage of e210870
holds.

The synthesis counts that set ``LANES`` are in first_synthesis.rst.

Revision C0
===========

The runs of revision C0 and of the B1 power breakdown are given in the
following table. Runs c01 to c04 of C0 are not the B0 runs of the same
names above. The area is the cell area that sign-off reports.

=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
Run    Commit   Stage reached               WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC     Area (um2)     Record
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
b1p    850f085  B1 rebuilt from an empty    n/a       n/a         n/a        n/a       n/a     not recorded   power_breakdown.rst
                build folder, power of the
                workload and resize runs
c01    none     tree stage (detailed        -1.479    -2.87       -0.338     n/a       n/a     not recorded   c0.rst
                placement figures),
                stopped
c02    64411aa  tree stage with rebuffer    -1.342    -1.34       -0.267     n/a       n/a     not recorded   c0.rst
                chains out (detailed
                placement figures),
                stopped
c03    06107b9  GDS, sliver blockages       +0.029    0           +0.053     0         0       1,451,994      c0.rst
                lifted for the tree, two
                ECO rounds, sign-off run
                (extracted)
c03s   06107b9  c03 with DT1's clock 0.3    -0.930    not read    +0.040     0         n/a     not recorded   c0.rst
                ns late, extraction before
                the ECO stage (flow's own)
c04    396170b  GDS, DT1's clock 0.3 ns     +0.143    0           +0.062     0         0       1,451,570      c0.rst
                late, ECO tree rule and
                shift-mode removal repair,
                sign-off run (extracted)
c05    3d7918e  c04 rebuilt in the clean    +0.075    0           +0.052     0         0       1,451,879      c0.rst
                make signoff, DEF differs
                (mirroring), SIGNOFF FAIL
                on one SRAM output load
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================

Revision D0
===========

The runs of revision D0 are given in the following table (runs/d0.rst).
Runs d01 to d06 stop after detailed placement, and their timing is that
of the placement estimate with ideal clocks.

=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
Run    Commit   Stage reached               WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC     Area (um2)     Record
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
d00    ed246bf  release 1.1 timed at        -0.190    not read    n/a        n/a       n/a     n/a            d0.rst
                125 MHz (sign-off
                extraction)
d01    ed246bf  detailed placement, C0's    +0.128    0           -0.326     n/a       n/a     not recorded   d0.rst
                RTL at 8.0 ns
d02    none     detailed placement, RTL     -0.043    -0.043      -0.284     n/a       n/a     not recorded   d0.rst
                round 1, limit band
d03    7c6819b  detailed placement, RTL     -0.014    -0.014      n/a        n/a       n/a     not recorded   d0.rst
                round 1
d04    none     detailed placement, loop    +0.025    0           n/a        n/a       n/a     not recorded   d0.rst
                box
d05    9303893  detailed placement, box     +0.140    0           n/a        n/a       n/a     not recorded   d0.rst
                and loop repair target
d05n   none     d05 without the box         -0.057    -0.254      n/a        n/a       n/a     not recorded   d0.rst
d06    none     d05 with the loop mapped    -0.044    -0.084      n/a        n/a       n/a     not recorded   d0.rst
                for delay
d07    5eb46df  d05 to global routing,      -1.823    not read    n/a        0         n/a     not recorded   d0.rst
                stopped (global-route
                parasitics)
d08    dfec3f1  GDS, d05n's placement, no   +0.034    0           +0.051     0         0       1,468,070      d0.rst
                box, sign-off run
                (extracted)
d09    9cd3b7c  tree stage, stopped         -0.055    not read    n/a        n/a       n/a     not recorded   d0.rst
                (DPL-0036), east sliver
                column blocked
d10    e817f70  global route, stopped       -0.299    -42.4       n/a        n/a       n/a     not recorded   d0.rst
                (DPL-0036), sliver groups
                packed
d11    c5fb48f  GDS, hold repair retried    +0.100    0           +0.023     0         0       not recorded   d0.rst
                with the wider reach;
                sign-off run stopped, DT1
                clock 0.146 ns late
d12    6930b78  GDS, late table clock pin   +0.083    0           +0.010     0         0       1,466,837      d0.rst
                loses its delay buffer,
                sign-off run (extracted)
d13    4f077f0  d12's routed database, ECO  +0.082    0           +0.050     0         n/a     not recorded   d0.rst
                stage with the host side
                off the loop (flow's own
                extraction)
d14    3d7918e  D0 rebuilt in the clean     +0.074    0           +0.050     0         0       1,466,984      d0.rst
                make signoff with d13's
                ECO stage, SIGNOFF PASS
                (extracted)
f13    bc82379  B0 on the mended RTL, ECO    -0.675    -7.07       -0.203     0         n/a     not recorded   mends.rst
                stage reached (flow's
                extraction before the ECO)
c06    bc82379  C0 on the mended RTL, ECO    -1.961    -4.82       +0.006     0         n/a     not recorded   mends.rst
                stage reached (flow's
                extraction before the ECO)
d15    81b6c9d  D0 on the mended RTL,        -0.308    -0.93       +0.037     0         n/a     not recorded   mends.rst
                global route, stopped in
                detailed routing
f14    629d3e3  f13's extraction, ECO       +0.087    0           +0.054     0         n/a     not recorded   mends.rst
                stage with rebuffer chains
                out,
                GDS; sign-off run stopped
                (flow's extraction)
c06    629d3e3  GDS, sign-off run: every    +0.031    0           +0.053     0         0       1,459,422      mends.rst
                check but the record
                passed (extracted)
d15    629d3e3  GDS after detailed routing  +0.045    0           +0.057     0         n/a     not recorded   mends.rst
                resumed; sign-off run
                stopped, electrical fails
                (flow's extraction)
f15    7ddbc10  B0 on the RTL before the    -0.173    -0.54       +0.034     0         n/a     not recorded   mends.rst
                crossing mend, global
                route (flow's report);
                did not reach GDS
c07    7ddbc10  C0 on the present RTL,      -0.620    -11.69      +0.076     0         n/a     not recorded   mends.rst
                global route, as f15
d16    7ddbc10  D0 on the present RTL,      -0.213    -1.13       +0.058     0         n/a     not recorded   mends.rst
                global route, as f15
f16    84067d8  B0 with the crossing and    -1.216    -8.18       +0.013     0         n/a     not recorded   crossings.rst
                held-pair mends, global
                route (flow's report)
c08    84067d8  C0, as f16                  -0.104    -0.26       +0.070     0         n/a     not recorded   crossings.rst
d17    84067d8  D0, as f16                  -0.637    -1.94       +0.022     0         n/a     not recorded   crossings.rst
f17    ebfe419  B0 with the chain removal   +0.078    0           +0.051     0         0       not recorded   layouts.rst
                in placement, GDS after
                the ECO stage (flow's
                extraction)
f18    9957fb0  trial: B0 with the loop     +0.170    0           -0.349     n/a       n/a     not recorded   layouts.rst
                cone mapped without
                single-size gates,
                detailed placement
c09    84067d8  C0 on c08's stage inputs,   +0.116    0           +0.062     0         0       not recorded   layouts.rst
                GDS after the ECO stage
                (flow's extraction)
d18    2c2e0bf  D0 with long wires          -1.251    not read    -0.340     n/a       n/a     not recorded   layouts.rst
                buffered in placement
                (patch not committed),
                detailed placement
d19    3b9d3ff  D0 with one clip flag a     -0.222    -1.67       +0.056     0         0       not recorded   layouts.rst
                position, global route;
                ECO stage not finished
f20    1203508  B0 at make signoff's six    +0.078    0           +0.051     0         0       1,491,771      present_signoff.rst
                threads, GDS and whole
                sign-off run
c10    1203508  C0, as f20                  +0.116    0           +0.062     0         0       1,461,439      present_signoff.rst
d20    1203508  D0, as f20, to GDS;         -0.097    -0.125      +0.053     0         0       not recorded   present_signoff.rst
                sign-off's slack check
                only
d21    4bb563d  D0 with the second ECO      +0.028    0           +0.053     0         0       not recorded   present_signoff.rst
                round's sizing, GDS and
                whole sign-off run
f21    68f66ef  B0 with the header and end  +0.035    0           +0.018     0         0       1,520,494      layouts_f21.rst
                mend and spare packing,
                GDS, whole sign-off run
                (die area over its goal)
c11    68f66ef  C0, as f21                  +0.072    0           +0.053     0         0       not recorded   layouts_f21.rst
d22    68f66ef  D0, as f21, GDS; sign-off   +0.131    0           +0.057     0         0       not recorded   layouts_f21.rst
                failed its clocks check
                (flow's extraction)
d23    2deb24f  D0 with the slow clock pin  +0.109    0           +0.057     0         0       not recorded   layouts_f21.rst
                step in its ECO stage,
                GDS, whole sign-off run
=====  =======  ==========================  ========  ==========  =========  ========  ======  =============  ===============================
