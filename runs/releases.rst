.. ============================================================================
.. releases.rst        Releases, their sign-off runs and CI times
.. ============================================================================

==========================
Releases and Sign-off Runs
==========================

Each release is a commit whose final databases passed the sign-off
command's ``--release`` run. The figures below come from the runs that each
section names, and the commits after each release commit change only
records and documents unless a later section says otherwise.

1 Revisions B0 and B1 (release 1.0.1)
=====================================

Run f10 is the flow of ``make signoff`` in a fresh clone on eight threads.
It ran from synthesis to extraction at commit d286ef0 and its ECO stage,
fill and final at commit fef9427. The sign-off runs of B0 and B1 ended
SIGNOFF PASS with 29 and 30 checks passed. In run f11, which rebuilt both
revisions from an empty build folder into the same final DEF files, their
``--release`` runs ended SIGNOFF PASS with 30 and 31 checks, the record
among them. Every own check passes, and ``make xor`` finds the base layers
of the two revisions equal. The RTL holds the changes after the freeze
that the specification lists in section 15. The routed GDS of f10 is
doc/images/sre_routed.png, and its placed density is
doc/images/sre_placed.png.

The sign-off runs of f10 and the own checks were started by hand with the
commands of ``scripts/run_signoff.sh``, with ``--record`` added, after the
flow and ``make b1`` had run under it. In f11 they ran from ``make
signoff`` (``RECORD=1`` now adds ``--record``), whose flow stages had been
built at commit 21e8284 with the same inputs.

The following table gives the targets of the specification against the
figures measured on run f10 for revision B0. The rows on B1 give the
figures of revision B1, built from the f10 database (runs/b1.rst).

==============================  ==================  ====================================  ==================
Target                          Limit               Measured (B0, f10)                    Check
==============================  ==================  ====================================  ==================
cycles per block, scale 1       64                  64.00                                 bench workload
cycles per block, 2 x 2         max(64, 256/LANES)  64.00 with LANES = 4                  bench resize
cycles per block, every scale   64                  64.00 for all 36 pairs and            bench scales
pair and rotation                                   rotations
setup at the slow corner        0 ns                +0.041 ns (func), at DT1's address    sign-off slack
setup at the typical corner     0 ns                +2.149 ns                             sign-off slack
hold, every corner and mode     0 ns                +0.052 ns (fast)                      sign-off slack
slew / capacitance / fanout     Liberty limits      none over                             sign-off electrical
clock insertion / skew          3.0 ns / 0.6 ns     2.745 / 0.537 ns (slow), 1.193 /      own check
                                                    0.238 ns (fast), sign-off extraction
static IR drop                  3% per rail         0.145% (1.74 mV) worst rail, fed at   sign-off ir
                                                    the chip strap crossings
