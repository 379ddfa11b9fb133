.. ============================================================================
.. integration.rst        Cloudberry-SRE chip integration notes
.. ============================================================================

=================================
Cloudberry-SRE Integration Notes
=================================

1 Design
========

Cloudberry-SRE is delivered as a flat hard block in IHP SG13G2. It takes
tiles on a 32-bit AXI4-Stream input at the west edge and returns them scaled,
rotated and re-encoded on a 32-bit AXI4-Stream output at the east edge.
Tables and settings load through AXI4-Lite at the north edge, which also
carries the interrupt. Clocks, resets and scan enter at the south edge. The
block's behaviour is given in the Cloudberry-SRE Specification, and its
ports and registers in the Cloudberry-SRE Interface.

2 Pins
======

Every stream and AXI4-Lite port is registered at the block edge. The pin
groups and the delay that the chip may use outside the block in the
functional mode are given in the following table.

=================  ==============================  =================  ==============================================
Group              Ports                           Edge               Budget outside the block
=================  ==============================  =================  ==============================================
input stream       ``s_axis_*``                    west               3.8 ns input delay, 3.8 ns output delay on
                                                                      ``s_axis_tready``
output stream      ``m_axis_*``                    east               4.2 ns output delay, 4.2 ns input delay on
                                                                      ``m_axis_tready``
AXI4-Lite          ``s_axil_*``, ``irq``           north              7.5 ns in and out
clocks, resets     ``clk``, ``axil_clk``,          south, west end    resets asynchronous
                   ``rst_n``, ``axil_rst_n``
scan and test      ``scan_en``, ``test_mode``,     south              16 ns in and out of the 40 ns scan period
                   ``scan_in``, ``scan_out``
=================  ==============================  =================  ==============================================

The budgets are the specification's port budgets. Each counts from the
clock edge at the block's registers (the mean clock arrival of the
registers), so the chip's registers on these paths must be clocked with the
block's insertion delay (section 3). Every input is assumed to be driven by
``sg13g2_buf_4`` and every output to be loaded with 20 fF.

The stream pins are on Metal3 at the west and east edges, and every other
signal pin is on Metal2 at the north and south edges. Each pin is 0.2 um
wide and reaches 0.72 um into the block. Signals route on Metal1 to Metal5
inside the block.

3 Clocks
========

Both clocks come from the chip's clock generator at the southwest corner,
next to the block's clock pins. ``axil_clk`` is ``clk`` divided by two, and
its rising edges must coincide with every other rising edge of ``clk`` at
the block's pins. The chip therefore delivers both with matched insertion
delay. The block times the two domains as synchronous clocks with no
synchronizer between them, so any offset between the two arrivals at the
pins falls directly on the paths between the domains and must be covered by
chip-level timing.

The clocks are given in the following table.

============  ====================  =====================  ==========================================
Clock         Functional            Scan shift             Loads in the block
============  ====================  =====================  ==========================================
``clk``       8.333 ns (120 MHz)    40 ns (25 MHz)         engine, ten SRAM macros, stream ports
``axil_clk``  16.666 ns (60 MHz)    40 ns (25 MHz)         register file, AXI4-Lite port, ``irq``
============  ====================  =====================  ==========================================

Both clock pins are on Metal2 at the west end of the south edge
(``axil_clk`` at x = 66.24 um, ``clk`` at x = 68.16 um), next to the reset
pins. Inside the block both trees start there. Insertion delay is at most
3.0 ns and skew at most 0.6 ns across both trees, macro clock pins included.

The chip must allow for the insertion delay that the final clock check of
the release run measures. That check counts from the input of the
``sg13g2_buf_4`` that the SDC places at each clock pin, on the sign-off
run's extraction. The figures of run f10 are given in the following
table.

=======  ================  =========
Corner   Insertion delay   Skew
=======  ================  =========
slow     2.745 ns          0.537 ns
fast     1.193 ns          0.238 ns
=======  ================  =========

The Liberty views carry the insertion delay of their own
database as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``, counted from the pin itself with no driving cell.

4 Power
=======

The block's supply pins are its TopMetal1 straps of both rails. Below them
the grid uses Metal5 straps over the rows and macros and Metal1 rails. The
block draws nothing on TopMetal2, which belongs to the chip. The chip feeds
the block at the crossings of its own TopMetal2 straps with the block's
TopMetal1 straps.

The supply straps are given in the following table, in the block's
coordinates. The LEF view draws them as the pins ``VDD`` and ``VSS``.

====  =========  ==========  =========  ================  =============  =======
Rail  Layer      Direction   Width      First center (x)  Pitch          Count
====  =========  ==========  =========  ================  =============  =======
VDD   TopMetal1  vertical    2.2 um     61.0 um           75.6 um        34
VSS   TopMetal1  vertical    2.2 um     23.2 um           75.6 um        34
====  =========  ==========  =========  ================  =============  =======

