.. ============================================================================
.. design_review.rst        Cloudberry-SRE design review findings
.. ============================================================================

===============================
Cloudberry-SRE Design Review
===============================

1 Review
========

Before design work started, the plan was read against the requirements by
readers who had no part in it. They worked concrete cases through it and
reported only faults that they could show, each with a failing case. A
second reading of the plan added four cases (S1 to S4). Every fix below
stands in the Cloudberry-SRE Specification, and no requirement was eased. A
section number alone refers to the specification, and "Interface" to the
Cloudberry-SRE Interface.

A case is serious where it breaks a requirement or the stated behaviour,
and minor where it leaves a rule unstated or a margin too thin. Bench runs
belong to the top-level testbench (workload, resize, scales, longcodes,
steps, malformed, access and resets), and flow runs to the implementation
flow. A check that is not built yet is marked planned.

2 First Reading
===============

The findings of the first reading are given in the following table.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
R1    A reset of one domain alone, after an   serious   Each reset reaches the other domain as a      resets
      odd number of toggles, makes the other            level that changes at ``axil_clk`` edges,
      domain see an event that never                    and both ends of every crossing clear at
      happened.                                         clock edges with events masked meanwhile.
                                                        A granted access cut by ``rst_n``
                                                        completes with SLVERR (10.2).

R2    A table write decided on a stale idle   serious   The clk domain grants at the edge that        access
      flag lands in the first cycles of a               decides header acceptance, and a header
      tile whose header was taken at the                wins a tie. A refused access is answered
      same edge.                                        SLVERR (9, Interface 3).

R3    Rounding in B1 needs a 10 to 15-bit     serious   B0 carries the rounding adder, with the       B1 equivalence,
      incrementer after the multiply, beyond            bit ``b`` on a kept tie-low cell, and B1      B1 timing
      30 spare gates and the cycle.                     moves it to tie high (4.3, 13).

R4    After ``rst_n`` alone in mid-tile, the  serious   A header is 0xFF followed by 0xD0 to 0xD3,    resets, malformed
      next coded word is parsed as a header             which stuffing keeps out of coded data.
      and the cut output packet never ends.             The input discards words up to the next
                                                        header, and a cut output packet ends
                                                        without ``tlast`` (2.3, 2.4, 10.2).

R5    Two writes in consecutive ``axil_clk``  serious   Every event from ``axil_clk`` to ``clk`` is   access
      cycles merge into one level, so the               a toggle (10.1, Interface 3).
      second is lost but answered OKAY.

R6    With a fixed 16-bit shift, 226 / 151    serious   A reciprocal half holds a 12-bit fraction     steps
      rounds to 2 and step 1 does not fit.              and a 4-bit shift, exact for truncation
                                                        and rounding at every step (4.1).

R7    QT pairs in natural order change word   serious   A QT word pairs zigzag indices ``2i`` and     workload
      56 times a block in zigzag order, 87              ``2i + 1`` (4.1), and the rotator emits
      cycles for a 32-symbol block.                     zigzag order (6).

R8    Header parse and window refill add      serious   The stream input prefetches the next          workload
      about 3 cycles a tile, so 32-symbol               header and first bits (8).
      blocks average above 64 cycles.

R9    Tiles of different planes back to back  serious   The header names the plane, each plane        workload
      use whichever quantization sets the               has its own sets, and the snapshot takes
      registers hold.                                   them at header acceptance (9).

R10   A 16-bit code with 9 extra bits leaves  serious   The decoder's bit buffer holds at least 43    longcodes
      too few window bits for the next                  bits, so it keeps one symbol every two
      lookup and costs a refill cycle.                  cycles (8).

R11   DT0, DT1, TB1a and TB1b in one row      serious   DT1 is placed in the south row facing         first synthesis
      need a wider core than the cells give,            DT0, and utilization counts the
      and the core was sized before scan.               scan-replaced netlist with spares (11.1,
                                                        11.2).

R12   Stock buffering from the southwest      serious   A hand-placed trunk with at most two          clock tree insertion
      root to the sinks under TB0b gives 3.0            regional levels and the gate below it,        measurement
      to 3.3 ns of insertion delay.                     with ``axil_clk`` padded to match (11.4).

R13   An 80 um channel between OB0 and OB1    serious   The channel is 160 um wide (11.2).            placement density map
      is about 76% full.

R14   At 180 degrees the first output block   minor     The drain-side read sequencer of the tile     scales
      is input block 63, which the rotator              buffer sets the block order (1, 6).
      cannot fetch.

