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
                                     of the block's own constraints; an end point
                                     that OpenSTA lists as unconstrained passes only
                                     where a maximum-delay path from a port reaches
                                     it with slack of zero or more in both sessions
                                     (the reset levels' first flops)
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
``scripts/reset_sampling.py``        no flop sampling a net that a reset port
                                     asserts asynchronously unless that port also
                                     clears it (Yosys, RTL of each revision), run by
                                     hand, outside ``make signoff``)
===================================  ================================================

The SDCs limit no clock-path slew, so no own slew check runs. The sign-off
command's clock check holds the clock pins to 150 ps at the typical corner.

Each check was seen to fail on a bad input. The bad inputs were a swapped
scan connection, a removed reset, a deleted spare cell, a shape on
TopMetal2, a lowered limit, a wrong tie instance, a hold margin of 5 ns, a
moved cell, a channel register under the inner row, a port delay left out
of a view SDC, the reset ports' maximum delay left out of a view SDC, a core one row too low or one site too narrow, B0's
database for the C0 loop check, C0's released database at the D0
clocks for the D0 loop check and placement gate, and the RTL of every
revision for the reset sampling check (section below). The D0 loop check is
also run on a buffer at the decoder's side of DT1's address select in
every ``make d0-signoff``, which passes only when the check fails on it.

Reset Sampling Check
====================

Both reset ports are asserted asynchronously and released through two-stage
synchronizers (Cloudberry-SRE Specification, section 10.2). A flop that
samples a net which changes at the assertion, and that the same reset does
not clear, can take the new value at one edge while its neighbours keep the
old one. A zero-delay simulation changes every flop's input at once, so it
cannot show this. ``scripts/reset_sampling.py`` finds such flops in the
structure of the RTL.

The script elaborates each revision's RTL with Yosys (``read_slang``,
``hierarchy``, ``proc``, ``flatten``, ``memory_collect``, ``memory_map``,
``opt_expr`` and ``opt_clean``, no mapping) through a wrapper that it writes
into its build folder, which holds ``test_mode`` and ``scan_en`` at 0. A
clock gate (``sg13g2_slgcp_1``) passes ``CLK`` to ``GCLK``, an SRAM macro's
outputs are sources like flop outputs, and tie cells are constants.
Constants are carried through simple logic, so a multiplexer with a constant
select passes only the selected input (the ``test_mode`` bypass of each
reset synchronizer). The terms of the rule are given in the following table.

==============================  ==============================================
Term                            Meaning
==============================  ==============================================
home clock                      ``clk`` for ``rst_n``, ``axil_clk`` for
                                ``axil_rst_n``
domain of a flop                the clock port that its clock pin traces back
                                to through clock gates
flop cleared by P               the cone of its asynchronous clear or set
                                reaches P directly, through logic or through
                                the output of a flop cleared by P
net asserted asynchronously     the output of a flop cleared by P, and logic on
by P                            such outputs that drives a clear pin
data cone of a flop             data input, enables, synchronous set or reset
                                and the enable of every clock gate on its clock
                                path, traced through logic to flop outputs,
                                macro outputs and ports
read by the other domain        its output reaches, through logic alone, the
                                data cone of a flop or an SRAM input pin
                                clocked in the other domain
==============================  ==============================================

A flop is listed for P when its data cone contains a net asserted
asynchronously by P and P does not clear it. A flop of P's home domain with
no asynchronous clear or set is listed only where the other domain reads
it, since a clear that reaches its data cone between edges can then split
an event from its payload or put a glitch into the other domain. Elsewhere
in the home domain the reset leaves such a data register as it is, and the
four-state check (``scripts/reset_x_check.py``) covers it. A flop that samples a reset port itself at its data input, as a
synchronizer of the port's level does, is not listed either, since the port
is not a net asserted by P. The script counts such flops for each port.

Operators other than bitwise logic, multiplexers and adders take every input
bit for every output bit, so a listed register can be wider than its logic
needs, and none is missed. Each SRAM input pin belongs to the clock pin
with the longest shared name prefix, and pins of a tied clock (the BIST
port) are left out. Only flops are listed, so an SRAM input of the home
domain that samples such a net is not checked.

The check runs on one or more design descriptions. B1's sources must be
built first.

.. code-block:: text

   make b1_rtl
   scripts/reset_sampling.py --design design.json design_b1.json design_c0.json design_d0.json

For each listed register it prints the reset port, the register with its
listed bits, its domain, the ports that clear it, the other domain where it
is read and one sampled net that causes the listing, and then the count of each port for each revision. The
wrapper, the Yosys log, the netlist and the listing of each revision are
written to ``build/reset_sampling/<description>/``. The exit code is 0 when
nothing is listed and 1 when a register is listed. It is 2 when a revision
cannot be traced: a missing file, a Yosys error, a cell type that the
script does not know, an undriven net or a combinational loop in a cone, or
a clock that does not trace back to a clock port.

The bad input is the RTL of every revision as it stands, on which the check
lists 47 to 51 registers (Run Record: Reset Sampling). A synthetic block
with both synchronizers, a home-domain data register without reset, a
synchronizer of the other reset's level and a crossing that both resets
clear passes, and fails with exactly one register listed when the first
stage of its crossing is cleared by the ``axil_clk`` reset alone.