Every strap spans the core height, from y = 11.12 um to 1606.72 um, and some
VSS straps reach 0.41 um further. The feed-point rules are given in the
following table.

=============================  ================================================================
Rule                           Value
=============================  ================================================================
block supply pins              TopMetal1 straps of both rails, as drawn in the LEF view
chip straps over the block     TopMetal2, horizontal, of both rails, crossing every TopMetal1
                               strap of the block, at most 100 um apart for each rail (VDD
                               at 50 um plus multiples of 100 um from the die's lower edge,
                               VSS at multiples of 100 um in the block's own IR figure)
feed point                     TopVia2 at each crossing of a chip strap and a block strap of
                               the same rail
block static drop              at most 3% per rail, 36 mV of 1.2 V at the typical corner,
                               from the feed points to the cells
chip static drop               adds to the block's drop, and the sum is held to the chip's
                               supply budget
=============================  ================================================================

The block's grid is sized for feeds at every crossing, so no TopMetal1
strap may be left uncrossed.

5 Streams
=========

Each input packet carries one tile, starting with a header word (0xFF in
``tdata[7:0]``, 0xD0 plus the plane in ``tdata[15:8]``). Each output packet
carries one tile in the same order, with the output width and height in
blocks in ``tdata[23:16]`` and ``tdata[31:24]`` of its header. A tile dropped
on a decode error gives no output packet and sets ``ERROR.DECODE``. Both
streams follow AXI4-Stream backpressure. At scale 1 with ``m_axis_tready``
high, one output block leaves every 64 ``clk`` cycles for input blocks of up
to 32 coded symbols.

A packet cut by a clk-domain reset ends without ``tlast``. The receiver must
take every word whose first byte is 0xFF and whose second byte is 0xD0 to
0xD3 as the start of a new packet, and discard the packet that it was
receiving when such a word arrives before ``tlast``. Byte stuffing keeps
such a word out of entropy-coded data. On the input side, the block discards
words up to the next header after a reset, so the source may resume at any
packet boundary. Every tile in flight at the reset is lost and must be sent
again.

6 Resets
========

``rst_n`` and ``axil_rst_n`` are active low. Each clears the logic of its
own domain asynchronously and releases it through a two-stage synchronizer
inside the block. The other domain and the crossings between the domains
see each reset through a second two-stage synchronizer on ``clk``, whose
level is held in an ``axil_clk`` flop and changes at the third to fifth
``clk`` edge after the port.
Each reset must stay asserted for at least 4 ``clk`` cycles (2 ``axil_clk``
cycles) with both clocks running, and both are asserted at power-up. After
a release every port accepts transfers again within 8 ``clk`` cycles.

The effect of each reset alone is given in the following table.

==============  ==========================================  ==========================================
Reset           Clears                                      While asserted
==============  ==========================================  ==========================================
``rst_n``       the engine from stream input to output      ``s_axis_tready`` and ``m_axis_tvalid``
                band, with every tile in flight and its     low, ``STATUS.CORE_RESET`` reads 1, and
                snapshot                                    every access that needs a grant is
                                                            answered SLVERR
``axil_rst_n``  settings, ``ERROR``, ``IRQ_MASK`` and the   AXI4-Lite ready and valid outputs low,
                AXI4-Lite handshakes                        ``irq`` low, headers wait at the input,
                                                            and a tile already accepted completes
==============  ==========================================  ==========================================

Neither reset clears the tables or the limit registers. After ``axil_rst_n``
the settings read 0 (scale 1, rotation 0, quantization set 0 for every
plane) and must be written again.

7 Tables and Settings
=====================

Tables, limit registers and settings are written only while the engine is
idle (``STATUS.BUSY`` at 0). Any other access that needs a grant completes
with SLVERR, changes nothing and sets ``ERROR.REFUSED``. Table reads follow
the same rule. A header that meets a grant at one ``clk`` edge wins, so the
input stream is held off while loading. Every write uses a ``WSTRB`` of
4'b1111. The SRAM tables hold unknown contents at power-up.

The host loads the block in the following order:

1. Release both resets and wait until ``STATUS.CORE_RESET`` reads 0.
2. With the input stream held off, write the limit registers, DT0, DT1, EC
   and QT, in any order.
3. Write ``PLANE0`` to ``PLANE3`` and ``SCALE_ROT``.
4. Check that every response was OKAY, then start the input stream.

To change settings between tiles, the source stops at a packet boundary,
and the host waits until ``STATUS.BUSY`` reads 0 before writing. A tile is
in flight until the last word of its output packet is taken, so the output
stream must keep draining. Each tile uses the settings that were in place
when its header was accepted.

8 Interrupt
===========

``irq`` is an active-high level on ``axil_clk``, high while any bit of
``ERROR`` is 1 together with its bit in ``IRQ_MASK``. Writing 1 to an
``ERROR`` bit clears it. ``IRQ_MASK`` is 0 after ``axil_rst_n``. The error
bits are given in the following table.

=====  ==============  ==============================================================
Bit    Name            Set when
=====  ==============  ==============================================================
0      ``DECODE``      a tile is dropped on a decode error, with no output packet
1      ``REFUSED``     an access that needs a grant is refused or cut (Interface,
                       section 3), but not for a ``WSTRB`` error
2      ``ENCODE``      a symbol has no code in EC, so its packet is framed but corrupt
8      ``SATURATE``    a resizer pass output is clipped (revision B1 only)
=====  ==============  ==============================================================

9 Scan
======

All flip-flops are scan flip-flops in eight chains, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain ``n``. Chain 0 holds the ``axil_clk``
domain, and chains 1 to 7 hold the ``clk`` domain. The chain contents and
lengths are those of the hand-off netlist. The mode pins are given in the
following table.

=============  ====================  ==========================================
Signal         Functional            Scan shift
=============  ====================  ==========================================
``clk``        120 MHz               25 MHz scan clock
``axil_clk``   60 MHz                the same 25 MHz scan clock
``scan_en``    0                     1
``test_mode``  0                     1
=============  ====================  ==========================================

``test_mode`` bypasses the reset synchronizers, so in test both reset ports
act directly on the flops and must be driven from the tester.

10 Revision B1
==============

Revision B1 changes metal and vias only. It keeps the ports, pins, supply
straps and register addresses of B0. The differences are given in the
following table.

===============================  ================================  ============================================
Item                             B0                                B1
===============================  ================================  ============================================
requantization                   truncation toward zero            rounding to nearest, ties away from zero
``ERROR[8]`` (``SATURATE``)      reserved, reads 0                 sticky flag, set when a resizer pass output
                                                                   is clipped, cleared by ``axil_rst_n``
``IRQ_MASK[8]``                  reserved, reads 0                 enable of ``SATURATE``
===============================  ================================  ============================================

Output data of B1 differs from B0 wherever a requantized value rounds up,
so a chip-level reference must follow the revision. ``ID`` is the same in
both. Software tells them apart by writing 1 to ``IRQ_MASK[8]`` and reading
it back, which gives 0 in B0.

The two revisions share every mask below Metal1. ``make xor`` compares the
B1 GDS with the B0 GDS flat, on every layer and datatype below Metal1 that
either file holds, by number, so a layer unknown to the kit counts as well.
It fails on any difference there and lists the differences from Metal1 to
TopMetal2 for information. The result on the databases of run f10 is in
runs/b1.rst.

11 Hand-off Views
=================

``make views`` builds the views of B0 and B1 from their final databases
into ``build/views/b0`` and ``build/views/b1``, and none is kept in the
repository. The database folders are set by ``B0_DIR`` and ``B1_DIR``. Each
corner's Liberty and SPEF are written in an OpenROAD session that has only
that corner loaded, because with both corners loaded the fast view takes the
slow corner's clock-to-output. The views are given in the following table,
for each revision.

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
``sre.gds``            the final layout, a copy of the database's GDS
``sre.lef``            abstract from ``write_abstract_lef``, with outline, signal
                       pins, the TopMetal1 supply pins and obstructions on Metal1
                       to TopMetal1
``sre_slow.lib``       timing model at the slow corner (1.08 V, 125 C)
``sre_fast.lib``       timing model at the fast corner (1.32 V, -40 C, SRAMs at
                       -55 C)
``sre.v``              gate-level Verilog with scan chains and spare cells, no
                       supply pins and no filler cells
``sre.pg.v``           the same netlist with supply pins
``sre_slow.spef``      parasitics extracted from the routed block, read for the
                       slow model
``sre_fast.spef``      parasitics extracted from the routed block, read for the
                       fast model
``sre_func.sdc``       constraints of the functional mode, standing alone
``sre_shift.sdc``      constraints of the scan shift mode, standing alone
``sre_*_slack.tsv``    worst slack of the block's own constraints in each mode,
                       read by ``make views-check``
=====================  ==============================================================

The timing models are written by ``write_timing_model`` in the functional
mode, with propagated clocks and the SPEF of their corner. The SDC's
driving cells are left out of them, so the chip's own drivers are timed at
the top. The kit's extraction rules hold one model, so both SPEF files come
from the same extraction, with the capacitance unit scaled by 1.12 for the
slow corner and 0.88 for the fast corner, as in sign-off.

The block's constraints place each port budget at the mean clock arrival of
its registers through the sign-off command's clock-arrival procedure, which
a chip-level timer does not have. ``flow/views_sdc.tcl`` therefore writes a
copy of each mode's constraints that stands alone. It reads the final
database with both corners' SPEF and the block's constraints, and turns the
procedure's result on that database into plain SDC. The line that sources
the procedure becomes ``set_propagated_clock [all_clocks]``, and each clock's
port delays take a ``-reference_pin`` at the register that the procedure
chose, the one nearest the mean arrival at both corners. Clocks,
uncertainty, derates, case analysis, drive, load, the other port delays and
the exceptions are copied unchanged. The following lines are from B0's
functional SDC of run f10.

.. code-block:: tcl

   set clk_reference [get_pins {u_transform.u_rotator.g_slot[1].u_store.g_row[0].row_q[93]$_DFF_P_/CLK}]

   set_input_delay  -clock clk -reference_pin $clk_reference -max 3.8 $stream_inputs
   set_input_delay  -clock clk -reference_pin $clk_reference -min 0.0 $stream_inputs

The generator stops if the copy still holds a ``source``, an absolute path
or a procedure call. ``make views-check`` then loads each SDC in plain
OpenSTA with only ``sre.v``, the kit's cell and SRAM Liberty of one corner
and that corner's SPEF. It fails on an endpoint without a check, on a port
without a port delay other than the two resets (whose paths have a maximum
delay instead), and on any difference from the block's own constraints in
the worst slack or the number of endpoints, for every clock and check, over
the port paths and over all paths.

Sign-off times each corner in a session of its own, where the procedure
picks the register nearest that corner's mean. Its port slack can therefore
differ from that of the hand-off SDC by a few picoseconds (up to 3 ps in
run f10).

12 Revision C0
==============

Revision C0 is a base-layer stepping with the function of B1. Its ports,
register map, clocks, modes and port budgets are those of B1, and its
outputs equal B1's cycle for cycle, so a chip-level reference of B1 serves.
Its outline is smaller, so its pins, straps and feed points move. Its
hand-off views are built by ``make views-c0`` into ``build/views/c0`` and
checked by ``make views-check-c0``, as section 11 describes.

The C0 die is 2532.96 x 1595.16 um. Its supply straps are given in the
following table, in the block's coordinates.

====  =========  ==========  =========  ================  =============  =======
Rail  Layer      Direction   Width      First center (x)  Pitch          Count
====  =========  ==========  =========  ================  =============  =======
VDD   TopMetal1  vertical    2.2 um     61.0 um           75.6 um        33
VSS   TopMetal1  vertical    2.2 um     23.2 um           75.6 um        34
====  =========  ==========  =========  ================  =============  =======

Every strap spans the core height, from y = 11.12 um to 1584.04 um, and some
VSS straps reach 0.41 um further. The feed-point rules of section 4 apply
unchanged. The chip's straps at the same pitch cross the C0 outline at 528 VDD and
510 VSS feed points, which ``signoff/sre_c0_feeds.toml`` lists and the C0
IR-drop check uses. ``scripts/feed_points.py`` writes that file from the C0 grid
(``make c0-feeds``).

13 Revision D0
==============

Revision D0 is the 125 MHz grade with the function of C0, so its ports,
register map, modes and outputs are those of C0 and B1, cycle for cycle.
``clk`` runs at 8.0 ns and ``axil_clk``, still ``clk`` divided by two, at
16.0 ns. The port delays of section 5 keep their values in nanoseconds, and
the scan shift mode is unchanged. Its hand-off views are built by ``make
views-d0`` into ``build/views/d0`` and checked by ``make views-check-d0``,
with the D0 functional constraints.

The D0 die is 2538.72 x 1598.94 um, from 53% starting utilization of the
D0 netlist (417 rows). Its supply straps are given in the following table,
in the block's coordinates.

====  =========  ==========  =========  ================  =============  =======
Rail  Layer      Direction   Width      First center (x)  Pitch          Count
====  =========  ==========  =========  ================  =============  =======
VDD   TopMetal1  vertical    2.2 um     61.0 um           75.6 um        33
VSS   TopMetal1  vertical    2.2 um     23.2 um           75.6 um        34
====  =========  ==========  =========  ================  =============  =======

The straps span the core height, from y = 11.12 um to 1588.23 um (VSS from
10.71 um to 1587.82 um). The chip's straps at the same pitch cross the D0
outline at the same 528 VDD and 510 VSS feed points as C0's, which
``signoff/sre_d0_feeds.toml`` lists (``make d0-feeds``).