R15   The first DC difference of a tile is    minor     Both DC predictors are cleared at the         workload
      taken against the last DC of another              start of every tile (3.1, 7).
      plane's tile.

R16   A table read while tiles stream finds   minor     Table reads need a grant like writes and      access
      no free SRAM slot.                                are refused while a tile is in flight (9).

R17   The B1 sticky and mask flops belong to  minor     Spare groups beside the register file run     B1 equivalence, resets
      the ``axil_clk`` register file, and               on ``axil_clk``, and the B1 flops are         on the B1 RTL
      their reset is unstated.                          cleared by ``axil_rst_n`` (13).

R18   About 350 ``axil_clk`` flops cannot     minor     Chains 1 to 7 are balanced within 10%, and    planned: scan shift
      fill a chain balanced with clk chains             chain 0 is no longer than they are (12).      simulation through
      of 430 to 640 flops.                                                                            every chain

R19   Without shared products, a 2 x 2        minor     A product serves both halves where they are   resize, scales
      upscale needs 384 products a block.               neighbours in output order, and every
                                                        scale pair is counted (5.3, 5.4).
====  ======================================  ========  ============================================  ========================

3 Second Reading
================

The cases of the second reading are given in the following table.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
S1    Halving one axis and doubling the       serious   One pass makes both halves of the doubled     scales, which asserts
      other takes 512 products a block when             axis. Where they are one output row apart     the rate of every pair
      the doubled halves are not neighbours             (2 x 1/2 at 90 and 270 degrees, 1/2 x 2 at    at every rotation
      in output order.                                  0 and 180 degrees), both are held in the      (64.00 cycles a counted
                                                        drained bank in the places of the job's       block at worst on the
                                                        input blocks and read back into a slot        RTL)
                                                        when due. The last row pair holds its
                                                        blocks in the upper half of the bank,
                                                        which the next fill clears last (5.3, 15).

S2    The rounding bit is 0 in B0, so the     serious   The carry path stays in the netlist, since    scripts/b1_round_timing
      carry path it opens in B1 is neither              the bit comes from a kept tie cell. B0        on the extracted f07
      timed nor repaired before the base                timing with the bit at 1 is checked before    database: +2.320 ns
      layers are frozen.                                the base layers are frozen.                   setup, +0.407 ns hold

S3    With input DC step 16 and output step   serious   The requantized value is clamped to -1024     steps
      1, neighbouring DC values of -1024 and            to 1023 for DC and -1023 to 1023 for AC
      1024 give a difference with no                    (4.3).
      baseline category.

S4    A settings write whose request is       serious   Every access that needs a grant is refused    resets
      cleared by ``rst_n`` alone is never               or completed with SLVERR during and across
      answered, and the AXI4-Lite port                  a clk-domain reset (9, 10.2, Interface 3).
      hangs.
====  ======================================  ========  ============================================  ========================

4 Reading of the Floorplan Change
=================================

The changes of run f09 (decode tables side by side in the south row, a
600 um bank channel, one canonical compare for DT1's address) were read
against the requirements in the same way, with the floorplan of its trial
run. The cases are given in the following table.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
F1    With DT0 out of the inner row, the      serious   No change to the floorplan. The passage       timing of the resizer
      area west of TB1a is open, and the                leads straight up, so these cells are not     lanes after extraction
      trial placed 43 of 65 registers of                split by the inner row, and the trial met     (f10: sign-off setup
      resizer lane 3 south of the inner row             the lanes at global route. The unit report    met on every path)
      and 61 of lane 2 at its height, west              of f09 gives each unit's share.
      of TB1a.

F2    The decoder's path into DT1's address   serious   Listed in signoff/pending until an extracted  sign-off slack of f10,
      still missed setup in the trial                   run met it. The ECO stage buffers the         +0.041 ns (f09b:
      (-0.106 ns at detailed placement,                 single-size gates on it (11.2).               -0.255 ns)
      -0.27 ns at global route), and its
      cells spread over 483 um.

F3    The tree's latest sink is 3.315 ns on   serious   A latency trim removes delay buffers that     check_clocks on the
      placement parasitics in the trial                 only make late sinks later (11.4).            sign-off extraction of
      against the 3.0 ns limit.                                                                       f10, 2.745 ns

F4    OB1's top is 25.7 um beyond the two     minor     None. The floorplan holds for LANES = 4,      macros stage, which
      halos below the inner row, so a core              the planned count.                            stops on overlapping
      3% smaller would make their halos                                                               halos
      overlap.

F5    The passage check passes for any core   minor     None. The band roots are placed by            check_floorplan
      wider than about 1760 um.                         position in the passage (11.4).

F6    The channel density of 11.2 was taken   minor     The text gives the script's area, the core    macros stage
      over the core width less two halos,               width by the channel height less its two
      while the script takes the full width             halos.
      by the channel height less two halos.
====  ======================================  ========  ============================================  ========================

5 Revision C0
=============

The plan of revision C0 (specification, section 16) was read in the same way
against the requirements, the released repository and the locked limits.
Its findings are given in the following table. Runs named c0 are those of
the C0 flow (runs/c0.rst) and b1p that of the B1 power breakdown
(runs/power_breakdown.rst).

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
C1    Ties shared only after the floorplan    serious   Synthesis shares the ties, at most eight      floorplan check at
      leave B0's 10,270 tie cells to size               pins each, grouped by register, and they      global placement and
      the core, or give a core that both                are regrouped by tile after global            at scan; sign-off
      utilization checks misread.                       placement under the same rule (16.2).         synth_cells of sre_c0

C2    A 4.08 mm2 outline goal left no room    serious   The goal is 4.10 mm2. The floorplan check     C0 floorplan check
      for C0's own logic, and the bank                  states both row widths and the 416-row        (416 rows, both row
      channel needs a core of 416 rows.                 height at the C0 outline (16.5).              widths)

