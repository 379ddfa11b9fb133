.. ============================================================================
.. route_trial.rst        First clock tree, routing and GDS, run r01
.. ============================================================================

===================================
Run Record: First Route Trial (r01)
===================================

The stages after placement were first run on the placement of commit
9dea09d at density 0.62, in their own build folder with four threads, to see
that they complete. The RTL and placement settings have moved on since, so
the figures describe the stages, not the current design. The sign-off run,
DRC and LVS were not made on this layout.

The stock tree builder (400 um buffer spacing, ``sg13g2_buf_16`` at the root
and leaves, clusters of 8) gave 15 to 17 buffers from root to sink, far from
the two regional levels of the plan. Padding ``axil_clk`` with 12 buffers
brought the two trees together on placement parasitics. A hand-placed trunk
of 14 ``sg13g2_buf_16`` along the south band, the passage and the channel
was tried and stopped, since padding its taps diverged (the latest tap rose
from 2.91 to 3.25 ns in 23 rounds). The gated rotator rows, 96 flip-flops
each spread across the channel, kept their taps slow whatever the trunk did.

The following table gives the clock figures, both trees and the SRAM clock
pins included.

==================  ============  ======  ============  ==============  =========
Point               Parasitics    Corner  clk (ns)      axil_clk (ns)   Skew (ns)
==================  ============  ======  ============  ==============  =========
stock tree          placement     slow    2.97 - 3.63   1.52 - 1.60     2.10
padded tree         placement     slow    2.40 - 3.01   2.64 - 2.78     0.607
after repair        placement     slow    2.39 - 2.98   2.61 - 2.76     0.591
after repair        placement     fast    1.29 - 1.69   1.33 - 1.45     0.403
global route        global route  slow    2.32 - 3.54   2.47 - 2.57     1.23
==================  ============  ======  ============  ==============  =========

Setup after the tree and its repair was -1.63 ns (TNS -462 ns) on placement
parasitics and -3.86 ns on global-route parasitics, where hold also failed
by 0.75 ns behind the resizer's gated clock (213 flip-flops at about 1 mm of
wire each). No repair is run after global routing yet.

Global routing first did not clear its overflow in 45 rounds with layer
adjustments of 0.65, 0.5 and 0.15; with 0.45, 0.35, 0.1 and 0.1 on Metal2 to
Metal5 it routed in 1.5 minutes with no overflow (Metal2 42%, Metal3 44%).
Antenna repair at global route went from 188 violations to 0. Detailed
routing went from 26,651 violations to 0 in seven passes (39 minutes), and a
second antenna round fixed 36 nets with 73 diodes. Filler cells (134,882)
and the GDS (85 MB, one top cell) followed.

Next: the gated branches need their flip-flops kept together (or the gates
moved to the leaves) before the tree can meet 0.6 ns of skew on routed
parasitics, and the routed database needs a repair step after global
routing.
