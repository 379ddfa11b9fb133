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

5 Flops Read by the Other Domain
===============================

The rule of section 4 passed a flop of a reset's own domain that has no
clear pin, since that reset leaves a data register as it is. A crossing
flop is such a flop, and where its data cone holds a net that its own reset
clears between edges, an assertion near an edge can give the toggle and its
payload different values, or a glitch, which the other domain then acts on.
The rule now also lists a flop of the reset's own domain without a clear
whose output the other domain reads through logic alone, in the data cone
of one of its flops or at an SRAM input clocked there (Own Checks, Reset
Sampling Check). The check was run with the script of commit dc7d9ec on the
RTL of commit b817c8d, before the crossing mend, and again on that of commit
eaec08b, after ``make b1_rtl`` each time, with the command of section 1.
It failed on the earlier RTL in 26 s and passed on the later one in 26 s.

========  ===============  ===============  ===============  ===============
Revision  Flop bits        Listed before,   Listed before,   Listed after
          after (clk,      ``rst_n``        ``axil_rst_n``   (both ports)
          axil_clk)
========  ===============  ===============  ===============  ===============
B0        10062, 203       5 (5 bits)       6 (78 bits)      0
B1        10062, 205       6 (6 bits)       6 (78 bits)      0
C0        10070, 205       6 (6 bits)       6 (78 bits)      0
D0        10223, 205       6 (6 bits)       6 (78 bits)      0
========  ===============  ===============  ===============  ===============

The listing of C0 before the mend was the following. B0 lacks only the
saturation flag, which its register file does not read, and names the W
word ``u_regfile.w_data`` where C0 keeps it behind a clock gate.

.. code-block:: text

   reset       flop                                  bits  domain    cleared by  read by   sampled net
   rst_n       u_ctrl.answer_granted                 1     clk       none        axil_clk  u_front.u_stream_in.header_valid
   rst_n       u_ctrl.answer_toggle                  1     clk       none        axil_clk  u_front.u_stream_in.header_valid
   rst_n       u_ctrl.engine_busy                    1     clk       none        axil_clk  u_ctrl.tiles_in_flight[0]
   rst_n       u_ctrl.u_decode_error.toggle          1     clk       none        axil_clk  u_front.u_stream_in.decode_error
   rst_n       u_ctrl.u_encode_error.toggle          1     clk       none        axil_clk  u_back.u_huff_enc.encode_error
   rst_n       u_transform.u_resizer.saturated_q[0]  1     clk       none        axil_clk  u_transform.u_resizer.write_clipped
   axil_rst_n  u_regfile.plane_settings[23:0]        24    axil_clk  none        clk       u_regfile.waiting
   axil_rst_n  u_regfile.request_address[15:2]       14    axil_clk  none        clk       u_regfile.waiting
   axil_rst_n  u_regfile.request_toggle              1     axil_clk  none        clk       u_regfile.waiting
   axil_rst_n  u_regfile.request_write               1     axil_clk  none        clk       u_regfile.waiting
   axil_rst_n  u_regfile.scale_rotate[5:0]           6     axil_clk  none        clk       u_regfile.waiting
   axil_rst_n  u_regfile.u_write_data.value[32:1]    32    axil_clk  none        clk       u_regfile.s_axil_wready (through the enable of clock gate u_regfile.u_write_data.u_gate.u_cell)

The mend (commit dc7d9ec) takes each event into a flop without a clear at
one edge and sends it at the next. The payload (``request_write``,
``request_address``, a new copy of the W word in ``request_data``, and
``answer_granted``) loads from flops there, and the toggle flips only while
the sending domain's reset port is high. The error toggles take their pulse
into a flop first and are gated by the port alike. ``STATUS.BUSY`` follows
the engine's busy flag one edge later, gated by the port, the settings write
is taken into ``settings_due`` before the settings load, and the saturation
flag takes ``write_clipped`` through ``clipped_taken``. The five flops that
now sample each reset port are these toggles and ``STATUS.BUSY`` for
``rst_n``, and the request toggle for ``axil_rst_n``, beside the first
stage of each level synchronizer. The reset ports reach them within their
4.0 ns bound, with 1.46 ns to spare on ``answer_toggle`` at D0's detailed
placement (run d17).

By reasoning, the grant in the clk domain can glitch in the same way when
``rst_n`` clears an accepted header between edges, and a table write pulse
could then meet an entry index loaded for an earlier access. The entry, its
kind and the table select now follow the request while no access runs, in
place of loading on the grant. The check does not list this case, since
those flops feed only memories of their own domain.

6 Not Checked
=============

The inputs of the SRAM macros in a reset's own domain are not checked,
since the rule lists only flops. Operators other than bitwise logic, multiplexers and adders take every
input bit for every output bit, so a listed register can show more bits than
its logic reaches. No row was confirmed in simulation, and none of the rows
was judged for whether its sampling can change a result, since the rule
lists every such flop.
