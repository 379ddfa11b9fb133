.. ============================================================================
.. own_checks.rst        Project checks beside the sign-off command
.. ============================================================================

==========
Own Checks
==========

The project's own checks cover what the sign-off command does not measure.
``make signoff``, ``make c0-signoff`` and ``make d0-signoff`` run them after
each level's sign-off run, on its final database and sign-off extraction.
They are given in the following table.

===================================  ================================================
Script                               Check
===================================  ================================================
``scripts/scan_shift.py``            shift through every scan chain of the final
                                     netlist (Verilator, cells from Liberty)
``scripts/reset_x_check.py``         no control output unknown after reset (Icarus,
                                     four-state)
``scripts/check_clocks.tcl``         insertion delay and skew of both trees, SRAM
                                     clock pins included, per mode and corner
``scripts/check_layout.py``          a spare group in every tile with logic, nothing
                                     on TopMetal2 in the GDS
``scripts/check_floorplan.py``       starting utilization, floorplan, pins, chains
``scripts/b1_round_timing.tcl``      setup and hold of the B1 rounding carry on the
                                     extracted B0 database, with the bit at 1
``scripts/xor_base_layers.py``       every layer below Metal1 of B0 and B1 XOR clean
``scripts/check_views_sdc.tcl``      each view SDC stands alone and gives the slack
                                     of the block's own constraints
``scripts/check_decoder_loop.tcl``   both stages of each table loop on the sign-off
                                     extraction (C0: DT1, D0: DT0 and DT1 with each
                                     table clock within 0.10 ns of the mean), and no
                                     cell added by the ECO stage on the loops, the
                                     table clocks or their captures
``scripts/check_placed_gate.tcl``    D0: placed slack and the time of each table's
                                     address stage at detailed placement
``scripts/d0_loop_probe.tcl``        D0: the loop check on copies of the final
                                     database with one buffer at DT1's address
                                     select, failing on the decoder's side and
                                     passing on the host's side
===================================  ================================================

The SDCs limit no clock-path slew, so no own slew check runs. The sign-off
command's clock check holds the clock pins to 150 ps at the typical corner.

Each check was seen to fail on a bad input. The bad inputs were a swapped
scan connection, a removed reset, a deleted spare cell, a shape on
TopMetal2, a lowered limit, a wrong tie instance, a hold margin of 5 ns, a
moved cell, a channel register under the inner row, a port delay left out
of a view SDC, a core one row too low or one site too narrow, B0's
database for the C0 loop check, and C0's released database at the D0
clocks for the D0 loop check and placement gate. The D0 loop check is
also run on a buffer at the decoder's side of DT1's address select in
every ``make d0-signoff``, which passes only when the check fails on it.
