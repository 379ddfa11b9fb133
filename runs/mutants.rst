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
