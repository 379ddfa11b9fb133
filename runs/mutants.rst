.. ============================================================================
.. mutants.rst        Mutant runs and the survivors left
.. ============================================================================

=====================
Run Record: Mutants
=====================

The sign-off mutant check (``signoff run signoff/sre.toml --only mutants``)
was first run at commit 9dea09d. It met both bars, catching 26 of 30 mutants
over all modules and 16 of 20 in control logic, with eight survivors. The
bench then gained checks for five of them (commit 237e03f), and the rerun
caught 29 of 30 and 18 of 20. The following table gives the three survivors
left and the reason each changes no port behaviour that the specification
constrains. These reasons come from reading the RTL and from reruns of the
bench with each mutant, not from a proof.

========================================  ==============================================
Mutant                                    Reason
========================================  ==============================================
``sre_tile_buf.sv:59``, bit 1 of the      The bit feeds a generated compare
bank state stuck at 0                     ``$signed({b1, b0}) >= -2`` that is true for
                                          every value, so the mutant changes no signal.
``sre_dequant.sv:231``, ``wait_valid``    The coefficient register then keeps its
stuck at 0                                start value, which the bench's runs reach only
                                          for the end-of-block marker written at an index
                                          that is zero by rule. The workload run gives the
                                          same output and cycle count with seeds 1 and 4
                                          to 7.
``sre_read_seq.sv:295``,                  Only delays the start of a last pass when slot
``slot_free[1]`` stuck at 0               1 alone is free. The slots are taken in order
                                          and the store keeps one block ahead, so every run
                                          ends at the same cycle count with and without it,
                                          the scales case with 60% output stalls included.
========================================  ==============================================

After the held pairs of review case S1 and the bench's new rates case and
third shortcodes tile, the check caught 30 of 30 mutants over all modules
and 18 of 20 in control logic (``signoff run signoff/sre.toml --only
bench,coverage,mutants``). The mutant of the 11-bit limit compare in
``sre_huff_match.sv``, which survived the bench before that tile, is
caught by the codes run. The two survivors are the ``wait_valid`` and
``slot_free[1]`` mutants of the table above (now at
``sre_read_seq.sv:425``); every bench run, the rate checks of the scales
run included, passes with each of them.

Slots Run
=========

The ``slot_free[1]`` mutant lets the last pass of a job start only when slot
0 or 2 is free, so a pass that is due while slot 1 alone is free, its block
being emitted and slots 0 and 2 full, waits for the next block's emission.
At scale 1 with sparse tiles this state recurs at every tile, since the
copy passes run three blocks ahead of the emission. The delayed pass is the
one that releases the tile's bank, so the next tile but one is taken later
at ``s_axis``, while the output words keep their cycles. The specification
did not state when a last pass starts, and section 5.3 now does: a slot is
free once the emission of its block has started, and the three slots are
alike. The slots run (``+test=slots``) sends twelve smoke tiles back to back
and requires each pair of tiles, from the seventh tile on, to repeat the
timing of the pair before it word for word, at ``s_axis`` and at
``m_axis``. Each tile of 64 blocks moves the slot order by one, so the six
compared tiles cover each slot in each place.

The following table gives the slots run on the RTL and on a copy with each
mutant, built as the sign-off builds the bench.

==========================  =====================  =========================================
RTL                         Start values           Slots run
==========================  =====================  =========================================
as written                  zeros, ones, seeds     ``BENCH PASS``
                            2 and 5
``slot_free[1]`` mutant     zeros, ones, seeds     ``BENCH FAIL``, 6 checks: input word 0
                            2 and 5                of tile 6 taken 8167 cycles after that of
                                                   tile 4, its header 8192 after
``step_coef`` mutant        ones, seeds 3 and 4    ``BENCH PASS``
``step_coef`` mutant        zeros, seeds 1, 2, 5   ``BENCH FAIL``, output words differ
==========================  =====================  =========================================

The ``wait_valid`` mutant stays. The sign-off starts every mutant run with
all flops at 1 (``+verilator+rand+reset+1``), so ``step_coef`` reads 1 and
every item is taken for a coefficient. Aborts are handled ahead of
coefficients, so the only item it changes is the EOB or ZRL that ends a
tile's last block. That item has the value 0 and is written at a zigzag
index that the block leaves zero, so no coefficient changes, and the fill of
the tile ends one clk cycle later. At the ports an output packet then leaves
one cycle later where the drain waits for that fill (smoke, resize and
longcodes cases), and input words are taken one cycle later where the input
waits for a bank (resize case). The workload, scales and rates cases give
the same cycle for every word. The specification fixes no latency to the
cycle, so no test can ask for that one, and since the mutant does change an
output cycle, no equivalence proof can stand for it. With a start of zeros
it drops every coefficient and every run fails.

With the slots run the check catches 30 of 30 mutants over all modules and
19 of 20 in control logic (``signoff run signoff/sre.toml --only
bench,coverage,mutants``), with the ``slot_free[1]`` mutant (number 100)
caught by ``test=slots``. The report reads as follows.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 362 s
           note: survivor 92 (control): rtl/sre_dequant.sv:231: u_front.u_dequant.wait_valid
           stuck at 0 as the condition of 'if (wait_valid) begin', in the logic of
           u_front.u_dequant.step_coef

Revision B1 runs the slots run too, on the smoke case that the B1 model
generates. The B1 testbench patch (``eco/11_tb_b1.patch``) was rebased onto
the new testbench, since its table row no longer applied, and
``signoff run signoff/sre_b1.toml --only bench`` passed 13 of 13 items,
``test=slots`` among them.

On the mended RTL (commit 4cab528), D0's mutant check in a clean clone
passed with two control survivors, the known ``wait_valid`` and a new one
in the reset crossing:

.. code-block:: text

   note: survivor 109 (control): d0/rtl/sre_ctrl.sv:107: bit 1 of a constant inverted in
   'if (cross_clear) begin', in the logic of u_ctrl.hold_count

That mutant clears ``hold_count`` to 2 in place of 0 while a crossing
clears, so the first header after a reset waits two more clk cycles. An
access that needs a grant cannot show it, since the register file's request
toggle clears at the same edges, and the earliest request is decided one
edge after the mutant's hold has ended. Its only effect at the ports is
that a tile held at a full stream input by ``axil_rst_n`` alone is taken
two clk cycles later after the release. The specification bounded no such
wait, and now does (section 10.2, the ninth ``clk`` edge). The ``resets``
run gained two checks, an access that needs a grant presented in each of
the first six ``axil_clk`` cycles after each reset alone, and a tile held
at a full input through ``axil_rst_n`` alone at both clk phases. With the
mutant written into a copy of D0's RTL, ``scripts/bench_run.py
--design design_d0.json +test=resets`` failed:

.. code-block:: text

   CHECK FAILED header held by axil_rst_n, phase 0: first word after the release taken only at clk edge 11, 9 at the latest
   CHECK FAILED header held by axil_rst_n, phase 1: first word after the release taken only at clk edge 10, 9 at the latest

The same run passed on B0, B1, C0 and D0, each with the first word at the
ninth clk edge at phase 0 and the eighth at phase 1, so phase 0 meets the
bound with no cycle to spare.