C3    Power downsizing spends the DT1 loop    serious   C0 makes no downsizing change, since the      runs/power_breakdown.rst
      margin that the remapping recovers.               breakdown ranks it last (line P5).            line P5; the DT1 loop
                                                                                                      check

C4    The DT1 target can be met by clock      serious   Each stage holds at least 0.10 ns and the     scripts/check_decoder_loop.tcl
      skew alone, moving slack between the              two at least 0.35 ns, with no ECO buffer      on the sign-off
      read and the address stage.                       on the loop, DT1's clock or its capture       extraction of run c04
                                                        registers (16.4). The remapping and
                                                        placement raised the sum first (0.872 ns
                                                        in c03), and only then did DT1's clock
                                                        move 0.3 ns later.

C5    A power goal set before the breakdown,  serious   The breakdown of B1's released database       run b1p, and sign-off
      on gating that B0 already has.                    comes first, for the workload and the         power_mw of sre_c0
                                                        resize run, and the goal follows from its
                                                        ranked lines.

C6    B0's stamps hash the shared settings,   minor     C0's RTL, settings and patches live in        stamp comparison and
      the RTL wildcard and the patch series.            ``c0/``, and its stages run patched copies    final DEF sums in
                                                        of the shared stage scripts.                  runs/power_breakdown.rst

C7    Spare groups already hold a tie-high    minor     They keep their own ties, unshared.           ties stage report
      and a tie-low cell.

C8    A second full-size level adds to CI.    minor     CI runs C0's function checks and its flow     CI time of the
                                                        through global placement beside B0's, each    landings with C0
                                                        group in its own log.                         (runs/releases.rst,
                                                                                                      section 5)
====  ======================================  ========  ============================================  ========================

6 Revision D0
=============

The plan of revision D0 (specification, section 17), first drafted as a
130 MHz grade, was read in the same way against the requirements, the
released repository, the macros' Liberty and the locked limits. The grade
moved to 125 MHz as the fix of D2. Runs named d0 are those of runs/d0.rst.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
D1    The DT1 loop budget started from a      serious   The baseline is release 1.1 timed at          run d00; the loop check
      run whose read stage came after an                125 MHz, with both table clocks taken to      (both tables) on D0's
      ECO buffer on its capture clocks.                 the mean: DT1 address -0.523 ns, read         sign-off extraction
                                                        +0.409 ns (17.3).

D2    TB and OB reads fail at 130 MHz once    serious   The grade is 125 MHz (17.2). Every macro's    run d00 read table;
      the capture setup and wire are                    capture flops are held at its pin edge, and   D0 sign-off slack
      counted, and DT0 had no loop target.              DT0 has the same loop targets as DT1.

D3    A placement 0.38 ns short of the        serious   The tree is built only with zero placed       ``check_placed_gate.tcl``
      clock ends about 1.2 ns short after               slack and each address stage at most          on runs d01 to d06 and
      extraction.                                       6.2 ns at placement (17.5). DT1's stage       d12 (pending); the loop
                                                        took 7.218 ns after three attempts and is     check on d12's sign-off
                                                        listed as open. The loop lost nothing from    extraction
                                                        placement to extraction in d08 and d12.

