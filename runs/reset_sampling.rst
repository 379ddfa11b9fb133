.. ============================================================================
.. reset_sampling.rst        Reset sampling check on the RTL of each revision
.. ============================================================================

================================
Run Record: Reset Sampling
================================

The reset sampling check lists every flop whose data cone holds a net that
a reset port asserts asynchronously while that port does not clear the
flop (Own Checks, Reset Sampling Check). It was run on the RTL of B0, B1, C0
and D0 at commit 3a2babb, with the script at commit a89794d, which changes
no RTL. B1's sources were built first with ``make b1_rtl``. The command was
as follows, and it ran for 25 s.

.. code-block:: text

   make b1_rtl
   scripts/reset_sampling.py --design design.json design_b1.json design_c0.json design_d0.json

Yosys elaborated every revision without a warning. No flop samples a reset
port itself in any revision, and the check failed on every revision
(``RESET_SAMPLING FAIL: 197 registers listed``, exit code 1). The counts are
given in the following table.

========  ===============  ================  ===============  ===============  =========
Revision  Flop bits        Flop bits         Listed for       Listed for       Registers
          (clk, axil_clk)  cleared (rst_n,   ``rst_n``        ``axil_rst_n``   listed
                           axil_rst_n)
========  ===============  ================  ===============  ===============  =========
B0        10036, 168       1014, 119         19 (99 bits)     28 (459 bits)    47
B1        10036, 170       1014, 121         21 (101 bits)    28 (459 bits)    49
C0        10044, 170       1015, 121         21 (101 bits)    29 (460 bits)    50
D0        10197, 170       1015, 121         21 (101 bits)    30 (484 bits)    51
========  ===============  ================  ===============  ===============  =========

1 Listing of B0
===============

Each row gives the reset port, the register and its listed bits, its
domain, the ports that clear it and one sampled net that causes the row.

