.. ============================================================================
.. interface.rst        Cloudberry-SRE ports, registers and access outcomes
.. ============================================================================

============================
Cloudberry-SRE Interface
============================

1 Ports
=======

Every stream and AXI4-Lite port is registered at the block edge, and each
ready is backed by a skid buffer. The ports are given in the following table.

=====================  ====  =====  ==========  =========================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  =========================================
``clk``                in    1                  core clock, 120 MHz
``axil_clk``           in    1                  ``clk`` divided by two, synchronous
``rst_n``              in    1      async       clk-domain reset, active low
``axil_rst_n``         in    1      async       register-file reset, active low
``s_axis_tdata``       in    32     ``clk``     input stream data
``s_axis_tkeep``       in    4      ``clk``     input byte enables
``s_axis_tlast``       in    1      ``clk``     last word of an input packet
``s_axis_tvalid``      in    1      ``clk``     input valid
``s_axis_tready``      out   1      ``clk``     input ready
``m_axis_tdata``       out   32     ``clk``     output stream data
``m_axis_tkeep``       out   4      ``clk``     output byte enables
``m_axis_tlast``       out   1      ``clk``     last word of an output packet
``m_axis_tvalid``      out   1      ``clk``     output valid
``m_axis_tready``      in    1      ``clk``     output ready
``s_axil_awaddr``      in    16     axil_clk    write address (byte)
``s_axil_awvalid``     in    1      axil_clk    write address valid
``s_axil_awready``     out   1      axil_clk    write address ready
``s_axil_wdata``       in    32     axil_clk    write data
``s_axil_wstrb``       in    4      axil_clk    write strobes
``s_axil_wvalid``      in    1      axil_clk    write data valid
``s_axil_wready``      out   1      axil_clk    write data ready
``s_axil_bresp``       out   2      axil_clk    write response (OKAY 0, SLVERR 2)
``s_axil_bvalid``      out   1      axil_clk    write response valid
``s_axil_bready``      in    1      axil_clk    write response ready
``s_axil_araddr``      in    16     axil_clk    read address (byte)
``s_axil_arvalid``     in    1      axil_clk    read address valid
``s_axil_arready``     out   1      axil_clk    read address ready
``s_axil_rdata``       out   32     axil_clk    read data
``s_axil_rresp``       out   2      axil_clk    read response (OKAY 0, SLVERR 2)
``s_axil_rvalid``      out   1      axil_clk    read data valid
``s_axil_rready``      in    1      axil_clk    read data ready
``irq``                out   1      axil_clk    interrupt, active high
``scan_en``            in    1      scan        scan shift enable
``test_mode``          in    1      scan        test mode, bypasses reset synchronizers
``scan_in``            in    8      scan        scan chain inputs
``scan_out``           out   8      scan        scan chain outputs
=====================  ====  =====  ==========  =========================================

The AXI4-Lite port serves one transaction at a time. A write is taken when
both its address and its data have arrived. When a write and a read are both
waiting, the write is served first. Addresses are word aligned, and the two
low address bits are ignored.

2 Register Map
==============

The registers and table windows are given in the following table. Access
"grant" means that the access needs a grant from the clk domain (section 3).

================  ==========================  ======  ===============================================
Address           Name                        Access  Contents
================  ==========================  ======  ===============================================
0x0000            ``ID``                      RO      0x5352_4530
0x0004            ``STATUS``                  RO      [0] ``BUSY``, a tile in flight; [1] ``CORE_RESET``,
                                                      the clk domain in reset
0x0008            ``ERROR``                   W1C     [0] ``DECODE``, [1] ``REFUSED``, [2] ``ENCODE``,
                                                      [8] ``SATURATE`` in B1 (reserved in B0, reads 0)
0x000C            ``IRQ_MASK``                RW      enables, same bits as ``ERROR``; [8] in B1
                                                      (reserved in B0, reads 0, writes ignored)
0x0010            ``SCALE_ROT``               RW      [1:0] ``HSCALE``, [3:2] ``VSCALE``
                                              grant   (0: 1, 1: 1/2, 2: 2, 3: taken as 1);
                                                      [5:4] ``ROTATE`` (0, 90, 180, 270 clockwise)
0x0020 + 4p       ``PLANE0`` to ``PLANE3``    RW      [1:0] ``QIN``, [5:4] ``QOUT``
                                              grant
