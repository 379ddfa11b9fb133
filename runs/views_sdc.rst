.. ============================================================================
.. views_sdc.rst        Hand-off SDC timed from the views alone
.. ============================================================================

==================================
Run Record: Stand-alone View SDC
==================================

Until commit a51975d the SDC files of the hand-off views were copies of
``constraints/``. They source the sign-off command's clock-arrival
procedure from its install folder, so a chip-level timer could not read
them. ``flow/views_sdc.tcl`` now writes, for each revision and mode, a copy
in which the procedure's result on the final database is plain SDC
(integration notes, section 11), and ``make views-check`` loads each copy in
plain OpenSTA (``sta``) with only the views of one corner: the kit's cell and
SRAM Liberty, ``sre.v`` and that corner's SPEF.

The figures below come from run f11, ``make signoff`` at commit 690384b on
the databases of the release rebuild (runs/closure.rst, f11). For both
revisions the procedure, with both corners loaded, chose the same reference
registers, given in the following table.

=========  ==================================================================
Clock      Reference pin
=========  ==================================================================
clk        ``u_transform.u_rotator.g_slot[1].u_store.g_row[0].row_q[93]$_DFF_P_/CLK``
axil_clk   ``u_axil_reset.stage1$_DFF_PN0_/CLK``
=========  ==================================================================

Results
=======

All eight checks (two revisions, two modes, two corners) ended ``VIEWS SDC
PASS``. In each, every worst slack and endpoint count of the stand-alone
SDC equals that of the block's own constraints to the femtosecond, over the
paths from inputs, the paths to outputs and all paths, for each clock and
for setup and hold. OpenSTA's ``check_setup`` finds no endpoint without a
check and no register without a clock. Only ``rst_n`` and ``axil_rst_n``
have no input delay, in the functional mode, as in the block's own
constraints, where their paths have a maximum delay of 4.0 ns instead.
These lines are from B0 in the functional mode at the slow corner.

.. code-block:: text

   unchecked axil_rst_n: Warning: There are 2 input ports missing set_input_delay. ok
   unchecked rst_n: Warning: There are 2 input ports missing set_input_delay. ok
   corner check  paths   clock              own  stand-alone endpoints endpoints
   slow   hold   all     clk           0.147236     0.147236     22987     22987 ok
   slow   hold   input   clk           0.672753     0.672753        58        58 ok
   slow   hold   output  clk           0.313725     0.313725        46        46 ok
   slow   setup  all     clk           0.040851     0.040851     22991     22991 ok
   slow   setup  input   axil_clk      5.797928     5.797928        70        70 ok
   slow   setup  input   clk           0.977916     0.977916        58        58 ok
   slow   setup  output  axil_clk      6.736976     6.736976        43        43 ok
   slow   setup  output  clk           2.082563     2.082563        46        46 ok
   VIEWS SDC PASS func slow

The worst port slack of each revision, mode, clock and check is given in
the following table, in ns (paths from inputs, then paths to outputs).

========  =====  ========  ================  ================  ================  ================
Revision  Mode   Clock     Setup slow        Hold slow         Setup fast        Hold fast
========  =====  ========  ================  ================  ================  ================
B0        func   clk       0.978 / 2.083     0.673 / 0.314     2.808 / 3.306     0.214 / 0.084
B0        func   axil_clk  5.798 / 6.737     0.664 / 0.510     7.699 / 7.741     0.192 / 0.164
B0        shift  clk       19.801 / 21.750   0.446 / 0.314     22.206 / 22.973   0.121 / 0.084
B0        shift  axil_clk  19.767 / 22.071   0.616 / 0.510     22.207 / 23.075   0.192 / 0.164
B1        func   clk       0.978 / 2.083     0.673 / 0.314     2.808 / 3.306     0.214 / 0.084
B1        func   axil_clk  5.798 / 6.737     0.664 / 0.510     7.699 / 7.741     0.192 / 0.164
B1        shift  clk       19.801 / 21.750   0.446 / 0.314     22.206 / 22.973   0.121 / 0.084
B1        shift  axil_clk  19.767 / 22.071   0.616 / 0.510     22.207 / 23.075   0.192 / 0.164
========  =====  ========  ================  ================  ================  ================

Seen to Fail
============

The check was run on two bad copies of B0's functional SDC at the slow
corner. With the ``-max 4.2`` output delay of the band outputs left out, it
fails on the endpoint counts, since 38 of the 46 output ports lose their
setup check while keeping a hold check, which ``check_setup`` does not
report.

.. code-block:: text

   slow   setup  all     clk           0.040851     0.040851     22991     22953 FAIL
   slow   setup  output  clk           2.082563     2.082563        46         8 FAIL
   VIEWS SDC FAIL func slow: 2

With the ``source`` line of the block's constraints put back in place of
``set_propagated_clock``, it fails on the text and on every slack, since
the clocks then stay ideal in a session without the flow.

.. code-block:: text

   FAIL the SDC holds 'source'
   slow   setup  input   clk           0.977916     1.952143        58        58 FAIL
   VIEWS SDC FAIL func slow: 15

Limits
======

Sign-off times each corner in a session of its own, where the procedure
picks the register nearest that corner's mean (at the slow corner
``g_row[0].row_q[89]`` of the resizer's intermediate store for clk and
``s_axil_rdata[24]`` for axil_clk). The hand-off SDC uses one register for
both corners, so its port slack differs from that of the sign-off sessions.
On the f10 database the largest difference was 3.0 ps (axil_clk inputs,
5.801 against 5.798 ns at the slow corner), read in OpenROAD sessions with
one corner and the views' SPEF. The typical corner has no view and was not
checked.