D4    ``axil_clk`` paths lose twice what      minor     The baseline lists ``clk`` paths under        run d00 path table
      ``clk`` paths lose.                               0.333 ns and ``axil_clk`` paths under
                                                        0.666 ns of 120 MHz slack. No ``axil_clk``
                                                        path holds under 0.10 ns at 16.0 ns.

D5    A third full-size level in CI           minor     CI gives B0 and D0 six threads each and C0    CI time of the first
      overruns its time or the cores.                   two, and C0's flow and mutants run only in    landing with D0
                                                        ``make signoff``.                             (runs/releases.rst,
                                                                                                      section 5)
====  ======================================  ========  ============================================  ========================

7 Closure of Revision D0
========================

A closure floorplan of D0, with DT0 moved over DT1 and a wider output band
channel, was drafted and read in the same way against the requirements,
release 1.2's repository and run records and the macros' LEF. Five serious
findings withdrew it, and the sixth became part of the closure. The
findings are given in the following table.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
E1    The input stream pins lose their        serious   Floorplan withdrawn.                          none needed
      range on the west edge with DT0
      over DT1.

E2    The output band channel can grow by     serious   Floorplan withdrawn. The wider legalization   runs d10, d11, d14
      6.8 um at most.                                   stays, and the full channel is listed open.

E3    The move leaves the worst path's        serious   Floorplan withdrawn. The placement gate's     ``signoff/pending``
      fixed points in place, so only the                miss stays listed with its three attempts,
      consume select's hop shortens.                    and the row says why the move was not made.

E4    A cone between two pin edges repeats    serious   Floorplan withdrawn. A later floorplan of     none needed
      d07's routing failure.                            the loop is judged at global routing.

E5    A floorplan setting that stays off      serious   The closure changes only D0's ECO stage,      stamps of d13 (runs/d0.rst)
      still rebuilds D0.                                whose loop set lives in a file stamped on
                                                        that stage alone.

E6    The loop's cell set holds the host      serious   The loop ends at the decoder's input of each  run d13, the loop check
      write address, so its hold cannot be              address select (17.3), and the ECO stage      and its two probes in
      repaired.                                         repairs the host side's hold.                 ``make d0-signoff``

E7    The floorplan check holds the           minor     None needed while the floorplan stands.       none needed
      released macro places.

E8    The loop's wire length came from        minor     The pending row gives the 2.1 mm with its     ``signoff/pending``
      another run.                                      run, d05.

E9    The rule for taking the floorplan to    minor     Withdrawn with the floorplan.                 none needed
      GDS was not measurable.
====  ======================================  ========  ============================================  ========================

8 Reset Crossings
=================

The reset structure of section 10.2 of the specification was changed so
that each reset reaches the other domain and the crossings only as a level
that changes at clock edges. The change was read against the specification,
the interface and the RTL by one reader who had no part in it, who worked
each reset alone through the RTL cycle by cycle at header acceptances,
waiting and granted accesses, toggle events in both directions, releases
and overlapping resets, in throwaway simulations. The findings are given
in the following table.

====  ======================================  ========  ============================================  ========================
Id    Failing case                            Severity  Fix or reason for none                        Covered by
====  ======================================  ========  ============================================  ========================
F1    After ``rst_n``, the clk side grants    serious   The control unit sends no answer while        resets
      and answers for up to four clk edges              ``rst_n`` is asserted, so every access
      until the register file sees the                  still open is answered SLVERR when the
      level, so a cut SCALE_ROT write is                register file sees the level (10.2).
      answered OKAY and changes the
      register.

F2    A reset asserted inside the few         serious   Each event is taken into a flop at one edge   reset sampling check
      hundred picoseconds around an edge                and sent at the next, with its payload        (Own Checks), resets
      that sends a request (or an answer)               loaded from flops and its toggle flipping
      can give the request toggle and its               only while the reset port is high. The
      address or data different values, and             settings write and the table entry follow
      the other side acts on it one edge                the same rule, and the hold of section 9
      later, before the level clears it. A              grows to 6 clk cycles (10.2).
      table write can then land in another
      entry.

F3    The documents gave the level's change   minor     The documents give the third to fifth clk     none needed
      at two to four clk edges after the                edge after the port.
      port, and it comes at the third to
      fifth.
====  ======================================  ========  ============================================  ========================