0x0040 + 4(L-9)   ``AC_LIMIT9`` to ``16``     table   [15:0] ``LIMIT_L``, [23:16] ``OFFSET_L``
0x0060 + 4(L-8)   ``DC_LIMIT8`` to ``16``     table   [15:0] ``LIMIT_L``, [23:16] ``OFFSET_L``
0x1000 + 4a       DT0 entry ``a`` (0-511)     table   [15:0] entry
0x1800 + 4a       DT1 entry ``a`` (0-511)     table   [15:0] entry
0x2000 + 8e       EC entry ``e``, low half    table   bits [31:0] of the entry
0x2004 + 8e       EC entry ``e``, high half   table   bits [63:32] of the entry
0x2800 + 4a       QT word ``a`` (0-255)       table   [31:0] word
================  ==========================  ======  ===============================================

Unused bits read 0 and are ignored on write. ``OFFSET`` of ``AC_LIMIT9`` and
``DC_LIMIT8`` is unused. ``irq`` is high while any bit of
``ERROR & IRQ_MASK`` is 1. After ``axil_rst_n`` every register reads 0
except ``ID`` and ``STATUS``. Table contents and limit registers are not
reset.

The bits that differ between the revisions are given in the following table.

=========================  =====================  ==================================================
Bit                        B0                     B1
=========================  =====================  ==================================================
``ERROR[8]`` ``SATURATE``  reserved, reads 0      set while ``resize_saturated`` is high at an
                                                  ``axil_clk`` edge, write 1 to clear, a set wins
                                                  over a clear at the same edge
``IRQ_MASK[8]``            reads 0, writes        enable of ``SATURATE``, read and write
                           ignored
=========================  =====================  ==================================================

In B1 both bits are 0 after ``axil_rst_n`` and are kept through ``rst_n``.
``irq`` follows ``ERROR[8] & IRQ_MASK[8]`` one ``axil_clk`` cycle later than
it follows bits 0 to 2. Software tells B1 from B0 by writing 1 to
``IRQ_MASK[8]`` and reading it back.

3 Access Outcomes
=================

The outcome of every access is given in the following table, in order of
precedence.

===========================================================  ==========================================
Case                                                          Outcome
===========================================================  ==========================================
``WSTRB`` other than 4'b1111                                  SLVERR, nothing changes
address outside the map                                       OKAY, read data 0, write ignored
write to ``ID`` or ``STATUS``                                 OKAY, ignored
access that needs a grant while the clk domain is in reset   SLVERR, nothing changes, ``REFUSED`` set
access that needs a grant while a tile is in flight           SLVERR, nothing changes, ``REFUSED`` set
access whose grant edge accepts a header                      SLVERR, nothing changes, ``REFUSED`` set
granted access cut by ``rst_n`` before it completes           SLVERR, ``REFUSED`` set; a settings write
                                                              changes nothing, and a table write may
                                                              or may not have landed
access cut by ``axil_rst_n``                                  no response; a table write may or may
                                                              not have landed
granted access                                                OKAY, write performed or data returned
any other register access                                     OKAY
===========================================================  ==========================================

A header and a grant that meet at one clk edge are resolved for the header.
A header that arrives while a granted access is pending waits 6 clk cycles
from the grant, then is accepted, so the tile sees the new value.

A write of 1 to an ``ERROR`` bit at the edge at which the same error is
raised leaves the bit at 1. Back-to-back writes at the full AXI4-Lite rate
are each performed, since every event toward the clk domain is a toggle.

A read of ``SCALE_ROT`` or ``PLANEp`` needs no grant and returns the
register. A table read returns the SRAM word or the limit register.

An access that the clk domain answered before ``rst_n`` was asserted keeps
its outcome, and a settings write answered OKAY then takes effect. Its
response reaches the ports at the latest at the second ``clk`` edge after
the assertion. Every other access that is open at the assertion is answered
SLVERR with ``REFUSED`` set.

During ``axil_rst_n`` every AXI4-Lite ready and valid output is low. While
the clk domain is in reset (from the assertion of ``rst_n`` to the end of its
synchronizer) the stream ports are not ready and not valid.
``STATUS.CORE_RESET`` reads the register file's level of ``rst_n``, which
rises at the third to fifth ``clk`` edge after the assertion and falls at
the third to fifth ``clk`` edge after the release (Cloudberry-SRE Specification, section
10.2).
