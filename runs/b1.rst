.. ============================================================================
.. b1.rst        Revision B1 built from the f03 database
.. ============================================================================

===================================
Run Record: Revision B1 (f03-b1)
===================================

Revision B1 was built by ``make b1`` from the final database of run f03
(flow commit babf6fa). The stage ``flow/b1_eco.tcl`` takes the spare cells
by query, reconnects them, reroutes only the touched nets and writes the B1
database and GDS. Its record (``build/b1/final/b1_eco.rpt``) gives:

::

   rounding group  spare_10_4
   flag group      spare_7_14
   enable group    spare_8_14
   round       1 cells  spare_10_4_tiehi0 (sg13g2_tiehi)
   saturate   17 cells  10 inverters, 2 nand2, 2 mux2, 2 scan flops, 1 tiehi
   rerouted nets   35
   router markers  0
   antenna nets    none of the rerouted nets

Both changes stay within 30 gates. The ten inverters carry write data bit 8
and ``resize_saturated`` to the flag in steps of at most 170 um, since the
direct wires broke the antenna rule (452 and 271 against 200) on the first
trial.

Sign-off of B1
==============

The sign-off run of ``signoff/sre_b1.toml`` on the B1 GDS ends in SIGNOFF
FAIL with 21 checks passed. It passes frozen
(no cell added, moved, resized or removed; base layers, pins and outline of
B0), equiv and rtl against the patched RTL, DRC, LVS, IR drop, antenna,
routing and the constraint checks. The bench passes the b1 run and every run but scales,
which misses the resize rate as for B0. Slack, slew, capacitance and two
spare tie nets' parasitics carry the misses of the B0 layout, and one
fanout is new: the register file's reset buffer ``fanout25393`` drives 10
loads against 8 once the two flag flops take their reset from it. The
structure check failed on an ``[[allow]]`` entry for constant response bits
that the named-flop netlist no longer has; the entry was removed from both
configurations after this run.

Rounding carry
==============

``scripts/b1_round_timing.tcl`` timed the cone of the rounding bit on the
extracted B0 database (the sign-off SPEFs of f03), with the tie cell taken
out and the bit held at 0 and at 1:

::

   pass  bit 1: 15 endpoints read and 0 constant, of 15
   pass  bit 1: worst setup slack 2.182 ns, required 0.2 ns
   pass  bit 1: worst hold slack 0.355 ns, required 0.05 ns

The check fails with a required hold slack of 5 ns on the f02 database.

Base-layer XOR
==============

``make xor`` (``scripts/xor_base_layers.py``) compared the B0 and B1 GDS
layer by layer. Every layer below Metal1 is the same, and the metal layers
differ only where nets were rerouted:

::

   layer dtype  name               group     shapes A     shapes B        XOR um2 XOR polys  result
       1     0  Activ.drawing      base      16708736     16708736         0.0000         0  same
       5     0  GatPoly.drawing    base      13329947     13329947         0.0000         0  same
       6     0  Cont.drawing       base      26401422     26401422         0.0000         0  same
      14     0  pSD.drawing        base       3003140      3003140         0.0000         0  same
      31     0  NWell.drawing      base       2548304      2548304         0.0000         0  same
      10     0  Metal2.drawing     metal     12882829     12882949       167.9936       230  info
      30     0  Metal3.drawing     metal      5077159      5077354       298.8258       146  info
   XOR PASS: 0 of 11 base layers differ, 9 metal layers differ (information)

The script fails on a copy of the f02 GDS with one ``sg13g2_nand2_1`` moved
by 0.48 um (Activ, GatPoly, Cont and pSD differ).
