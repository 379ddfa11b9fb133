.. ============================================================================
.. first_synthesis.rst        Cell count at first synthesis and LANES choice
.. ============================================================================

=======================================
Run Record: First Synthesis and LANES
=======================================

The whole RTL was synthesized with ``flow/synth.tcl`` (Yosys with
``read_slang``, flat, mapped to the IHP SG13G2 slow library) for each
allowed value of ``LANES``. The counts below come from ``stat -liberty`` of
each netlist. Logic cells leave out buffers and tie cells, as the size check
of sign-off does.

The following table gives the counts. The runs were made with the
parallel-prefix adder mapping of the flow at commit ef024c0 (``LANES = 4``
is the committed netlist, the others are copies of the RTL with only the
parameter changed).

======  ========  ===========  ========  =======  ===============  ===================
LANES   Cells     Logic cells  Flops     Ties     Area (um2)       2 x 2 cycles/block
======  ========  ===========  ========  =======  ===============  ===================
3       54,307    42,262       9,073     9,372    902,362          88 (limit 85.3)
4       54,613    42,536       9,105     9,421    903,193          64 (limit 64)
5       58,794    45,373       9,261     9,554    958,075          64 (limit 64)
6       60,095    46,562       9,343     9,642    968,635          64 (limit 64)
======  ========  ===========  ========  =======  ===============  ===================

``LANES = 3`` comes nearest the planned 31,000 cells, but only by 274 logic
cells, and its 2 x 2 rate of ``8 ceil(32/3) = 88`` cycles misses the
specification's limit of ``max(64, 256/3)``. ``LANES = 4`` is therefore
kept. The lanes are a small part of the area. The design holds about 9,100
flip-flops (the two decoder bit buffers, the limit registers, three rotator
slots and the intermediate store of the resizer, the output queues), and every
flip-flop without a reset needs a tie-high cell on its reset pin, since the
library has no flip-flop without one.

The whole engine is about 37% above the planned 31,000 cells and stays
below the locked ceiling of 62,000. The core grows with it (section 11.1 of
the specification): the scan-replaced cell area of 1.016 mm2 with 303 spare
groups and the macros gives a core of 2488.32 x 1557.36 um at 52.9%, against
the 2260 x 1413 um of the first estimate.

Undriven Wires in the Requantizer
=================================

Every synthesis prints 75 warnings of the following form, all from the
first ``check`` pass of ``flow/synth.tcl``, which runs just after the
register arrays are mapped. The lines below are from the synthesis of run
f10 (flow at commit d286ef0).

.. code-block:: text

   Mapping memory \u_back.u_requant.wait_magnitude in module \sre:
     created 3 $dff cells and 0 static cells of width 12.
     read interface: 0 $dff and 18 $mux cells.
   Warning: Wire sre.$memory\u_back.u_requant.wait_magnitude$rdmux[0][1][0]$a$20728 [11] is used but has no driver.
   Found and reported 75 problems.

The wait stages keep ``wait_sign`` and ``wait_magnitude`` as arrays indexed
1 to 3. ``memory_map`` turns each array into three flop words with a 2-bit
address and gives every read a multiplexer over all four addresses. Address
0 holds no word, so input A of the first multiplexer level is a wire with no
driver, one per bit and read. ``wait_magnitude`` is read six times (stages 2
and 3 and the four partial products) and ``wait_sign`` three times, which
gives 6 x 12 + 3 x 1 = 75 wires.

Every read of these arrays uses a constant index, so the next ``opt`` passes
reduce each multiplexer to the word that it selects and remove the
undriven input with it. The later ``check`` passes of the same log report
``Found and reported 0 problems`` (after generic synthesis and after
mapping). The wires therefore change no logic. The sign-off ``equiv`` and
``rtl`` checks of f10, which compare the netlist with the RTL, both pass.