DRC and LVS                     clean               0 DRC violations, LVS clean (SRAMs    sign-off drc, lvs
                                                    as the kit's black boxes)
antenna                         none                pass                                  sign-off antenna
parasitics                      every net           every net whole                       sign-off
                                                                                          parasitics
equivalence, RTL comparison     pass                both pass                             sign-off equiv,
                                                                                          rtl
starting utilization            53%                 52.97%                                own check
outline                         4,200,000 um2       4,159,272 um2 (die 2570.88 x          sign-off goals
                                                    1617.84 um, core 2551.68 x
                                                    1595.16 um)
cells                           61,408 planned      61,408 after synthesis, 48,163        sign-off size
                                (spec 11.1),        logic cells without buffers and ties
                                62,000 ceiling
power (workload, typical)       none                85.2 mW                               sign-off power
spare groups                    one per 100 um      301 of 301 tiles with logic           own check
                                tile with logic
scan chains                     8, balanced 10%     174 and 1,476 to 1,477 flops, all     own check
                                                    shift through
TopMetal2                       nothing drawn       no shape                              own check
B1 rounding carry               setup and hold met  +2.630 ns setup, +0.282 ns hold with  own check
                                                    the bit at 1, extracted
B1 base layers                  XOR clean           0 of 11 base layers differ            own check
B1 changes                      30 gates each       1 cell (rounding), 19 cells (flag)    B1 ECO record
B1 sign-off                     SIGNOFF PASS        SIGNOFF PASS, 30 checks (frozen,      sign-off sre_b1
                                                    equiv, rtl, bench, gatesim, DRC,
                                                    LVS, IR); setup +0.043 ns, hold
                                                    +0.052 ns
==============================  ==================  ====================================  ==================

The following points of B0 and B1 remain for the reader.

* Setup at the slow corner holds with 0.041 ns to spare on the loop from
  DT1's clock through its read and the decoder back to its own address.
  The margin comes from ECO buffers behind single-size gates, so a change
  of placement can take it away again.
* The ECO stage rewrites the wire of a net whose extraction is partial
  (the extractor's fault, runs/closure.rst, f09c). Run f10 had no such net.
  In C0's run c04 the first ECO round rewrote one such wire, and the second
  round's extraction found none.
* One control mutant survives the bench: ``wait_valid`` stuck at 0 as the
  load condition of the dequantizer's ``step_coef``. With the flops started
  at 1, as the mutant check starts them, it ends a tile's fill one clk cycle
  later and changes no data. The specification fixes no latency to the
  cycle, so no test asks for that cycle, and a proof can't stand in for an
  output that does change (runs/mutants.rst). The ``slot_free[1]`` mutant
  of the read sequencer is caught by the slots run.
* The view SDC uses one reference register for both corners, where
  sign-off picks one for each corner, so their port slacks differ by up to
  3 ps (runs/views_sdc.rst).

2 Revision C0 (release 1.1)
===========================

Release 1.1 is commit 4baa0c1. C0's figures come from run c04, the flow of
``make c0-final`` on eight threads, which ran from the clock tree stage at
commit 396170b on the synthesis and placement of run c03. ``make
c0-signoff`` with ``RECORD=1`` then ran at commit 20e7988, which changes
only the pending list and the specification. It rebuilt nothing, since
every C0 stage stamp was equal. Its sign-off run ended SIGNOFF PASS with
29 checks passed and recorded the figures in runs/signoff.csv, and all 11
of its steps passed, the own checks among them. ``signoff run
signoff/sre_c0.toml --release`` on the same databases at commit 4baa0c1,
after the figures were recorded, ended SIGNOFF PASS with 30 checks passed,
the record among them (runs/c0.rst). The C0 layout picture is
doc/images/sre_c0_routed.png.

The following table gives C0 beside B1. B1's figures come from run f11
(release 1.0.1) and, for the breakdown, run b1p. C0's come from run c04 and
its sign-off run, except the synthesis figures, which c04 takes from c03
unchanged. Cells are those of the synthesized netlist (sign-off
``synth_cells``), logic cells are every cell but buffers and ties, and the
ties are those after synthesis.

==============================  ==============================  ==============================
Figure                          B1                              C0
==============================  ==============================  ==============================
synthesized cells               61,533 (f11)                    52,738 (c03, c04)
logic cells                     48,316 (b1p)                    48,455 (c03, c04)
tie-high / tie-low cells        9,189 / 1,079 (b1p)             1,219 / 156 (c03, c04); 1,278
                                                                / 176 after the ties stage
cell area (sign-off)            1,486,525 um2 (f10)             1,451,570 um2 (c04)
die area                        4,159,272 um2 (f10)             4,040,476 um2 (c04; goal
                                                                4,100,000)
power, workload (typical)       85.30 mW (b1p)                  64.94 mW (c04; goal 71.1)
power, resize run               74.03 mW (b1p)                  56.29 mW (c04 study run)
DT1 address / read stage        +0.041 / +0.204 ns (f10, B0     +0.160 / +0.392 ns (c04, own
(slow, sign-off extraction)     database, own check)            check), 0.552 ns in all
setup, slow corner              +0.043 ns (f11)                 +0.143 ns (c04)
hold, fast corner               +0.052 ns (f11)                 +0.062 ns (c04)
static IR drop, worst rail      0.145% (f10, B0)                0.165% (1.98 mV, VDD, c04)
clock insertion / skew, slow    2.745 / 0.537 ns (f10, B0)      2.845 / 0.539 ns (c04)
clock insertion / skew, fast    1.193 / 0.238 ns (f10, B0)      1.230 / 0.235 ns (c04)
==============================  ==============================  ==============================

Own checks of C0 on run c04: the scan shift through all eight chains (174
and 1,475 to 1,476 flip-flops) passes, the four-state reset check passes,
all 283 tiles with logic hold a complete spare group, nothing is drawn on
TopMetal2, the floorplan check passes at the scan stage (416 rows, both row
widths), the clock check passes at both corners, the view SDC of both modes
passes ``make views-check-c0`` at both corners, and the DT1 loop check
passes with no ECO cell on the loop, DT1's clock or the tree above its
capture registers.

C0 makes no downsizing change (breakdown line P5), since the power goal
was met without it. In C0, DT1's clock pin is the latest sink of ``clk``,
so the early leaves of the tree are raised toward it and the clock skew at
the slow corner is 0.539 ns against the 0.6 ns limit.

3 Revision D0 (release 1.2)
===========================

Revision D0 (``sre_d0``, specification section 17) runs ``clk`` at 8.0 ns
and ``axil_clk`` at 16.0 ns with the locked limits of
``signoff/sre_d0.limits.toml``. Before any change, release 1.1's layout
was timed at the D0 clocks (run d00, runs/d0.rst). With both table clocks
at the mean, DT1's address stage held -0.523 ns and its read stage
+0.409 ns, and nine other groups of ``clk`` end points failed by up to
0.19 ns. The D0 RTL restructures each of them.

D0's figures come from run d12, ``make d0-final`` on eight threads with
the flow inputs of commit 6930b78, which restarted from the tree stage on
d10's placement. ``make d0-signoff`` with ``RECORD=1`` then ran at commit
b8c786b, rebuilt nothing, and its sign-off run ended SIGNOFF PASS with 29
checks passed and recorded D0's figures in runs/signoff.csv. The own
checks pass: scan shift, the four-state reset check, all 289 tiles with
logic holding a complete spare group, nothing on TopMetal2, both clock
trees, both table loops and the views with their SDC, and all 11 steps of
``make d0-signoff`` passed. The placement gate, which is not one of those
steps, fails.

Release 1.2 is commit a3ebf84. At that commit, after the figures were
recorded, ``signoff run signoff/sre_d0.toml --release`` on the same
databases ended SIGNOFF PASS with 30 checks passed, the record among them.

One own check fails, so D0 is released but not signed off. At placement
the decoder's second cycle misses its budget of 6.2 ns. DT1's address
stage takes 7.218 ns there after three different attempts (runs d03 to
d06, and the same in d12), and ``signoff/pending`` keeps it with its
cause. The sign-off command does not judge that row, since the check is
the project's own. The loop meets its sign-off targets all the same,
because placement to extraction cost it nothing, where the budget counted
on 0.8 ns.

The following table gives D0 beside C0. C0's figures come from run c04,
D0's from run d12 and its sign-off run. The loop stages are those of the
own loop check on each sign-off extraction, at the slow corner.

==============================  ==============================  ==============================
Figure                          C0 (c04)                        D0 (d12)
==============================  ==============================  ==============================
clock periods                   8.333 / 16.666 ns               8.0 / 16.0 ns
setup, slow corner              +0.143 ns                       +0.083 ns (resizer addend)
hold, fast corner               +0.062 ns                       +0.010 ns (DT1 address, host
                                                                table write)
DT1 address / read stage        +0.160 / +0.392 ns (clock       +0.318 / +0.586 ns (clock
                                0.35 ns late)                   0.017 ns late)
DT0 address / read stage        not checked                     +2.366 / +0.596 ns
worst macro read                +0.059 ns (DT1, at 8.0 ns,      +0.384 ns (TB1a)
                                run d00)
synthesized cells               52,738                          53,348
cell area (sign-off)            1,451,570 um2                   1,466,837 um2
die area                        4,040,476 um2                   4,059,261 um2 (goal 4,200,000)
power, workload (typical)       64.94 mW                        69.04 mW (goal 70.0)
power, resize run               56.29 mW                        60.31 mW (d12 study run)
static IR drop, worst rail      0.165% (VDD)                    0.12% (1.46 mV, VDD)
clock insertion / skew, slow    2.845 / 0.539 ns                2.623 / 0.525 ns
clock insertion / skew, fast    1.230 / 0.235 ns                1.138 / 0.200 ns
==============================  ==============================  ==============================

The layout picture of D0 is doc/images/sre_d0_routed.png (d12's GDS,
Metal1 to TopMetal1, ``scripts/gds_image.py``).

4 Clean make signoff (commit 3d7918e)
=====================================

``make signoff`` with ``RECORD=1`` and ``THREADS=8`` ran at commit
3d7918e in a fresh clone whose build folder started empty. The levels'
flows had been run there first, side by side on eight threads each:
``make final`` and ``make c0-final`` at commit 322eb8b, ``make b1``, and
``make d0-extract`` at 322eb8b followed by ``make d0-final`` at f1def57
for D0's new ECO stage. The commits between change no stage input, so
``make signoff`` rebuilt nothing. It ran for 1 h 46 min, with all four
sign-off runs side by side on four threads each, and ended with 13 steps
passed and 2 failed. The following table gives each level.

=====  ======  ===============================  ====================  ===============================
Level  Run     Final DEF (SHA-256)              Sign-off run          Own checks
=====  ======  ===============================  ====================  ===============================
B0     f12     76a5a4b8…2b5ed9, equal to        SIGNOFF PASS, 28      all passed, ``make xor`` and
               release 1.0.1                    checks                the views included
B1     f12     d126b55d…907fe6, equal to        killed by the kernel  rounding carry and XOR passed
               release 1.0.1                    (out of memory)
C0     c05     6f3aedab…c59a7, release 1.1      SIGNOFF FAIL,         9 of 9 passed
               has bbc97621…51fe9d              electrical (EC
                                                ``A_DOUT[47]``
                                                64.22 fF, limit 64)
D0     d14     bfdd66a2…71f794, d13 has         SIGNOFF PASS, 28      12 of 12 passed, loop probes
               88635475…4d5593                  checks                included
=====  ======  ===============================  ====================  ===============================

The block is therefore not signed off by this run. The causes are as
follows.

* Four sign-off runs side by side took more than the machine's 48 GB, and
  the kernel killed B1's run after 943 s, with 16 checks passed. The
  script now runs at most two side by side (commit ab37c7b). B1's final
  DEF equals release 1.0.1's. Run alone afterwards on that database
  (``signoff run signoff/sre_b1.toml -j 4`` at commit ab37c7b, beside
  D0's release run), B1's sign-off ended SIGNOFF PASS with 30 checks
  passed, the record among them. That run is not part of ``make
  signoff``.
* C0's post-tree stage does not repeat at a fixed thread count, since
  ``optimize_mirroring`` orients one or two flops differently from run to
  run (runs/c0.rst, c05). The rebuilt layout then put 0.22 fF too much on
  one SRAM output, where release 1.1 met that limit by 0.17 fF. A fix
  changes C0's stage scripts, which stay as released.
* D0's global-route stage does not repeat either: the legalization after
  hold repair fails on different flops of the full output band channel,
  and its retry places 46 cells elsewhere (runs/d0.rst, d14). D0 passes
  all the same, and d14 replaces d13 as D0's database.

The recorded figures of D0 come from d14. The figures that C0's failing
run wrote were not committed, so runs/signoff.csv keeps release 1.1's.
With D0's figures committed (commit ab37c7b), ``signoff run
signoff/sre_d0.toml --release -j 8`` on d14 ended SIGNOFF PASS with 29
checks passed, the record among them (runs/d0.rst, d14). No release was
made, since the block as a whole is not signed off by this run.

5 CI Times
==========

The times of ``.ci/run`` in a clean clone with an empty HOME are given in
the following table.

==========  ============================================  ==========  ========
Commit      Levels                                        Checks      Time
==========  ============================================  ==========  ========
cd2f61d     B0 and C0 side by side                        all passed  655 s
f1c658c     B0, C0 and D0, beside a sign-off run on       12 of 12    678 s
            eight threads
a3ebf84     B0, C0 and D0, alone on the machine           12 of 12    527 s
322eb8b     B0, C0 and D0, alone on the machine           12 of 12    542 s
9311a71     B0, C0 and D0, beside two sign-off runs on    12 of 12    652 s
            eight and four threads
4cab528     B0, C0 and D0, beside three flow runs on 14   12 of 13    1878 s
            threads; D0's sign-off step met files of an
            earlier, stopped attempt in the same folder
            and passed when run again alone (4 of 4)
==========  ============================================  ==========  ========

From commit 4cab528 CI has 13 checks, the reset sampling check added, and
the bench's runs take about 85 s on B0 and 90 s on D0 against 54 s before,
so its mutant and coverage steps take longer.