.. code-block:: text

   reset       flop                                bits  domain    cleared by  sampled net
   rst_n       u_regfile.ar_full                   1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.aw_full                   1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.error_flags[2:0]          3     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.irq                       1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.irq_mask[2:0]             3     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.plane_settings[23:0]      24    axil_clk  axil_rst_n  u_ctrl.answer_granted
   rst_n       u_regfile.request_address[15:0]     16    axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.request_write             1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_arready            1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_awready            1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_bresp[1:0]         2     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_bvalid             1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_rdata[31:0]        32    axil_clk  none        u_ctrl.engine_busy
   rst_n       u_regfile.s_axil_rresp[1:0]         2     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_rvalid             1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.s_axil_wready             1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.scale_rotate[5:0]         6     axil_clk  axil_rst_n  u_ctrl.answer_granted
   rst_n       u_regfile.w_full                    1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   rst_n       u_regfile.waiting                   1     axil_clk  axil_rst_n  u_axil_core_reset.stage2
   axil_rst_n  u_ctrl.answer_data[31:0]            32    clk       none        u_ctrl.host_limit_index[0]
   axil_rst_n  u_ctrl.engine_busy                  1     clk       rst_n       u_core_axil_reset.stage2
   axil_rst_n  u_ctrl.next_snapshot.hscale[1:0]    2     clk       rst_n       u_regfile.scale_rotate[0]
   axil_rst_n  u_ctrl.next_snapshot.plane[1:0]     2     clk       rst_n       u_core_axil_reset.stage2
   axil_rst_n  u_ctrl.next_snapshot.qin[1:0]       2     clk       rst_n       u_regfile.plane_settings[0]
   axil_rst_n  u_ctrl.next_snapshot.qout[1:0]      2     clk       rst_n       u_regfile.plane_settings[0]
   axil_rst_n  u_ctrl.next_snapshot.rotate[1:0]    2     clk       rst_n       u_regfile.scale_rotate[4]
   axil_rst_n  u_ctrl.next_snapshot.vscale[1:0]    2     clk       rst_n       u_regfile.scale_rotate[2]
   axil_rst_n  u_ctrl.next_valid                   1     clk       rst_n       u_core_axil_reset.stage2
   axil_rst_n  u_ctrl.tiles_in_flight[3:0]         4     clk       rst_n       u_core_axil_reset.stage2
   axil_rst_n  u_front.u_huff_dec.limit[0][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[1][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[2][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[3][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[4][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[5][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[6][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[7][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[8][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[9][23:0]   24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[10][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[11][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[12][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[13][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[14][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[15][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_huff_dec.limit[16][23:0]  24    clk       none        u_ctrl.host_limit_write
   axil_rst_n  u_front.u_stream_in.header_valid    1     clk       rst_n       u_core_axil_reset.stage2

2 Other Revisions
=================

The rows that differ from B0 are given in the following table. Every other
row of B0 is listed in each revision as well.

========  ===============================================  ================================
Revision  Added                                            Left out
========  ===============================================  ================================
B1        for ``rst_n``, ``u_regfile.saturate_enable``     none
          and ``u_regfile.saturate_flag`` (axil_clk,
          cleared by ``axil_rst_n``, sampling
          ``u_axil_core_reset.stage2``)
C0        the B1 rows, for ``rst_n``                       ``u_regfile.s_axil_rdata[31:0]``
          ``u_regfile.u_read_data.value[31:0]``            and ``u_ctrl.answer_data[31:0]``
          (axil_clk, no clear, sampling
          ``u_ctrl.engine_busy``), and for ``axil_rst_n``
          ``u_ctrl.u_answer.value[31:0]`` and
          ``u_ec.read_q`` (clk, no clear)
D0        the C0 rows, and for ``axil_rst_n``              as in C0
          ``u_ctrl.u_limit_read.value[23:0]`` (clk,
          no clear)
========  ===============================================  ================================

In C0 and D0 the read data registers of the register file and of the
control unit are gated registers (``sre_gated_register``), which gives them
new names, and D0 adds one for the limit read data.
``u_ctrl.next_snapshot.plane[1:0]`` is listed there through the enable of
its clock gate ``u_ctrl.u_snapshot_gate``, and the limit registers through
``u_ctrl.host_limit_index`` in place of ``u_ctrl.host_limit_write``.

3 Cause
=======

The rows fall into three groups, read from the RTL. In the register file
(``axil_clk``, cleared by ``axil_rst_n`` alone) the handshake, request,
error and interrupt registers take ``core_in_reset``, the inverted output of the
``rst_n`` synchronizer in the ``axil_clk`` domain
(``u_axil_core_reset.stage2``). That output is cleared as soon as
``rst_n`` is asserted, at any point of the ``axil_clk`` cycle. ``scale_rotate`` and
``plane_settings`` also take ``answer_granted`` from the control unit, which
both resets clear, and the read data register takes ``engine_busy``, which
``rst_n`` clears.

In the ``clk`` domain ``header_valid``, ``next_valid``, ``next_snapshot``,
``tiles_in_flight`` and ``engine_busy`` are cleared by ``rst_n`` alone and
take ``regfile_in_reset`` through the header acceptance, the inverted output
of the ``axil_rst_n`` synchronizer in the ``clk`` domain
(``u_core_axil_reset.stage2``). ``next_snapshot`` also takes the settings
of the register file, which ``axil_rst_n`` clears.

Registers without a reset in the ``clk`` domain (the table read data, the
limit registers, C0's ``u_ec.read_q``) load under the table access state of
the control unit, which both resets clear, so ``axil_rst_n`` can change
their enable or data at any point of the cycle.

4 Mended RTL
============

The check was run again on the RTL of commit 4cab528, which carries the
reset levels held in an ``axil_clk`` flop and the control unit that sends no
answer during ``rst_n`` (runs/mends.rst), after ``make b1_rtl``, with the
same command. It passed on every revision in 20 s
(``RESET_SAMPLING PASS``), as given in the following table. The one flop
of each level synchronizer's first stage samples its port and is not listed
by the rule.

========  ===============  ================  ===============  ===============  =========
Revision  Flop bits        Flop bits         Listed for       Listed for       Registers
          (clk, axil_clk)  cleared (rst_n,   ``rst_n``        ``axil_rst_n``   listed
                           axil_rst_n)
========  ===============  ================  ===============  ===============  =========
B0        10046, 168       969, 22           0                0                0
B1        10046, 170       969, 24           0                0                0
C0        10054, 170       970, 24           0                0                0
D0        10207, 170       970, 24           0                0                0
========  ===============  ================  ===============  ===============  =========

5 Not Checked
=============

The inputs of the SRAM macros are not checked, since the rule lists only
flops. Operators other than bitwise logic, multiplexers and adders take every
input bit for every output bit, so a listed register can show more bits than
its logic reaches. No row was confirmed in simulation, and none of the rows
was judged for whether its sampling can change a result, since the rule
lists every such flop.
